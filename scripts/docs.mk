# DOCUMENT TABLES
DOCS_LEF ?= build/views/mvpn_disp.lef
PIN_TABLE ?= doc/integration_pins.rst
DOCS_ODB ?= build/flow/results/asap7/mvpn_disp/base/6_final.odb
DOCS_BUS_PLAN ?= flow/bus_plan.json
DOCS_WORK ?= build/docs
DOCS_THREADS ?= 3

.PHONY: pin-table bus-routes

pin-table:
	$(PYTHON) scripts/pin_table.py $(DOCS_LEF) $(PIN_TABLE)

# The table is removed first, so that a failed run leaves none behind.
bus-routes:
	@mkdir -p $(DOCS_WORK)
	@rm -f $(DOCS_WORK)/bus_routes.txt
	ODB=$(DOCS_ODB) BUS_PLAN=$(DOCS_BUS_PLAN) TABLE=$(DOCS_WORK)/bus_routes.txt \
	  openroad -no_init -no_splash -threads $(DOCS_THREADS) -exit scripts/bus_routes.tcl
	@cat $(DOCS_WORK)/bus_routes.txt
