# trial of the next spare plan: release 1.2's patch, metal-only
source flow/cervia_top_g11_m1/setup.tcl
