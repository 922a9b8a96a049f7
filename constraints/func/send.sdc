# Send port, 500 ps each way on core_clk

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports {send_valid send_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {send_valid send_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports send_ready]
set_output_delay {*}$outside -min 0 [get_ports send_ready]
