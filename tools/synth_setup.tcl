set lib_dir $::env(LIB_DIR)

foreach flavour {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib]
  }
}

# scan insertion swaps every flop for an SDFH after the floorplan, so flops
# without such a twin (and the scan cells themselves) stay out of the netlist
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

set_thread_count 8

# registers pair by name with the RTL for the sign-off equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# figures for the run table, with the share of slvt cells (at most 25%)
proc write_size_figures {file} {
  set cells [get_cells *]
  set buffers 0
  set ties 0
  set registers 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  array set flavour {R 0 L 0 SL 0}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {[get_property $cell is_macro] || [string match fake* $master] || $master eq "cervia_slice"} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {[string match {*DFF*} $master]} { incr registers }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { incr flavour($tag) }
  }
  set standard [expr {[llength $cells] - $macros}]
  set channel [open $file w]
  puts $channel "cells [llength $cells]"
  puts $channel "standard_cells $standard"
  puts $channel "logic_cells [expr {$standard - $buffers - $ties}]"
  puts $channel "registers $registers"
  puts $channel "macros $macros"
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel "rvt $flavour(R)"
  puts $channel "lvt $flavour(L)"
  puts $channel "slvt $flavour(SL)"
  puts $channel [format "slvt_share %.3f" [expr {double($flavour(SL)) / $standard}]]
  close $channel
}
