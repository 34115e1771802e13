export DESIGN_NAME = mvpn_disp
export DESIGN_NICKNAME = mvpn_disp
export PLATFORM = asap7
export NUM_CORES = 8

# CONSTRAINTS
export SDC_FILE = constraints/mvpn_disp_func.sdc
export SCAN_ENABLE_FREE = 1

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT_RATIO = 3.5
export FLOORPLAN_MARGIN = 2.16
export FLOORPLAN_WEST_ZONE = 16
export FLOORPLAN_EAST_ZONE = 14
export FLOORPLAN_RPF_GAP = 14
export MACRO_CHANNEL = 15
export MACRO_HALO = 1.08
# The two context macros of a column stand two M4 tracks (96 nm) apart: abutted, the upper one's lowest
# pin (rd_out[0], 48 nm above its edge) lay 48 nm from the lower one's M4 blockage, where wide metal needs
# 72 nm, and detailed routing ended on those two spacing violations (run F). The gap is a whole number of
# M4 tracks, so that the upper macro's pins stay on track: at one row (0.27 um) the router found no path
# to them (DRT-0255, run G).
export MACRO_STACK_GAP = 0.096
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
# The macros are fixed by flow/macros.tcl; the macro placer that runs after it only checks that the cells fit
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MIN_CHANNEL = 14
export BUS_PLAN = flow/bus_plan.json
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The cells fill about a sixth of the room between the macros. At 0.65 the placer packed them into the
# spine and the channel mouths, and detailed routing of the first routed trial started with 16,713
# violations, most of them M2 and M3 shorts and end-of-line rules at the cells' pins. A lower target
# spreads them over the free room.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/stations.tcl
export PRE_RESIZE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
# Repair aims 20% under the slew and capacitance limits: the routed wires that sign-off extracts come
# out slower than the placement estimate (run H: 18 pins over the slew limit at SS, worst 38% over).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
