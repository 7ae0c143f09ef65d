set block [ord::get_db_block]

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

# remove logic left driving nothing
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input [lsort -unique $inputs] {
    prune $input
  }
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

set scan_enable [port_net scan_en]
set order [open $build_dir/scan_chains.txt w]
puts $order "# chain position instance; each stage inverts (SDFH has QN only)"

dict for {domain chains} $scan_domains {
  if {![dict exists $domains $domain]} {
    error "no scan flops on $domain"
  }
  set flops [dict get $domains $domain]

  # chains split the domain into strips across the width, each walked in
  # bands from north to south, alternating east and west
  set by_x [lsort -real -index 1 [lmap inst $flops {
    list $inst [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]
  }]]
  set count [llength $chains]
  set size [expr {([llength $by_x] + $count - 1) / $count}]
  set band 5.4
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

    # With scan_return set, the walk goes south along the strip's west half and
    # back north along its east half, so that the chain ends near its scan_out
    # pin on the north edge rather than at the south edge.
    set middle inf
    if {[info exists ::scan_return] && $::scan_return} {
      set middle [lindex $members [expr {[llength $members] / 2}] 1]
    }
    set keyed {}
    foreach entry $members {
      lassign $entry inst x y
      set row [expr {int(-$y / $band)}]
      if {$x >= $middle} {
        set row [expr {1000000 - $row}]
      }
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set walk [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    puts $order "# chain $chain $domain"
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach entry $walk {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [output_net $inst]
      puts $order "$chain $position [$inst getName]"
      incr position
    }

    # the scan output was tied low in the netlist
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
      $port disconnect
      prune $tie_net
    }
    $port connect $previous
    puts "scan chain $chain on $domain: $position flops"
  }
}
close $order
