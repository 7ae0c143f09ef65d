# The functional patch of a routed top. The settings give the taps, gates and
# driven pins (patch_taps, patch_gates, patch_drives) and where the gates go:
# patch_cells "spares" maps each gate onto a free spare cell of its type, as
# a metal-only change; "new" adds cells beside their logic, on every layer.
source flow/lib/setup.tcl
source flow/lib/eco.tcl
source [expr {[info exists ::env(PATCH_SETTINGS)] ? $::env(PATCH_SETTINGS) : "flow/$config/patch.tcl"}]

# a study may try another mapping or the buffered taps
foreach {variable name} {PATCH_MAPPING patch_mapping PATCH_BUFFERED_TAPS patch_use_buffered_taps} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
if {$patch_use_buffered_taps} {
  set patch_taps [dict merge $patch_taps $patch_buffered_taps]
}
load_stage 6_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_cells [cell_state]
set start_nets [net_state]
set start_macros [macro_places]

# new cells need the fillers' sites, and the router the start of the change
if {$patch_cells eq "new"} {
  remove_fillers
  global_route -start_incremental
}
set record [open $build_dir/7_patch.record w]

proc stop {message} {
  puts $::record "STOP $message"
  close $::record
  puts stderr "patch: $message"
  exit 1
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z_]+$} $name {} name
  dict set registers $name $inst
}

proc trace_pin {spec} {
  lassign $spec register pin
  if {![dict exists $::registers $register]} {
    stop "no register $register for $spec"
  }
  set iterm [[dict get $::registers $register] findITerm $pin]
  foreach step [lrange $spec 2 end] {
    if {$step eq ">"} {
      set buffered ""
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
          set buffered [net_driver [[[$load getInst] findITerm Y] getNet]]
        }
      }
      if {$buffered eq ""} {
        stop "no buffer on the net of $spec"
      }
      set iterm $buffered
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match <* $step]} {
      stop "cannot trace $spec at $step"
    }
    set iterm [[$driver getInst] findITerm [string range $step 1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "no net on $step in $spec"
    }
  }
  return $iterm
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# taps and driven pins, all traced before any pin is moved
set tap_nets {}
set places {}
dict for {tap spec} $patch_taps {
  set iterm [trace_pin $spec]
  set net [$iterm getNet]
  dict set tap_nets $tap $net
  set driver [net_driver $net]
  dict set places $tap [center $driver]
  puts $record [format "tap %-16s %-12s driven by %s %s at %.2f %.2f" $tap [$net getName] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] {*}[dict get $places $tap]]
}
set drive_pins {}
foreach {spec gate} $patch_drives {
  set iterm [trace_pin $spec]
  lappend drive_pins $iterm $gate
  puts $record "drive [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (now [[$iterm getNet] getName]) from $gate"
}

# each gate where its nets pull it, taps and driven pins held
set gates {}
foreach {gate type inputs} $patch_gates {
  dict set gates $gate [list $type $inputs]
}
set users {}
dict for {gate description} $gates {
  lassign $description type inputs
  foreach input $inputs {
    if {![dict exists $tap_nets $input] && ![dict exists $gates $input]} {
      stop "gate $gate reads $input, which is neither a tap nor a gate"
    }
    dict lappend users $input $gate
  }
}
foreach {iterm gate} $drive_pins {
  dict lappend users $gate [center $iterm]
}
set taps_mean [list [tcl::mathop::+ {*}[lmap {x y} [concat {*}[dict values $places]] {set x}]] \
  [tcl::mathop::+ {*}[lmap {x y} [concat {*}[dict values $places]] {set y}]]]
