set report $build_dir/$stage.rpt
set paths $build_dir/$stage.paths.rpt
file delete $report $paths

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# figures for runs/
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set figures [open $build_dir/$stage.figures w]
puts $figures "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $figures "worst_slew_slack_ps [format %.1f [sta::max_slew_check_slack]]"
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
puts $figures "cells $cells"
puts $figures "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $figures "cell_area_um2 [format %.1f $area]"
close $figures
