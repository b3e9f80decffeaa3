# sig_block placed database with a hand-built clock tree

set here [file dirname [file normalize [info script]]]
set out $::env(SIG_BLOCK_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the kit
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the design
read_verilog $out/sig_block.v
link_design sig_block
read_sdc $here/func.sdc
source $platform/setRC.tcl

# Floorplan with the SRAM at the bottom, pins facing the logic
initialize_floorplan -die_area {0 0 480 240} -core_area {10 10.08 470 230.58} -site CoreSite
source $platform/make_tracks.tcl
place_macro -macro_name u_sram -location {20 20} -orientation MX
[[ord::get_db_block] findInst u_sram] setPlacementStatus FIRM
cut_rows -halo_width_x 10 -halo_width_y 10
place_pins -hor_layers Metal3 -ver_layers Metal2

# Place the logic close together and repair the data nets only
global_placement -density 0.7 -skip_io
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report and write
set ::clock_tree_built 1
read_sdc $here/func.sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
write_db $out/sig_block.odb
