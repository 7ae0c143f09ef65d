# clock wires go on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# the memories hang on the register tree, not on a macro tree of their own
set memory_clocks {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [clock_root $pin]
  $pin disconnect
}

set cts_options [list \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)/clock.tcl
}
clock_tree_synthesis {*}$cts_options

proc gated {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      break
    }
  }
  return 0
}

# each memory takes the free-running leaf whose buffer is nearest to its clock pin
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [gated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net [[$driver getInst] getLocation]
      break
    }
  }
}
foreach {pin root} $memory_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance && [clock_root [lindex [$net getITerms] 0]] eq $root} {
      set best $net
      set best_distance $distance
      set best_location $location
    }
  }
  $pin connect $best
  puts "clock of [[$pin getInst] getName] on [$best getName], [format %.1f [microns $best_distance]] um away"

  # the pin (25 fF) sits at the north end of the channel, far from the
  # registers' leaves: one buffer drives the way up, a strong one the pin
  set name [[$pin getInst] getName]
  set strong [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [list [microns $x] [microns [expr {$y - [dbu 1.5]}]]] \
    -buffer_name memory_clock_buf -net_name memory_clock]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [get_full_name $strong]/A] \
    -location [lmap coordinate $best_location {microns $coordinate}] \
    -buffer_name memory_clock_buf -net_name memory_clock
}
