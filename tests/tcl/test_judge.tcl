# Independent timing of the schedule step's result

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch schedule]
set input [expr {[info exists ::env(SKEW_SMALL_DB)] ? $::env(SKEW_SMALL_DB) : [file join $repo build tcl skew_small skew_small.odb]}]

proc judge {database mode corner} {
  global tests_dir port_offsets
  set text [exec env JUDGE_DB=$database JUDGE_MODE=$mode JUDGE_CORNER=$corner \
    openroad -no_init -no_splash -exit [file join $tests_dir judge.tcl] 2>@1]
  if {![regexp -line {^JUDGE (.*)$} $text -> figures]} { error "judge printed no figures" }
  foreach {- pin clock offset limit} [regexp -all -inline -line {^PORT_REGISTER (\S+) (\S+) (\S+) (\S+)$} $text] {
    dict set port_offsets $database $mode $corner $pin [list $offset $limit]
  }
  return $figures
}

foreach mode {func test} {
  set before [judge $input $mode slow]
  set after [judge [file join $out scheduled.odb] $mode slow]
  puts "$mode slow: before $before, after $after"
  check judge_tns_$mode [expr {[dict get $after setup_tns] > [dict get $before setup_tns]}] \
    "setup TNS [dict get $before setup_tns] -> [dict get $after setup_tns]"
  check judge_wns_$mode [expr {[dict get $after setup_wns] >= [dict get $before setup_wns]}] \
    "setup WNS [dict get $before setup_wns] -> [dict get $after setup_wns]"
  set before [judge $input $mode fast]
  set after [judge [file join $out scheduled.odb] $mode fast]
  puts "$mode fast: before $before, after $after"
  check judge_hold_$mode [expr {[dict get $after hold_wns] >= [dict get $before hold_wns] - 0.12}] \
    "hold WNS [dict get $before hold_wns] -> [dict get $after hold_wns]"
}

# No register on a port path leaves signoff's distance from its clock's mean
set within 0
set beyond {}
foreach mode {func test} {
  foreach corner {slow fast} {
    dict for {pin figures} [dict get $port_offsets $input $mode $corner] {
      lassign $figures offset limit
      if {abs($offset) > $limit || ![dict exists $port_offsets [file join $out scheduled.odb] $mode $corner $pin]} continue
      incr within
      lassign [dict get $port_offsets [file join $out scheduled.odb] $mode $corner $pin] after
      if {abs($after) > $limit} { lappend beyond "$pin $mode $corner $offset -> $after" }
    }
  }
}
check judge_port_registers_within_limit [expr {$within > 0 && [llength $beyond] == 0}] \
  "[llength $beyond] of $within leave the limit: [lrange $beyond 0 2]"
