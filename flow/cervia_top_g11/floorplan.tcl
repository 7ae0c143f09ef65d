source flow/cervia_top/floorplan.tcl
