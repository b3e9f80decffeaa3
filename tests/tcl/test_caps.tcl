# Caps on the realized tree

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch caps]
file delete -force $out
file mkdir $out
set threads [expr {[info exists ::env(PACKAGE_TEST_THREADS)] ? $::env(PACKAGE_TEST_THREADS) : 3}]
set placed $::env(SKEW_SMALL_DB)
set routed $::env(SKEW_SMALL_ROUTED)
set cap_engine [file join $tests_dir cap_engine.tcl]
set chosen_file [file join $out chosen.txt]

# Run one step in an openroad process of its own
proc run_step {name step settings {properties {}} {environment {}}} {
  global out tests_dir threads placed routed
  set setup [file join $out $name.setup.tcl]
  set channel [open $setup w]
  puts $channel "source [list [file join $tests_dir .. cases skew_small setup.tcl]]"
  foreach {key value} $settings { puts $channel [list dict set setup $key $value] }
  close $channel
  set folder [file join $out $name]
  set database [expr {$step eq "trim" ? $routed : $placed}]
  puts "caps: $name run ($step), [join $settings { }]"
  set code [catch {exec env CAPS_STEP=$step CAPS_SETUP=$setup CAPS_OUT=$folder CAPS_PROPERTIES=$properties \
    SKEW_SMALL_DB=$database {*}$environment [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
    [file join $tests_dir caps_run.tcl] >[file join $out $name.log] 2>@1} message]
  set finished [expr {$code == 0 && [file exists [file join $folder step.fingerprint]]}]
  check caps_${name}_runs $finished "see [file join $out $name.log]"
  return $finished
}

proc graph_param {file name} {
  foreach record [tsv_records $file param] {
    if {[lindex $record 1] eq $name} { return [lindex $record 2] }
  }
  return ""
}

# Option chosen by the stand-in engine and the log lines that undo it
proc undo_lines {folder command kind} {
  set id ""
  foreach option [tsv_records [file join $folder menu.tsv] option] {
    if {[lindex $option 9] eq $command} { set id [lindex $option 1] }
  }
  set log [slurp [file join $folder nsukka_skew.log]]
  return [list $id [regexp -all -inline -line "$id at \\S+ is undone, a realization shortfall: .*breaks the $kind cap.*" $log]]
}

# Line of the caps section of reasons.rpt: value, cap, entry and verdict
proc cap_line {folder figure} {
  set report [slurp [file join $folder reasons.rpt]]
  if {[regexp -line "^  $figure (\\S+) ns, ${figure}_max (\\S+) ns, on entry (\\S+) ns: (met|held|broken)\$" $report \
      -> value cap entry verdict]} {
    return [list $value $cap $entry $verdict]
  }
  return {}
}

# A verdict that the printed figures give
proc verdict_holds {line} {
  lassign $line value cap entry verdict
  if {$value <= $cap + 1e-4} { return [expr {$verdict eq "met"}] }
  if {$value <= $entry + 1e-4} { return [expr {$verdict eq "held"}] }
  return [expr {$verdict eq "broken"}]
}

# Latest slow-corner arrival in the session files of one export
proc latest_arrival {folder tag} {
  set latest ""
  foreach file [glob -nocomplain [file join $folder work $tag.*.slow.tsv]] {
    if {![regexp "^$tag\\.\[^.\]+\\.slow\\.tsv\$" [file tail $file]]} continue
    foreach record [tsv_records $file arrival] {
      if {$latest eq "" || [lindex $record 3] > $latest} { set latest [lindex $record 3] }
    }
  }
  return $latest
}

# Predicted node latencies of a schedule: LAT_SLOW plus the chosen shifts and disturbances
proc predicted_latencies {graph menu schedule} {
  set latency [dict create]
  foreach node [tsv_records $graph node] {
    if {[lindex $node 1] ne "R"} { dict set latency [lindex $node 1] [lindex $node 4] }
  }
  set shift [dict create]
  foreach option [tsv_records $menu option] { dict set shift [lindex $option 1] [list [lindex $option 2] [lindex $option 4]] }
  set moves [dict create]
  foreach record [tsv_records $menu disturb] { dict lappend moves [lindex $record 1] [lindex $record 2] [lindex $record 3] }
  set result $latency
  foreach choice [tsv_records $schedule choice] {
    set id [lindex $choice 2]
    set pairs [concat [dict get $shift $id] [expr {[dict exists $moves $id] ? [dict get $moves $id] : {}}]]
    foreach {node value} $pairs {
      if {[dict exists $result $node]} { dict set result $node [expr {[dict get $result $node] + $value}] }
    }
  }
  return [list $latency $result]
}

# Nodes that a schedule takes past a cap held at its entry value
proc schedule_breaks {graph menu schedule} {
  lassign [predicted_latencies $graph $menu $schedule] entry after
  set latency_max [graph_param $graph latency_max]
  set spread_max [graph_param $graph spread_max]
  set broken {}
  dict for {node value} $after {
    if {$value > max($latency_max, [dict get $entry $node]) + 1e-4} { lappend broken "$node at $value" }
  }
  set entry_spread [expr {[tcl::mathfunc::max {*}[dict values $entry]] - [tcl::mathfunc::min {*}[dict values $entry]]}]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
  if {$spread > max($spread_max, $entry_spread) + 1e-4} { lappend broken "spread $spread" }
  return $broken
}

# Schedule rounds whose edit a bad engine chooses against the caps
# The stand-in engine delays the latest node by its largest delay cell. With
# loose caps the edit stands, and with a latency cap or a spread cap that the
# block already breaks, the realization check must undo it.
set loose [list latency_max 50 spread_max 40 engine $cap_engine]
if {[run_step control schedule $loose {} [list NSUKKA_SKEW_CAP_RECORD=$chosen_file]]} {
  set command [string trim [slurp $chosen_file]]
  check caps_engine_chose [expr {$command ne ""}] "the stand-in engine found no add_delay option"
  foreach kind {latency spread} {
    lassign [undo_lines [file join $out control] $command $kind] id lines
    check caps_control_keeps_${kind} [expr {$id ne "" && [llength $lines] == 0}] "$id: $lines"
  }
  set plan [list NSUKKA_SKEW_CAP_COMMANDS=$chosen_file]
  foreach {name settings kind param expected} {
    latency {latency_max 0.5 spread_max 40} latency latency_max 0.36
    spread {latency_max 50 spread_max 0.15} spread spread_max 0.01
  } {
    if {![run_step $name schedule [concat $settings [list engine $cap_engine]] {} $plan]} continue
    set folder [file join $out $name]
    set value [graph_param [file join $folder work r1.graph.tsv] $param]
    check caps_${name}_graph_keeps_cap [expr {$value ne "" && abs($value - $expected) < 1e-4}] \
      "$param $value against $expected (the setup's cap less cap_guard 0.14)"
    lassign [undo_lines $folder $command $kind] id lines
    check caps_${name}_edit_undone [expr {$id ne "" && [llength $lines] == 1}] "$id: $lines"
    set report [slurp [file join $folder reasons.rpt]]
    check caps_${name}_undo_reported [regexp -line "^  round 1 \\S+ $id \\S+ undone, realization shortfall: .*breaks the $kind cap" $report]
    lassign [fingerprint_difference [split [string trim [slurp [file join $folder step.fingerprint]]] \n] \
      [split [string trim [slurp [file join $folder input.fingerprint]]] \n]] extra missing
    check caps_${name}_block_unchanged [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
      "[llength $extra] new and [llength $missing] lost lines: [lrange $extra 0 2]"
    set line [cap_line $folder $kind]
    check caps_${name}_report [expr {[llength $line] == 4 && [lindex $line 3] in {met held} && [verdict_holds $line]}] $line
  }
}

# Trim with both caps broken on entry, with the engine
# Every node enters above latency_max, and the nodes spread more than
# spread_max, so the engine holds both at their entry values: no node is
# scheduled later and the spread does not grow.
set held {nsukka_skew_latency_max 0.5 nsukka_skew_spread_max 0.05}
set band {trim_band {wns 0.001 tns 0.001}}
if {[run_step trim_engine trim $band $held]} {
  set folder [file join $out trim_engine]
  set log [slurp [file join $folder nsukka_skew.log]]
  check caps_trim_no_defect [expr {![string match "*export defect*" $log] && ![string match "*engine rejected*" $log]}]
  set graph [file join $folder work t1.graph.tsv]
  set menu [file join $folder work t1.menu.tsv]
  set schedule [file join $folder work t1.schedule.tsv]
  check caps_trim_graph_keeps_caps [expr {[graph_param $graph latency_max] == 0.5 && [graph_param $graph spread_max] == 0.05}] \
    "latency_max [graph_param $graph latency_max], spread_max [graph_param $graph spread_max]"
  set engine_log [slurp [file join $folder work t1.engine.log]]
  check caps_trim_engine_holds [expr {[regexp {latency cap: \d+ nodes enter above latency_max 0\.5000 ns} $engine_log]
    && [regexp {spread cap: the nodes enter with a spread of \S+ ns, above spread_max 0\.0500 ns} $engine_log]}]
  set broken [schedule_breaks $graph $menu $schedule]
  check caps_trim_schedule_holds [expr {[llength $broken] == 0}] $broken

  # Plant a choice that delays a held node, which the same check must find
  set planted [file join $out trim_planted.schedule.tsv]
  set lines [split [string trim [slurp $schedule]] \n]
  set delay ""
  foreach option [tsv_records $menu option] {
    if {[lindex $option 4] > 0.001} { set delay $option; break }
  }
  if {$delay ne ""} {
    lassign $delay - id node - slow fast - - - command
    set lines [lsearch -all -inline -not -regexp $lines "^choice\t$node\t"]
    lappend lines [join [list choice $node $id $slow $fast $command] \t]
  }
  set channel [open $planted w]
  puts $channel [join $lines \n]
  close $channel
  check caps_trim_planted_delay_found [expr {$delay ne "" && [llength [schedule_breaks $graph $menu $planted]] > 0}]

  # The caps section of the report against the session files of the export
  set line [cap_line $folder latency]
  set entry [latest_arrival $folder t1]
  check caps_trim_report_latency [expr {[llength $line] == 4 && [verdict_holds $line] && $entry ne ""
    && abs([lindex $line 2] - $entry) < 1e-4 && [lindex $line 1] == 0.5}] "$line against entry $entry"
  check caps_trim_report_planted_entry [expr {[llength $line] == 4 && abs([lindex $line 2] + 0.01 - $entry) >= 1e-4}]
  set line [cap_line $folder spread]
  check caps_trim_report_spread [expr {[llength $line] == 4 && [verdict_holds $line] && [lindex $line 1] == 0.05}] $line
  check caps_trim_logged [regexp -line {caps: latency \S+ ns against latency_max 0\.5000 ns .*; spread of the SRAM and gate nodes} $log]
}

# Trim whose bad engine delays a held node: the routed copy breaks the cap
# and the keep rule rolls the trim back
if {[run_step trim_breaker trim [concat $band [list engine $cap_engine]] $held]} {
  set folder [file join $out trim_breaker]
  set log [slurp [file join $folder nsukka_skew.log]]
  check caps_trim_breaker_rolled_back [expr {[regexp -line {trim: keep rule: the edit at \S+ on the routed copy: it breaks the (latency|spread) cap} $log]
    && [string match "*trim: rolled back*" $log]}]
  lassign [fingerprint_difference [split [string trim [slurp [file join $folder step.fingerprint]]] \n] \
    [split [string trim [slurp [file join $folder input.fingerprint]]] \n]] extra missing
  check caps_trim_breaker_leaves_block [expr {[llength $extra] == 0 && [llength $missing] == 0}]
}
