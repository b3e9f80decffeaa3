#!/usr/bin/env tclsh
# Run record readers and the antenna and clock rows of the comparison

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common record_parse.tcl]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] records_test.[pid]]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

proc check {name condition {detail ""}} {
  if {$condition} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name $detail"
    incr ::failed
  }
}

proc write {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Check signoff's antenna item
puts "records: antenna count"
proc antenna_report {status text} {
  return [dict create checks [dict create antenna [dict create status $status \
    items [list [dict create name nets status $status text $text]]]]]
}
check antenna_pass [expr {[antenna_nets [antenna_report pass "0 nets break an antenna rule"]] eq "0"}]
check antenna_fail [expr {[antenna_nets [antenna_report fail "7 nets break an antenna rule: net326 on Metal4; see x"]] eq "7"}]
check antenna_not_run [expr {[antenna_nets [dict create checks [dict create drc {}]]] eq ""}]
check antenna_unparsed [catch {antenna_nets [antenna_report fail "check_antennas stopped"]}]

# Check the judge's clock table
puts "records: clock table"
set header "kind\tpin\tfunc.slow\tfunc.fast\ttest.slow\ttest.fast\n"
write $work/good.tsv "${header}gate\tu_gate/CLK\t0.9000\t0.4000\t0.9500\t0.4100\nsram\tu_ram/A_CLK\t1.2000\t0.5000\t1.1000\t0.4900\ngate\tu_other/CLK\t2.0000\t0.8000\t1.9000\t0.7000\n"
set clocks [clock_figures $work/good.tsv]
check clocks_counts [expr {[dict get $clocks sram] == 1 && [dict get $clocks gate] == 2}] $clocks
check clocks_latest_over_modes [expr {[dict get $clocks latency] == 2.0}] $clocks
check clocks_spread_of_latest [expr {[dict get $clocks spread] == 1.05}] $clocks
write $work/empty.tsv $header
check clocks_no_pin [expr {![dict exists [clock_figures $work/empty.tsv] latency]}]
write $work/word.tsv "${header}sram\tu_ram/A_CLK\t1.2\tn/a\t1.1\t0.4\n"
write $work/slow_word.tsv "${header}sram\tu_ram/A_CLK\t1.2\t0.5\tnone\t0.4\n"
write $work/short.tsv "${header}sram\tu_ram/A_CLK\t1.2\t0.5\n"
write $work/kind.tsv "${header}register\tu_reg/CLK\t1.2\t0.5\t1.1\t0.4\n"
write $work/header.tsv "pin\tfunc.slow\nu_ram/A_CLK\t1.2\n"
foreach bad {word slow_word short kind header absent} {
  check clocks_fails_on_$bad [catch {clock_figures $work/$bad.tsv}]
}

# Check the caps of a setup file
puts "records: setup caps"
write $work/caps.tcl "dict set setup modes func {}\ndict set setup latency_max 3.2\ndict set setup spread_max 1.5\n"
write $work/no_caps.tcl "dict set setup jobs 3\n"
write $work/word_cap.tcl "dict set setup latency_max fast\n"
write $work/broken.tcl "dict set setup latency_max \[no_such_command\]\n"
check caps_read [expr {[setup_caps $work/caps.tcl] eq {latency_max 3.2 spread_max 1.5}}] [setup_caps $work/caps.tcl]
check caps_none [expr {[dict size [setup_caps $work/no_caps.tcl]] == 0}]
check caps_fail_on_word [catch {setup_caps $work/word_cap.tcl}]
check caps_fail_on_error [catch {setup_caps $work/broken.tcl}]

# Write four records and compare them
# Each figure list holds the base, rerun, null and skew values.
proc write_records {folder figures} {
  file delete -force $folder
  foreach run {base rerun null skew} index {0 1 2 3} {
    set text "# test record\nfigure\tvalue\ncommit\ttest\nsignoff_verdict\tPASS\n"
    dict for {name values} $figures {
      set value [lindex $values $index]
      if {$value ne "-"} { append text "$name\t$value\n" }
    }
    write $folder/$run/figures.tsv $text
  }
}

proc compare_rows {folder} {
  global root
  if {[catch {exec tclsh [file join $root flow common compare_runs.tcl] demo $folder} message]} {
    error "compare failed: $message"
  }
  set channel [open $folder/compare.md]
  set text [read $channel]
  close $channel
  set rows [dict create]
  foreach line [split $text \n] {
    set cells [lmap cell [split [string trim $line |] |] { string trim $cell }]
    if {[llength $cells] == 8} { dict set rows [lindex $cells 0] $cells }
  }
  return [list $rows $text]
}

proc verdict {rows label} {
  if {![dict exists $rows $label]} { return "no row" }
  return [lindex [dict get $rows $label] end]
}

set antenna "antenna nets (signoff)"
set latency "clock insertion delay, SRAM and gate pins (ns)"
set spread "clock spread, SRAM and gate pins (ns)"
set good [dict create \
  antenna_nets {3 3 4 4} \
  clock_node_latency_ns {2.7 2.7 2.7 3.4} \
  clock_node_spread_ns {1.4 1.4 1.4 1.9} \
  cap_latency_max {- - 3.5 3.5} cap_spread_max {- - 2.0 2.0} \
  cap_latency_max_source {- - "setup file" "setup file"} cap_spread_max_source {- - "schedule step" "schedule step"}]

puts "records: comparison of four records"
write_records $work/demo $good
lassign [compare_rows $work/demo] rows text
puts [join [lmap label [list $antenna $latency $spread] { string cat "  " [join [dict get $rows $label] { | }] }] \n]
check compare_antenna_met [expr {[verdict $rows $antenna] eq "met" && [lindex [dict get $rows $antenna] 6] eq "at most 4"}] \
  [dict get $rows $antenna]
check compare_latency_met [expr {[verdict $rows $latency] eq "met"}] [verdict $rows $latency]
check compare_spread_met [expr {[verdict $rows $spread] eq "met"}] [verdict $rows $spread]

# Plant one fault at a time, each of which must fail its row
foreach {name label figure values expected} [list \
    antenna_over_band $antenna antenna_nets {3 3 4 5} unmet \
    antenna_missing $antenna antenna_nets {3 3 - 4} "unmet (no figure)" \
    latency_over_cap $latency clock_node_latency_ns {2.7 2.7 2.7 3.51} unmet \
    latency_missing $latency clock_node_latency_ns {2.7 2.7 2.7 -} "unmet (no figure)" \
    spread_over_cap $spread clock_node_spread_ns {1.4 1.4 1.4 2.01} unmet \
    spread_without_cap $spread cap_spread_max {- - - -} "unmet (no cap)"] {
  write_records $work/$name [dict replace $good $figure $values]
  lassign [compare_rows $work/$name] rows
  check compare_${name}_fails [expr {[verdict $rows $label] eq $expected}] "[verdict $rows $label], not $expected"
}

# Read the antenna count from the report of a record that predates the figure
write_records $work/older [dict remove $good antenna_nets]
foreach {run lines} {
  base "  antenna      pass"
  rerun "  antenna      pass"
  null "  antenna      fail\n      nets: 2 nets break an antenna rule: net1 on Metal3 at u_a/B; see x"
  skew "  antenna      fail\n      nets: 2 nets break an antenna rule: net1 on Metal3 at u_a/B; see x"
} {
  write $work/older/$run/report.txt "record\n\nsignoff (--only antenna): FAIL\n$lines\n"
}
lassign [compare_rows $work/older] rows text
check compare_reads_older_reports [expr {[lrange [dict get $rows $antenna] 1 5] eq {0 0 2 2 2}
  && [verdict $rows $antenna] eq "met" && [string match "*read from the signoff lines*" $text]}] [dict get $rows $antenna]

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
