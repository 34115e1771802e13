# PIN EDGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
# The pin placer may put a pin's centre on the last track at a region's end, a few nm past a third of
# the width, so the north regions stop 0.5 um inside their thirds.
set inset 0.5
set west_third [expr {$width / 3}]
set east_third [expr {2 * $width / 3}]

set_io_pin_constraint -region left:* -pin_names {hdr_valid hdr_data[*] hdr_ready}
set_io_pin_constraint -region right:* -pin_names {rep_valid rep_data[*] rep_ready}
set_io_pin_constraint -region top:0-[format %.3f [expr {$west_third - $inset}]] \
  -pin_names {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] mgmt_clk mgmt_rst_n}
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$width / 2 - 10}] [expr {$width / 2 + 10}]] -pin_names {clk rst_n}
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$west_third + $inset}] [expr {$east_third - $inset}]] \
  -pin_names {scan_en}

# SCAN PORTS
# Each chain's pair of ports has a slot of its own across the middle third, in the west-to-east order of the
# chains' flops: the management chain first, then core chains 0 to 6.
set slot [expr {($east_third - $west_third - 2 * $inset) / 8}]
foreach chain {7 0 1 2 3 4 5 6} position {0 1 2 3 4 5 6 7} {
  set west [expr {$west_third + $inset + $position * $slot}]
  set_io_pin_constraint -region top:[format "%.3f-%.3f" $west [expr {$west + $slot}]] \
    -pin_names "scan_in\[$chain\] scan_out\[$chain\]"
}
