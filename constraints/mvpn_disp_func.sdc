# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

# MODE
# The flow leaves scan_en free, so that repair buffers the enable and CTS repairs hold on the shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode holds scan_en low, so every scan flop captures its D input
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/mvpn_disp_common.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports hdr_ready]
set_load 10 [get_ports {rep_valid rep_data[*]}]
set_load 5 [get_ports {reg_ack reg_rdata[*]}]
set_load 3 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set mgmt_clock [at_mean_arrival mgmt_clk]

# HEADER LINK
set_input_delay {*}$core_clock -max 355 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_clock -max 355 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# REPLICATION LINK
set_input_delay {*}$core_clock -max 445 [get_ports rep_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rep_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {rep_valid rep_data[*]}]

# REGISTER PORT
set_input_delay {*}$mgmt_clock -max 1800 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$mgmt_clock -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$mgmt_clock -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$mgmt_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Each chain's ports keep half of their own clock's period, so a stitched chain stays timed in this mode too.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 444 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 444 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$mgmt_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$mgmt_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$mgmt_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$mgmt_clock -min 0 [get_ports {scan_out[7]}]

# PORT GATES
# The reset synchronizers are the only asynchronous flops in the block.
set reset_synchronizers [get_cells -filter "ref_name =~ DFFASRHQN*"]
# hdr_ready and rep_valid fall with rst_n through their gate synchronizers, not with clk, so the gate path is bounded to the port budget without clock latency
set_max_delay 862 -ignore_clock_latency -from $reset_synchronizers -to [get_ports {hdr_ready rep_valid}]
# reg_ack falls with mgmt_rst_n through its gate synchronizer, not with mgmt_clk, so the gate path is bounded to the port budget without clock latency
set_max_delay 3973 -ignore_clock_latency -from $reset_synchronizers -to [get_ports reg_ack]
