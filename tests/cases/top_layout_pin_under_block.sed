# Signal pin under the block's obstruction
# Applied to the abstract, this moves ack_data[100] 20 um north from the south edge, into the block
# where M5 is obstructed. The router can reach it only through the obstruction, which both its own
# count and the check of the wires against the obstructions must refuse.
# Refused by: route obstructions
/^  PIN ack_data\[100\]$/,/^  END ack_data\[100\]$/s/RECT \([0-9.]*\) 0 \([0-9.]*\) 0.084 ;/RECT \1 20.016 \2 20.1 ;/
