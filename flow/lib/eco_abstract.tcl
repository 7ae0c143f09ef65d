# one corner a session, as for stepping a's views
source flow/lib/setup.tcl
load_stage 7_eco
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set corner $::env(CORNER)
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
