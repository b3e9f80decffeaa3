#!/usr/bin/env tclsh
# Stand-in engine that crowds one clock net

# It never promotes. It chooses moves of several nodes onto one leaf net, so
# that each option keeps its own typical slew but the net slews more once
# all of them land. With NSUKKA_SKEW_SLEW_COMMANDS naming a file of option
# commands, it takes exactly the options with those commands. Otherwise it
# takes the net whose move options bring the most sinks within fanout 8,
# largest first, and writes their commands to NSUKKA_SKEW_SLEW_RECORD.

foreach {key value} $argv { set option_value($key) $value }
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} {
    puts stderr "slew engine: missing $key"
    exit 1
  }
}

proc records {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

# Read the move options
set moves {}
foreach fields [records $option_value(--menu)] {
  lassign $fields type id node edit slow fast fanout slew area command leaf_net loads
  if {$type eq "option" && $edit eq "move"} { lappend moves $fields }
}

# Choose the options
set chosen [dict create]
if {[info exists env(NSUKKA_SKEW_SLEW_COMMANDS)]} {
  set channel [open $env(NSUKKA_SKEW_SLEW_COMMANDS)]
  set wanted [split [string trim [read $channel]] \n]
  close $channel
  foreach fields $moves {
    if {[lindex $fields 9] in $wanted} { dict set chosen [lindex $fields 2] $fields }
  }
} else {
  set nets [dict create]
  foreach fields $moves { dict lappend nets [lindex $fields 10] $fields }
  set best_count 0
  dict for {net options} $nets {
    set picked [dict create]
    set base [expr {[lindex $options 0 6] - [lindex $options 0 11]}]
    set total $base
    foreach fields [lsort -decreasing -integer -index 11 $options] {
      set node [lindex $fields 2]
      if {[dict exists $picked $node] || $total + [lindex $fields 11] > 8} continue
      dict set picked $node $fields
      incr total [lindex $fields 11]
    }
    if {[dict size $picked] >= 2 && $total - $base > $best_count} {
      set best_count [expr {$total - $base}]
      set chosen $picked
    }
  }
  if {[info exists env(NSUKKA_SKEW_SLEW_RECORD)]} {
    set channel [open $env(NSUKKA_SKEW_SLEW_RECORD) w]
    dict for {node fields} $chosen { puts $channel [lindex $fields 9] }
    close $channel
  }
}

# Write the schedule
set out [open $option_value(--out) w]
puts $out "format\tnsukka-skew-schedule\t1"
puts $out "summary\tstatus\tok"
dict for {node fields} $chosen {
  lassign $fields - id node edit slow fast fanout slew area command
  puts $out [join [list choice $node $id $slow $fast $command] \t]
}
close $out
