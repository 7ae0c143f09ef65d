set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]

# cluster masters, on the settings' flavour
set cluster_masters {}
set cluster_width 0.0
foreach name [concat TIELOx1 $spare_cluster] {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  lappend cluster_masters $master
  set cluster_width [expr {$cluster_width + [microns [$master getWidth]]}]
}
set cluster_area [expr {$cluster_width * $row_height}]

# the share of the standard-cell area, flops counted as placed
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set clusters [expr {max(1, round($spare_share * $cell_area / $cluster_area))}]

# Clusters stay clear of every macro by spare_clearance, which keeps them out
# of the channels between macros and the rows beside them, where the
# read-modify-write and boundary logic needs the room.
set keepouts {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[microns [$box xMin]] - $spare_clearance}] [expr {[microns [$box yMin]] - $spare_clearance}] \
    [expr {[microns [$box xMax]] + $spare_clearance}] [expr {[microns [$box yMax]] + $spare_clearance}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc free_of {box boxes} {
  foreach other $boxes {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

# free places on a 1 um grid, where a whole cluster stays clear of the macros
lassign $core_box core_left core_bottom core_right core_top
set candidates {}
for {set y [expr {$core_bottom + 0.5}]} {$y < $core_top - $row_height} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$core_left + $cluster_width / 2 + 0.5}]} {$x < $core_right - $cluster_width / 2 - 0.5} {set x [expr {$x + 1.0}]} {
    set box [list [expr {$x - $cluster_width / 2}] $y [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]]
    if {[free_of $box $keepouts]} {
      lappend candidates [list $x $y]
    }
  }
}

# An even spread: each next cluster goes to the free place farthest from
# those already taken, the first nearest the middle of the free area.
set middle_x [expr {[tcl::mathop::+ {*}[lmap place $candidates {lindex $place 0}]] / [llength $candidates]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap place $candidates {lindex $place 1}]] / [llength $candidates]}]
set distances [lmap place $candidates {
  expr {hypot([lindex $place 0] - $middle_x, [lindex $place 1] - $middle_y)}
}]
set spread {}
set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
set distances [lrepeat [llength $candidates] inf]
while {[llength $spread] < 4 * $clusters && [llength $spread] < [llength $candidates]} {
  set chosen [lindex $candidates $nearest]
  lappend spread $chosen
  set index 0
  set farthest -1.0
  foreach place $candidates distance $distances {
    set distance [expr {min($distance, hypot([lindex $place 0] - [lindex $chosen 0], [lindex $place 1] - [lindex $chosen 1]))}]
    lset distances $index $distance
    if {$distance > $farthest} {
      set farthest $distance
      set nearest $index
    }
    incr index
  }
}

# cells already placed in the rows (taps and end caps), which a cluster slides past
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
}

# rows by their lower edge, with their extent and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}

proc row_orient {rows box} {
  foreach row [dict get $rows [dbu [lindex $box 1]]] {
    lassign $row left right orient
    if {$left <= [lindex $box 0] + 1e-6 && [lindex $box 2] <= $right + 1e-6} {
      return $orient
    }
  }
  return ""
}

set report [open $build_dir/spares.rpt w]
puts $report "# cluster x y; each cluster: [join [lmap master $cluster_masters {$master getName}] {, }]"
set made 0
foreach place $spread {
  if {$made == $clusters} {
    break
  }
  lassign $place x y
  set row_y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  set left [expr {$core_left + round(($x - $cluster_width / 2 - $core_left) / $site_width) * $site_width}]
  set box [list $left $row_y [expr {$left + $cluster_width}] [expr {$row_y + $row_height}]]
  while {![free_of $box $placed] && [lindex $box 2] < $core_right} {
    set box [lreplace $box 0 0 [expr {[lindex $box 0] + $site_width}]]
    set box [lreplace $box 2 2 [expr {[lindex $box 2] + $site_width}]]
  }
  if {[lindex $box 2] > $core_right || ![free_of $box $keepouts] || ![free_of $box $placed]
      || ![dict exists $rows [dbu $row_y]] || [set orient [row_orient $rows $box]] eq ""} {
    continue
  }

  # the cells abut in one row; every input on the cluster's tie cell, outputs open
  set cursor [lindex $box 0]
  set tie_net [odb::dbNet_create $block spare_${made}_low]
  set index 0
  foreach master $cluster_masters {
    set inst [odb::dbInst_create $block $master spare_${made}_$index]
    $inst setOrient $orient
    $inst setLocation [dbu $cursor] [dbu $row_y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {$index == 0 && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + [microns [$master getWidth]]}]
    incr index
  }
  $tie_net setDoNotTouch 1
  lappend placed $box
  puts $report [format "%d %.3f %.3f" $made [lindex $box 0] $row_y]
  incr made
}
close $report
global_connect
puts [format "spare cells: %d clusters of %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells)" \
  $made [llength $cluster_masters] [expr {$made * $cluster_area}] [expr {100 * $made * $cluster_area / $cell_area}] $cell_area]
if {$made < $clusters} {
  error "spare cells: $made of $clusters clusters placed"
}
