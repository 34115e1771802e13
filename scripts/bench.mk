# RTL BENCH AT WALK_CONTEXTS = 11
# Kept out of make check. WALK_CONTEXTS reaches the design only as the top's default, and a
# sign-off bench overrides no parameter, so the target builds copies of the top and the bench
# with both defaults set to 11. The cases hold no context count and are read as they are.
CONTEXTS_11_WORK ?= $(BUILD)/bench_contexts_11
BENCH_THREADS ?= 3
CONTEXTS_11_RTL = $(filter-out rtl/mvpn_disp.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: bench-contexts-11

bench-contexts-11:
	rm -rf $(CONTEXTS_11_WORK)
	mkdir -p $(CONTEXTS_11_WORK)
	sed 's/^\(  parameter int WALK_CONTEXTS = \)24$$/\111/' rtl/mvpn_disp.sv >$(CONTEXTS_11_WORK)/mvpn_disp.sv
	@grep -q '^  parameter int WALK_CONTEXTS = 11$$' $(CONTEXTS_11_WORK)/mvpn_disp.sv || \
	  { echo "rtl/mvpn_disp.sv has no WALK_CONTEXTS default of 24 to set"; exit 1; }
	sed 's/^\(  localparam int WALK_CONTEXTS = \)24;$$/\111;/' tb/mvpn_disp_tb.sv >$(CONTEXTS_11_WORK)/mvpn_disp_tb.sv
	@grep -q '^  localparam int WALK_CONTEXTS = 11;$$' $(CONTEXTS_11_WORK)/mvpn_disp_tb.sv || \
	  { echo "tb/mvpn_disp_tb.sv has no WALK_CONTEXTS of 24 to set"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mvpn_disp_tb \
	  --Mdir $(CONTEXTS_11_WORK)/obj --build-jobs $(BENCH_THREADS) \
	  $(CONTEXTS_11_WORK)/mvpn_disp_tb.sv $(CONTEXTS_11_RTL) $(CONTEXTS_11_WORK)/mvpn_disp.sv sim/*.v \
	  >$(CONTEXTS_11_WORK)/build.log 2>&1 || \
	  { grep -m1 '%Error' $(CONTEXTS_11_WORK)/build.log; echo "see $(CONTEXTS_11_WORK)/build.log"; exit 1; }
	@for test in workload long_lists; do \
	  log=$(CONTEXTS_11_WORK)/$$test.log; \
	  timeout 300 $(CONTEXTS_11_WORK)/obj/Vmvpn_disp_tb +test=$$test +period_ns=0.889 >$$log 2>&1; \
	  if grep -m1 'BENCH FAIL' $$log; then exit 1; fi; \
	  last=$$(grep -v -e '^- ' -e '^\$$finish' $$log | tail -n1); \
	  [ "$$last" = "BENCH PASS" ] || { echo "$$test: last line is not BENCH PASS, see $$log"; exit 1; }; \
	  case $$test in \
	    workload) figures="header_interval_cycles first_request_cycles node_gap_cycles" ;; \
	    long_lists) figures="long_list_cycles_per_node" ;; \
	  esac; \
	  for figure in $$figures; do \
	    grep -q "^FIGURE $$figure " $$log || { echo "$$test: no $$figure figure, see $$log"; exit 1; }; \
	  done; \
	  grep '^FIGURE ' $$log | sed "s/^FIGURE /WALK_CONTEXTS 11, $$test: /"; \
	done
