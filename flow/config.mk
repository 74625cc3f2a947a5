# Layout settings for ort on ASAP7, read by OpenROAD-flow-scripts

export DESIGN_NAME = ort
export DESIGN_NICKNAME = ort
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SDC_FILE ?= constraints/flow.sdc
# SDC_FILE is cleared after synthesis; the post-CTS hook reads this one
export ORT_SDC_FILE = $(abspath $(SDC_FILE))

# Cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: outline, macros and pins are set by our scripts
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/die_size.tcl
# Die width and height in um, fixed at RTL freeze (RTL of commit 597b8c4)
export ORT_FROZEN_DIE = 235.386 147.150
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement. Cells fill about 40% of the area that the macros leave; a
# target density of 0.5 spreads the crossbar and match engine enough that
# global routing has no hot spot (runs r10).
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# Clock tree: repair runs in our hook, after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# Repair. The ECO on the routed layout aims at less hold slack than the
# earlier stages, because its extraction is the final one: routed hold read
# 4 ps below sign-off's, and the earlier stages' margin there would pad
# every scan input that meets it narrowly.
export HOLD_SLACK_MARGIN = 20
export ECO_HOLD_MARGIN = 5
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Routing layers: signals on M2 to M7, M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/pre_final.tcl
