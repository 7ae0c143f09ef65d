# a gate of a type that no spare cluster holds
source flow/cervia_top_g11_m1/patch.tcl
lappend patch_gates parity XNOR2 {row_n0 row_n1}
dict set patch_masters XNOR2 {XNOR2xp5_ASAP7_75t_R}
