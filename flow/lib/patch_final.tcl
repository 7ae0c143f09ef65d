# the metal-only revision as spliced: its database, parasitics and figures
source flow/lib/setup.tcl
read_def $build_dir/7_route.def
write_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 7_route
source flow/lib/report.tcl
