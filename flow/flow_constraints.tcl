# FLOW CONSTRAINTS ON THE BUILT TREE
# The committed functional SDC, read afresh on the current layout, as sign-off reads it: its port budgets
# count from the tree's mean arrival, which the SDC resolves to a register's clock pin when it is read. The
# flow's own copies of the SDC keep the pin that was resolved when they were written, which drifts from
# sign-off's as the layout changes (run L: the tree stage's u_sg_station1.index[7] against sign-off's
# u_oif_walk.g_context[8].fields[22], 3.8 ps apart at FF on hdr_data[59]). The tree stage and every ECO
# session source this file; SDC_FILE is unset by then, so the path comes as FUNC_SDC.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# SCAN ENABLE
# scan_en is left free in the flow so that the shift paths get timed, but its input delay counts from the
# ideal edge, some 280 ps ahead of the tree at the fast corner, and fails hold at every scan flop.
# scan_en is held by case analysis in both sign-off modes, so those checks only cost hold buffers.
set_false_path -hold -from [get_ports scan_en]
