# Independent timing of the schedule step's result

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch schedule]
set input [expr {[info exists ::env(SKEW_SMALL_DB)] ? $::env(SKEW_SMALL_DB) : [file join $repo build tcl skew_small skew_small.odb]}]

proc judge {database mode corner} {
  global tests_dir
  set text [exec env JUDGE_DB=$database JUDGE_MODE=$mode JUDGE_CORNER=$corner \
    openroad -no_init -no_splash -exit [file join $tests_dir judge.tcl] 2>@1]
  if {![regexp {JUDGE (.*)} $text -> figures]} { error "judge printed no figures" }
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
