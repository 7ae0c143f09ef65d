# Spare clusters at the places of a reach plan (flow/lib/spare_reach.py plan),
# laid as flow/lib/spares.tcl lays release 1.1's: cells abutting in one row,
# inputs and clock pins on the cluster's tie cell, outputs open, fixed and
# don't-touch. A planned place that a patch cell took since the plan was made
# slides right to the next free sites of its row.
set block [ord::get_db_block]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core [$block getCoreArea]
set core_right [microns [$core xMax]]

# masters of each kind of cluster: full, tap point and hop point
set kind_masters {}
set kind_widths {}
foreach {kind names} [list full $spare_plan_cluster tap $spare_plan_tap hop $spare_plan_hop] {
  set masters {}
  foreach name [concat TIELOx1 $names] {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    lappend masters $master
  }
  dict set kind_masters $kind $masters
  dict set kind_widths $kind [tcl::mathop::+ {*}[lmap master $masters {microns [$master getWidth]}]]
}

# placed cells by row
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend placed [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}

proc row_free {row_cells left right} {
  foreach span $row_cells {
    if {[lindex $span 0] < $right - 1e-6 && $left < [lindex $span 1] - 1e-6} {
      return 0
    }
  }
  return 1
}

set channel [open $spare_plan_file]
set plan [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
close $channel
set report [open $build_dir/spare_plan.rpt w]
dict for {kind masters} $kind_masters {
  puts $report "# $kind: [join [lmap master $masters {$master getName}] {, }]"
}
set made {}
set cells 0
foreach line $plan {
  lassign $line number left row_y orient kind
  set cluster_masters [dict get $kind_masters $kind]
  set cluster_width [dict get $kind_widths $kind]
  set row_cells [expr {[dict exists $placed [dbu $row_y]] ? [dict get $placed [dbu $row_y]] : {}}]
  set planned $left
  while {![row_free $row_cells $left [expr {$left + $cluster_width}]] && $left + $cluster_width < $core_right} {
    set left [expr {$left + $site_width}]
  }
  if {$left + $cluster_width > $core_right} {
    error "spare plan: no free place for cluster $number in row $row_y"
  }

  set cursor $left
  set tie_net [odb::dbNet_create $block spare_${number}_low]
  set index 0
  foreach master $cluster_masters {
    set inst [odb::dbInst_create $block $master spare_${number}_$index]
    $inst setOrient $orient
    $inst setLocation [dbu $cursor] [dbu $row_y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($index == 0 && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + [microns [$master getWidth]]}]
    incr index
    incr cells
  }
  $tie_net setDoNotTouch 1
  dict lappend placed [dbu $row_y] [list $left $cursor]
  puts $report [format "%d %.3f %.3f %s %s%s" $number $left $row_y $orient $kind \
    [expr {$left != $planned ? [format " (planned at %.3f)" $planned] : ""}]]
  dict incr made $kind
}
close $report
global_connect
set summary "spare plan: [dict get $made full] full clusters, [dict get $made tap] tap points,\
  [dict get $made hop] hop points, $cells cells"
puts $summary
if {[info exists record]} {
  puts $record $summary
}
