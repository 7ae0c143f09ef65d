source flow/cervia_slice/floorplan.tcl
