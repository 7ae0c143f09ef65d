# mean clock arrival at the registers, from which the port budgets count, and
# the spread of the registers' arrivals, at one corner a session; a line
# "corner clock mean spread" (ps) for each clock
source flow/lib/setup.tcl
load_stage $::env(STAGE) 1
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set corner $::env(CORNER)
set report [open $::env(REPORT) a]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrival [mean_clock_arrival $clock]
  if {$arrival eq ""} {
    error "no clock arrival for $clock at $corner"
  }
  set mids {}
  # the kit's memories are not flagged as macros in their Liberty
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend mids [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  puts $report [format "%s %s %.1f %.1f" $corner $clock $arrival $spread]
}
close $report
