set level $::env(LEVEL)

# a configuration's settings, by default the level's own; the speed grade
# builds the same level with settings of its own
set config $level
if {[info exists ::env(CONFIG)]} {
  set config $::env(CONFIG)
}
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

set_thread_count 8

set vts {R L SL}
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [dict filter {slow SS typical TT fast FF} key $::env(CORNER)]
}
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}
set sync_flops {u_first u_second}

# level settings
source flow/$config/setup.tcl

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# timing views, one corner for each of SS and FF
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt $vts {
    foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120} {
      regsub @ $group "${vt}VT_${process}_nldm" name
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

proc load_netlist {} {
  read_verilog $::env(NETLIST)
  link_design $::level
  read_constraints
}

proc load_stage {name {as_written 0}} {
  read_db $::build_dir/$name.odb

  # once the tree stands, port delays count from the registers' mean clock arrival
  set ::clock_tree_built [expr {$name ni {1_floorplan 2_gplace 3_place}}]
  read_constraints $as_written
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {{as_written 0}} {
  read_sdc $::env(SDC_FILE)

  # shift paths stay timed in the flow, so that hold repair covers them too;
  # test_mode is freed as well, because repair leaves a constant net unbuffered
  if {!$as_written} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $name"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# synchronizer stages keep their plain flops and stay out of the chains
proc is_sync_flop {inst} {
  set leaf [lindex [split [$inst getName] ./] end]
  return [expr {$leaf in $::sync_flops}]
}

proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the one macro of a master whose instance path matches
proc find_macro {master path} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match '$path'"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}
