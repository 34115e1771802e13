name,figure,value
mvpn_disp,bench_first_request_cycles,13
mvpn_disp,bench_first_request_mean_cycles,13
mvpn_disp,bench_first_request_min_cycles,13
mvpn_disp,bench_first_request_ready_low_cycles,38
mvpn_disp,bench_first_request_row_writes_cycles,13
mvpn_disp,bench_header_interval_cycles,2
mvpn_disp,bench_long_list_cycles_per_node,1
mvpn_disp,bench_long_list_node_gap_row_writes_cycles,4
mvpn_disp,bench_node_gap_bank0_cycles,3
mvpn_disp,bench_node_gap_bank1_cycles,3
mvpn_disp,bench_node_gap_bank2_cycles,3
mvpn_disp,bench_node_gap_bank3_cycles,3
mvpn_disp,bench_node_gap_cycles,3
mvpn_disp,bench_node_gap_ready_low_cycles,16
mvpn_disp,bench_node_gap_row_writes_cycles,3
mvpn_disp,cell_area_um2,3472.93
mvpn_disp,core_area_um2,42173.4
mvpn_disp,die_area_um2,44324.7
mvpn_disp,excepted_endpoints,887
mvpn_disp,exceptions,12
mvpn_disp,hold_slack_ns,0.00227
mvpn_disp,max_delays_ns,9.724
mvpn_disp,period_ns,0.889
mvpn_disp,power_mw,93.1031
mvpn_disp,setup_slack_ns,0.054255
mvpn_disp,synth_cells,15037
mvpn_disp,timed_endpoints,21212
mvpn_disp,wire_length_um,308946
mvpn_disp_eco,bench_first_request_cycles,13
mvpn_disp_eco,bench_first_request_mean_cycles,13
mvpn_disp_eco,bench_first_request_min_cycles,13
mvpn_disp_eco,bench_first_request_ready_low_cycles,38
mvpn_disp_eco,bench_first_request_row_writes_cycles,13
mvpn_disp_eco,bench_header_interval_cycles,2
mvpn_disp_eco,bench_long_list_cycles_per_node,1
mvpn_disp_eco,bench_long_list_node_gap_row_writes_cycles,4
mvpn_disp_eco,bench_node_gap_bank0_cycles,3
mvpn_disp_eco,bench_node_gap_bank1_cycles,3
mvpn_disp_eco,bench_node_gap_bank2_cycles,3
mvpn_disp_eco,bench_node_gap_bank3_cycles,3
mvpn_disp_eco,bench_node_gap_cycles,3
mvpn_disp_eco,bench_node_gap_ready_low_cycles,16
mvpn_disp_eco,bench_node_gap_row_writes_cycles,3
mvpn_disp_eco,cell_area_um2,3662.2
mvpn_disp_eco,core_area_um2,42173.4
mvpn_disp_eco,die_area_um2,44324.7
mvpn_disp_eco,excepted_endpoints,887
mvpn_disp_eco,exceptions,12
mvpn_disp_eco,hold_slack_ns,0.002211
mvpn_disp_eco,max_delays_ns,9.724
mvpn_disp_eco,period_ns,0.889
mvpn_disp_eco,power_mw,93.753
mvpn_disp_eco,setup_slack_ns,0.006491
mvpn_disp_eco,synth_cells,16621
mvpn_disp_eco,timed_endpoints,21760
mvpn_disp_eco,wire_length_um,321369
