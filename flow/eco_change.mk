# ENGINEERING CHANGE 1 ON THE ROUTED RELEASE
# The release's database stays in the base variant. The change's logic is mapped on its own, placed and
# routed into the eco variant, which the finish stage then completes.
ECO_VARIANT := eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mvpn_disp/$(ECO_VARIANT)
ECO_LOGIC = $(BUILD)/eco/logic
ECO_SYNTH_WORK = $(BUILD)/eco/flow
ECO_BACKEND = $(BACKEND) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES)

.PHONY: eco-logic eco-synth eco-layout eco-finish eco-signoff

# MAPPED LOGIC
eco-logic: eco-sources
	rm -rf $(ECO_LOGIC)
	mkdir -p $(ECO_LOGIC)
	ECO_RTL=$(ECO_SOURCES)/rtl ECO_WORK=$(ECO_LOGIC) yosys -q -l $(ECO_LOGIC)/synth.log \
	  -c flow/eco_walk_limit_synth.tcl >/dev/null
	$(PYTHON) flow/eco_netlist.py $(ECO_LOGIC)/eco_walk_limit.json eco_walk_limit $(ECO_LOGIC)/eco_cells.tcl eco1_

# SYNTHESIS OF THE PATCHED RTL
# The change's equivalence check compares the final netlist with this one.
eco-synth: eco-sources
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_SYNTH_WORK) \
	  VERILOG_FILES="$$(echo $(ECO_SOURCES)/rtl/*.sv)" \
	  DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL' synth

# LAYOUT
# The change, then the touch-up round of the release's ECO stage, one corner a session, then finish.
eco-layout: eco-logic | $(BACKEND_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/clock_period.txt $(BACKEND_RESULTS)/mem.json $(ECO_RESULTS)/
	$(ECO_BACKEND) ECO_CELLS=$(abspath $(ECO_LOGIC)/eco_cells.tcl) run RUN_SCRIPT=flow/eco_walk_limit.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_change
	rm -f $(ECO_RESULTS)/5_5_eco_setup_*.tsv
	session=0; for corner in slow fast slow fast; do session=$$((session + 1)); \
	  $(BACKEND) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$$corner run RUN_SCRIPT=flow/eco_touchup.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_touchup_$${session}_$$corner || exit 1; \
	done
	$(BACKEND) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory eco-layout

# SIGN-OFF OF THE CHANGE
# Its own configuration, then the own checks on its database.
eco-signoff: eco-synth | $(ECO_RESULTS)/6_final.odb
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mvpn_disp_eco || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(ECO_RESULTS) CHECKS_WORK=$(BUILD)/checks_eco \
	  CHECK_RTL=$(ECO_SOURCES)/rtl CHECK_BENCH=$(ECO_SOURCES)/tb/mvpn_disp_tb.sv \
	  CHECK_UNCHAINED='u_oif_walk.u_walk_limit.* u_drop_counters.cut_*' || status=1; \
	exit $$status

# VIEWS OF THE CHANGE
# Release 1.3's hand-off views, written from the change's database in the same way as the release's
# (flow/backend.mk, VIEWS), into their own folder; make eco-view-check runs the view check on them.
ECO_VIEWS = $(BUILD)/views_eco
.PHONY: eco-views eco-view-check eco-cells
eco-views: | $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT) VIEW_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

eco-view-check:
	$(MAKE) --no-print-directory view-check VIEWS=$(ECO_VIEWS) VIEW_WORK=$(BUILD)/viewtop_eco

# CELL CHANGES
# Which release cells the change resized, moved or removed, and whether any drives a clock net.
eco-cells: | $(ECO_RESULTS)/6_final.odb
	START=$(BACKEND_RESULTS)/6_final.odb FINAL=$(ECO_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/eco_cell_changes.tcl >$(BUILD)/eco_cells.log 2>&1
	grep '^ECO CELLS' $(BUILD)/eco_cells.log
