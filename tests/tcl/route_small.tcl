# Route the small block for the trim tests

set case [file normalize [file join [file dirname [info script]] .. cases skew_small]]
set out $::env(SKEW_SMALL_ROUTED)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the clock-tree database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SKEW_SMALL_DB)
set ::clock_tree_built 1
read_sdc $case/func.sdc
source $platform/setRC.tcl

# Route on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route
detailed_route -droute_end_iter 20 -verbose 0
write_db $out
