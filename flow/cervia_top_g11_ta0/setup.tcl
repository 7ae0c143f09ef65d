# the reach plan's mapping on release 1.1's top alone, without the plan's clusters
source flow/cervia_top_g11_m1/setup.tcl
