# Eight-path derivative settings

# Floorplan
# The outline follows the netlist at 52% until the derivative's RTL is frozen.
unset -nocomplain frozen_rows

# Eight paths add the third tag plane and the second base macro.
set macro_count 12

# Macro pin side
# Every M4 track along a macro's pin edge carries a pin, and with twelve macros the channels are
# 20 um wide against 25 um in the four-path block. Rows held 2.16 um back from the pins leave the
# pins' M4 stubs and their vias to M5 clear of cell pins.
set row_halo_pin_side 2.16
