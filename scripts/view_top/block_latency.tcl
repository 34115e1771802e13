set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)

# BLOCK ALONE AT SS
foreach vt {R L SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/mvpn_disp.v
link_design mvpn_disp
read_spef $views/mvpn_disp_ss.spef
read_sdc $views/mvpn_disp.sdc
# The top's tree delivers about 30 ps of slew at the block's clock pin at SS, which the hand-off
# constraints leave at zero.
set_input_transition 30 [get_ports clk]

# MEAN ARRIVAL
# The hand-off constraints count every port budget from the reference pin's clock arrival.
set channel [open $views/mvpn_disp.sdc]
set found [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> name]
close $channel
if {!$found} {
  error "no reference pin in $views/mvpn_disp.sdc"
}
set reference [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
if {[llength $reference] != 1} {
  error "reference pin $name not found in the block's netlist"
}

# Arrival properties crash OpenSTA before the first timing update, so the worst slack comes first.
report_worst_slack -max
set channel [open $::env(WORK)/block_latency.txt w]
puts $channel [format %.2f [get_property $reference arrival_max_rise]]
close $channel
