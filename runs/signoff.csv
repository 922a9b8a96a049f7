name,figure,value
tx_scoreboard,bench_ack_per_cycle,1
tx_scoreboard,bench_ack_to_rtx_cycles,8
tx_scoreboard,bench_cycles,4618
tx_scoreboard,bench_same_conn_ack_per_cycle,1
tx_scoreboard,bench_same_conn_send_per_cycle,1
tx_scoreboard,bench_send_per_cycle,1
tx_scoreboard,bench_workload_end_ns,4446.9
tx_scoreboard,bench_workload_start_ns,696.9
tx_scoreboard,cell_area_um2,8846.4
tx_scoreboard,core_area_um2,20175.8
tx_scoreboard,die_area_um2,20832.5
tx_scoreboard,excepted_endpoints,348
tx_scoreboard,exceptions,12
tx_scoreboard,hold_slack_ns,0.007692
tx_scoreboard,max_delays_ns,1.25
tx_scoreboard,period_ns,1.25
tx_scoreboard,power_mw,48.1883
tx_scoreboard,setup_slack_ns,0.108893
tx_scoreboard,synth_cells,48888
tx_scoreboard,timed_endpoints,50864
tx_scoreboard,wire_length_um,473505
tx_scoreboard_8path,bench_ack_per_cycle,1
tx_scoreboard_8path,bench_ack_to_rtx_cycles,8
tx_scoreboard_8path,bench_cycles,5018
tx_scoreboard_8path,bench_same_conn_ack_per_cycle,1
tx_scoreboard_8path,bench_same_conn_send_per_cycle,1
tx_scoreboard_8path,bench_send_per_cycle,1
tx_scoreboard_8path,bench_workload_end_ns,4686.9
tx_scoreboard_8path,bench_workload_start_ns,936.9
tx_scoreboard_8path,cell_area_um2,10547.8
tx_scoreboard_8path,core_area_um2,24508.4
tx_scoreboard_8path,die_area_um2,25231.6
tx_scoreboard_8path,excepted_endpoints,348
tx_scoreboard_8path,exceptions,12
tx_scoreboard_8path,hold_slack_ns,0.008598
tx_scoreboard_8path,max_delays_ns,1.25
tx_scoreboard_8path,period_ns,1.25
tx_scoreboard_8path,power_mw,62.8515
tx_scoreboard_8path,setup_slack_ns,0.153511
tx_scoreboard_8path,synth_cells,57800
tx_scoreboard_8path,timed_endpoints,58452
tx_scoreboard_8path,wire_length_um,567585
tx_scoreboard_8path_eco1,bench_ack_per_cycle,1
tx_scoreboard_8path_eco1,bench_ack_to_rtx_cycles,8
tx_scoreboard_8path_eco1,bench_cycles,5106
tx_scoreboard_8path_eco1,bench_same_conn_ack_per_cycle,1
tx_scoreboard_8path_eco1,bench_same_conn_send_per_cycle,1
tx_scoreboard_8path_eco1,bench_send_per_cycle,1
tx_scoreboard_8path_eco1,bench_workload_end_ns,4686.9
tx_scoreboard_8path_eco1,bench_workload_start_ns,936.9
tx_scoreboard_8path_eco1,cell_area_um2,10597.6
tx_scoreboard_8path_eco1,core_area_um2,24508.4
tx_scoreboard_8path_eco1,die_area_um2,25231.6
tx_scoreboard_8path_eco1,excepted_endpoints,348
tx_scoreboard_8path_eco1,exceptions,12
tx_scoreboard_8path_eco1,hold_slack_ns,0.008309
tx_scoreboard_8path_eco1,max_delays_ns,1.25
tx_scoreboard_8path_eco1,period_ns,1.25
tx_scoreboard_8path_eco1,power_mw,62.7922
tx_scoreboard_8path_eco1,setup_slack_ns,0.142008
tx_scoreboard_8path_eco1,synth_cells,58100
tx_scoreboard_8path_eco1,timed_endpoints,58588
tx_scoreboard_8path_eco1,wire_length_um,581415
tx_scoreboard_8path_eco2,bench_ack_per_cycle,1
tx_scoreboard_8path_eco2,bench_ack_to_rtx_cycles,8
tx_scoreboard_8path_eco2,bench_cycles,5106
tx_scoreboard_8path_eco2,bench_same_conn_ack_per_cycle,1
tx_scoreboard_8path_eco2,bench_same_conn_send_per_cycle,1
tx_scoreboard_8path_eco2,bench_send_per_cycle,1
tx_scoreboard_8path_eco2,bench_workload_end_ns,4686.9
tx_scoreboard_8path_eco2,bench_workload_start_ns,936.9
tx_scoreboard_8path_eco2,cell_area_um2,10606
tx_scoreboard_8path_eco2,core_area_um2,24508.4
tx_scoreboard_8path_eco2,die_area_um2,25231.6
tx_scoreboard_8path_eco2,excepted_endpoints,348
tx_scoreboard_8path_eco2,exceptions,12
tx_scoreboard_8path_eco2,hold_slack_ns,0.008224
tx_scoreboard_8path_eco2,max_delays_ns,1.25
tx_scoreboard_8path_eco2,period_ns,1.25
tx_scoreboard_8path_eco2,power_mw,62.8046
tx_scoreboard_8path_eco2,setup_slack_ns,0.142021
tx_scoreboard_8path_eco2,synth_cells,58164
tx_scoreboard_8path_eco2,timed_endpoints,58588
tx_scoreboard_8path_eco2,wire_length_um,583902
tx_scoreboard_eco1,bench_ack_per_cycle,1
tx_scoreboard_eco1,bench_ack_to_rtx_cycles,8
tx_scoreboard_eco1,bench_cycles,4618
tx_scoreboard_eco1,bench_same_conn_ack_per_cycle,1
tx_scoreboard_eco1,bench_same_conn_send_per_cycle,1
tx_scoreboard_eco1,bench_send_per_cycle,1
tx_scoreboard_eco1,bench_workload_end_ns,4446.9
tx_scoreboard_eco1,bench_workload_start_ns,696.9
tx_scoreboard_eco1,cell_area_um2,8857.99
tx_scoreboard_eco1,core_area_um2,20175.8
tx_scoreboard_eco1,die_area_um2,20832.5
tx_scoreboard_eco1,excepted_endpoints,348
tx_scoreboard_eco1,exceptions,12
tx_scoreboard_eco1,hold_slack_ns,0.007692
tx_scoreboard_eco1,max_delays_ns,1.25
tx_scoreboard_eco1,period_ns,1.25
tx_scoreboard_eco1,power_mw,48.203
tx_scoreboard_eco1,setup_slack_ns,0.108753
tx_scoreboard_eco1,synth_cells,48978
tx_scoreboard_eco1,timed_endpoints,50864
tx_scoreboard_eco1,wire_length_um,475915
