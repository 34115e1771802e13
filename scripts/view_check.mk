# VIEW CHECK
VIEWS ?= build/views
VIEW_WORK ?= build/viewtop
VIEW_THREADS ?= 3
VIEW_SECONDS ?= 900

# Register reaches (um) and repeater pitch, derived in runs/view_check.rst.
VIEW_LAYOUT = HEADER_REACH=152 HEADER_READY_REACH=236 REPLICATION_REACH=278 REPLICATION_READY_REACH=205 \
  REPEATER_PITCH=50

VIEW_FILES = mvpn_disp.lef mvpn_disp.v mvpn_disp.sdc mvpn_disp_ss.lib mvpn_disp_ss_early.lib mvpn_disp_ff.lib \
  mvpn_disp_ff_early.lib mvpn_disp_ss.spef mvpn_disp_ff.spef mvpn_disp_model_ss.sdc mvpn_disp_model_ff.sdc
BUDGET_FILES = $(filter-out mvpn_disp.lef,$(VIEW_FILES))
VIEW_ENV = VIEWS=$(VIEWS) WORK=$(VIEW_WORK)
VIEW_STA = timeout $(VIEW_SECONDS) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_OPENROAD = timeout $(VIEW_SECONDS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

.PHONY: view-check view-budgets

view-check:
	@for tool in yosys openroad sta $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "VIEW CHECK: FAIL $$tool not found"; exit 1; }; \
	done
	@[ -n "$(FLOW_HOME)" ] || { echo "VIEW CHECK: FAIL FLOW_HOME not set"; exit 1; }
	@for file in $(VIEW_FILES); do \
	  [ -s $(VIEWS)/$$file ] || { echo "VIEW CHECK: FAIL no $(VIEWS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(VIEW_WORK)
	@cd $(VIEW_WORK) && rm -f view_top.v view_top_final.v view_top.spef view_top.odb block_latency.txt \
	  model_ss.txt flat_ss.txt model_ff.txt flat_ff.txt view_check.txt

	@echo "view check: synthesis"
	@$(VIEW_ENV) timeout $(VIEW_SECONDS) yosys -q -l $(VIEW_WORK)/synth.log -c scripts/view_top/synth.tcl \
	  >/dev/null || { echo "VIEW CHECK: FAIL synthesis, see $(VIEW_WORK)/synth.log"; exit 1; }

	@echo "view check: block latency"
	@$(VIEW_ENV) $(VIEW_STA) scripts/view_top/block_latency.tcl >$(VIEW_WORK)/block_latency.log 2>&1 \
	  || { echo "VIEW CHECK: FAIL block latency, see $(VIEW_WORK)/block_latency.log"; exit 1; }

	@echo "view check: layout"
	@$(VIEW_ENV) $(VIEW_LAYOUT) $(VIEW_OPENROAD) scripts/view_top/layout.tcl >$(VIEW_WORK)/layout.log 2>&1 \
	  || { echo "VIEW CHECK: FAIL layout, see $(VIEW_WORK)/layout.log"; exit 1; }
	@grep "clock balance: [0-9]" $(VIEW_WORK)/layout.log

	@for corner in SS FF; do \
	  for view in model flat; do \
	    name=$${view}_$$(echo $$corner | tr A-Z a-z); \
	    echo "view check: $$view view at $$corner"; \
	    $(VIEW_ENV) CORNER=$$corner VIEW=$$view REPORT=$(VIEW_WORK)/$$name.txt \
	      $(VIEW_STA) scripts/view_top/timing.tcl >$(VIEW_WORK)/$$name.log 2>&1 \
	      || { echo "VIEW CHECK: FAIL $$view view at $$corner, see $(VIEW_WORK)/$$name.log"; exit 1; }; \
	  done; \
	done

	@status=0; set -o pipefail; \
	$(PYTHON) scripts/view_top/compare.py $(VIEW_WORK) | tee $(VIEW_WORK)/view_check.txt || status=1; \
	$(MAKE) --no-print-directory view-budgets || status=1; \
	exit $$status

# PORT BUDGETS
# The Liberty model under its model SDC against the flat block under the hand-off SDC, port by port.
view-budgets:
	@for tool in sta $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "BUDGET CHECK: FAIL $$tool not found"; exit 1; }; \
	done
	@[ -n "$(FLOW_HOME)" ] || { echo "BUDGET CHECK: FAIL FLOW_HOME not set"; exit 1; }
	@for file in $(BUDGET_FILES); do \
	  [ -s $(VIEWS)/$$file ] || { echo "BUDGET CHECK: FAIL no $(VIEWS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(VIEW_WORK)
	@cd $(VIEW_WORK) && rm -f budget_model_ss.txt budget_flat_ss.txt budget_model_ff.txt budget_flat_ff.txt \
	  budget_check.txt

	@for corner in SS FF; do \
	  for view in model flat; do \
	    name=budget_$${view}_$$(echo $$corner | tr A-Z a-z); \
	    echo "budget check: $$view view at $$corner"; \
	    $(VIEW_ENV) CORNER=$$corner VIEW=$$view REPORT=$(VIEW_WORK)/$$name.txt \
	      $(VIEW_STA) scripts/view_top/budget.tcl >$(VIEW_WORK)/$$name.log 2>&1 \
	      || { echo "BUDGET CHECK: FAIL $$view view at $$corner, see $(VIEW_WORK)/$$name.log"; exit 1; }; \
	  done; \
	done

	@set -o pipefail; $(PYTHON) scripts/view_top/budget_compare.py $(VIEW_WORK) $(VIEWS)/mvpn_disp.sdc | tee $(VIEW_WORK)/budget_check.txt
