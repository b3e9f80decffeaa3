#!/usr/bin/env tclsh
# Stand-in engine that strands a delay cell behind a clone

# In round 1 it puts one delay cell ahead of the clock pin of the gate
# NSUKKA_SKEW_UNDO_MOVED alone. In round 2 it clones the gate
# NSUKKA_SKEW_UNDO_CLONED for one of its groups and moves the clock pin of
# the first gate to another net, which leaves the round 1 cell driving
# nothing. The clone comes before the move in the round.

foreach {key value} $argv { set option_value($key) $value }
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} {
    puts stderr "undo engine: missing $key"
    exit 1
  }
}
foreach name {NSUKKA_SKEW_UNDO_MOVED NSUKKA_SKEW_UNDO_CLONED} {
  if {![info exists env($name)]} {
    puts stderr "undo engine: $name is not set"
    exit 1
  }
}
if {![regexp {^r([0-9]+)\.} [file tail $option_value(--out)] -> round]} {
  puts stderr "undo engine: no round in [file tail $option_value(--out)]"
  exit 1
}

proc records {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

# Find the moved gate's node and the options
set gate_node ""
foreach fields [records $option_value(--graph)] {
  if {[lindex $fields 0] eq "node" && [lindex $fields 2] eq "gate" && [lindex $fields 3] eq $env(NSUKKA_SKEW_UNDO_MOVED)} {
    set gate_node [lindex $fields 1]
  }
}
if {$gate_node eq ""} {
  puts stderr "undo engine: the graph has no node for gate $env(NSUKKA_SKEW_UNDO_MOVED)"
  exit 1
}
set options {}
foreach fields [records $option_value(--menu)] {
  if {[lindex $fields 0] eq "option"} { lappend options $fields }
}

# Choose the round's options
set pin $env(NSUKKA_SKEW_UNDO_MOVED)/CLK
set choices {}
if {$round == 1} {
  foreach fields $options {
    lassign $fields - id node edit - - - - - command
    if {$node eq $gate_node && $edit eq "add_delay" && [llength [lindex $command 1]] == 1 && [lindex $command 2] eq [list $pin]} {
      lappend choices $fields
      break
    }
  }
} elseif {$round == 2} {
  foreach fields $options {
    lassign $fields - id node edit - - - - - command
    if {$edit eq "clone" && [lindex $command 1] eq $env(NSUKKA_SKEW_UNDO_CLONED) && [lindex $command 3] eq ""} {
      lappend choices $fields
      break
    }
  }
  foreach fields $options {
    lassign $fields - id node edit - - - - - command
    if {$node eq $gate_node && $edit eq "move" && [lindex $command 1] eq [list $pin]} {
      lappend choices $fields
      break
    }
  }
}
set wanted [expr {$round == 1 ? 1 : $round == 2 ? 2 : 0}]
if {[llength $choices] != $wanted} {
  puts stderr "undo engine: round $round finds [llength $choices] of its $wanted options in the menu"
  exit 1
}

set out [open $option_value(--out) w]
puts $out "format\tnsukka-skew-schedule\t1"
puts $out "summary\tstatus\tok"
foreach fields $choices {
  lassign $fields - id node edit slow fast fanout slew area command
  puts $out [join [list choice $node $id $slow $fast $command] \t]
}
close $out
