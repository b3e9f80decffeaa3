#!/usr/bin/env tclsh
# Stand-in engine that overfills a clock net

# It promotes the registers named in NSUKKA_SKEW_GUARD_PROMOTE, then chooses
# the removal of NSUKKA_SKEW_GUARD_REMOVE, every move onto
# NSUKKA_SKEW_GUARD_TARGET (one for each node) and one SRAM move. Each option
# keeps the fanout limit alone, but together they exceed it.

foreach {key value} $argv { set option_value($key) $value }
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} {
    puts stderr "guard engine: missing $key"
    exit 1
  }
}
foreach name {NSUKKA_SKEW_GUARD_PROMOTE NSUKKA_SKEW_GUARD_REMOVE NSUKKA_SKEW_GUARD_TARGET} {
  if {![info exists env($name)]} {
    puts stderr "guard engine: $name is not set"
    exit 1
  }
}

proc records {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

# Read the nodes and the options
set names {}
set kinds [dict create]
foreach fields [records $option_value(--graph)] {
  if {[lindex $fields 0] eq "node"} {
    lappend names [lindex $fields 3]
    dict set kinds [lindex $fields 1] [lindex $fields 2]
  }
}
set options {}
foreach fields [records $option_value(--menu)] {
  if {[lindex $fields 0] eq "option"} { lappend options $fields }
}

set out [open $option_value(--out) w]
puts $out "format\tnsukka-skew-schedule\t1"
puts $out "summary\tstatus\tok"

# Promote the named registers first
set fresh {}
foreach register $env(NSUKKA_SKEW_GUARD_PROMOTE) {
  if {[lsearch -glob $names *:$register] < 0} { lappend fresh $register }
}
if {[llength $fresh] > 0} {
  foreach register $fresh { puts $out "promote\t$register" }
  close $out
  exit 0
}

# Choose the removal, the moves onto the target and one SRAM move
set choices [dict create]
foreach fields $options {
  lassign $fields - id node edit slow fast fanout slew area command
  if {$edit eq "remove" && $env(NSUKKA_SKEW_GUARD_REMOVE) in [lindex $command 1] && ![dict exists $choices $node]} {
    dict set choices $node $fields
  }
}
set moves {}
foreach fields $options {
  lassign $fields - id node edit slow fast fanout slew area command
  if {$edit eq "move" && [lindex $command end] eq $env(NSUKKA_SKEW_GUARD_TARGET)} { lappend moves $fields }
}
foreach fields [lsort -decreasing -integer -index 6 $moves] {
  set node [lindex $fields 2]
  if {![dict exists $choices $node]} { dict set choices $node $fields }
}
foreach fields $options {
  lassign $fields - id node edit
  if {$edit eq "move" && [dict get $kinds $node] eq "sram" && ![dict exists $choices $node]} {
    dict set choices $node $fields
    break
  }
}
dict for {node fields} $choices {
  lassign $fields - id node edit slow fast fanout slew area command
  puts $out [join [list choice $node $id $slow $fast $command] \t]
}
close $out
