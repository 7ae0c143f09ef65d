# trial of the spare plan: a change across the top, metal-only, on release
# 1.1's top with the plan's clusters
source flow/cervia_top_g11_m1/setup.tcl
