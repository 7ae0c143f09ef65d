# clock wires go on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# the memories hang on the register tree, not on a macro tree of their own;
# a hardened block stays in the tree, which balances it by its view's insertion delay
set memory_clocks {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      lappend pins $iterm
    }
  }
  lappend memory_clocks $pins [clock_root [lindex $pins 0]]
  foreach iterm $pins {
    $iterm disconnect
  }
}

set cts_options [list \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40]
if {[info exists clock_buffers]} {
  dict set cts_options -buf_list [lrange $clock_buffers 0 end-1]
  dict set cts_options -root_buf [lindex $clock_buffers end]
}
if {[info exists clock_root_buffer]} {
  dict set cts_options -root_buf $clock_root_buffer
}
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

# registers' mean clock arrival at the slow corner, which the memories are balanced to
proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_means {}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [slow_arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set register_means [get_full_name [lindex [get_property $clock sources] 0]] $mean
  puts [format "%s register clock arrival, mean at slow: %.1f ps" [get_full_name $clock] $mean]
}

# free-running leaves, by the place of their buffer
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

# A memory's clock pin (25 fF) lies far from the registers' leaves, so it is
# driven by a chain of BUFx12, one at each pin and one about every 60 um, which
# is the pace of the tree's own trunk (about 55 ps a stage at SS). The chain is
# tapped at the level of the tree, from the nearest leaf up, at which it should
# land the memory nearest the registers' mean arrival.
set chain_reach 60.0
set chain_stage_delay 55.0
set memory_pins {}

proc chain_stages {from x y} {
  set distance [microns [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}]]
  return [expr {max(2, int(ceil($distance / $::chain_reach)))}]
}

foreach {pins root} $memory_clocks {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [[[lindex $pins 0] getInst] getName]

  set nearest ""
  set nearest_distance inf
  foreach {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $nearest_distance && [clock_root [lindex [$net getITerms] 0]] eq $root} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  set best ""
  set best_error inf
  set net $nearest
  while {[set driver [net_driver $net]] ne ""} {
    set location [[$driver getInst] getLocation]
    set stages [chain_stages $location $x $y]
    set arrival [slow_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set error [expr {abs($arrival + $stages * $chain_stage_delay - [dict get $register_means $root])}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_location $location
      set best_stages $stages
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  set load_pins {}
  foreach iterm $pins {
    $iterm connect $best
    lappend load_pins $name/[[$iterm getMTerm] getName]
  }

  # a buffer at each pin, then back along the way to the tap, the last one
  # beside the tap's driver so that the tree's own net carries no long branch
  set first_y [expr {$y - [dbu 1.5]}]
  set stage_inputs {}
  foreach pin $load_pins {
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location [list [microns $x] [microns $first_y]] \
      -buffer_name memory_clock_buf -net_name memory_clock]
    lappend stage_inputs [get_full_name $buffer]/A
  }
  for {set step 1} {$step < $best_stages} {incr step} {
    set fraction [expr {double($step) / ($best_stages - 1)}]
    set location [list \
      [microns [expr {$x + ([lindex $best_location 0] - $x) * $fraction}]] \
      [microns [expr {$first_y + ([lindex $best_location 1] - $first_y) * $fraction}]]]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $stage_inputs] \
      -location $location -buffer_name memory_clock_buf -net_name memory_clock]
    set stage_inputs [list [get_full_name $buffer]/A]
  }
  lappend memory_pins $name [lindex $load_pins 0] [$best getName] $best_stages
}

estimate_parasitics -placement
foreach {name pin net stages} $memory_pins {
  puts [format "clock of %s at %.1f ps, %d buffers from %s" $name [slow_arrival [get_pins $pin]] $stages $net]
}

# a configuration can hold each clock's mean arrival to a target
if {[info exists clock_arrival_target]} {
  source flow/lib/clock_trim.tcl
}
