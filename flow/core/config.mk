# Full core

export DESIGN_NAME = core
export DESIGN_NICKNAME = core

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Sources and constraints
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/core/core.sdc
export SKEW_SDC_FILE = $(SDC_FILE)

# Floorplan
# Ten SRAMs in edge rows and second rows; the floorplan guide derives the size.
export DIE_AREA = 0 0 1335.84 1081.08
export CORE_AREA = 17.76 18.9 1318.08 1062.18
export SKEW_MACRO_GAP = 10
export SKEW_MACRO_ROWS = \
  top1:u_icache.u_array.u_way0_data,u_icache.u_array.u_way0_tag,u_icache.u_array.g_way1.u_way1_data \
  top2:u_icache.u_array.g_way1.u_way1_tag,-,g_btb.u_btb.u_target_ram \
  bottom2:u_dcache.u_array.g_way1.u_way1_tag,-,g_btb.u_btb.u_tag_ram \
  bottom1:u_dcache.u_array.u_way0_data,u_dcache.u_array.u_way0_tag,u_dcache.u_array.g_way1.u_way1_data

# Global route
# Stop antenna repair after one round at global route: the incremental route
# after a later round's jumpers and diodes overflowed the full core (GRT-0232,
# which -allow_congestion does not cover inside repair_antennas), and detailed
# routing repairs the rest with diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
