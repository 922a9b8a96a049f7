# Wire of a block pin removed
# Applied to the routed top, this takes the wire off the net of send_data[7], so that its driver and
# the block's pin are left unconnected.
# Refused by: nets pins
set net [[ord::get_db_block] findNet {send_data[7]}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "case: no routed net send_data\[7\]"
}
odb::dbWire_destroy [$net getWire]
