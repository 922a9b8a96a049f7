# Register port, 5 ns each way on reg_clk

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*] reg_err}]
