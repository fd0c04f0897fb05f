# ----------------------------------------------------------------------
# bank_pin_north.tcl
# One port moved to the edge away from the top
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set port  [$block findBTerm gnt_valid]
foreach bpin [$port getBPins] {
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x     [$box xMin]
  set width [expr {[$box xMax] - $x}]
  set depth [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
}
