# Dropped core

export DESIGN_NAME = core_drop
export DESIGN_NICKNAME = core_drop

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Sources and constraints
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/core_drop/core_drop.sdc
export SKEW_SDC_FILE = $(SDC_FILE)

# Floorplan
# Eleven SRAMs in four columns of edge rows and second rows, with rows in
# front of every pin edge; the floorplan guide derives the size.
export DIE_AREA = 0 0 1762.48 892.08
export CORE_AREA = 17.76 18.9 1744.72 873.18
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/sram_place.tcl
export SKEW_MACRO_GAP = 10
export SKEW_MACRO_ROWS = \
  top:u_core.u_icache.u_array.u_way0_data,u_core.u_icache.u_array.u_way0_tag,u_core.u_icache.u_array.g_way1.u_way1_tag,u_core.u_icache.u_array.g_way1.u_way1_data \
  top2:u_core.g_btb.u_btb.u_target_ram,-,-,u_core.u_icache.g_prefetch.u_prefetch.u_line_ram \
  bottom2:-,u_core.g_btb.u_btb.u_tag_ram,-,- \
  bottom:u_core.u_dcache.u_array.u_way0_tag,u_core.u_dcache.u_array.u_way0_data,u_core.u_dcache.u_array.g_way1.u_way1_data,u_core.u_dcache.u_array.g_way1.u_way1_tag

# Global route
# One round of antenna repair at global route, as on the full core.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
