# the same mapping as the trial on the plan's clusters
source flow/cervia_top_g11_ta/patch.tcl
