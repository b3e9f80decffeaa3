# Gating signature test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set case [file join $cases_dir realization]
set variant [expr {[info exists ::env(SIGNATURE_VARIANT)] ? $::env(SIGNATURE_VARIANT) : "only"}]
set work [file join $scratch signature_$variant]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch sig_block [expr {$variant eq "only" ? "sig_block.odb" : "sig_block_spare.odb"}]] $database

# In the first variant the only main-tree net is full, so every free slot lies
# behind another gate, behind the divider, on the inverted branch or on the
# second port's tree. The control variant adds a spare main-tree net, on which
# moves must then be offered.
set promoted {bus_data_0__sg13g2_dfrbpq_1_Q neg_data_0__sg13g2_dfrbpq_1_Q aux_out_0__sg13g2_dfrbpq_1_Q}
set engine [stub_engine [file join $work engine] signature [dict create promote $promoted]]

# Hold the menu to slew_max itself
# The moves onto the spare main-tree net slew 0.1496 ns in the estimate,
# inside slew_max but past the default routing margin, which the slew_margin
# package test covers.
set setup_file [write_setup [file join $work setup.tcl] [file join $case setup.tcl] \
  [list engine $engine move_candidates 16 slew_margin 0.0]]

progress "signature $variant: sig_block, stand-in engine that promotes $promoted and takes every move offered"
load_hook_session $setup_file $database
lassign [clock_walk] nets_before sinks_before
set toward_dividers [nets_toward_dividers $nets_before $sinks_before]
set out [file join $work out]
lassign [run_schedule $setup_file $out -rounds 1] status message
check "signature $variant: schedule step runs" {$status eq "ok"} $message
set edited [file join $work edited.odb]
write_db $edited
lassign [clock_walk] nets_after sinks_after

# Clock pin that stands for a graph node
proc node_pin {kind name} {
  switch -- $kind {
    sram { return $name }
    gate { return $name/CLK }
    group { return [lindex [split $name :] end]/CLK }
  }
  return {}
}

# Compare each node's signature with the walk
proc signature_failures {graph_file sinks} {
  set failures {}
  foreach node [records $graph_file node] {
    lassign $node - id kind name - - - - - - - signature
    if {$kind eq "ref"} continue
    set pin [node_pin $kind $name]
    if {![dict exists $sinks $pin]} {
      lappend failures "node $id ($name) has no clock pin $pin in the walk"
      continue
    }
    set mine [dict get $sinks $pin]
    set theirs [package_signature $signature]
    foreach key {ports parity muxes enables} {
      if {[dict get $theirs $key] ne [dict get $mine $key]} {
        lappend failures "node $id ($name) $key is '[dict get $theirs $key]', the walk gives '[dict get $mine $key]' (signature $signature)"
      }
    }
    if {([llength [dict get $theirs dividers]] > 0) != ([llength [dict get $mine dividers]] > 0)} {
      lappend failures "node $id ($name) div is '[dict get $theirs dividers]', the walk gives '[dict get $mine dividers]'"
    }
  }
  return $failures
}

# Every move option must land on a net of its node's own signature, never toward a divider
proc move_failures {menu_file graph_file nets sinks toward_dividers} {
  set failures {}
  set node_pins [dict create]
  foreach node [records $graph_file node] {
    lassign $node - id kind name
    dict set node_pins $id [node_pin $kind $name]
  }
  foreach option [records $menu_file option] {
    lassign $option - id node edit - - fanout - - command
    if {$edit ne "move"} continue
    set parsed [parse_move $command]
    if {$parsed eq {}} {
      lappend failures "option $id: move command not understood: $command"
      continue
    }
    lassign $parsed pins net
    if {![dict exists $nets $net]} {
      lappend failures "option $id moves onto $net, which is no clock net"
      continue
    }
    set target [walk_signature [dict get $nets $net]]
    foreach pin $pins {
      if {![dict exists $sinks $pin]} {
        lappend failures "option $id moves $pin, which is no clock sink"
        continue
      }
      set source [walk_signature [dict get $sinks $pin]]
      if {$source ne $target} {
        lappend failures "option $id of $node moves $pin ($source) onto $net ($target)"
      }
    }
    if {$net in $toward_dividers} {
      lappend failures "option $id of $node moves onto $net, which leads to the divider"
    }
  }
  return $failures
}

