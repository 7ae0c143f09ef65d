set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set process [dict get {slow SS fast FF} $corner]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL no $name: $::env($name)"
    exit 1
  }
}

# one corner a session, so that no view mixes the slow and fast corners
foreach vt {R L SL} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120} {
    regsub @ $group "${vt}VT_${process}_nldm" name
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# the slice's netlist stands in for the slice's timing view
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cervia_top

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}

# the port budgets count from the mean arrival of the propagated clocks, so
# parasitics come first, and again after the SDC's loads
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# the top's SDC derates only its own memories; the slices' have typical views too
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report

# drivers of loaded nets without parasitics, such as a slice that -path missed
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set object [get_pins -quiet [string trim $name]]
  if {$object eq ""} {
    set object [get_ports -quiet [string trim $name]]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated [string trim $name]
  }
}

# the worst path of each kind, split between the levels: each pin's delay
# counts to the level that holds the pin
proc level_of {pin} {
  if {[regexp {^(u_slice\d)/} $pin -> instance]} {
    return slice
  }
  return top
}

proc path_shares {kind} {
  with_output_to_variable text {
    report_checks -path_delay [dict get {setup max hold min} $kind] -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -digits 1
  }
  set start ""
  set end ""
  set section launch
  set slack ""
  set shares [dict create]
  foreach part {launch data capture} {
    foreach level {top slice} {
      dict set shares $part $level 0.0
    }
  }
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      break
    }
    if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)} $line -> delay pin]} {
      continue
    }
    # the launch clock ends at the start register's clock pin
    set part $section
    if {$section eq "launch" && $pin eq $start} {
      set section data
      set part data
    } elseif {$section eq "launch" && [string first "$start/" $pin] == 0} {
      set section data
    }
    set level [level_of $pin]
    dict set shares $part $level [expr {[dict get $shares $part $level] + $delay}]
  }
  if {$start eq "" || $end eq "" || $slack eq "" || $section ne "capture"} {
    return ""
  }
  set words {}
  foreach part {launch data capture} name {"launch clock" "data" "capture clock"} {
    lappend words [format "%s top %.1f, slice %.1f" $name [dict get $shares $part top] [dict get $shares $part slice]]
  }
  return "from $start to $end, slack $slack ps; [join $words {; }] ps"
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

set failures {}
if {![regexp {^Found \d+ unannotated} [string trim $annotation]]} {
  lappend failures "no annotation report"
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded nets without parasitics, as [lrange $unannotated 0 4]"
}
if {$setup < 0} {
  lappend failures "setup slack [format %.1f $setup] ps"
}
if {$hold < 0} {
  lappend failures "hold slack [format %.1f $hold] ps"
}
foreach kind {setup hold} {
  set shares [path_shares $kind]
  if {$shares eq ""} {
    lappend failures "worst $kind path not parsed"
  } else {
    puts "flat timing $mode $corner: worst $kind path $shares"
  }
}
puts "flat timing $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flat timing $mode $corner: pass"
