# Reduced core

export DESIGN_NAME = core_small
export DESIGN_NICKNAME = core_small

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Sources and constraints
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/core/core.sdc
export SKEW_SDC_FILE = $(SDC_FILE)

# Floorplan
# Four SRAMs in two edge rows; the floorplan guide derives the size.
export DIE_AREA = 0 0 895.2 684.18
export CORE_AREA = 17.76 18.9 877.44 665.28
export SKEW_MACRO_GAP = 10
export SKEW_MACRO_ROWS = \
  top1:u_core.u_icache.u_array.u_way0_data,u_core.u_icache.u_array.u_way0_tag \
  bottom1:u_core.u_dcache.u_array.u_way0_data,u_core.u_dcache.u_array.u_way0_tag
