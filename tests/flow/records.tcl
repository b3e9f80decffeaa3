#!/usr/bin/env tclsh
# Run record readers and the antenna, clock and electrical rows of the comparison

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

# Check signoff's electrical items
puts "records: electrical items"
proc electrical_report {items} {
  return [dict create checks [dict create electrical [dict create status fail items $items]]]
}
proc electrical_item {name status text} {
  return [dict create name $name status $status text $text]
}
set items [list \
  [electrical_item slew/func/slow_1p08V_125C fail {17 pins over; worst u_ram/A_DIN[31] 0.9147 ns (at most 0.5952)}] \
  [electrical_item capacitance/func/fast_1p32V_m40C pass {0 pins over; worst u_ram/A_DOUT[6] 40.2 fF (at most 64)}] \
  [electrical_item port_buffers pass {0 ports meet logic with no buffer or pad between}]]
set read [electrical_items [electrical_report $items]]
check electrical_every_item [expr {[dict get $read counts] eq {slew/func/slow_1p08V_125C 17 capacitance/func/fast_1p32V_m40C 0}
  && [dict get $read errors] == 0}] $read
check electrical_not_run [expr {[electrical_items [dict create checks [dict create drc {}]]] eq ""}]
set read [electrical_items [electrical_report [concat $items [list [electrical_item run error {cannot read max_slew.rpt}]]]]]
check electrical_counts_errors [expr {[dict get $read errors] == 1}] $read
check electrical_unparsed [catch {electrical_items [electrical_report [list \
  [electrical_item capacitance/func/slow_1p08V_125C fail {cannot read max_capacitance.rpt}]]]}]

# Check the electrical lines of a report.txt that predates the per-corner counts
puts "records: electrical lines of older reports"
set cases [file join $root tests cases records]
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set lines [electrical_lines [read_file $cases/corner_worse_old/skew/report.txt]]
check lines_counts [expr {[dict size [dict get $lines counts]] == 5 && [dict get $lines status] eq "fail"
  && [dict get $lines left_out] == 0 && [electrical_count $lines capacitance func/fast_1p32V_m40C] == 15}] $lines
check lines_zero_where_named [expr {[electrical_count $lines slew func/fast_1p32V_m40C] eq "0"}]
check lines_nothing_where_unnamed [expr {[electrical_count $lines slew test/slow_1p08V_125C] eq ""}]
set lines [electrical_lines [read_file $cases/corner_missing/skew/report.txt]]
check lines_left_out [expr {[dict get $lines left_out] == 1 && [electrical_count $lines capacitance func/fast_1p32V_m40C] eq ""
  && [electrical_count $lines fanout func/slow_1p08V_125C] eq ""}] $lines
set lines [electrical_lines [string map {"electrical   fail" "electrical   error"} [read_file $cases/corner_worse_old/skew/report.txt]]]
check lines_check_error [expr {[electrical_count $lines slew func/fast_1p32V_m40C] eq ""}]
check lines_unparsed [catch {electrical_lines [read_file $cases/corner_unparsed/skew/report.txt]}]
check lines_absent [catch {electrical_lines "signoff (--only drc): PASS\n  drc          pass\n"}]

# Compare the electrical cases in each mode and corner
# Every verdict of the table must enter the bar count on its last line.
proc bar_count_agrees {text} {
  set counted [dict create met 0 unmet 0 unchecked 0]
  foreach line [lrange [split $text \n] 0 end] {
    set cells [lmap cell [split [string trim $line |] |] { string trim $cell }]
    if {[llength $cells] == 8 && [lindex $cells end] ne "" && [lindex $cells 0] ne "Figure"
        && ![string match -* [lindex $cells 0]]} {
      dict incr counted [lindex [lindex $cells end] 0]
    }
  }
  return [regexp "\n[dict get $counted met] bars met, [dict get $counted unmet] unmet, [dict get $counted unchecked] unchecked.\n" $text]
}
proc compare_case {name {from ""}} {
  global cases work
  file delete -force $work/$name
  file copy $cases/[expr {$from eq "" ? $name : $from}] $work/$name
  return $work/$name
}
proc electrical_rows {rows} {
  return [dict filter $rows key {*violations, *(pins)}]
}
proc cell {rows label {index ""}} {
  if {![dict exists $rows $label]} { return "" }
  return [expr {$index eq "" ? [dict get $rows $label] : [lindex [dict get $rows $label] $index]}]
}
proc show_rows {rows args} {
  foreach label $args {
    puts "  [expr {[dict exists $rows $label] ? [join [dict get $rows $label] { | }] : "$label: no row"}]"
  }
}
proc edit_record {path from to} {
  set text [read_file $path]
  if {[string first $from $text] < 0} { error "$path holds no '$from'" }
  write $path [string map [list $from $to] $text]
}
set slow "slow_1p08V_125C"
set typ "typ_1p20V_25C"
set fast "fast_1p32V_m40C"
set on_record "signoff electrical items on record"

