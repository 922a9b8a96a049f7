# Flow settings

# Floorplan
set core_utilization 0.52
set die_aspect 2.0
set core_margin 1.08
# The outline is frozen with the RTL at 370 rows, 204.120 x 102.060 um; the utilization then follows the netlist.
set frozen_rows 370
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# Four paths give nine macros: two each of acked, lost and two tag planes, and one base.
set macro_count 9
set macro_master fakeregfile_128x64
set macro_halo_pin_side 1.08
set row_halo_pin_side 1.08
set macro_halo_south 1.08
# The released block routes clean without the M5 strips inside the pin columns, and keeps its layout.
set pin_column_keepout 0
set channel_density 70

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.25

# Power grid
# A strap blocks the tracks under it and within the wide-metal spacing (0.072) of its edges: a
# 0.216 M5 strap 8 tracks of the 96 in its pitch, a 0.288 M6 strap 7 of 84, a 0.544 M7 strap
# 11 of the 40 in its pitch, which the pin order file keeps. So each rail takes a twelfth of M5
# and M6 and over a quarter of M7. The macros draw nearly 90% of the current, at the north edge,
# and with a sixth of M7 a rail they dropped 3.1%, so the grid takes over half of M7, of which
# signals use a tenth. Three wide M5 strap pairs tap each macro.
set rail_width 0.018
set m5_strap {width 0.216 pitch 4.608 offset 1.152}
set m6_strap {width 0.288 pitch 5.376 offset 1.344}
set macro_strap {width 0.504 pitch 1.44 offset 2.128 count 3}
set via_cut_pitch_m6_m7 {0.078 0.078}

# Scan
# Domains take the scan ports in this order: core_clk ports 0 to 14, reg_clk port 15.
set scan_chains 16
set scan_domains {core_clk 15 reg_clk 1}
set asynchronous_inputs {core_rst_n reg_rst_n}
set enable_tree_cell BUFx4_ASAP7_75t_R
set enable_tree_fanout 24
# A placement case may keep the enable tree's buffers from timing repair.
set enable_tree_kept 0

# Placement
set place_density 0.60

# Clock tree
set trunk_feed_cell BUFx12f_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_levels 1
set tree_root_cell BUFx12_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Timing repair
# Hold is repaired to a few picoseconds beyond zero, since extraction after detailed routing
# moves it by that much.
set hold_margin 5

# Setup is repaired to a margin, so that the input paths into the queue clock gates, which see a clock from
# above the leaves, keep the first full pass's slack at sign-off.
set setup_margin 80
set eco_delay_cell HB2xp67_ASAP7_75t_R

# Decap and fill
# Each flavour has its own cells, since a gap takes the implant of the cells beside it.
set decap_cells {}
set filler_cells {}
foreach flavor {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Derivative's own settings, where the build names them
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
  source $::env(FLOW_VARIANT_SETTINGS)
}

# Settings of a placement case, where the build names one
if {[info exists ::env(FLOW_CASE_SETTINGS)] && $::env(FLOW_CASE_SETTINGS) ne ""} {
  source $::env(FLOW_CASE_SETTINGS)
}
