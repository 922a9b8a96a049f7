# Flow settings

# Floorplan
set core_utilization 0.52
set die_aspect 2.0
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_master fakeregfile_128x64
set macro_halo_pin_side 1.08
set macro_halo_south 1.08
set channel_density 70

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Power grid
# A strap blocks the tracks under it and within the wide-metal spacing (0.072) of its edges: a
# 0.216 M5 strap 8 tracks of the 96 in its pitch, a 0.288 M6 strap 7 of 84, a 0.544 M7 strap
# 11 of 66. So each rail takes a twelfth of M5 and M6 and a sixth of M7, whose pitch is kept
# in the pin order file.
set rail_width 0.018
set m5_strap {width 0.216 pitch 4.608 offset 1.152}
set m6_strap {width 0.288 pitch 5.376 offset 1.344}
set macro_strap {width 0.216 pitch 2.52 offset 2.29 count 2}
set via_cut_pitch_m6_m7 {0.078 0.078}

# Scan
# Domains take the scan ports in this order: core_clk ports 0 to 14, reg_clk port 15.
set scan_chains 16
set scan_domains {core_clk 15 reg_clk 1}
set asynchronous_inputs {core_rst_n reg_rst_n}

# Placement
set place_density 0.60
