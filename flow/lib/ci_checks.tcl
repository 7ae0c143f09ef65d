source flow/lib/setup.tcl
set failures {}

# every pattern of the constraints must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set result [unchecked_@COMMAND@ {*}$args]
    if {[lsearch -regexp $args {^-(of_objects|filter|quiet)$}] < 0} {
      foreach arg $args {
        foreach pattern $arg {
          if {![string match -* $pattern] && [unchecked_@COMMAND@ -quiet $pattern] eq ""} {
            lappend ::unmatched "@COMMAND@ $pattern"
          }
        }
      }
    }
    return $result
  }]
}
load_stage 2_gplace 1
foreach item [lsort -unique $unmatched] {
  lappend failures "constraint matches nothing: $item"
}

# every endpoint timed
estimate_parasitics -placement
report_worst_slack -max > $build_dir/ci_slack.rpt
set listing $build_dir/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $listing
set channel [open $listing]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  set lines [split $text \n]
  lappend failures "unconstrained endpoints: [join [lrange $lines 0 10] {, }]"
}

# macros fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed {}
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass"
