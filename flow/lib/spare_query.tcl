# The placed top as the spare plan and its check read it: every signal net
# of the top's own cells with its driver, load, transition and pins, the
# registers and their clock leaves, the rows and what stands in them.
source flow/lib/setup.tcl
source flow/lib/eco.tcl
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
if {[string match 6_* $::env(STAGE)] || [string match 7_* $::env(STAGE)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $::env(QUERY_OUT) w]

proc place {iterm} {
  set box [[$iterm getInst] getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [format "%.3f,%.3f" [microns [lindex $found 1]] [microns [lindex $found 2]]]
  }
  return [format "%.3f,%.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc worst {pin property} {
  set value [get_property [get_pins -quiet $pin] $property]
  return [expr {$value eq "" ? "nan" : $value}]
}

# rows and the cells in them; fillers and decaps give way to spare cells
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [join [list row [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$row getOrient]] \t]
}
set fillers [filler_cells]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getName] in $fillers} {
    set kind filler
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  }
  set inputs {}
  set outputs {}
  set clock -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock [$net getName]
      } else {
        lappend inputs [$net getName]
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    }
  }
  puts $out [join [list inst [$inst getName] [$master getName] $kind \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    $clock [join $inputs " "] [join $outputs " "]] \t]
}

# signal nets driven by the top's own cells
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set inst [$driver getInst]
  set input_slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set input_slew [expr {max($input_slew, [worst [pin_name $iterm] slew_max])}]
    }
  }
  set loads {}
  set slew 0.0
  set hold inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [pin_name $iterm]
    set slew [expr {max($slew, [worst $pin slew_max])}]
    lappend loads "$pin@[place $iterm]"
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      foreach data [[$iterm getInst] getITerms] {
        if {[$data isInputSignal] && [[$data getMTerm] getName] ne "CLK" && [$data getNet] ne "NULL"
            && [[$data getNet] getSigType] ni {POWER GROUND}} {
          set slack [worst [pin_name $data] slack_min]
          if {$slack ne "nan"} {
            set hold [expr {min($hold, $slack)}]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set found [$bterm getFirstPinLocation]
    lappend loads "[$bterm getName]@[format %.3f,%.3f [microns [lindex $found 1]] [microns [lindex $found 2]]]"
  }
  set capacitance [get_property [get_nets [$net getName]] capacitance]
  puts $out [join [list net [$net getName] [$net getSigType] [pin_name $driver] [[$inst getMaster] getName] \
    [place $driver] $input_slew $capacitance $slew $hold [join $loads " "]] \t]
}
close $out
