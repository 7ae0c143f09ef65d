source flow/cervia_slice/pdn.tcl
