# mean clock arrival at the registers, from which the port budgets count, at
# one corner a session; a line "corner clock ps" for each clock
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
  puts $report [format "%s %s %.1f" $corner $clock $arrival]
}
close $report
