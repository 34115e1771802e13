# SETUP REPAIR
# Placement ends with a setup repair on the placed wires, so that the placed timing is the one that the
# clock tree starts from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Timing repair can leave a slew or load above the library limit, so repair those again. Wires longer
# than the bus plan's repeater spacing get repeaters: run H kept single-fanout nets of 160 to 177 um on
# M2 to M4 behind BUFx2, whose routed slew reached 441 ps at SS where this estimate saw less than 320 ps.
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Repair buffers come without supply connections, and the placed design must have none open.
global_connect