set graph [file join $out graph.tsv]
set menu [file join $out menu.tsv]
if {$status eq "ok"} {
  set nodes [records $graph node]
  set names [lmap node $nodes {lindex $node 3}]
  foreach register $promoted {
    check "signature $variant: promoted $register is a node" {[lsearch -glob $names *$register*] >= 0} "graph nodes: $names"
  }
  set kinds {}
  foreach node $nodes {
    set theirs [package_signature [lindex $node 11]]
    if {[dict get $theirs parity] eq "1"} { lappend kinds inverted }
    if {[llength [dict get $theirs dividers]]} { lappend kinds divided }
    if {[dict get $theirs ports] eq "aux_clk"} { lappend kinds second_port }
    if {[llength [dict get $theirs enables]]} { lappend kinds gated }
  }
  foreach kind {inverted divided second_port gated} {
    check "signature $variant: the graph holds a node on the $kind branch" {$kind in $kinds}
  }
  set failures [signature_failures $graph $sinks_before]
  check "signature $variant: every node's signature carries its ports, muxes, divider, parity and enables" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  set moves [llength [lsearch -all -index 3 [records $menu option] move]]
  progress "signature $variant: the menu offers $moves move options"
  if {$variant eq "control"} {
    check "signature $variant: moves are offered onto the spare main-tree net" {$moves > 0}
    set applied [regexp -all {connect \[\[ord::get_db_block\] findNet} [slurp [file join $out change.tcl]]]
    check "signature $variant: the change list holds the chosen moves" {$applied > 0}
  }
  set failures [move_failures $menu $graph $nets_before $sinks_before $toward_dividers]
  check "signature $variant: every move option keeps its signature and avoids the divider's path" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  set failures [sink_failures $sinks_before $sinks_after]
  check "signature $variant: every sink keeps its clock, edge and enables in the edited database" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
}

# Plant a move onto the inverted branch in a copy of the menu
# Plant faults once, in the first variant
if {$variant eq "only" && $status eq "ok"} {
  progress "signature $variant: planted faults"
  set fault_menu [file join $work fault.menu.tsv]
  set sram_id {}
  foreach node [records $graph node] {
    if {[lindex $node 2] eq "sram"} { set sram_id [lindex $node 1]; set sram_pin [node_pin [lindex $node 2] [lindex $node 3]]; break }
  }
  spit $fault_menu "[slurp $menu]option\tO9999\t$sram_id\tmove\t0.1000\t0.0400\t3\t0.0500\t0.0000\tmove $sram_pin clk_n\n"
  check_caught "a menu move of the SRAM clock pin onto the inverted branch" [move_failures $fault_menu $graph $nets_before $sinks_before $toward_dividers]

  # Plant an inverted signature and a lost port in a copy of the graph
  set fault_graph [file join $work fault.graph.tsv]
  set text {}
  foreach line [split [slurp $graph] \n] {
    if {[string match "node\t*neg_data_0*" $line]} { set line [string map {inv=1 inv=0} $line] }
    append text $line\n
  }
  spit $fault_graph $text
  check_caught "a graph node on the inverted branch printed with inv=0" [signature_failures $fault_graph $sinks_before]
  set text {}
  foreach line [split [slurp $graph] \n] {
    if {[string match "node\t*aux_out_0*" $line]} { set line [string map {ports=aux_clk ports=core_clk+test_clk} $line] }
    append text $line\n
  }
  spit $fault_graph $text
  check_caught "a graph node on the second port printed with the core ports" [signature_failures $fault_graph $sinks_before]

  # Move a positive-edge register onto the inverted branch in the session
  set block [ord::get_db_block]
  set register [$block findInst rsp_data_4__sg13g2_dfrbpq_1_Q]
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet clk_n]
  lassign [clock_walk] - sinks_fault
  check_caught "a positive-edge register moved onto the inverted branch" [sink_failures $sinks_before $sinks_fault]
  $clock_pin disconnect
  $clock_pin connect [$block findNet aux_clk]
  lassign [clock_walk] - sinks_fault
  check_caught "a core register moved onto the second clock port" [sink_failures $sinks_before $sinks_fault]
}

finish
