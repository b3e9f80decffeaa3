#!/usr/bin/env tclsh
# Stand-in scheduling engine for package tests

# It reads graph.tsv and menu.tsv as the engine does, drops the options that
# the engine drops for fanout, slew or a shift outside the node's bounds, and
# chooses options by greedy descent on the pin sum, keeping hold, the WNS
# floor and both caps, each held at its entry value where the graph breaks
# it, or chooses nothing with --no-edits. It certifies
# nothing; every pin left failing gets a shortfall or unscheduled reason.
# NSUKKA_SKEW_STUB_PROMOTE names a register to promote, and
# NSUKKA_SKEW_STUB_REJECT makes it reject its input. With --stop-on-promotion
# it writes no reason when the register to promote is not yet listed.

proc usage {} {
  puts stderr "usage: stub_engine.tcl --graph FILE --menu FILE --out FILE ?--log FILE? ?--threads N? ?--no-edits?\
    ?--stop-on-promotion FILE?"
  exit 1
}

array set option_value {--log {} --no-edits 0}
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments key]
  if {$key eq "--no-edits"} {
    set option_value(--no-edits) 1
    continue
  }
  if {$key ni {--graph --menu --out --log --solver --threads --stop-on-promotion} || [llength $arguments] == 0} usage
  set arguments [lassign $arguments option_value($key)]
}
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} usage
}
if {[info exists env(NSUKKA_SKEW_STUB_REJECT)]} {
  puts stderr "stub engine: input rejected on request"
  exit 1
}
set started [clock milliseconds]

proc lines_of {file name} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set header [lrange [split [lindex $lines 0] \t] 0 2]
  if {[lrange $header 0 1] ne [list format $name] || [lindex $header 2] ni {1 2}} {
    puts stderr "stub engine: $file is not $name version 1 or 2"
    exit 1
  }
  return [lrange $lines 1 end]
}

# Read the graph
set nodes {}
set terms {}
set ports {}
foreach line [lines_of $option_value(--graph) nsukka-skew-graph] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    param { set param([lindex $fields 1]) [lindex $fields 2] }
    node {
      lassign $fields - id kind name slow fast low high ratio_low ratio_high dont_touch signature
      lappend nodes $id
      set latency($id) $slow
      set bound($id) [list $low $high]
    }
    term { lappend terms [lrange $fields 1 end] }
    port { lappend ports [lindex $fields 1] }
    leaf {}
    default { puts stderr "stub engine: unknown graph record [lindex $fields 0]"; exit 1 }
  }
}

# Hold each cap at its entry value where the graph breaks it
set slew_max [expr {[info exists param(slew_max)] ? $param(slew_max) : 0.150}]
set entry_latest -1e9
set entry_earliest 1e9
foreach id $nodes {
  if {$id eq "R"} continue
  set entry_latest [expr {max($entry_latest, $latency($id))}]
  set entry_earliest [expr {min($entry_earliest, $latency($id))}]
}
set spread_limit [expr {max($param(spread_max), $entry_latest - $entry_earliest)}]

# Read the menu
set options {}
foreach line [lines_of $option_value(--menu) nsukka-skew-menu] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    option {
      lassign $fields - id node edit slow fast fanout slew area command
      if {$fanout > 8 || $slew > $slew_max} continue
      lassign $bound($node) low high
      if {$slow < $low - 1e-9 || $slow > $high + 1e-9} continue
      set option($id) [list $node $slow $fast $command]
      lappend options_of($node) $id
    }
    disturb {
      lassign $fields - id node slow fast
      lappend disturb($id) $node $slow $fast
    }
    default { puts stderr "stub engine: unknown menu record [lindex $fields 0]"; exit 1 }
  }
}

# Shifts of every node for a set of choices
proc shifts {choice} {
  global option disturb nodes
  foreach id $nodes { set x($id) 0.0; set y($id) 0.0 }
  dict for {node id} $choice {
    lassign $option($id) - slow fast
    set x($node) [expr {$x($node) + $slow}]
    set y($node) [expr {$y($node) + $fast}]
    if {[info exists disturb($id)]} {
      foreach {other slow fast} $disturb($id) {
        if {![info exists x($other)]} continue
        set x($other) [expr {$x($other) + $slow}]
        set y($other) [expr {$y($other) + $fast}]
      }
    }
  }
  return [list [array get x] [array get y]]
}

proc after_shift {term x y} {
  global param
  lassign $term id check mode pin launch - capture - slack room
  if {[string match *setup $check]} {
    return [expr {$slack + $param(setup_capture_derate) * [dict get $x $capture] - $param(setup_launch_derate) * [dict get $x $launch]}]
  }
  return [expr {$slack + $param(hold_launch_derate) * [dict get $y $launch] - $param(hold_capture_derate) * [dict get $y $capture]}]
}

