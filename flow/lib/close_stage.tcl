# The grade's top after routing, as flat timing with the slices needs it: the
# clk root trimmed to release 1.0's mean arrival, hold buffers off the scan
# outputs, and setup and hold repaired to wider margins. Only new and resized
# cells are placed, and only touched nets routed again.
source flow/lib/setup.tcl
source flow/lib/eco.tcl
load_stage 6_route
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set start_cells [cell_state]
set start_nets [net_state]
set start_macros [macro_places]
set before [timing_figures]
remove_fillers
global_route -start_incremental

# released mean arrivals, "corner clock mean spread" a line
set released {}
set file [open $released_arrivals]
foreach line [split [read $file] \n] {
  if {[regexp {^(slow|typical|fast) (\S+) ([0-9.]+) } $line -> corner clock arrival]} {
    dict set released $clock $corner $arrival
  }
}
close $file

proc arrival_misses {clock} {
  set misses {}
  foreach corner [dict keys $::corners] {
    dict set misses $corner [expr {[mean_clock_arrival $clock $corner] - [dict get $::released $clock $corner]}]
  }
  return $misses
}

proc worst_miss {misses} {
  set worst 0.0
  dict for {corner miss} $misses {
    if {abs($miss) > abs($worst)} {
      set worst $miss
    }
  }
  return $worst
}

# clk root: where the routed tree came out early by more than the tolerance,
# the root buffer takes the master that leaves the smallest miss over the
# corners, or a delay cell goes ahead of it. Wire delay scales less from fast
# to slow than cell delay, so a weaker root can add more at slow than at fast.
proc trim_root {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set misses [arrival_misses clk]
  puts "close: clk arrival against release 1.0 [join [lmap {c m} $misses {format "%s %+.1f" $c $m}] {, }] ps"
  if {[worst_miss $misses] >= -$::close_arrival_tolerance} {
    return
  }
  set root [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  set master [$root getMaster]
  lassign [$root getLocation] x y
  set place [list [microns $x] [microns $y]]
  set best ""
  set best_miss [worst_miss $misses]
  foreach cell $::close_root_masters {
    $root swapMaster [[ord::get_db] findMaster $cell]
    set miss [worst_miss [arrival_misses clk]]
    puts "close: [$root getName] as $cell would leave [format %+.1f $miss] ps"
    if {abs($miss) < abs($best_miss)} {
      set best [list swap $cell]
      set best_miss $miss
    }
  }
  $root swapMaster $master
  foreach cell $::close_root_cells {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $place \
      -buffer_name clk_close_try -net_name clk_close_try]
    set miss [worst_miss [arrival_misses clk]]
    puts "close: $cell ahead of [$root getName] would leave [format %+.1f $miss] ps"
    remove_buffers [list $buffer]
    if {abs($miss) < abs($best_miss)} {
      set best [list insert $cell]
      set best_miss $miss
    }
  }
  lassign $best kind cell
  if {$kind eq "swap"} {
    $root swapMaster [[ord::get_db] findMaster $cell]
    puts "close: [$root getName] now $cell"
  } elseif {$kind eq "insert"} {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $place \
      -buffer_name clk_close_buf -net_name clk_close
    puts "close: $cell ahead of [$root getName]"
  }
}

# scan outputs: the slowest hold buffer on the worst path comes off while
# setup is under its target and hold, less that buffer's fast delay, stays
# over its own; one a round, since a joined net is timed without wires
proc trim_scan_outputs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach port [get_ports {scan_out[*]}] {
    set path [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
    if {$path eq "" || [get_property $path slack] >= $::close_scan_setup_target} {
      continue
    }
    set hold_path [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0]
    set fast_delays [point_delays $hold_path]
    set best ""
    set best_delay 0.0
    dict for {name delay} [point_delays $path] {
      if {[string match HB* [[[$block findInst $name] getMaster] getName]] && $delay > $best_delay
          && [dict exists $fast_delays $name]} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      continue
    }
    set hold [get_property $hold_path slack]
    if {$hold - [dict get $fast_delays $best] < $::close_scan_hold_target} {
      puts "close: [get_full_name $port] keeps $best, hold [format %.1f $hold] ps"
      continue
    }
    puts "close: [get_full_name $port] loses $best, setup [format %.1f [get_property $path slack]] ps,\
      hold [format %.1f $hold] ps"
    remove_buffers [list [get_cells $best]]
    incr removed
  }
  return $removed
}

# delay of each cell on a path, by the name of the cell
proc point_delays {path} {
  set block [ord::get_db_block]
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$previous ne "" && $inst ne "NULL" && [get_property $pin direction] eq "output"} {
      dict set delays [$inst getName] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

# The chip's flat timing counts input budgets from the mean arrival of all
# registers, which the slices' registers bring before the top's own, so the
# inputs named in the settings are given an earlier minimum arrival while
# hold is repaired.
set reference [at_mean_arrival clk]
set early_inputs [get_ports $close_early_inputs]
set_input_delay {*}$reference -min [expr {-$close_early_input_ps}] $early_inputs

# rounds of edits, each placed and routed before the next is timed
for {set round 1} {$round <= $close_rounds} {incr round} {
  set round_start [cell_state]
  set round_nets [net_state]
  trim_root
  set removed [trim_scan_outputs]
  repair_timing -setup -setup_margin $close_setup_margin -sequence {size buffer} -skip_last_gasp
  repair_timing -hold -hold_margin $close_hold_margin -hold_missed_only -skip_cell_moves
  set round_changes [cell_changes $round_start [cell_state]]
  set edits [expr {[llength [dict get $round_changes added]] + [llength [dict get $round_changes removed]] \
    + [llength [dict get $round_changes resized]]}]
  puts "close: round $round, $edits cells added, removed or resized, $removed of them off the scan outputs"

  # a repair may take wires off nets whose pins stay, so every round is routed
  restore_shifted_cells $round_start $round_changes
  set round_changes [cell_changes $round_start [cell_state]]
  legalize_near $round_start $round_changes 1.0 1.0
  set round_changes [cell_changes $round_start [cell_state]]
  set touched [touched_nets $round_nets [net_state] $round_changes]
  puts "close: wires of [destroy_wires $touched] of [llength $touched] touched nets destroyed"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/7_close.drc.rpt -verbose 0
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  if {$edits == 0} {
    break
  }
  global_route -start_incremental
}
if {$edits > 0} {
  global_route -end_incremental
}

# no signal net with two or more pins may stay without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "close: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}
set_input_delay {*}$reference -min 0 $early_inputs
check_placement -verbose
check_macros_in_place $start_macros
set changes [cell_changes $start_cells [cell_state]]
filler_placement [filler_cells]
global_connect
save_stage 7_close

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [timing_figures]
write_eco_report $build_dir/7_close $start_cells $before $after $changes
set stage 7_close
source flow/lib/report.tcl
