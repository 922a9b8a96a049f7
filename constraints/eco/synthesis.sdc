# tx_scoreboard, synthesis of the first ECO's patched RTL

# Synthesize the new logic for the routed clock tree
# Only the patch's cells are taken from this synthesis, and the ECO can buffer and size them but not
# rebuild them, so they are mapped with the skew, wires and setup margin of the routed layout held
# back from the period.
set_clock_uncertainty -setup 335 [get_clocks core_clk]
