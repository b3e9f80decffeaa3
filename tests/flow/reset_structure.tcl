#!/usr/bin/env tclsh
# Reset structure check

if {[llength $argv] != 5} {
  puts stderr "usage: reset_structure.tcl BLOCK NETLIST.blif SPEC.rst RESET_PORTS MACROS"
  exit 2
}
lassign $argv block blif spec reset_ports macros

proc say {text} {
  global block
  puts "reset structure: $block: $text"
}

proc stop {text} {
  say "ERROR $text"
  exit 1
}

proc read_lines {path} {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Read the synchronizer table of the specification
# The table stands in a section titled Resets, with a first column headed
# Synchronizer and a column headed Asserted by. Names are in double
# backquotes, and a row may go on in lines whose first column is blank.
proc read_synchronizers {path} {
  set lines [read_lines $path]
  set count [llength $lines]
  set in_resets 0
  set tables {}
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[string trim $line] ne "" && [regexp {^([-~=^"])\1+$} $next]
        && [string length $next] >= [string length [string trimright $line]]} {
      set in_resets [expr {[string trim $line] eq "Resets"}]
      incr index
      continue
    }
    if {!$in_resets || ![regexp {^=+( +=+)+$} $line]} {
      continue
    }

    # Column bounds from the border
    set bounds [regexp -all -inline -indices {=+} $line]
    set header [lindex $lines [expr {$index + 1}]]
    set columns {}
    foreach bound $bounds {
      set start [lindex $bound 0]
      lappend columns [string trim [string range $header $start [expr {[lindex $bound 1] + 1}]]]
    }
    if {[lindex $columns 0] ne "Synchronizer"} {
      set index [expr {$index + 2}]
      while {$index < $count && ![regexp {^=+( +=+)+$} [lindex $lines $index]]} {
        incr index
      }
      continue
    }
    set asserted [lsearch -exact $columns "Asserted by"]
    if {$asserted < 0} {
      stop "the synchronizer table of $path has no column 'Asserted by'"
    }
    if {![regexp {^=+( +=+)+$} [lindex $lines [expr {$index + 2}]]]} {
      stop "the synchronizer table of $path has no border under its header"
    }

    # Rows up to the closing border
    set rows {}
    set index [expr {$index + 3}]
    while {1} {
      if {$index >= $count} {
        stop "the synchronizer table of $path has no closing border"
      }
      set row [lindex $lines $index]
      if {[regexp {^=+( +=+)+$} $row]} {
        break
      }
      set cells {}
      for {set column 0} {$column < [llength $bounds]} {incr column} {
        set start [lindex $bounds $column 0]
        set end [expr {$column + 1 < [llength $bounds] ? [lindex $bounds [expr {$column + 1}] 0] - 1 : "end"}]
        lappend cells [string trim [string range $row $start $end]]
      }
      if {[lindex $cells 0] eq ""} {
        if {![llength $rows]} {
          stop "line [expr {$index + 1}] of $path continues no row of the synchronizer table"
        }
        set last [lindex $rows end]
        foreach column [lsearch -all -exact $columns "Asserted by"] {
          lset last $column "[lindex $last $column] [lindex $cells $column]"
        }
        lset rows end $last
      } else {
        lappend rows $cells
      }
      incr index
    }
    set table {}
    foreach cells $rows {
      if {![regexp {^``([^`]+)``$} [lindex $cells 0] -> name]} {
        stop "a row of the synchronizer table of $path names no register: '[lindex $cells 0]'"
      }
      set ports [regexp -all -inline {``[^`]+``} [lindex $cells $asserted]]
      set ports [lmap port $ports {string trim $port `}]
      if {![llength $ports]} {
        stop "the synchronizer $name in $path is asserted by no port"
      }
      lappend table $name [lsort -unique $ports]
    }
    if {![llength $table]} {
      stop "the synchronizer table of $path has no rows"
    }
    lappend tables $table
  }
  if {[llength $tables] != 1} {
    stop "$path has [llength $tables] synchronizer tables under a Resets heading, not one"
  }
  return [lindex $tables 0]
}

# Read the flat netlist
# Gates are yosys's single-bit cells with the output Y, registers have the
# output Q, and .names lines are buffers. Any other cell must be a macro.
set combinational {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_
  $_MUX_ $_NMUX_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_ $_MUX4_ $_MUX8_ $_MUX16_}
set sequential {^\$_(FF|DFF|DFFE|DFFSR|DFFSRE|ALDFF|ALDFFE|SDFF|SDFFE|SDFFCE|DLATCH|DLATCHSR|SR)_}
set constants {$true $false $undef}

proc read_netlist {path} {
  global combinational sequential constants macros
  global kind type pins driver readers inputs outputs registers
  set registers {}
  set lines [read_lines $path]
  set count [llength $lines]
  set models 0
  set ended 0
  set cell 0
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    set number [expr {$index + 1}]
    while {[string index $line end] eq "\\" && $index + 1 < $count} {
      incr index
      set line "[string range $line 0 end-1] [lindex $lines $index]"
    }
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {$ended} {
      stop "line $number of $path follows .end"
    }
    switch -exact -- [lindex $words 0] {
      .model {
        if {[incr models] > 1} {
          stop "$path holds more than one model, so it is not flat"
        }
      }
      .inputs {
        foreach net [lrange $words 1 end] {
          set inputs($net) 1
        }
      }
      .outputs {
        foreach net [lrange $words 1 end] {
          set outputs($net) 1
        }
      }
      .names {
        set cover [string trim [lindex $lines [expr {$index + 1}]]]
        if {[string index $cover 0] eq "."} {
          set cover ""
        } else {
          incr index
        }
        set nets [lrange $words 1 end]
        if {[llength $nets] == 2 && $cover eq "1 1"} {
          incr cell
          set kind($cell) buffer
          set type($cell) buffer
          set pins($cell) [list A [lindex $nets 0] Y [lindex $nets 1]]
        } elseif {[llength $nets] == 1 && $cover in {1 ""}} {
          lappend constants [lindex $nets 0]
          continue
        } else {
          stop "line $number of $path is a .names cover that is no buffer: $line"
        }
      }
      .subckt {
        incr cell
        set type($cell) [lindex $words 1]
        set pins($cell) {}
        foreach word [lrange $words 2 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
            stop "line $number of $path has a connection without '=': $word"
          }
          lappend pins($cell) $pin $net
        }
        if {$type($cell) in $combinational} {
          set kind($cell) gate
        } elseif {[regexp $sequential $type($cell)]} {
          set kind($cell) register
          lappend registers $cell
        } elseif {$type($cell) in $macros} {
          set kind($cell) macro
        } else {
          stop "line $number of $path has a cell of unknown type $type($cell)"
        }
      }
      .end {
        set ended 1
        continue
      }
      default {
        stop "line $number of $path is not understood: $line"
      }
    }

    # Index drivers and readers
    if {[lindex $words 0] in {.names .subckt}} {
      foreach {pin net} $pins($cell) {
        if {($kind($cell) in {gate buffer} && $pin eq "Y") || ($kind($cell) eq "register" && $pin eq "Q")} {
          if {[info exists driver($net)]} {
            stop "net $net of $path has two drivers"
          }
          set driver($net) $cell
        } else {
          lappend readers($net) [list $cell $pin]
        }
      }
    }
  }
  if {!$models || !$ended} {
    stop "$path is cut short: it has no .model or no .end"
  }
  return $cell
}

proc pin_net {cell pin} {
  global pins
  foreach {name net} $pins($cell) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# Name a register by its output net, or by a public alias of it
proc register_name {cell} {
  global readers kind pins
  set net [pin_net $cell Q]
  if {[string index $net 0] eq "\$" && [info exists readers($net)]} {
    foreach reader $readers($net) {
      set alias [lindex $pins([lindex $reader 0]) 3]
      if {$kind([lindex $reader 0]) eq "buffer" && [string index $alias 0] ne "\$"} {
        return $alias
      }
    }
  }
  return $net
}

# Give the asynchronous pins of a register
# A synchronous reset (SDFF) is data. L is an asynchronous load, which yosys
# gives for a reset in read_slang's output, with its value on AD.
proc async_pins {cell} {
  global type pins
  if {[string match {$_SDFF*} $type($cell)]} {
    return {}
  }
  set found {}
  foreach {pin net} $pins($cell) {
    if {$pin in {R S L}} {
      lappend found $pin
    }
  }
  return $found
}

# Find the ports and registers that drive a net through gates alone
proc sources {net} {
  global source_cache driver kind pins inputs constants
  if {[info exists source_cache($net)]} {
    return $source_cache($net)
  }
  set found {}
  set queue [list $net]
  array set seen [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[info exists inputs($current)]} {
      lappend found [list port $current]
    } elseif {$current in $constants} {
      continue
    } elseif {![info exists driver($current)]} {
      lappend found [list undriven $current]
    } elseif {$kind($driver($current)) eq "register"} {
      lappend found [list register $driver($current)]
    } else {
      foreach {pin input} $pins($driver($current)) {
        if {$pin ne "Y" && ![info exists seen($input)]} {
          set seen($input) 1
          lappend queue $input
        }
      }
    }
  }
  set source_cache($net) [lsort -unique $found]
  return $source_cache($net)
}

set synchronizers [read_synchronizers $spec]
say "the specification names [expr {[llength $synchronizers] / 2}] reset synchronizers:\
  [join [dict keys $synchronizers] {, }]"
set cells [read_netlist $blif]
say "read $cells cells, [llength $registers] of them registers, from [file tail $blif]"
set failures {}

# Check the specification against the design's resets
set named_ports [lsort -unique [concat {*}[dict values $synchronizers]]]
foreach port $named_ports {
  if {$port ni $reset_ports} {
    lappend failures "the specification names $port, which the design does not list as a reset"
  }
}
foreach port $reset_ports {
  if {$port ni $named_ports} {
    lappend failures "reset port $port asserts no synchronizer of the specification"
  }
  if {![info exists inputs($port)]} {
    stop "reset port $port is not an input of the netlist"
  }
}

# Find the two stages of each synchronizer
# A stage is the register whose output is NAME[0] or NAME[1], under any
# instance path, so a wrapper top adds its own prefix.
set stages {}
set stage_of {}
array set output_of {}
foreach cell $registers {
  set output_of([pin_net $cell Q]) $cell
}
dict for {name ports} $synchronizers {
  foreach stage {0 1} {
    set wanted "$name\[$stage\]"
    set matches [array names output_of -regexp "(^|\\.)[string map {. \\. [ \\[ ] \\]} $wanted]\$"]
    if {[llength $matches] != 1} {
      stop "[llength $matches] registers match stage $stage of $name ($wanted), not one"
    }
    set cell $output_of([lindex $matches 0])
    dict set stages $name $stage $cell
    dict set stage_of $cell [list $name $stage]
    foreach pin [async_pins $cell] {
      foreach source [sources [pin_net $cell $pin]] {
        if {[lindex $source 0] ne "port"} {
          lappend failures "the reset of stage $stage of $name comes from [join $source] as well as from ports"
        }
      }
    }
  }
  set first [dict get $stages $name 0]
  set second [dict get $stages $name 1]
  if {![llength [async_pins $first]] || ![llength [async_pins $second]]} {
    lappend failures "a stage of $name has no asynchronous reset"
  }
  if {[pin_net $first D] ni $constants} {
    lappend failures "the first stage of $name loads [pin_net $first D], not a constant"
  }
  if {[pin_net $second D] ne [pin_net $first Q]} {
    lappend failures "the second stage of $name loads [pin_net $second D], not the first stage"
  }
  if {[pin_net $first C] ne [pin_net $second C]} {
    lappend failures "the stages of $name have different clocks"
  }
}
say "found both stages of each synchronizer"

# Follow each reset port through gates to the pins it reaches
# Only the reset pins of synchronizer stages may be reached.
array set stage_ports {}
foreach port $reset_ports {
  set queue [list $port]
  array unset seen
  array set seen [list $port 1]
  set reached 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists outputs($net)]} {
      lappend failures "output $net is reached from $port through combinational logic alone"
    }
    if {![info exists readers($net)]} {
      continue
    }
    foreach reader $readers($net) {
      lassign $reader cell pin
      switch -exact -- $kind($cell) {
        gate - buffer {
          set next [pin_net $cell Y]
          if {![info exists seen($next)]} {
            set seen($next) 1
            lappend queue $next
          }
        }
        macro {
          lappend failures "pin $pin of a $type($cell) is reached from $port through combinational logic alone"
        }
        register {
          incr reached
          set name [register_name $cell]
          if {$pin ni [async_pins $cell]} {
            lappend failures "$name: its $pin pin, which is no reset, is reached from $port through\
              combinational logic alone"
          } elseif {![dict exists $stage_of $cell]} {
            lappend failures "$name: its reset pin $pin is reached from $port through combinational\
              logic alone, and it is no stage of a synchronizer that the specification names"
            set reported($cell) 1
          } else {
            lappend stage_ports($cell) $port
          }
        }
      }
    }
  }
  say "$port reaches $reached register pins through combinational logic"
}
dict for {name ports} $synchronizers {
  foreach stage {0 1} {
    set cell [dict get $stages $name $stage]
    set found [expr {[info exists stage_ports($cell)] ? [lsort -unique $stage_ports($cell)] : {}}]
    if {$found ne $ports} {
      lappend failures "stage $stage of $name is asserted by [expr {[llength $found] ? [join $found {, }] : {no port}}],\
        but the specification names [join $ports {, }]"
    }
  }
}

# Trace the reset of every other register back to a second stage
set checked 0
set per_synchronizer [dict map {name ports} $synchronizers {expr 0}]
foreach cell $registers {
  set pins_async [async_pins $cell]
  if {![llength $pins_async] || [dict exists $stage_of $cell] || [info exists reported($cell)]} {
    continue
  }
  incr checked
  set name [register_name $cell]
  set from {}
  set wrong {}
  foreach pin $pins_async {
    foreach source [sources [pin_net $cell $pin]] {
      lassign $source what item
      if {$what eq "register" && [dict exists $stage_of $item] && [lindex [dict get $stage_of $item] 1] == 1} {
        lappend from [lindex [dict get $stage_of $item] 0]
      } elseif {$what eq "register"} {
        lappend wrong "register [register_name $item]"
      } else {
        lappend wrong "$what $item"
      }
    }
  }
  if {[llength $wrong]} {
    lappend failures "$name: its reset comes from [join [lsort -unique $wrong] {, }], not from a synchronizer output"
  } elseif {![llength $from]} {
    lappend failures "$name: its reset pins are constant"
  } else {
    foreach synchronizer [lsort -unique $from] {
      dict incr per_synchronizer $synchronizer
    }
  }
}
set counts [join [lmap {name total} $per_synchronizer {expr {"$name $total"}}] {, }]
say "$checked other registers have an asynchronous reset, set or load (reset by $counts)"

# Report
if {[llength $failures]} {
  set shown 0
  foreach failure $failures {
    if {[incr shown] > 20} {
      say "FAIL and [expr {[llength $failures] - 20}] more"
      break
    }
    say "FAIL $failure"
  }
  say "[llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}]"
  exit 1
}
say "PASS"
