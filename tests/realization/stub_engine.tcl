#!/usr/bin/env tclsh
# Stand-in engine of the realization tests

# Read the arguments
set arguments [dict create --solver lp --log {}]
foreach {key value} $argv { dict set arguments $key $value }
foreach key {--policy --parameters --state --graph --menu --out} {
  if {![dict exists $arguments $key]} {
    puts stderr "stub engine: missing $key"
    exit 1
  }
}

proc slurp {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Read the graph and the menu
set nodes {}
set params [dict create]
foreach line [split [slurp [dict get $arguments --graph]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    node {
      lappend nodes [dict create id [lindex $fields 1] kind [lindex $fields 2] name [lindex $fields 3] \
        signature [lindex $fields 11]]
    }
    param { dict set params [lindex $fields 1] [lindex $fields 2] }
  }
}
set options {}
set disturbs [dict create]
foreach line [split [slurp [dict get $arguments --menu]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    option {
      lassign $fields - id node edit slow fast fanout slew area command
      lappend options [dict create id $id node $node edit $edit slow $slow fast $fast fanout $fanout \
        slew $slew area $area command $command]
    }
    disturb { dict lappend disturbs [lindex $fields 1] [lrange $fields 2 end] }
  }
}
source [dict get $arguments --parameters]

# Count the calls of this run
file mkdir [dict get $arguments --state]
set counter [file join [dict get $arguments --state] calls]
set call [expr {[file exists $counter] ? [string trim [slurp $counter]] + 1 : 1}]
set channel [open $counter w]
puts $channel $call
close $channel

proc options_of {node {edit *}} {
  set result {}
  foreach option $::options {
    if {[dict get $option node] eq $node && [string match $edit [dict get $option edit]]} { lappend result $option }
  }
  return $result
}

proc option_by_id {id} {
  foreach option $::options { if {[dict get $option id] eq $id} { return $option } }
  return {}
}

proc best {candidates key {order -decreasing}} {
  if {[llength $candidates] == 0} { return {} }
  return [lindex [lsort $order -command [list compare_key $key] $candidates] 0]
}

proc compare_key {key first second} {
  set a [expr {abs([dict get $first $key])}]
  set b [expr {abs([dict get $second $key])}]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Let the policy choose
source [dict get $arguments --policy]
set decision [policy $call]
if {[dict exists $decision fail]} {
  puts stderr "stub engine: [dict get $decision fail]"
  exit 1
}

# Write the schedule
set chosen [dict create]
foreach id [expr {[dict exists $decision choices] ? [dict get $decision choices] : {}}] {
  set option [option_by_id $id]
  if {$option eq {}} { puts stderr "stub engine: policy chose unknown option $id"; exit 2 }
  dict set chosen [dict get $option node] $option
}
set wns [expr {[dict exists $params wns] ? [dict get $params wns] : 0.0}]
set lines [list "format\tnsukka-skew-schedule\t1"]
foreach {key value} [list status ok step [dict get $params step] solver stub beta $wns wns_before $wns \
    wns_after $wns tns_before 0.0 tns_after 0.0 hold_shortfall 0.0 edits [dict size $chosen] \
    area_added 0.0 objective 0.0 failing_pins 0 seconds 0.0] {
  lappend lines "summary\t$key\t$value"
}
foreach node $nodes {
  set id [dict get $node id]
  if {$id eq "R"} continue
  if {[dict exists $chosen $id]} {
    set option [dict get $chosen $id]
    lappend lines [join [list target $id [dict get $option slow] [dict get $option fast] [dict get $option fast]] \t]
  } else {
    lappend lines [join [list target $id 0.000000 0.000000 0.000000] \t]
  }
}
dict for {id option} $chosen {
  lappend lines [join [list choice $id [dict get $option id] [dict get $option slow] [dict get $option fast] \
    [dict get $option command]] \t]
}
foreach point [expr {[dict exists $decision promote] ? [dict get $decision promote] : {}}] {
  lappend lines "promote\t$point"
}
set channel [open [dict get $arguments --out] w]
puts $channel [join $lines \n]
close $channel
if {[dict get $arguments --log] ne {}} {
  set channel [open [dict get $arguments --log] a]
  puts $channel "stub engine call $call: [dict size $chosen] choices, [llength [expr {[dict exists $decision promote] ? [dict get $decision promote] : {}}]] promotions"
  close $channel
}
exit 0
