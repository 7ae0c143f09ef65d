# the stepping b timing ECO on the routed database of the level that LEVEL names
source flow/lib/setup.tcl
source flow/lib/eco.tcl
load_stage 6_route
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
load_parasitics $build_dir/6_route.spef

# the start, as stepping a left it
set start_cells [cell_state]
set start_nets [net_state]
set start_macros [macro_places]
set before [timing_figures]

# The router's timer gives a net held constant no slew, and the sign-off still
# checks it, so slews are read and repaired with test_mode free like scan_en.
unset_case_analysis [get_ports test_mode]
set before [dict merge $before [slew_figures]]
report_check_types -max_slew -violators -digits 1 > $build_dir/7_eco.slews_before.rpt

# the clock tree and the registers stay as they are
freeze_clock_and_registers
remove_fillers
global_route -start_incremental

# ports that stepping a left bare or buffered from a tie
buffer_bare_inputs BUFx2_ASAP7_75t_R {scan_en test_mode}
tie_constant_outputs

# slews, with 5% of the limit in hand
repair_design -slew_margin 5
set_case_analysis 0 [get_ports test_mode]

# hold at the flow's margin; no placed cell moves, and no setup check may
# fail for it
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves

# only new and resized cells are legalized, and neighbours within 1 um of one
# that would otherwise land over 1 um away
set changes [cell_changes $start_cells [cell_state]]
restore_shifted_cells $start_cells $changes
set changes [cell_changes $start_cells [cell_state]]
legalize_near $start_cells $changes 1.0 1.0
check_placement -verbose

set changes [cell_changes $start_cells [cell_state]]
check_change_share $start_cells $changes 4.0
check_hold_share 8.0
check_macros_in_place $start_macros

# touched nets are routed again
set touched [touched_nets $start_nets [net_state] $changes]
puts "eco: wires of [destroy_wires $touched] of [llength $touched] touched nets destroyed"
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco.drc.rpt -verbose 0

filler_placement [filler_cells]
global_connect
save_stage 7_eco

load_parasitics $build_dir/7_eco.spef
set after [timing_figures]
unset_case_analysis [get_ports test_mode]
set after [dict merge $after [slew_figures]]
report_check_types -max_slew -violators -digits 1 > $build_dir/7_eco.slews_after.rpt
write_eco_report $build_dir/7_eco $start_cells $before $after $changes
set_case_analysis 0 [get_ports test_mode]
set stage 7_eco
source flow/lib/report.tcl
