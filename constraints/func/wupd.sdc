# Window-update port, 560 ps each way on core_clk

set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 560 [get_ports {wupd_valid wupd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wupd_valid wupd_data[*]}]
set_input_delay {*}$outside -max 560 [get_ports wupd_ready]
set_input_delay {*}$outside -min 0 [get_ports wupd_ready]
