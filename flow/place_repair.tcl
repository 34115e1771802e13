# SETUP REPAIR
# Placement ends with a setup repair on the placed wires, so that the placed timing is the one that the
# clock tree starts from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Timing repair can leave a slew or load above the library limit, so repair those again.
repair_design_helper

# Repair buffers come without supply connections, and the placed design must have none open.
global_connect
