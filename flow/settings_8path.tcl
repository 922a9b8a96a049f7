# Eight-path derivative settings

# Floorplan
# The outline is frozen with the derivative's RTL at 408 rows, 224.640 x 112.320 um.
set frozen_rows 408

# Eight paths add the third tag plane and the second base macro.
set macro_count 12

# Macro pin side
# Every M4 track along a macro's pin edge carries a pin, and with twelve macros the channels are
# 20 um wide against 25 um in the four-path block. Rows held 2.16 um back from the pins leave the
# pins' M4 stubs and their vias to M5 clear of cell pins.
set row_halo_pin_side 2.16


# Pin access
# Twelve pin columns with busy channels drew the router onto the vias inside the pin edge.
set pin_column_keepout 1

# Timing repair
# The derivative's placement moves with any change of the floorplan, and paths between the flow's
# setup margin and the first pass's slack moved with it by 20 ps. Repair to the slack the first pass
# signed off with, and hold to a picosecond more.
set setup_margin 130
set hold_margin 6
