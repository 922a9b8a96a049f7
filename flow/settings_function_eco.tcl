# Functional ECOs

# Input ports
# A data input's first cell further than this from its pin gets a buffer beside the pin.
set eco_port_distance 10
set eco_port_buffer BUFx2_ASAP7_75t_R
# With this set, every input that the patch loads gets the buffer too.
set eco_buffer_patched_inputs 0

# Place new cells by the drivers of their inputs and the loads of their outputs, away from input ports
set eco_place_by_drivers 0

# Options of the ECO's timing repair that only the tool's own hook file gives
set eco_setup_options {}
set eco_hold_options {}
