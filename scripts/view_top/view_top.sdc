# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The clocks meet only inside the block, whose own constraints bound its crossings, and both links are on clk alone
set_clock_groups -asynchronous -group clk -group mgmt_clk

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views exist at the typical corner only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram_*]

# DRIVERS AND LOADS
# The clock ports are ideal sources, and the top's tree starts at the port.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# PARSER AND FABRIC PORTS
set outer_inputs [get_ports {parser_valid parser_data[*] fabric_ready}]
set outer_outputs [get_ports {parser_ready fabric_valid fabric_data[*]}]
set_input_delay -clock clk 0 $outer_inputs
set_output_delay -clock clk 0 $outer_outputs
# The top's own ports only close the netlist around the link registers, and the check times the links alone
set_false_path -from $outer_inputs
# The same holds for the top's outputs, which only drain the link registers
set_false_path -to $outer_outputs

# RESETS
# The resets reach only the block's synchronizers, which its own constraints time, so the top leaves them out
set_false_path -from [get_ports {rst_n mgmt_rst_n}]
