source flow/lib/setup.tcl
load_netlist

source flow/$level/floorplan.tcl
source flow/lib/scan_swap.tcl
source flow/$level/pdn.tcl

save_stage 1_floorplan
