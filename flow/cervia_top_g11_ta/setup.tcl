# trial of the spare plan: release 1.2's patch, metal-only, on release 1.1's
# top with the plan's clusters
source flow/cervia_top_g11_m1/setup.tcl
