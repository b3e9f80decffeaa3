# One-corner timing session of the realization tests

source [file join [file dirname [file normalize [info script]]] common.tcl]

set request [slurp $::env(MEASURE_REQUEST)]
set setup [read_setup [dict get $request setup]]
set corner [dict get $request corner]
set mode [dict get $request mode]

# Read only this corner's Liberty, or slow and fast together for the multi-corner trap
if {[llength $corner] == 1} {
  foreach liberty [dict get $setup corners $corner liberty] { read_liberty $liberty }
  set corner_option {}
} else {
  define_corners {*}$corner
  foreach name $corner {
    foreach liberty [dict get $setup corners $name liberty] { read_liberty -corner $name $liberty }
  }
  set corner_option [list -corner fast]
}

# Read the block and the mode
read_db [dict get $request database]
set ::clock_tree_built 1
set mode_settings [dict get $setup modes $mode]
if {[dict exists $mode_settings variables]} {
  foreach {variable value} [dict get $mode_settings variables] { set ::$variable $value }
}
foreach sdc [dict get $mode_settings sdc] { read_sdc $sdc }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

proc ns {value} {
  if {abs($value) < 1e-6} { return [expr {$value * 1e9}] }
  return $value
}

# Write clock arrival and slew at every load of every clock net, without derate
lassign [clock_walk] nets sinks
set lines {}
dict for {net entry} $nets {
  foreach load [dict get $entry loads] {
    set pin [get_pins -quiet $load]
    if {[llength $pin] == 0} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max]
    foreach name {late early slew} {
      if {![string is double -strict [set $name]]} { set $name none }
    }
    lappend lines [join [list sink $load $net $late $early $slew] \t]
  }
}

# Write derated hold slack and capture clock delay at the pins asked for
set derate [expr {[dict exists $setup derate] ? [dict get $setup derate] : 0.05}]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
foreach name [dict get $request hold_pins] {
  set ends [find_timing_paths -path_delay min -to [get_pins $name] {*}$corner_option]
  if {[llength $ends] == 0} continue
  set end [lindex $ends 0]
  lappend lines [join [list hold $name [ns [$end slack]] [ns [$end target_clk_delay]]] \t]
}
spit [dict get $request out] "[join $lines \n]\n"
