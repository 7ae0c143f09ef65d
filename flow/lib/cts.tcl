source flow/lib/setup.tcl
load_stage 3_place

source flow/lib/clock.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source flow/lib/report.tcl
report_clock_skew -digits 1 >> $build_dir/4_cts.rpt
save_stage 4_cts