puts "records: comparison in each mode and corner"
lassign [compare_rows [compare_case corner_worse]] rows text
show_rows $rows "capacitance violations, func, $slow (pins)" "capacitance violations, func, $fast (pins)"
check corner_worse_fast_unmet [expr {[verdict $rows "capacitance violations, func, $fast (pins)"] eq "unmet"}] \
  [verdict $rows "capacitance violations, func, $fast (pins)"]
check corner_worse_own_band [expr {[cell $rows "capacitance violations, func, $slow (pins)" 6] eq "at most 26"
  && [cell $rows "capacitance violations, func, $fast (pins)" 6] eq "at most 13"}] \
  [dict keys [electrical_rows $rows]]
check corner_worse_other_mode_met [expr {[verdict $rows "capacitance violations, test, $fast (pins)"] eq "met"}]
check corner_worse_every_row [expr {[dict size [electrical_rows $rows]] == 18 && ![dict exists $rows $on_record]}] \
  [dict keys [electrical_rows $rows]]
check corner_worse_counted [bar_count_agrees $text]

lassign [compare_rows [compare_case corner_worse_old]] rows text
show_rows $rows "capacitance violations (pins)" "capacitance violations, func, $typ (pins)" "capacitance violations, func, $fast (pins)"
check corner_worse_old_unmet [expr {[verdict $rows "capacitance violations, func, $typ (pins)"] eq "unmet"
  && [verdict $rows "capacitance violations, func, $fast (pins)"] eq "unmet"
  && [verdict $rows "capacitance violations, func, $slow (pins)"] eq "met"}]
check corner_worse_old_zero_where_named [expr {[lrange [cell $rows "slew violations, func, $fast (pins)"] 1 4] eq {0 0 0 0}
  && [verdict $rows "slew violations, func, $fast (pins)"] eq "met"}]
check corner_worse_old_no_total [expr {![dict exists $rows "capacitance violations (pins)"]
  && [dict size [electrical_rows $rows]] == 9 && [string match "*read from the signoff lines*" $text]}] [dict keys $rows]
check corner_worse_old_counted [bar_count_agrees $text]

lassign [compare_rows [compare_case corners_within]] rows text
set unmet [dict keys [dict filter [electrical_rows $rows] script {label cells} { expr {[lindex $cells end] ne "met"} }]]
check corners_within_met [expr {[dict size [electrical_rows $rows]] == 18 && [llength $unmet] == 0}] $unmet
check corners_within_counted [bar_count_agrees $text]

# Plant one fault at a time, each of which must fail a row
lassign [compare_rows [compare_case corner_missing]] rows text
check corner_missing_fails [expr {[verdict $rows "capacitance violations, func, $fast (pins)"] eq "unmet (no figure: skew)"
  && [verdict $rows $on_record] eq "unmet" && [cell $rows $on_record 4] eq "1 not listed"}] \
  "[verdict $rows "capacitance violations, func, $fast (pins)"]; [verdict $rows $on_record]"
check corner_missing_counted [bar_count_agrees $text]
lassign [compare_rows [compare_case corner_unparsed]] rows text
check corner_unparsed_fails [expr {[verdict $rows "capacitance violations, func, $fast (pins)"] eq "unmet (no figure: skew)"
  && [cell $rows $on_record 4] eq "unread" && [string match "*skew record could not be read*" $text]}] \
  [verdict $rows "capacitance violations, func, $fast (pins)"]
set folder [compare_case corner_figure_missing corner_worse]
edit_record $folder/skew/figures.tsv "electrical_capacitance_pins/test/$fast\t13\n" ""
lassign [compare_rows $folder] rows
check corner_figure_missing_fails [expr {[verdict $rows "capacitance violations, test, $fast (pins)"] eq "unmet (no figure: skew)"}] \
  [verdict $rows "capacitance violations, test, $fast (pins)"]
set folder [compare_case corner_error_item corners_within]
edit_record $folder/null/figures.tsv "electrical_error_items\t0" "electrical_error_items\t1"
lassign [compare_rows $folder] rows
check corner_error_item_fails [expr {[verdict $rows $on_record] eq "unmet" && [cell $rows $on_record 3] eq "1 in error"}] \
  [cell $rows $on_record]
set folder [compare_case corner_kind_missing corners_within]
foreach run {base rerun null skew} {
  write $folder/$run/figures.tsv [regsub -all -line {^electrical_fanout_pins/.*\n} [read_file $folder/$run/figures.tsv] ""]
}
lassign [compare_rows $folder] rows
check corner_kind_missing_fails [expr {[verdict $rows "fanout violations, func, $slow (pins)"] eq "unmet (no figure: base, null, skew)"}] \
  [verdict $rows "fanout violations, func, $slow (pins)"]
set folder [compare_case corner_nothing corners_within]
foreach run {base rerun null skew} {
  write $folder/$run/figures.tsv [regsub -all -line {^electrical_.*\n} [read_file $folder/$run/figures.tsv] ""]
}
lassign [compare_rows $folder] rows text
check corner_nothing_fails [expr {[verdict $rows "capacitance violations (pins)"] eq "unmet (no figure)"
  && [cell $rows $on_record 1] eq "no report.txt"}] [verdict $rows "capacitance violations (pins)"]
check corner_nothing_counted [bar_count_agrees $text]

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
