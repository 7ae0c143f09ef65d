# one corner a session, as for the slice's abstract
source flow/lib/setup.tcl
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# parasitics of the final database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${level}_$corner.spef

# the slice's timing views and abstract come from the flow, and make copies them
if {$level eq "cervia_top"} {
  read_spef $out_dir/${level}_$corner.spef
  write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  }
}

# The plain netlist leaves out taps, fillers and decaps, which have no logic.
# The one with supplies keeps every cell, so that it matches the layout.
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$level.v
  write_verilog -include_pwr_gnd $out_dir/$level.pg.v
}
