proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# standard cells by name, with master, place and orientation
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc macro_places {} {
  set places {}
  foreach inst [macros] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# pins of every signal net
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# extracted once, written out and read for each corner
proc load_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }
}

proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set then [dict get $before $name]
    if {[lindex $now 0] ne [lindex $then 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $now 1 end] ne [lrange $then 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name then} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# cells that no edit changed, as they were at the start
proc unchanged_cells {before changes} {
  set changed {}
  foreach name [concat {*}[dict values $changes]] {
    dict set changed $name 1
  }
  set unchanged {}
  foreach name [dict keys $before] {
    if {![dict exists $changed $name]} {
      lappend unchanged $name
    }
  }
  return $unchanged
}

proc freeze_clock_and_registers {} {
  set block [ord::get_db_block]
  set frozen 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    set driver [net_driver $net]
    if {$driver ne ""} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
      incr frozen
    }
  }
  set registers [all_registers -cells]
  set_dont_touch $registers
  puts "frozen: $frozen clock tree cells, [llength $registers] registers"
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# the sign-off wants a buffer between each switching input and its logic
proc buffer_bare_inputs {buffer_cell constant_ports} {
  set inserted 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in $constant_ports || $net eq "NULL"
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [lib_cell [$iterm getInst]]
      if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr inserted
    }
  }
  puts "eco: $inserted input ports buffered"
}