# Pin sum, or {} where a hard term breaks
proc score {choice} {
  global terms param latency nodes spread_limit
  lassign [shifts $choice] x y
  set pins {}
  foreach term $terms {
    lassign $term id check mode pin launch - capture - slack room
    set value [after_shift $term $x $y]
    if {[string match *hold $check]} {
      if {$value < min($slack, 0.0) - $room - 1e-9} { return {} }
      continue
    }
    if {[string match folded* $check]} {
      if {$value < min($slack, 0.0) - 1e-9} { return {} }
      continue
    }
    if {$value < min($slack, $param(wns)) - 1e-9} { return {} }
    set key $mode,$pin
    if {![dict exists $pins $key] || $value < [dict get $pins $key]} { dict set pins $key $value }
  }
  set latest -1e9
  set earliest 1e9
  foreach id $nodes {
    if {$id eq "R"} continue
    set value [expr {$latency($id) + [dict get $x $id]}]
    if {$value > max($param(latency_max), $latency($id)) + 1e-9} { return {} }
    set latest [expr {max($latest, $value)}]
    set earliest [expr {min($earliest, $value)}]
  }
  if {$latest - $earliest > $spread_limit + 1e-9} { return {} }
  set total 0.0
  dict for {key value} $pins { set total [expr {$total + min(0.0, $value)}] }
  set cost 0.0
  dict for {node id} $choice { set cost [expr {$cost + $param(edit_cost) + $param(shift_cost) * abs([dict get $x $node])}] }
  return [list [expr {$total - $cost}] $pins]
}

# Greedy descent over the nodes
set choice {}
lassign [score $choice] best before
for {set pass 0} {$pass < 4 && !$option_value(--no-edits)} {incr pass} {
  set improved 0
  foreach node $nodes {
    if {![info exists options_of($node)]} continue
    foreach id [concat {{}} $options_of($node)] {
      set trial $choice
      if {$id eq ""} { dict unset trial $node } else { dict set trial $node $id }
      set result [score $trial]
      if {$result eq ""} continue
      if {[lindex $result 0] > $best + 1e-6} {
        set best [lindex $result 0]
        set choice $trial
        set improved 1
      }
    }
  }
  if {!$improved} break
}
lassign [score $choice] - after
lassign [shifts $choice] x y

# Find the register to promote, and whether the reasons end before it
set promote {}
if {[info exists env(NSUKKA_SKEW_STUB_PROMOTE)]} {
  foreach term $terms {
    lassign $term id check mode pin launch start capture end
    if {($launch eq "R" && $start eq $env(NSUKKA_SKEW_STUB_PROMOTE)) || ($capture eq "R" && $end eq $env(NSUKKA_SKEW_STUB_PROMOTE))} {
      set promote $env(NSUKKA_SKEW_STUB_PROMOTE)
      break
    }
  }
}
set explained 1
if {$promote ne "" && [info exists option_value(--stop-on-promotion)]} {
  set channel [open $option_value(--stop-on-promotion)]
  set explained [expr {$promote in [split [read $channel] \n]}]
  close $channel
}

# Write the schedule
set out [open $option_value(--out) w]
puts $out "format\tnsukka-skew-schedule\t1"
set tns_before 0.0
set tns_after 0.0
set wns_before 0.0
set wns_after 0.0
dict for {key value} $before {
  set tns_before [expr {$tns_before + min(0.0, $value)}]
  set wns_before [expr {min($wns_before, $value)}]
}
dict for {key value} $after {
  set tns_after [expr {$tns_after + min(0.0, $value)}]
  set wns_after [expr {min($wns_after, $value)}]
}
foreach {key value} [list status ok beta $wns_after wns_before $wns_before wns_after $wns_after tns_before $tns_before \
    tns_after $tns_after hold_shortfall 0.0 runtime [expr {([clock milliseconds] - $started) / 1000.0}]] {
  puts $out "summary\t$key\t$value"
}
if {!$explained} { puts $out "summary\treasons\tnot_explained" }
foreach node $nodes {
  if {$node eq "R"} continue
  puts $out [join [list target $node [format %.4f [dict get $x $node]] [format %.4f [dict get $y $node]] [format %.4f [dict get $y $node]]] \t]
}
dict for {node id} $choice {
  lassign $option($id) - slow fast command
  puts $out [join [list choice $node $id $slow $fast $command] \t]
}
set certificate 0
foreach term $terms {
  lassign $term id check mode pin launch - capture - slack
  if {$pin eq "*" || ![string match *setup $check]} continue
  set key $mode,$pin
  if {![dict exists $after $key]} continue
  puts $out [join [list pin $mode $pin $check [format %.4f [dict get $before $key]] [format %.4f [dict get $after $key]]] \t]
  if {$explained && [dict get $after $key] < 0} {
    set kind [expr {$launch eq "R" && $capture eq "R" ? "unscheduled" : "shortfall"}]
    puts $out [join [list reason $mode $pin $kind C[incr certificate]] \t]
    puts $out [join [list certificate C$certificate $kind [format %.4f [dict get $after $key]] "stand-in engine, no proof"] \t]
    puts $out [join [list member C$certificate $id 1 [format %.4f $slack] ""] \t]
    dict unset after $key
  }
}
if {$promote ne ""} { puts $out "promote\t$promote" }
close $out
if {$option_value(--log) ne ""} {
  set log [open $option_value(--log) w]
  puts $log "stand-in engine: [dict size $choice] choices, pin sum $tns_before -> $tns_after"
  close $log
}
exit 0
