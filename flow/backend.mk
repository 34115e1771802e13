BACKEND_RESULTS = $(FLOW_WORK)/results/asap7/mvpn_disp/base
VIEWS ?= build/views

# CLOCK TREE
# The port budgets follow the tree, so the tree step skips its own repair and the hook repairs after
# reading the SDC again. Larger tree buffers than the stage's list keep the port registers within
# 40 ps of the mean arrival at the slow corner, where the stock list left them 60 ps apart.
CTS_FLAGS ?= -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
CTS_SETTINGS = SKIP_CTS_REPAIR_TIMING=1 \
  CTS_ARGS='$(CTS_FLAGS)' \
  PRE_CTS_TCL=flow/cts_pre.tcl \
  POST_CTS_TCL=flow/cts_post.tcl \
  FUNC_SDC=constraints/mvpn_disp_func.sdc \
  MACRO_CLOCK_BUFFERS='BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R'

# TIMING REPAIR
REPAIR_SETTINGS = SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5

# ROUTING
ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL=flow/route_pre_global.tcl \
  POST_GLOBAL_ROUTE_TCL=flow/route_post_global.tcl

# FINISH
FINISH_SETTINGS = PRE_FINAL_REPORT_TCL=flow/final_pre_report.tcl \
  POST_FINAL_REPORT_TCL=flow/final_post_report.tcl

# The hooks save pictures through the GUI, which needs no display.
# Eight threads while other runs share the machine; detailed routing gets twelve, as it runs alone.
BACKEND_CORES ?= 8
ROUTE_CORES ?= 12
BACKEND = QT_QPA_PLATFORM=offscreen $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(BACKEND_CORES) \
  $(CTS_SETTINGS) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) $(FINISH_SETTINGS)

.PHONY: cts grt route eco finish views signoff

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
	$(BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BACKEND_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory route

# The route is extracted in a session of its own; the repair then starts from the filled route and
# replaces 5_route, and a touch-up round mends the hold that the new route moved by threshold voltage,
# without routing, in sessions of one corner each as sign-off reads them; the last two give the ECO's
# final figures. The stamp says that it ran.
eco: | $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(BACKEND) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(BACKEND_RESULTS)/5_5_eco_setup_*.tsv
	session=0; for corner in slow fast slow fast; do session=$$((session + 1)); \
	  $(BACKEND) CORNERS=$$corner run RUN_SCRIPT=flow/eco_touchup.tcl RUN_LOG_NAME_STEM=5_5_eco_touchup_$${session}_$$corner || exit 1; \
	done
	touch $(BACKEND_RESULTS)/5_4_eco.done

$(BACKEND_RESULTS)/5_4_eco.done:
	$(MAKE) --no-print-directory eco

finish: | $(BACKEND_RESULTS)/5_4_eco.done
	$(BACKEND) do-finish do-gds

$(BACKEND_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory finish

# SIGN-OFF
# The command first, then the project's own checks on the same final database. Both always run; the
# target fails if either does. The run records its figures in runs/signoff.csv, against which later runs
# are held.
# Engineering change 1 follows on its own configuration (flow/eco_change.mk), from the release's database.
SIGNOFF_FLAGS ?= --record
signoff: | $(BACKEND_RESULTS)/6_final.odb
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mvpn_disp || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# VIEWS
# VIEW_RESULTS names the database's folder (the change's views come from its own, flow/eco_change.mk).
VIEW_RESULTS ?= $(BACKEND_RESULTS)
views: | $(VIEW_RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	$(BACKEND) VIEWS_DIR=$(abspath $(VIEWS)) run RUN_SCRIPT=flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	for corner in SS TT FF; do \
	  $(BACKEND) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CORNER=$$corner run RUN_SCRIPT=flow/views_model.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/mvpn_disp.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/mvpn_disp.v
