# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views exist at the typical corner only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
# rst_n is asserted asynchronously and reaches only the clear pins of the core reset synchronizers
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, because its release is synchronized inside the block
set_false_path -hold -from [get_ports rst_n]
# mgmt_rst_n is asserted asynchronously and reaches only the clear pins of the management reset synchronizers
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# mgmt_rst_n has no hold relation to mgmt_clk, because its release is synchronized inside the block
set_false_path -hold -from [get_ports mgmt_rst_n]

# SCAN ENABLE
set_input_delay -clock clk 0 [get_ports scan_en]

# CLOCK CROSSINGS
# Core to management paths end on two-flop synchronizers or carry the held counter snapshot, so one core period bounds their skew
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The clocks are asynchronous, so core to management paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Management to core paths end on two-flop synchronizers or carry held staging words, so one core period bounds their skew
set_max_delay 889 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The clocks are asynchronous, so management to core paths have no hold relation
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
