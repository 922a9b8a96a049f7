# Scan ports, 40% of the core_clk period each way

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
