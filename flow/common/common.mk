# Shared block settings

export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/keep_clock_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/free_clock_cells.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl

# Placement
export PLACE_DENSITY = 0.65
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/keep_clock_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/free_clock_cells.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 50
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Repair
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 50
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Post-CTS hook
# The hook replaces the stock post-CTS repair, so SKIP_CTS_REPAIR_TIMING
# must stay 1 in every run.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SKEW_CLOCK_TAP_TCL = $(FLOW_COMMON)/bus_clock_tap.tcl
# Hold is repaired after the hook, in one session for each corner.
export SKEW_HOLD_TCL = $(FLOW_COMMON)/hold_step.tcl
export SKEW_SCHEDULE_TCL ?=

# Routing
# Let global routing end with a few overflowing cells, which detailed routing
# clears. Without it the full core stopped with GRT-0232 on two cells of
# overflow 1 after an antenna repair round.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
export ROUTE_REPAIR_TCL = $(FLOW_COMMON)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(ROUTE_REPAIR_TCL)
# Hold is repaired after the global-route stage, one corner a session.
export SKEW_GRT_HOLD_TCL = $(FLOW_COMMON)/grt_hold_step.tcl
# Routed nets over a pin limit and at the deck's markers are routed again
# (wire_repair.tcl).
export WIRE_REPAIR_TCL = $(FLOW_COMMON)/wire_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
