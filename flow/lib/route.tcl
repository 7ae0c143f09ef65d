source flow/lib/setup.tcl
load_stage 5_groute
set_propagated_clock [all_clocks]

detailed_route -output_drc $build_dir/6_route.drc.rpt -droute_end_iter 64 -verbose 0
# every flavour needs its own fillers, because the implant layers differ
set fillers {}
foreach vt $vts {
  foreach cell {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
save_stage 6_route

# extraction drops the router's patches, so it follows the save
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 6_route
source flow/lib/report.tcl
