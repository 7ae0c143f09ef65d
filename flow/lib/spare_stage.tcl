# Release 1.1's routed top with the clusters of the reach plan alone, on every
# layer: the base of the routed trials of the plan.
source flow/lib/setup.tcl
source flow/lib/eco.tcl
load_stage 6_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_cells [cell_state]
set start_nets [net_state]
set start_macros [macro_places]

remove_fillers
global_route -start_incremental
source flow/lib/spare_plan.tcl
check_placement -verbose
check_macros_in_place $start_macros
set changes [cell_changes $start_cells [cell_state]]
set touched [touched_nets $start_nets [net_state] $changes]
puts "spare stage: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
  [llength [dict get $changes moved]] moved, [llength $touched] nets routed"

global_route -end_incremental
detailed_route -output_drc $build_dir/7_spares.drc.rpt -droute_end_iter 64 -verbose 0
filler_placement [filler_cells]
global_connect
save_stage 7_spares
