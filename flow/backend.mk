BACKEND_RESULTS = $(FLOW_WORK)/results/asap7/mvpn_disp/base
VIEWS ?= build/views

# CLOCK TREE
# The port budgets follow the tree, so the tree step skips its own repair and the hook repairs after
# reading the SDC again.
# Larger tree buffers than the stage's list keep the port registers within 40 ps of the mean arrival at
# the slow corner, where the stock list left them 60 ps apart.
CTS_SETTINGS = SKIP_CTS_REPAIR_TIMING=1 \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}' \
  PRE_CTS_TCL=flow/cts_pre.tcl \
  POST_CTS_TCL=flow/cts_post.tcl \
  FUNC_SDC=constraints/mvpn_disp_func.sdc \
  MACRO_CLOCK_BUFFERS='BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R'

# TIMING REPAIR
REPAIR_SETTINGS = SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5

# ROUTING
ROUTE_SETTINGS = POST_GLOBAL_ROUTE_TCL=flow/route_post_global.tcl

BACKEND = $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=8 $(CTS_SETTINGS) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS)

.PHONY: cts grt route finish

# Each stage starts again from the saved database of the stage before, which is only built when missing.
$(BACKEND_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place

cts: | $(BACKEND_RESULTS)/3_place.odb
	$(BACKEND) do-cts

$(BACKEND_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory cts

grt: | $(BACKEND_RESULTS)/4_cts.odb
	$(BACKEND) do-5_1_grt

$(BACKEND_RESULTS)/5_1_grt.odb:
	$(MAKE) --no-print-directory grt

route: | $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
