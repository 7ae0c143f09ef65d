source flow/cervia_top/pdn.tcl
