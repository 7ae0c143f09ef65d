# the mapping of the trial on the released plan
source flow/cervia_top_g11_ta/patch.tcl
