# skew_small placed and clock-tree database

set here [file dirname [file normalize [info script]]]
set out $::env(SKEW_SMALL_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the kit
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the design
read_verilog $out/skew_small.v
link_design skew_small
read_sdc $here/func.sdc
source $platform/setRC.tcl

# Floorplan with one SRAM at the top and one at the bottom, pins facing the logic
initialize_floorplan -die_area {0 0 500 420} -core_area {10 10.08 490 410.76} -site CoreSite
source $platform/make_tracks.tcl
place_macro -macro_name u_sram0 -location {20 285} -orientation R0
place_macro -macro_name u_sram1 -location {20 20} -orientation MX
foreach macro {u_sram0 u_sram1} { [[ord::get_db_block] findInst $macro] setPlacementStatus FIRM }
cut_rows -halo_width_x 10 -halo_width_y 10
place_pins -hor_layers Metal3 -ver_layers Metal2

# Place and repair the data nets
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
detailed_placement

# Build the clock tree, leaves of eight at most
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100
detailed_placement
check_placement

# Report and write
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/skew_small.odb
