# Change list replay test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set work [file join $scratch replay]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch skew_small skew_small.odb] $database
set setup_file [file join $cases_dir skew_small setup.tcl]

progress "replay: skew_small, the engine of the checkout, three rounds"
set checksum_before [sha256 $database]
set mtime_before [file mtime $database]
load_hook_session $setup_file $database
lassign [clock_walk] nets_before sinks_before
set out [file join $work out]
lassign [run_schedule $setup_file $out] status message
check "replay: schedule step runs" {$status eq "ok"} $message
check "replay: the input database file is not written" \
  {[sha256 $database] eq $checksum_before && [file mtime $database] == $mtime_before}

# Write the edited block of the session
set session [file join $work session]
write_verilog $session.v
write_def $session.def
spit $session.fingerprint "[join [fingerprint] \n]\n"
lassign [clock_walk] nets_after sinks_after
set changes [file join $out change.tcl]
set edits [regexp -all -line {^(insert_buffer|replace_cell|remove_buffers) |\] (dis)?connect} [slurp $changes]]
progress "replay: the change list holds $edits edit commands"
check "replay: the step made edits to replay" {$edits > 0}

# Replay a change list in a fresh process and compare its netlist and placement
proc def_sections {file} {
  set result [dict create COMPONENTS {} NETS {} PINS {}]
  set section {}
  set entry {}
  foreach line [split [slurp $file] \n] {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|NETS|PINS) [0-9]+ ;$} $line - name]} { set section $name; continue }
    if {[regexp {^END (COMPONENTS|NETS|PINS)$} $line]} { set section {}; continue }
    if {$section eq {}} continue
    append entry " $line"
    if {[string match *\; $line]} {
      set entry [string trim $entry]
      if {$section eq "NETS"} {
        set pins [lsort [regexp -all -inline {\( [^)]+ \)} $entry]]
        regexp {^- (\S+)} $entry - name
        set use [expr {[regexp {\+ USE (\S+)} $entry - kind] ? $kind : "SIGNAL"}]
        set entry "$name $use $pins"
      }
      dict lappend result $section $entry
      set entry {}
    }
  }
  dict for {section entries} $result { dict set result $section [lsort $entries] }
  return $result
}

proc verilog_lines {file} {
  set lines {}
  foreach line [split [slurp $file] \n] {
    set line [string trim $line]
    if {$line eq {} || [string match //* $line]} continue
    lappend lines $line
  }
  return [lsort $lines]
}

proc replay_failures {name setup_file database changes session} {
  set prefix [file join $::scratch replay $name]
  set log $prefix.log
  if {[catch {exec env REPLAY_SETUP=$setup_file REPLAY_DB=$database REPLAY_CHANGES=$changes REPLAY_OUT=$prefix \
      openroad -no_init -no_splash -exit [file join $::realization_dir replay_session.tcl] >& $log}]} {
    return [list "the replay stopped, see $log"]
  }
  set failures {}
  lassign [fingerprint_difference [split [string trim [slurp $session.fingerprint]] \n] \
    [split [string trim [slurp $prefix.fingerprint]] \n]] lost gained
  foreach line [lrange $lost 0 2] { lappend failures "session only: $line" }
  foreach line [lrange $gained 0 2] { lappend failures "replay only: $line" }
  set ours [def_sections $session.def]
  set theirs [def_sections $prefix.def]
  foreach section {COMPONENTS NETS PINS} {
    lassign [fingerprint_difference [dict get $ours $section] [dict get $theirs $section]] lost gained
    if {[llength $lost] || [llength $gained]} {
      lappend failures "DEF $section differ: session [lindex $lost 0], replay [lindex $gained 0]"
    }
  }
  lassign [fingerprint_difference [verilog_lines $session.v] [verilog_lines $prefix.v]] lost gained
  if {[llength $lost] || [llength $gained]} {
    lappend failures "Verilog differs: session '[lindex $lost 0]', replay '[lindex $gained 0]'"
  }
  return $failures
}

# Buffers of the input's clock tree whose output no longer leads to a sink
proc orphan_failures {nets_before nets_after} {
  set failures {}
  set block [ord::get_db_block]
  dict for {net entry} $nets_before {
    set driver [lindex [split [dict get $entry driver] /] 0]
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || [cell_role [[$inst getMaster] getName]] ni {buffer inverter}} continue
    set output [lindex [output_iterms $inst] 0]
    if {$output eq {} || ![dict exists $nets_after [[$output getNet] getName]]} {
      lappend failures "$driver ([[$inst getMaster] getName])"
    }
  }
  return $failures
}

if {$status eq "ok"} {
  set failures [replay_failures replayed $setup_file $database $changes $session]
  check "replay: change.tcl on the input database gives the session's netlist and placement (Verilog, DEF, odb)" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
  check "replay: the replay leaves the input database file as it was" {[sha256 $database] eq $checksum_before}

  # Check the real run against the limits of the other tests too
  set failures [fanout_failures $nets_after]
  check "replay: every clock net of the real run drives at most 8 loads" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
  set failures [sink_failures $sinks_before $sinks_after]
  check "replay: every sink of the real run keeps its clock, edge and enables" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
  set failures [orphan_failures $nets_before $nets_after]
  check "replay: no clock buffer of the real run is left driving no sink" \
    {[llength $failures] == 0} "[llength $failures] buffers: [join [lrange $failures 0 4] {; }]"

  # Plant a change list that loses its last move or resize, an orphaned buffer and a write of the input
  progress "replay: planted faults"
  set lines [split [slurp $changes] \n]
  set last [lindex [lsearch -all -regexp $lines {\] connect }] end]
  if {$last eq {}} { set last [lindex [lsearch -all -regexp $lines {^replace_cell }] end] }
  set fault_changes [file join $work fault.change.tcl]
  spit $fault_changes [join [lreplace $lines $last $last] \n]
  check_caught "a change list without its line '[string range [lindex $lines $last] 0 80]'" \
    [replay_failures fault $setup_file $database $fault_changes $session]
  set copy [file join $work copy.odb]
  file copy $database $copy
  set checksum_copy [sha256 $copy]
  write_db $copy
  set block [ord::get_db_block]
  dict for {name entry} $nets_before {
    set driver [$block findInst [lindex [split [dict get $entry driver] /] 0]]
    if {$driver ne "NULL" && [dict exists $nets_after $name] && [string match clkbuf_* [$driver getName]]} { break }
  }
  set net [$block findNet $name]
  set moved {}
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} { $other disconnect; lappend moved $other }
  }
  lassign [clock_walk] nets_fault -
  check_caught "a clock buffer whose loads are all taken away" \
    [lsearch -all -inline [orphan_failures $nets_before $nets_fault] "[$driver getName] *"]
  foreach other $moved { $other connect $net }
  check_caught "a step that writes the database it read" \
    [expr {[sha256 $copy] ne $checksum_copy ? [list "checksum of $copy changed"] : {}}]
}

finish
