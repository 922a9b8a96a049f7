# Every port at 40% of the shift period

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {send_valid send_data[*] ack_valid ack_data[*] rtx_ready wupd_ready scan_en scan_in[*]}]
set core_outputs [get_ports {send_ready ack_ready rtx_valid rtx_data[*] wupd_valid wupd_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$outside -max 4000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
