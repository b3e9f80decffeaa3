# Package test procedures

set tests_dir [file dirname [file normalize [info script]]]
set repo [file normalize [file join $tests_dir .. ..]]
set scratch [expr {[info exists ::env(NSUKKA_SKEW_TEST_OUT)] ? $::env(NSUKKA_SKEW_TEST_OUT) : [file join $repo build tcl tests]}]
file mkdir $scratch

proc check {name condition {detail {}}} {
  if {$condition} {
    puts "PASS $name"
  } else {
    puts "FAIL $name $detail"
  }
}

proc slurp {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Netlist and placement of the loaded block, one line an object
proc design_fingerprint {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lappend lines "net [$net getName] [lsort $pins]"
  }
  return [lsort $lines]
}

proc fingerprint_difference {first second} {
  set only_first {}
  set only_second {}
  set index [dict create]
  foreach line $second { dict set index $line 1 }
  foreach line $first {
    if {![dict exists $index $line]} { lappend only_first $line }
  }
  set index [dict create]
  foreach line $first { dict set index $line 1 }
  foreach line $second {
    if {![dict exists $index $line]} { lappend only_second $line }
  }
  return [list $only_first $only_second]
}

proc tsv_records {file type} {
  set result {}
  foreach line [split [slurp $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $type} { lappend result $fields }
  }
  return $result
}

# Give the block supply nets and the global connection rules that a block with a power grid holds
proc add_supplies {} {
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
  }
  foreach {net pattern kind} {VDD ^VDD$ -power VSS ^VSS$ -ground VDD ^VDD!$ -power VDD ^VDDARRAY!$ -power VSS ^VSS!$ -ground} {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
  global_connect
}

# Supply pins of the block's instances that no net reaches
proc unconnected_supply_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Parameters of a graph as a dict
proc graph_params {file} {
  set result [dict create]
  foreach record [tsv_records $file param] { dict set result [lindex $record 1] [lindex $record 2] }
  return $result
}
