# One corner per session test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set work [file join $scratch corner]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch skew_small skew_small.odb] $database
set case_setup [file join $cases_dir skew_small setup.tcl]
set register bus_data_0__sg13g2_dfrbpq_1_Q
set agreement 0.005

# Promote one bus register, so that the graph holds a node behind the divider
set engine [stub_engine [file join $work engine] promote [dict create promote [list $register]]]
set setup_file [write_setup [file join $work setup.tcl] $case_setup [list engine $engine]]
progress "corner: skew_small, stand-in engine that promotes $register and chooses no edit"
load_hook_session $setup_file $database
lassign [clock_walk] nets sinks
set out [file join $work out]
lassign [run_schedule $setup_file $out -rounds 1] status message
check "corner: schedule step runs" {$status eq "ok"} $message

# Capture pins behind the divider
set bus_pins {}
dict for {pin entry} $sinks {
  if {[llength [dict get $entry dividers]] && [string match */CLK $pin]} {
    lappend bus_pins [string map {/CLK /D} $pin]
  }
}
set bus_pins [lsort $bus_pins]
progress "corner: [llength $bus_pins] capture pins behind the divider"

# Compare the exporter's node latency and hold terms with one timer's figures
proc corner_failures {graph_file register figures} {
  set failures {}
  set node [lsearch -inline -glob -index 3 [records $graph_file node] *$register*]
  if {$node eq {}} { return [list "no node holds $register"] }
  set pin $register/CLK
  foreach corner {slow fast} field {4 5} column {1 2} {
    set exported [lindex $node $field]
    set best {}
    foreach mode {func test} {
      set value none
      if {[dict exists $figures $mode $corner sink $pin]} { set value [lindex [dict get $figures $mode $corner sink $pin] $column] }
      if {![string is double -strict $value]} {
        lappend failures "no $corner arrival at $pin in $mode"
        continue
      }
      if {$best eq {} || abs($value - $exported) < abs($best - $exported)} { set best $value }
    }
    if {$best eq {} || ![string is double -strict $exported]} {
      lappend failures "[lindex $node 1] latency at the $corner corner: exported '$exported', timed '$best'"
    } elseif {abs($exported - $best) > $::agreement} {
      lappend failures "[lindex $node 1] latency at the $corner corner: exported [format %.4f $exported] ns, timed [format %.4f $best] ns"
    }
  }
  set terms [dict create]
  foreach term [records $graph_file term] {
    lassign $term - id check mode pin - - - - slack
    if {$check ne "hold" || ![string match */D $pin]} continue
    if {![dict exists $terms $mode $pin] || $slack < [dict get $terms $mode $pin]} { dict set terms $mode $pin $slack }
  }
  foreach mode {func test} {
    dict for {pin values} [dict get $figures $mode fast hold] {
      if {![dict exists $terms $mode $pin]} continue
      set exported [dict get $terms $mode $pin]
      set timed [lindex $values 0]
      incr ::compared
      if {abs($exported - $timed) > $::agreement} {
        lappend failures "hold at $pin in $mode: exported [format %.4f $exported] ns, timed [format %.4f $timed] ns"
      }
    }
  }
  return $failures
}

set graph [file join $out graph.tsv]
if {$status eq "ok"} {
  set node [lsearch -inline -glob -index 3 [records $graph node] *$register*]
  check "corner: the bus register is a node behind the divider" \
    {$node ne {} && [llength [dict get [package_signature [lindex $node 11]] dividers]] > 0} "node: $node"
  set hold_terms 0
  foreach term [records $graph term] {
    if {[lindex $term 2] eq "hold" && [lindex $term 4] in $bus_pins} { incr hold_terms }
  }
  check "corner: the graph holds hold terms at the bus registers" {$hold_terms > 0}

  set one [dict create]
  foreach mode {func test} {
    foreach corner {slow fast} {
      dict set one $mode $corner [measure corner_${mode}_$corner $database $setup_file $corner $mode $bus_pins]
    }
  }
  set ::compared 0
  set failures [corner_failures $graph $register $one]
  progress "corner: compared the node latency at both corners and $::compared hold terms"
  check "corner: the exported latency and hold terms behind the divider agree with one-corner sessions within 5 ps" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
  set arrival [lindex [dict get $one func fast sink $register/CLK] 2]
  set slack [lindex [dict get $one func fast hold [string map {/CLK /D} $register/CLK]] 0]
  progress "corner: one-corner fast arrival at $register/CLK [format %.4f $arrival] ns, exported [lindex $node 5] ns, hold slack [format %.4f $slack] ns"

  # Time the same pins with slow and fast in one session, as the trap does
  set two [dict create]
  foreach mode {func test} {
    set mixed [measure corner_${mode}_mixed $database $setup_file {slow fast} $mode $bus_pins]
    dict set two $mode fast $mixed
    dict set two $mode slow [dict get $one $mode slow]
    dict set two $mode fast sink [dict get $one $mode fast sink]
  }
  lassign [dict get $two func fast hold [string map {/CLK /D} $register/CLK]] mixed_slack mixed_clock
  set one_clock [lindex [dict get $one func fast hold [string map {/CLK /D} $register/CLK]] 1]
  progress "corner: derated capture clock at $register at the fast corner: one corner [format %.4f $one_clock] ns, slow and fast together [format %.4f $mixed_clock] ns"
  check "corner: a session with slow and fast together misplaces the divided clock" \
    {abs($mixed_clock - $one_clock) > $agreement && abs($mixed_slack - $slack) > $agreement} \
    "capture clock [format %.4f $mixed_clock] against [format %.4f $one_clock] ns"

  # Hand the two-corner figures to the comparison, as an exporter with the trap would
  progress "corner: planted faults"
  check_caught "hold terms from a session with both corners" [corner_failures $graph $register $two]
  set fault_graph [file join $work fault.graph.tsv]
  set text {}
  foreach line [split [slurp $graph] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "node" && [string match *$register* [lindex $fields 3]]} {
      set line [join [lreplace $fields 5 5 [format %.4f $mixed_clock]] \t]
    }
    append text $line\n
  }
  spit $fault_graph $text
  check_caught "a node latency taken from a session with both corners" [corner_failures $fault_graph $register $one]
}

finish
