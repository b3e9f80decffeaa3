#!/usr/bin/env tclsh
# Planted-fault table

namespace eval faults {
  variable here [file dirname [file normalize [info script]]]
  variable table [file join $here faults.tsv]
  variable columns {id family file line operator fault check seed status note}
}

# Escape a field
proc faults::escape {text} {
  return [string map [list \\ \\\\ \t \\t \n \\n] $text]
}

proc faults::unescape {text} {
  return [string map [list \\\\ \\ \\t \t \\n \n] $text]
}

# Read every row
proc faults::rows {} {
  variable table
  variable columns
  set channel [open $table]
  set lines [split [read $channel] \n]
  close $channel
  set rows {}
  set header 0
  set number 0
  foreach text $lines {
    incr number
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set fields [split $text \t]
    if {!$header} {
      if {$fields ne $columns} {
        error "faults.tsv:$number: expected the header '[join $columns { }]'"
      }
      set header 1
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "faults.tsv:$number: [llength $fields] fields, expected [llength $columns]"
    }
    set row {}
    foreach name $columns value $fields {
      dict set row $name [unescape $value]
    }
    if {[dict get $row status] ni {active equivalent}} {
      error "faults.tsv:$number: status '[dict get $row status]' is neither active nor equivalent"
    }
    lappend rows $row
  }
  if {!$header} {
    error "faults.tsv: no header"
  }
  return $rows
}

proc faults::row {id} {
  foreach row [rows] {
    if {[dict get $row id] eq $id} {
      return $row
    }
  }
  error "faults.tsv: no row $id"
}

# Append rows
proc faults::append_rows {rows} {
  variable table
  variable columns
  set channel [open $table a]
  foreach row $rows {
    set fields {}
    foreach name $columns {
      lappend fields [escape [dict get $row $name]]
    }
    puts $channel [join $fields \t]
  }
  close $channel
}

# Plant one row's fault in a copy
# The line is found by its text, without its indentation, so the fault
# follows the line wherever it moves in the file.
proc faults::plant {row root} {
  set file [dict get $row file]
  set path [file join $root $file]
  if {![file isfile $path]} {
    error "$file is not in the copy; follow the line to its new file and update the row"
  }
  set channel [open $path]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  set lines [split $text \n]
  set found {}
  set index 0
  foreach line $lines {
    if {[string trim $line] eq [dict get $row line]} {
      lappend found $index
    }
    incr index
  }
  if {[llength $found] == 0} {
    error "the line is no longer in $file; follow it to its new text and update the row"
  }
  if {[llength $found] > 1} {
    error "the line is in $file [llength $found] times; the row cannot say which one is meant"
  }
  set index [lindex $found 0]
  set old [lindex $lines $index]
  regexp {^[ \t]*} $old indent
  if {[dict get $row operator] eq "delete"} {
    set lines [lreplace $lines $index $index]
  } else {
    set lines [lreplace $lines $index $index $indent[dict get $row fault]]
  }
  set channel [open $path w]
  fconfigure $channel -translation binary
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [expr {$index + 1}]
}

# Answer the runner
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  set command [lindex $argv 0]
  if {[catch {
    switch -- $command {
      list {
        foreach row [faults::rows] {
          puts [join [list [dict get $row id] [dict get $row status]] \t]
        }
      }
      field {
        lassign [lrange $argv 1 end] id name
        puts [dict get [faults::row $id] $name]
      }
      plant {
        lassign [lrange $argv 1 end] id root
        set line [faults::plant [faults::row $id] $root]
        set row [faults::row $id]
        puts "planted [dict get $row operator] at [dict get $row file]:$line"
      }
      default {
        error "usage: table.tcl list | field ID NAME | plant ID ROOT"
      }
    }
  } message]} {
    puts stderr "table.tcl: $message"
    exit 1
  }
}
