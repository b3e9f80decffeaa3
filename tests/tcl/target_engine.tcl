#!/usr/bin/env tclsh
# Stand-in engine that joins nets their owners give up

# A node's own net is the LEAF_NET of its add_delay options. For every node
# whose own net other nodes may move onto, it chooses the owner's move away
# or removal, taking them in turn, and then one move onto such a net for
# each other node while the net has free slots. Every node that is still
# free gets its first removal, or else its first move, so that a menu
# without such pairs still gives the round removals and moves to apply
# together. The owners come first in the schedule, as the package applies
# a round's edits of one kind in schedule order.

foreach {key value} $argv { set option_value($key) $value }
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} {
    puts stderr "target engine: missing $key"
    exit 1
  }
}

proc records {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

# Read the free slots and the options
set free [dict create]
foreach fields [records $option_value(--graph)] {
  if {[lindex $fields 0] eq "leaf"} { dict set free [lindex $fields 1] [lindex $fields 2] }
}
set options {}
set own [dict create]
foreach fields [records $option_value(--menu)] {
  if {[lindex $fields 0] ne "option"} continue
  lappend options $fields
  lassign $fields - id node edit - - - - - command leaf
  if {$edit eq "add_delay"} { dict set own $node $leaf }
}

# Owners whose nets other nodes may move onto
set joins [dict create]
foreach fields $options {
  lassign $fields - id node edit - - - - - command leaf loads
  if {$edit ne "move"} continue
  dict for {owner net} $own {
    if {$owner ne $node && $net eq [lindex $command end]} { dict lappend joins $owner $fields }
  }
}

# Give up each owner's net by a move away or a removal, in turn
set choices [dict create]
set turn 0
foreach owner [lsort -dictionary [dict keys $joins]] {
  set away {}
  set removal {}
  foreach fields $options {
    lassign $fields - id node edit
    if {$node ne $owner} continue
    if {$edit eq "move" && $away eq ""} { set away $fields }
    if {$edit eq "remove" && $removal eq ""} { set removal $fields }
  }
  set pick [expr {$turn % 2 == 0 ? ($away ne "" ? $away : $removal) : ($removal ne "" ? $removal : $away)}]
  if {$pick eq ""} continue
  dict set choices $owner $pick
  incr turn
}

# Move other nodes onto the nets given up, within their free slots
dict for {owner list} $joins {
  if {![dict exists $choices $owner]} continue
  foreach fields $list {
    lassign $fields - id node edit - - - - - command leaf loads
    if {[dict exists $choices $node]} continue
    set slots [expr {[dict exists $free $leaf] ? [dict get $free $leaf] : 0}]
    if {$loads > $slots} continue
    dict set free $leaf [expr {$slots - $loads}]
    dict set choices $node $fields
  }
}

# Give every free node its first removal, or else its first move that fits
foreach fields $options {
  lassign $fields - id node edit
  if {$edit eq "remove" && ![dict exists $choices $node]} { dict set choices $node $fields }
}
foreach fields $options {
  lassign $fields - id node edit - - - - - command leaf loads
  if {$edit ne "move" || [dict exists $choices $node]} continue
  set slots [expr {[dict exists $free $leaf] ? [dict get $free $leaf] : 0}]
  if {$loads > $slots} continue
  dict set free $leaf [expr {$slots - $loads}]
  dict set choices $node $fields
}

set out [open $option_value(--out) w]
puts $out "format\tnsukka-skew-schedule\t1"
puts $out "summary\tstatus\tok"
dict for {node fields} $choices {
  lassign $fields - id node edit slow fast - - - command
  puts $out [join [list choice $node $id $slow $fast $command] \t]
}
close $out
