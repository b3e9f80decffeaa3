# Independent timing of one mode and corner

set case [file normalize [file join [file dirname [info script]] .. cases skew_small]]
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set corner_files [list \
  slow [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# Load one corner and one mode
foreach file $corner_files($::env(JUDGE_CORNER)) { read_liberty $file }
read_db $::env(JUDGE_DB)
set ::clock_tree_built 1
read_sdc $case/$::env(JUDGE_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report setup and hold totals
set setup_tns 0.0
set setup_wns 0.0
set hold_wns 0.0
set hold_failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set setup_wns [expr {min($setup_wns, $slack)}]
  if {$slack < 0} { set setup_tns [expr {$setup_tns + $slack}] }
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set hold_wns [expr {min($hold_wns, $slack)}]
  if {$slack < 0} { incr hold_failing }
}
puts "JUDGE setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_failing $hold_failing"
