# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# MODE
# Shift mode holds scan_en high, so every scan flop loads the previous flop of its chain
set_case_analysis 1 [get_ports scan_en]

source constraints/mvpn_disp_common.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set mgmt_clock [at_mean_arrival mgmt_clk]

# TESTER PORTS
# The tester drives and samples every port at 3 ns of the 10 ns shift period, in the port's own clock domain.
set core_inputs [get_ports {hdr_valid hdr_data[*] rep_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_ready rep_valid rep_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set mgmt_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$mgmt_clock -max 3000 $mgmt_inputs
set_input_delay {*}$mgmt_clock -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_clock -max 3000 $mgmt_outputs
set_output_delay {*}$mgmt_clock -min 0 $mgmt_outputs
