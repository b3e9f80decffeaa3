# L2 slice

export DESIGN_NAME = l2
export DESIGN_NICKNAME = l2

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Sources and constraints
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/l2/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/l2/l2.sdc
export SKEW_SDC_FILE = $(SDC_FILE)

# Floorplan
# Ten SRAMs in edge rows and second rows, with rows in front of every pin
# edge; the slice's specification derives the size. The database escapes the
# brackets of generate blocks, and the row list is read as a Tcl list, so
# each bracket takes two backslashes.
export DIE_AREA = 0 0 1335.84 1149.12
export CORE_AREA = 17.76 18.9 1318.08 1130.22
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/sram_place.tcl
export SKEW_MACRO_GAP = 10
export SKEW_MACRO_ROWS = \
  top:u_arrays.g_bank\\[0\\].u_data_way0,u_arrays.g_tag\\[0\\].u_tag,u_arrays.g_bank\\[1\\].u_data_way0 \
  top2:u_arrays.g_bank\\[2\\].u_data_way0,-,u_arrays.g_bank\\[3\\].u_data_way0 \
  bottom2:u_arrays.g_bank\\[2\\].u_data_way1,-,u_arrays.g_bank\\[3\\].u_data_way1 \
  bottom:u_arrays.g_bank\\[0\\].u_data_way1,u_arrays.g_tag\\[1\\].u_tag,u_arrays.g_bank\\[1\\].u_data_way1

# Global route
# Stop antenna repair after one round at global route, as on the full core:
# a later round's incremental route can overflow inside repair_antennas,
# where -allow_congestion does not reach, and detailed routing repairs the
# rest with diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
