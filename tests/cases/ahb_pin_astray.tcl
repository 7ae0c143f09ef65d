# one AHB pin that the slave does not read moved to the east end of the north edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {ahb_hprot[0]}] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set x [expr {[$die xMax] - 2000}]
foreach bbox [$pin getBoxes] {
  set layer [$bbox getTechLayer]
  set y0 [$bbox yMin]
  set y1 [$bbox yMax]
  odb::dbBox_destroy $bbox
  odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
}
puts "ahb_hprot\[0\] moved to x [expr {$x / 1000.0}] um"
