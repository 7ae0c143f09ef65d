# Each clock named in clock_arrival_target gets delay at its root, ahead of
# the whole tree, while that brings the mean arrival at its registers nearer
# its target at each corner (as placed, the worst corner counting); the
# flavour of each added cell and of the root buffer then takes off the last
# few ps. The tree must come out earlier than the target, because delay can
# only be added; a late tree is left as it is, and the drop-in check judges
# it after routing.
set trim_cells {BUFx12_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set trim_tolerance 2.0

# the largest miss over the corners, in the way that port budgets count arrival
proc arrival_miss {clock targets} {
  set ::clock_tree_built 1
  set miss 0.0
  dict for {corner target} $targets {
    set arrival [mean_clock_arrival $clock $corner]
    if {abs($arrival - $target) > abs($miss)} {
      set miss [expr {$arrival - $target}]
    }
  }
  return $miss
}

proc arrivals {clock targets} {
  return [join [lmap corner [dict keys $targets] {format "%s %.1f" $corner [mean_clock_arrival $clock $corner]}] ", "]
}

# a buffer that overshot goes again, its loads back on its input net
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# one delay cell ahead of the whole tree, on the clock port's net
proc trim_buffer {port clock cell} {
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  set location [[[lindex [$net getITerms] 0] getInst] getLocation]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
    -buffer_name ${clock}_trim_buf -net_name ${clock}_trim]
  estimate_parasitics -placement
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

set trimmed 0
dict for {clock targets} $clock_arrival_target {
  set port [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set miss [arrival_miss $clock $targets]
  puts "$clock mean arrival [arrivals $clock $targets] ps, target [join $targets { }] ps"
  if {$miss > $trim_tolerance} {
    puts [format "the tree of %s comes %.1f ps after its target and is left as it is" $clock $miss]
    continue
  }

  # Each round tries every trim cell and keeps the one that brings the
  # arrival nearest, until none brings it nearer. A delay cell slows down
  # more from fast to slow than a buffer, so the best first cell is not
  # always the largest.
  set added {}
  while {abs($miss) > $trim_tolerance} {
    set best_cell ""
    set best_miss $miss
    foreach cell $trim_cells {
      set inst [trim_buffer $port $clock $cell]
      set after [arrival_miss $clock $targets]
      take_out $inst
      estimate_parasitics -placement
      if {abs($after) < abs($best_miss)} {
        set best_cell $cell
        set best_miss $after
      }
    }
    if {$best_cell eq ""} {
      break
    }
    lappend added [trim_buffer $port $clock $best_cell]
    set miss [arrival_miss $clock $targets]
    incr trimmed
  }

  # then the flavour of each added cell and of the tree's root buffer
  set root_net [$port getNet]
  if {[llength $added] > 0} {
    set root_net [[[lindex $added 0] findITerm Y] getNet]
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend added [$iterm getInst]
    }
  }
  foreach inst $added {
    set best [$inst getMaster]
    foreach flavour {R L SL} {
      set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$best getName] _$flavour]]
      $inst swapMaster $master
      estimate_parasitics -placement
      set after [arrival_miss $clock $targets]
      if {abs($after) < abs($miss)} {
        set miss $after
        set best $master
      }
    }
    $inst swapMaster $best
  }
  estimate_parasitics -placement
  puts "$clock mean arrival after the trim [arrivals $clock $targets] ps"
}
puts "clock trim: $trimmed cells"
