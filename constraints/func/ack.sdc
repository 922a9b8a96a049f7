# Acknowledge port, 600 ps each way on core_clk

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]
