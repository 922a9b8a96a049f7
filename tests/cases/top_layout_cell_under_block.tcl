# Neighbour cell under the block
# Applied to the routed top, this moves the launch register of send_valid 10 um into the block.
# Refused by: placement
set inst [[ord::get_db_block] findInst nb_send_valid]
set box [[[ord::get_db_block] findInst u_sb] getBBox]
if {$inst eq "NULL"} {
  error "case: no cell nb_send_valid"
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + 10000}] [expr {[$box yMin] + 10000}]
