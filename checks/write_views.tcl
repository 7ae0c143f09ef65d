read_db $::env(DATABASE)

# a bad input from tests/cases, applied to this copy only
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}
if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
}
