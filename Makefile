# Top-level make for mvpn_disp. The flow stages live in flow/flow.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mvpn_disp.toml
BUILD := build

.PHONY: all cases bench ci early signoff clean

all: views

# TEST VECTORS
cases:
	$(PYTHON) model/mvpn_disp_model.py --write tests/cases

# RTL BENCH (signoff's own runs)
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

include flow/flow.mk
-include flow/backend.mk
include scripts/checks.mk

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# PLACED DESIGN CHECKS
place-checks:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/mvpn_disp/base/3_place.odb --out build/signoff/early
