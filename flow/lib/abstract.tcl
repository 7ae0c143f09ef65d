# one corner a session: with both loaded, the fast view took the slow
# clock-to-output and hid hold misses at the top
source flow/lib/setup.tcl
load_stage $::env(ABSTRACT_SOURCE)
set_propagated_clock [all_clocks]
if {[string match 6_* $::env(ABSTRACT_SOURCE)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
