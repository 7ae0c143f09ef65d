source flow/lib/setup.tcl
load_netlist

# Synthesis drives constant outputs through weak delay buffers off one tie net,
# which the sign-off times as slews of about 175 ps. Each such port gets a tie
# cell of its own instead.
set block [ord::get_db_block]
set ties 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1
      || [set driver [net_driver $net]] eq ""} {
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [set source [net_driver [$input getNet]]] eq ""} {
    continue
  }
  set tie [[$source getInst] getMaster]
  if {![string match TIE* [$tie getName]]} {
    continue
  }
  odb::dbInst_destroy $buffer
  set cell [odb::dbInst_create $block $tie constant_tie_$ties]
  [$cell findITerm [[$source getMTerm] getName]] connect $net
  incr ties
}
puts "constant outputs: $ties on tie cells of their own"

source flow/$config/floorplan.tcl
source flow/lib/scan_swap.tcl
source flow/$config/pdn.tcl

# spare cells for metal-only fixes, after the scan swap so that their flop stays plain
if {[info exists spare_cluster]} {
  source flow/lib/spares.tcl
}

save_stage 1_floorplan
