export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mou
export PLATFORM    = asap7

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/flow.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core from the synthesis with INGRESS_DEPTH 2: 10,124 um2 of cells, 935 more
# for scan flops and about 130 for taps, plus 3,371 of macros, at 53%. The die
# is 250 um wide so that bump columns stand on both its east and west edges,
# since a die 240 um wide left its east strip 40 um from the nearest column
# (3.6% drop in the grid estimate). Its lower edge and height are multiples of
# 2.16 um, the row pitch times eight and the M4 pitch times 45, so macros
# flush with the north and south edges have their pins on track.
export DIE_AREA  ?= 0 0 250.0 116.64
export CORE_AREA ?= 2.16 2.16 247.752 114.48
export SKIP_REPORT_METRICS = 1
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pdn_north.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan.tcl

# PLACEMENT
# The placer's routability mode stopped at a weighted congestion of 1.19 at
# 0.62, and global routing of the clocked design then overflowed on M4 and M6
# between the north macros (84 edges). At 0.58 the same design routed with
# none, but the RTL with the write-pool fix of R16 overflowed at 0.58 beside
# reorder buffer 3's register file, even with scan chains kept to their clock
# nets (276 gcells after two rounds); at 0.56 it converged (runs/grt_repair.rst).
# The lowest density that fits is 0.54.
export PLACE_DENSITY        = 0.56
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl

# CLOCK TREE
# The tree starts at the clk pin on the west edge. SLVT BUFx12 buffers keep
# its insertion delay, and with it the OCV that the derates take from every
# register path, low.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
# Hold is repaired to 5 ps above sign-off's own 8 ps of uncertainty. A margin
# of 20 ps took 12,223 endpoints into repair after the tree, 9,141 of them
# scan links, and gave 11,644 hold buffers, 9% of the cell area.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
# Clock nets take M4 to M7 (the platform's MIN_CLK_ROUTING_LAYER), where the
# resistance is a third to a half of M2 and M3's.

# DETAILED ROUTING
export OR_SEED = 7

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
