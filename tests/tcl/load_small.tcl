# Load the small block with both corners, as the post-CTS hook holds it

set case [file normalize [file join [file dirname [info script]] .. cases skew_small]]
set database [expr {[info exists ::env(SKEW_SMALL_DB)] ? $::env(SKEW_SMALL_DB) : [file normalize [file join $case .. .. .. build tcl skew_small skew_small.odb]]}]
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $database
set ::clock_tree_built 1
read_sdc $case/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require nsukka_skew
