#!/usr/bin/env tclsh
# Stand-in engine that delays the latest node

# It ignores both caps and chooses one option: the add_delay that leaves its
# node latest, by LAT_SLOW plus the option's slow shift. With
# NSUKKA_SKEW_CAP_COMMANDS naming a file of option commands, it takes exactly
# the options with those commands instead. NSUKKA_SKEW_CAP_RECORD names the
# file that receives the commands it chose.

foreach {key value} $argv { set option_value($key) $value }
foreach key {--graph --menu --out} {
  if {![info exists option_value($key)]} {
    puts stderr "cap engine: missing $key"
    exit 1
  }
}

proc records {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

# Read the node latencies and the options
set latency [dict create]
foreach fields [records $option_value(--graph)] {
  if {[lindex $fields 0] eq "node" && [lindex $fields 1] ne "R"} {
    dict set latency [lindex $fields 1] [lindex $fields 4]
  }
}
set options {}
foreach fields [records $option_value(--menu)] {
  if {[lindex $fields 0] eq "option"} { lappend options $fields }
}

# Choose the options
set chosen [dict create]
if {[info exists env(NSUKKA_SKEW_CAP_COMMANDS)]} {
  set channel [open $env(NSUKKA_SKEW_CAP_COMMANDS)]
  set wanted [split [string trim [read $channel]] \n]
  close $channel
  foreach fields $options {
    if {[lindex $fields 9] in $wanted} { dict set chosen [lindex $fields 2] $fields }
  }
} else {
  set best {}
  set latest ""
  foreach fields $options {
    lassign $fields - id node edit slow
    if {$edit ne "add_delay" || $slow <= 0} continue
    set after [expr {[dict get $latency $node] + $slow}]
    if {$latest eq "" || $after > $latest} {
      set best $fields
      set latest $after
    }
  }
  if {$best ne ""} { dict set chosen [lindex $best 2] $best }
}
if {[info exists env(NSUKKA_SKEW_CAP_RECORD)]} {
  set channel [open $env(NSUKKA_SKEW_CAP_RECORD) w]
  dict for {node fields} $chosen { puts $channel [lindex $fields 9] }
  close $channel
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
