source flow/cervia_top_g11/floorplan.tcl
