# Port on the north edge
# Applied to the routed top, this moves the port scan_en from the west edge to the north edge.
# Refused by: ports
set block [ord::get_db_block]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} {
  error "case: no port scan_en"
}
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED
