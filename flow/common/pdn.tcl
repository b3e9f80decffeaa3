# Power grid

source $::env(PLATFORM_DIR)/pdn.tcl

# Connect SRAM supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# Add SRAM grid
# The core grid does not reach the SRAMs' supply pins, which run upright on
# Metal4, so Metal5 stripes cross them and join the TopMetal1 stripes above.
define_pdn_grid -macro -name {sram} -voltage_domains {CORE} -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -spacing {2.0} -pitch {16.0} \
  -offset {4.0} -nets {VDD VSS}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
