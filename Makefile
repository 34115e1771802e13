# Top-level make for mvpn_disp. The flow stages live in flow/flow.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mvpn_disp.toml
BUILD := build

.PHONY: all cases bench check early clean image place-checks power-sources

# Everything to the hand-off views (flow/backend.mk).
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
include scripts/view_check.mk
include scripts/bench.mk
include scripts/docs.mk
include scripts/eco.mk
include flow/eco_change.mk

# LANDING CHECKS
check:
	bash scripts/landing_checks.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# PLACED DESIGN CHECKS
place-checks:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/mvpn_disp/base/3_place.odb --out build/signoff/early

# POWER SOURCES
# The chip's bumps over the block, on the M9 straps that the floorplan lays down.
power-sources: | build/flow/results/asap7/mvpn_disp/base/2_floorplan.odb
	ODB=build/flow/results/asap7/mvpn_disp/base/2_floorplan.odb OUT=signoff/mvpn_disp.power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# LAYOUT PICTURE
# Cells are drawn only at full width, so the picture is taken wide and scaled down.
IMAGE_ODB ?= build/flow/results/asap7/mvpn_disp/base/3_place.odb
IMAGE_PNG ?= runs/mvpn_disp_placed.png
# The picture is taken by OpenROAD directly, offscreen: run through the flow's run target, save_image wrote
# nothing and reported nothing, so the wide picture is removed first and a stale one is never scaled.
image:
	rm -f build/layout_wide.png
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_WIDTH=2400 IMAGE_PNG=$(abspath build/layout_wide.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl
	convert build/layout_wide.png -resize 1200x $(IMAGE_PNG)
