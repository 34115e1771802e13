FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= build/flow
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The platform sets DONT_USE_CELLS itself, so only the command line can replace it. ICG and SDF cells are
# freed because the RTL instantiates ICGx1 and the scan swap uses SDFHx1. DFFHQx4 has no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place floorplan-check synth-clean floorplan-clean place-clean

# Synthesis maps logic to LVT alone. Flops become RVT scan flops at the floorplan, and repair may
# later move a gate to RVT or SLVT.
synth:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL' synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' place

floorplan-check:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

synth-clean:
	$(ORFS) clean_synth

floorplan-clean:
	$(ORFS) clean_floorplan

place-clean:
	$(ORFS) clean_place