set taps_mean [lmap value $taps_mean {expr {$value / [dict size $places]}}]
dict for {gate description} $gates {
  dict set places $gate $taps_mean
}
for {set round 0} {$round < 50} {incr round} {
  dict for {gate description} $gates {
    set points {}
    foreach input [lindex $description 1] {
      lappend points [dict get $places $input]
    }
    if {[dict exists $users $gate]} {
      foreach user [dict get $users $gate] {
        lappend points [expr {[llength $user] == 2 ? $user : [dict get $places $user]}]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set places $gate [list $x $y]
  }
}

# cells for the gates
set gate_cells {}
if {$patch_cells eq "spares"} {
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index]} {
      continue
    }
    set tie [$block findNet spare_${cluster}_low]
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $tie} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set unused 0
      }
    }
    if {$unused} {
      lappend free $inst
    }
  }
  dict for {gate description} $gates {
    set type [lindex $description 0]
    if {![dict exists $patch_masters $type]} {
      stop "no cell type $type for gate $gate"
    }
    lassign [dict get $places $gate] x y
    set best ""
    set best_distance inf
    foreach inst $free {
      if {[[$inst getMaster] getName] ni [dict get $patch_masters $type]} {
        continue
      }
      lassign [center [lindex [$inst getITerms] 0]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]

      # by cluster, the one nearest the taps first
      if {$patch_mapping eq "cluster"} {
        set distance [expr {abs($sx - [lindex $taps_mean 0]) + abs($sy - [lindex $taps_mean 1]) + 1e-3 * $distance}]
      }
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stop "no spare cell of type $type left for gate $gate"
    }
    set free [lsearch -all -inline -not -exact $free $best]
    dict set gate_cells $gate $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
      }
    }
  }
} elseif {$patch_cells eq "new"} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  dict for {gate description} $gates {
    set type [lindex $description 0]
    set master [[ord::get_db] findMaster [lindex [dict get $patch_masters $type] 0]]
    set name patch_$gate
    if {[dict exists $patch_registers $gate]} {
      set name [string map {[ \\[ ] \\]} [dict get $patch_registers $gate]]
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [dict get $places $gate] x y
    set x [expr {[$core xMin] + round(([dbu $x] - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(([dbu $y] - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set gate_cells $gate $inst
  }
} else {
  stop "patch_cells is $patch_cells, not spares or new"
}

# nets of the gates' outputs
set gate_nets {}
dict for {gate description} $gates {
  set net [odb::dbNet_create $block patch_${gate}_y]
  dict set gate_nets $gate $net
  set inst [dict get $gate_cells $gate]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
}

# A tap or gate output whose driver lies beyond patch_tap_reach_um of a cell
# that reads it takes a free spare buffer beside the driver, and hops on
# strong spare buffers every patch_hop_reach_um towards the far reader, so
# that no weak driver carries the whole wire.
set buffer_nets {}
if {$patch_cells eq "spares" && [info exists patch_tap_reach_um]} {
  proc take_spare {masters x y} {
    set best ""
    set best_distance inf
    foreach inst $::free {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      lassign [center [lindex [$inst getITerms] 0]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stop "no spare buffer left near $x $y"
    }
    set ::free [lsearch -all -inline -not -exact $::free $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
      }
    }
    return $best
  }

  proc buffer_far {name net x y readers} {
    set far {}
    set far_distance 0.0
    foreach reader $readers {
      set distance [expr {abs([lindex $reader 0] - $x) + abs([lindex $reader 1] - $y)}]
      if {$distance > $far_distance} {
        set far $reader
        set far_distance $distance
      }
    }
    if {$far_distance <= $::patch_tap_reach_um} {
      return $net
    }
    set masters [dict get $::patch_masters BUF]
    set hop 0
    lappend ::buffer_nets [$net getName]
    while {1} {
      set buffer [take_spare $masters $x $y]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $::block patch_${name}_hop$hop]
      [$buffer findITerm Y] connect $net
      $buffer setDoNotTouch 1
      lappend ::buffer_nets [$net getName]
      lassign [center [$buffer findITerm A]] x y
      set remaining [expr {abs([lindex $far 0] - $x) + abs([lindex $far 1] - $y)}]
      puts $::record [format "buffer %-16s %-22s %-22s at %7.2f %7.2f, %6.1f um from its far reader" $name \
        [$buffer getName] [[$buffer getMaster] getName] $x $y $remaining]
      if {$remaining <= $::patch_hop_reach_um} {
        return $net
      }
      set step [expr {0.9 * $::patch_hop_reach_um / $remaining}]
      set x [expr {$x + $step * ([lindex $far 0] - $x)}]
      set y [expr {$y + $step * ([lindex $far 1] - $y)}]
      set masters [dict get $::patch_masters HOP]
      incr hop
    }
  }

  proc readers_of {input} {
    set readers {}
    dict for {gate description} $::gates {
      if {$input in [lindex $description 1]} {
        lappend readers [center [lindex [[dict get $::gate_cells $gate] getITerms] 0]]
      }
    }
    return $readers
  }

  dict for {tap net} $tap_nets {
    dict set tap_nets $tap [buffer_far $tap $net {*}[dict get $places $tap] [readers_of $tap]]
  }
  dict for {gate net} $gate_nets {
    set readers [readers_of $gate]
    foreach {iterm driven} $drive_pins {
      if {$driven eq $gate} {
        lappend readers [center $iterm]
      }
    }
    set cell [dict get $gate_cells $gate]
    dict set gate_nets $gate [buffer_far $gate $net {*}[center [lindex [$cell getITerms] 0]] $readers]
  }
}

# nets with wires on the layers that a metal-only patch keeps, which it may
# not route again
set layered {}
if {[info exists patch_kept_layers]} {
  foreach name [split [string trim [read [set channel [open $build_dir/layered.txt]]]] \n] {
    dict set layered $name 1
  }
  close $channel
}

# the clock leaf of clk nearest to each flop, slices' drops and nets on kept
# layers left out
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  set drop 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drop 1
    }
  }
  if {!$drop && ![dict exists $layered [$net getName]]} {
    lappend leaves $net
  }
}
set clock_nets {}
dict for {gate description} $gates {
  lassign $description type inputs
  set inst [dict get $gate_cells $gate]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    stop "gate $gate has [llength $inputs] inputs and [$inst getName] has [llength $pins]"
  }
  foreach pin [lsort $pins] input $inputs {
    set net [expr {[dict exists $tap_nets $input] ? [dict get $tap_nets $input] : [dict get $gate_nets $input]}]
    [$inst findITerm $pin] connect $net
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    lassign [center $clock_pin] x y
    set best ""
    set best_distance inf
    foreach net $leaves {
      lassign [center [net_driver $net]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $clock_pin connect $best
    lappend clock_nets [$best getName]
  }
}
foreach {iterm gate} $drive_pins {
  $iterm disconnect
  $iterm connect [dict get $gate_nets $gate]
}

# spare cells stay don't-touch, used or not
if {$patch_cells eq "spares"} {
  dict for {gate inst} $gate_cells {
    $inst setDoNotTouch 1
  }
}

# the cells used
dict for {gate description} $gates {
  set inst [dict get $gate_cells $gate]
  lassign [center [lindex [$inst getITerms] 0]] x y
  lassign [dict get $places $gate] px py
  puts $record [format "gate %-16s %-6s %-24s %-22s at %7.2f %7.2f, %6.1f um from its pull" $gate \
    [lindex $description 0] [$inst getName] [[$inst getMaster] getName] $x $y [expr {abs($x - $px) + abs($y - $py)}]]
}
puts $record "clock leaves: [lsort -unique $clock_nets]"

# Reach: each net that the patch made or loaded, with wires estimated from
# the placement, against the transition limit at the slow corner
set patch_nets [lsort -unique [concat [lmap net [dict values $gate_nets] {$net getName}] \
  [lmap net [dict values $tap_nets] {$net getName}] $clock_nets $buffer_nets]]
if {$patch_cells eq "new"} {
  set changes [cell_changes $start_cells [cell_state]]
  legalize_near $start_cells $changes 20.0 1.0
}
estimate_parasitics -placement
proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set file $::build_dir/7_patch.slew.tmp
    report_slews -corner slow -digits 1 [get_pins $pin] > $file
    set channel [open $file]
    foreach number [regexp -all -inline {\d+\.\d} [read $channel]] {
      set worst [expr {max($worst, $number)}]
    }
    close $channel
  }
  return $worst
}
set limit [expr {1000 * $patch_slew_limit_ns}]
set misses 0
foreach name $patch_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slew [worst_slew $net]
  set verdict [expr {$slew <= $limit ? "reaches" : "MISS"}]
  if {$slew > $limit} {
    incr misses
  }
  puts $record [format "net %-22s %-26s %3d pins %7.1f um %7.1f ps %s" $name \
    [[[$driver getInst] getMaster] getName] [llength [$net getITerms]] $length $slew $verdict]
}
file delete $build_dir/7_patch.slew.tmp
puts $record "reach: $misses of [llength $patch_nets] nets over [format %.0f $limit] ps at the slow corner"
if {$misses > 0 && $patch_stop_on_miss} {
  stop "$misses of [llength $patch_nets] nets do not reach within [format %.0f $limit] ps at the slow corner"
}

