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

# Registers on port paths, as signoff's clocks check finds them
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
    dict set port_registers [get_full_name [[$path_end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$path_end is_output_delay]} { lappend outputs [$path_end pin] }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set port_registers [get_full_name $pin] 1 }

# Latency of every flip-flop clock pin, macros and clock dividers left out. A
# pin whose fall arrives first is clocked by the falling source edge.
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macros 1 }
}
set latencies [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
  set divider 0
  foreach other [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $other]} { set divider 1 }
  }
  set clocks [get_property $pin clocks]
  if {$divider || [llength $clocks] == 0} continue
  set clock [lindex $clocks 0]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set edge [lindex [$clock waveform] [expr {$fall < $rise ? 1 : 0}]]
  dict set latencies [get_full_name $pin] [list [get_name $clock] [expr {$rise - $edge * 1e9}] [expr {[$clock period] * 1e9}]]
}
set sums [dict create]
dict for {pin entry} $latencies {
  lassign $entry clock latency
  dict incr sums $clock,count
  dict set sums $clock,sum [expr {([dict exists $sums $clock,sum] ? [dict get $sums $clock,sum] : 0.0) + $latency}]
}
dict for {pin -} $port_registers {
  if {![dict exists $latencies $pin]} continue
  lassign [dict get $latencies $pin] clock latency period
  set mean [expr {[dict get $sums $clock,sum] / [dict get $sums $clock,count]}]
  set limit [expr {$macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]
  puts [format "PORT_REGISTER %s %s %.4f %.4f" $pin $clock [expr {$latency - $mean}] $limit]
}
