source flow/lib/setup.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$top_layer 0.3
global_route -congestion_report_file $build_dir/5_groute.congestion.rpt -congestion_iterations 100

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set stage 5_groute
source flow/lib/report.tcl
save_stage 5_groute