# A metal-only patch ends with its connections made and its nets listed; its
# route holds every other net (patch_route.tcl).
if {$patch_cells eq "spares"} {
  set touched [touched_nets $start_nets [net_state] [cell_changes $start_cells [cell_state]]]
  foreach name $touched {
    if {[dict exists $layered $name]} {
      stop "net $name has wires on a kept layer ($patch_kept_layers)"
    }
  }
  puts $record "nets routed again: [llength $touched]: [lsort $touched]"
  close $record
  set channel [open $build_dir/7_patch.nets w]
  puts $channel [join [lsort $touched] \n]
  close $channel
  save_stage 7_patch
  exit 0
}

# every layer: spare clusters of a reach plan, the new cells' nets routed
# again, then fill
if {[info exists spare_plan_file] && ![info exists ::env(PATCH_WITHOUT_SPARES)]} {
  source flow/lib/spare_plan.tcl
}
check_placement -verbose
check_macros_in_place $start_macros
set changes [cell_changes $start_cells [cell_state]]
set touched [touched_nets $start_nets [net_state] $changes]
puts $record "cells: [llength [dict get $changes added]] added, [llength [dict get $changes removed]] removed,\
  [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved"
puts $record "nets routed again: [llength $touched]: [lsort $touched]"
close $record
set channel [open $build_dir/7_patch.nets w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "patch: wires of [destroy_wires $touched] of [llength $touched] touched nets destroyed"
global_route -end_incremental
detailed_route -output_drc $build_dir/7_patch.drc.rpt -droute_end_iter 64 -verbose 0
filler_placement [filler_cells]
global_connect
save_stage 7_patch

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 7_patch
source flow/lib/report.tcl