# An output that a buffer drives from a tie cell is moved onto the tie, and
# the buffer is removed. The router's timer gives a constant net no slew, but
# the sign-off reads the buffer's edge into the port's load.
proc tie_constant_outputs {} {
  set tied 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1
        || [llength [$net getBTerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set cell [lib_cell $buffer]
    if {$cell eq "" || ![$cell is_buffer]} {
      continue
    }
    set tie_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    set tie [net_driver $tie_net]
    if {$tie eq "" || [[[$tie getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    $port disconnect
    $port connect $tie_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr tied
  }
  puts "eco: $tied constant outputs moved onto their tie cells"
}

# lock the placed cells among these, and give back those locked
proc lock_cells {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $name
    }
  }
  return $locked
}

# The repair makes room for a grown or new cell by shifting its neighbours a
# site or two. A cell that it shifted without changing goes back where the
# routed database had it, so that only new and resized cells are legalized.
proc restore_shifted_cells {start changes} {
  set block [ord::get_db_block]
  set edited {}
  foreach name [concat [dict get $changes added] [dict get $changes resized]] {
    dict set edited $name 1
  }
  set restored 0
  foreach name [dict get $changes moved] {
    if {[dict exists $edited $name]} {
      continue
    }
    lassign [dict get $start $name] master x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  puts "eco: $restored cells shifted by the repair and not changed put back"
}

# Where each new or resized cell should stand: a resized cell where the
# routed database had it, since the repair's own legalization carries it off,
# and a new cell where the repair put it.
proc edit_places {start changes} {
  set block [ord::get_db_block]
  set places {}
  foreach name [dict get $changes added] {
    dict set places $name [[$block findInst $name] getLocation]
  }
  foreach name [dict get $changes resized] {
    lassign [dict get $start $name] master x y
    dict set places $name [list $x $y]
  }
  return $places
}

proc put_cells {places} {
  set block [ord::get_db_block]
  dict for {name place} $places {
    [$block findInst $name] setLocation {*}$place
  }
}

# how far legalization took each of these cells, in microns
proc displacements {places} {
  set block [ord::get_db_block]
  set moves {}
  dict for {name place} $places {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] nx ny
    dict set moves $name [microns [expr {abs($nx - $x) + abs($ny - $y)}]]
  }
  return $moves
}

# Where a grown cell finds no free sites beside it, the legalizer carries it
# off to the nearest gap, which in a crowded row of port buffers lay up to
# 6.7 um away. Such a cell goes back, and the unchanged cells within a small window
# around it are freed, so that a few neighbours give a site or two instead.
proc legalize_near {start changes near_um window_um} {
  set block [ord::get_db_block]
  set places [edit_places $start $changes]
  put_cells $places
  set locked [lock_cells [unchanged_cells $start $changes]]
  detailed_placement
  release_cells $locked

  set far {}
  dict for {name move} [displacements $places] {
    if {$move > $near_um} {
      lappend far $name
    }
  }
  puts "eco: [llength $far] new or resized cells legalized over $near_um um away"
  if {$far eq {}} {
    return
  }

  # a second legalization from the same places, with the windows freed
  put_cells $places
  set window [dbu $window_um]
  set freed {}
  foreach name $far {
    lassign [dict get $places $name] x y
    set inst [$block findInst $name]
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    foreach near [$block getInsts] {
      if {![is_standard_cell $near]} {
        continue
      }
      lassign [$near getLocation] nx ny
      if {$nx > $x - $window && $nx < $x + $w + $window && $ny > $y - $window && $ny < $y + $h + $window} {
        dict set freed [$near getName] 1
      }
    }
  }
  set keep {}
  foreach name [unchanged_cells $start $changes] {
    if {![dict exists $freed $name]} {
      lappend keep $name
    }
  }
  set locked [lock_cells $keep]
  detailed_placement
  release_cells $locked
  set worst 0.0
  dict for {name move} [displacements $places] {
    set worst [expr {max($worst, $move)}]
  }
  puts "eco: [dict size $freed] cells freed around them; farthest new or resized cell now [format %.2f $worst] um"
}

proc release_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

# nets whose pins changed, or whose cells were resized or moved
proc touched_nets {before after changes} {
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set block [ord::get_db_block]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

# an ECO may add, resize or move this share of the standard cells
proc check_change_share {before changes limit_pct} {
  set cells [dict size $before]
  set changed 0
  foreach kind {added resized moved} {
    incr changed [llength [dict get $changes $kind]]
  }
  set share [expr {100.0 * $changed / $cells}]
  puts "eco: $changed of $cells standard cells added, resized or moved ([format %.2f $share]%)"
  if {$share > $limit_pct} {
    error "eco: [format %.2f $share]% of the standard cells changed, over the $limit_pct% allowed"
  }
}

proc check_macros_in_place {before} {
  if {[macro_places] ne $before} {
    error "eco: a macro moved"
  }
}

# hold repair gives its buffers names of their own
proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}]
}

proc check_hold_share {limit_pct} {
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} {
      set cell [cell_area $inst]
      set area [expr {$area + $cell}]
      if {[is_hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $cell}]
      }
    }
  }
  set share [expr {100.0 * $hold_area / $area}]
  puts "eco: hold buffers [format %.2f $share]% of the cell area"
  if {$share >= $limit_pct} {
    error "eco: hold buffers take [format %.2f $share]% of the cell area, not under $limit_pct%"
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# every flavour needs its own fillers, because the implant layers differ
proc filler_cells {} {
  set fillers {}
  foreach vt $::vts {
    foreach cell {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

# worst slack and total negative slack of one corner
proc corner_slack {corner min_max} {
  set worst inf
  set total 0.0
  foreach end [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1000000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# the clock pins have a limit of their own
proc worst_data_slew {} {
  set worst 0.0
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  foreach pin [concat $pins [all_inputs -no_clocks] [all_outputs]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# timing and hold-buffer figures of the design as it stands
proc timing_figures {} {
  dict for {corner process} $::corners {
    lassign [corner_slack $corner max] wns tns
    lassign [corner_slack $corner min] hold hold_tns
    dict set figures wns_${process}_ps [format %.1f $wns]
    dict set figures tns_${process}_ps [format %.1f $tns]
    dict set figures hold_${process}_ps [format %.1f $hold]
    dict set figures hold_tns_${process}_ps [format %.1f $hold_tns]
  }

  set area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} {
      set cell [cell_area $inst]
      set area [expr {$area + $cell}]
      if {[is_hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $cell}]
        incr hold_cells
      }
    }
  }
  dict set figures cell_area_um2 [format %.1f $area]
  dict set figures hold_cells $hold_cells
  dict set figures hold_area_um2 [format %.1f $hold_area]
  dict set figures hold_area_pct [format %.2f [expr {100.0 * $hold_area / $area}]]
  return $figures
}

proc slew_figures {} {
  dict set figures data_slew_ps [format %.1f [worst_data_slew]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  return $figures
}

# the table of figures, and every changed cell in a list beside it
proc write_eco_report {prefix start before after changes} {
  set block [ord::get_db_block]
  set channel [open $prefix.cells.txt w]
  foreach kind {added removed resized moved} {
    foreach name [dict get $changes $kind] {
      set inst [$block findInst $name]
      set master [expr {$inst eq "NULL" ? [lindex [dict get $start $name] 0] : [[$inst getMaster] getName]}]
      puts $channel "$kind $name $master"
    }
  }
  close $channel

  set cells [dict size $start]
  set channel [open $prefix.changes.rpt w]
  puts $channel [format "%-28s %12s %12s" figure before after]
  dict for {key value} $before {
    puts $channel [format "%-28s %12s %12s" $key $value [dict get $after $key]]
  }
  puts $channel ""
  puts $channel [format "%-28s %12s %12s" "standard cells" $cells share]
  foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    puts $channel [format "%-28s %12d %11.2f%%" "cells $kind" $count [expr {100.0 * $count / $cells}]]
  }
  close $channel
}
