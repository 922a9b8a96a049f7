# Clock pin on the south edge
# Applied to a placed DEF, this moves core_clk from the west edge to the south edge, which the
# floorplan check must refuse.
# Refused by: pins
/^ *- core_clk + NET core_clk /,/;$/s/+ \(FIXED\|PLACED\) ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* ) N ;/+ FIXED ( 90000 12 ) N ;/
