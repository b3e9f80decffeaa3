# Clock fanout and slew test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set work [file join $scratch fanout_slew]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch skew_small full_leaf.odb] $database
set case_setup [file join $cases_dir skew_small setup.tcl]
set group_net clknet_3_0__leaf_gclk_rd
set fanout_max 8
set slew_max 0.150
set placed_slew_max 0.135

# Give loose caps, because the stand-in engine ignores them and the
# realization check would undo its edits for the caps before this test sees them
set engine [stub_engine [file join $work engine] fanout [dict create group_net $group_net]]
set setup_file [write_setup [file join $work setup.tcl] $case_setup [list engine $engine latency_max 50 spread_max 40]]

progress "fanout_slew: full leaf $group_net of eight read registers, stand-in engine that takes the longest delay cell there and the fullest move elsewhere"
load_hook_session $setup_file $database
lassign [clock_walk] nets_before sinks_before
set out [file join $work out]
lassign [run_schedule $setup_file $out -rounds 1] status message
check "fanout_slew: schedule step runs" {$status eq "ok"} $message
set edited [file join $work edited.odb]
write_db $edited
lassign [clock_walk] nets_after sinks_after

# Menu options past the fanout or slew limit
proc menu_failures {menu_file} {
  set failures {}
  foreach option [records $menu_file option] {
    lassign $option - id node edit slow fast fanout slew - command
    if {![string is integer -strict $fanout] || ![string is double -strict $slew]} {
      lappend failures "option $id: fanout '$fanout' or slew '$slew' does not parse"
    } elseif {$fanout > $::fanout_max} {
      lappend failures "option $id of $node ($command) has fanout $fanout"
    } elseif {$slew > $::placed_slew_max} {
      lappend failures "option $id of $node ($command) has typical slew $slew ns"
    }
  }
  return $failures
}

# The fanout a move option states against the loads of its target net in the input
proc move_fanout_failures {menu_file nets} {
  set failures {}
  set moves 0
  foreach option [records $menu_file option] {
    lassign $option - id node edit - - fanout - - command
    if {$edit ne "move"} continue
    set parsed [parse_move $command]
    if {$parsed eq {} || ![dict exists $nets [lindex $parsed 1]]} {
      lappend failures "option $id: move command not understood: $command"
      continue
    }
    incr moves
    lassign $parsed pins net
    set loads [dict get $nets $net loads]
    set expected [expr {[llength $loads] + [llength $pins]}]
    if {$fanout != $expected} {
      lappend failures "option $id ($command) states fanout $fanout, $net then drives $expected loads ([join $loads { }] and the moved pins)"
    }
  }
  return [list $moves $failures]
}

# Sinks reached from a net through buffers and inverters
proc sinks_below {nets net} {
  if {![dict exists $nets $net]} { return 0 }
  set block [ord::get_db_block]
  set count 0
  foreach load [dict get $nets $net loads] {
    lassign [split $load /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { incr count; continue }
    set role [cell_role [[$inst getMaster] getName]]
    set outputs [output_iterms $inst]
    if {$role in {buffer inverter} && [llength $outputs] == 1} {
      incr count [sinks_below $nets [[[lindex $outputs 0] getNet] getName]]
    } else {
      incr count
    }
  }
  return $count
}

# New delay cells ahead of several sinks drive one load each, down a chain of
# delay cells that ends in one buffer of drive 2 or more
proc delay_failures {nets old_instances} {
  set failures {}
  set found 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dlygate* $master] || [dict exists $old_instances [$inst getName]]} continue
    set outputs [output_iterms $inst]
    if {[llength $outputs] != 1} continue
    set net [[[lindex $outputs 0] getNet] getName]
    set sinks [sinks_below $nets $net]
    if {$sinks < 2} continue
    incr found
    set cell $inst
    while 1 {
      set net [[[lindex [output_iterms $cell] 0] getNet] getName]
      set loads [dict get $nets $net loads]
      set next NULL
      if {[llength $loads] == 1} { set next [$block findInst [lindex [split [lindex $loads 0] /] 0]] }
      set next_master [expr {$next eq "NULL" ? {} : [[$next getMaster] getName]}]
      if {[string match sg13g2_dlygate* $next_master] && [llength [output_iterms $next]] == 1} {
        set cell $next
        continue
      }
      if {![regexp {^sg13g2_buf_([0-9]+)$} $next_master - drive] || $drive < 2} {
        lappend failures "new [$inst getName] ($master) is ahead of $sinks sinks, and [$cell getName] drives $net with loads {$loads}"
      }
      break
    }
  }
  return [list $found $failures]
}

# Clock pins of registers, macros and gates above the slew limit at the typical corner
proc slew_failures {measured sinks} {
  set failures {}
  dict for {pin values} [dict get $measured sink] {
    if {![dict exists $sinks $pin]} continue
    set slew [lindex $values 3]
    if {![string is double -strict $slew]} {
      lappend failures "$pin has no slew at the typical corner"
      continue
    }
    if {$slew > $::slew_max} { lappend failures "$pin has typical slew [format %.4f $slew] ns" }
  }
  return $failures
}

set menu [file join $out menu.tsv]
if {$status eq "ok"} {
  set group_nodes {}
  foreach node [records [file join $out graph.tsv] node] {
    if {[string match "$group_net:*" [lindex $node 3]]} { lappend group_nodes [lindex $node 1] }
  }
  check "fanout_slew: the full leaf forms a group node" {[llength $group_nodes] == 1} "nodes $group_nodes"
  set group_pins {}
  foreach row [csv_rows [file join $out arrivals.csv]] {
    if {[dict get $row node] in $group_nodes && [dict get $row mode] eq "func"} { lappend group_pins [dict get $row pin] }
  }
  check "fanout_slew: the group holds several registers of the full leaf" {[llength $group_pins] >= 4} \
    "arrival table lists [llength $group_pins] pins"
  progress "fanout_slew: the group holds [llength $group_pins] of the leaf's 8 registers"
  set delay_options 0
  foreach option [records $menu option] {
    if {[lindex $option 2] in $group_nodes && [string match *dlygate* [lindex $option 9]]} { incr delay_options }
  }
  check "fanout_slew: the menu offers the group a delay cell" {$delay_options > 0}

  set failures [menu_failures $menu]
  check "fanout_slew: no menu option exceeds fanout $fanout_max or typical slew $placed_slew_max ns (slew_max less the routing margin)" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  lassign [move_fanout_failures $menu $nets_before] moves failures
  progress "fanout_slew: compared the fanout of $moves move options with their target nets"
  check "fanout_slew: the fanout of every move option counts every load of its target net" \
    {[llength $failures] == 0} "[llength $failures] options understate it: [join [lrange $failures 0 2] {; }]"

  set failures [fanout_failures $nets_after]
  check "fanout_slew: every clock net of the edited database drives at most $fanout_max loads" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  set input_names [dict create]
  foreach name [dict keys $sinks_before] { dict set input_names [lindex [split $name /] 0] 1 }
  dict for {net entry} $nets_before {
    foreach load [dict get $entry loads] { dict set input_names [lindex [split $load /] 0] 1 }
    dict set input_names [lindex [split [dict get $entry driver] /] 0] 1
  }
  lassign [delay_failures $nets_after $input_names] found failures
  check "fanout_slew: the group's delay cell is applied ahead of several sinks" {$found > 0} \
    "no new delay cell is ahead of more than one sink"
  check "fanout_slew: every new delay cell ahead of several sinks drives one buffer of drive 2 or more" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  set measured [measure fanout_slew_edited $edited $setup_file typical func]
  set failures [slew_failures $measured $sinks_after]
  check "fanout_slew: every clock pin of the edited database is within $slew_max ns at the typical corner" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]
  set worst 0.0
  dict for {pin values} [dict get $measured sink] {
    if {[dict exists $sinks_after $pin] && [string is double -strict [lindex $values 3]]} { set worst [expr {max($worst, [lindex $values 3])}] }
  }
  progress "fanout_slew: worst typical clock slew after the step [format %.4f $worst] ns"
}

if {$status eq "ok"} {
  # Plant limit breaches in a copy of the menu
  progress "fanout_slew: planted faults"
  set fault_menu [file join $work fault.menu.tsv]
  spit $fault_menu "[slurp $menu]option\tO9998\tK1\tmove\t0.0500\t0.0200\t9\t0.0800\t0.0000\tmove x/CLK full_leaf\n"
  check_caught "a menu option with fanout 9" [menu_failures $fault_menu]
  spit $fault_menu "[slurp $menu]option\tO9999\tK1\tadd_delay\t0.3890\t0.1770\t8\t0.1700\t14.5152\tadd_delay sg13g2_dlygate4sd1_1 x/CLK\n"
  check_caught "a menu option with typical slew 0.170 ns" [menu_failures $fault_menu]

  # Plant an understated fanout in a copy of the menu
  set leaf_pins [dict get $nets_before $group_net loads]
  spit $fault_menu "[slurp $menu]option\tO9997\tK1\tmove\t0.0500\t0.0200\t8\t0.0800\t0.0000\tmove rd_q_9__sg13g2_dfrbpq_1_Q/CLK $group_net\n"
  check_caught "a move onto the full leaf stated as fanout 8" \
    [lsearch -all -inline -glob [lindex [move_fanout_failures $fault_menu $nets_before] 1] "option O9997 *"]

  # Plant a ninth load on a full net of the edited block, and a bare delay cell
  # ahead of the full leaf's eight registers on the leaf's own driver
  set block [ord::get_db_block]
  set full_net {}
  dict for {net entry} $nets_after {
    if {[llength [dict get $entry loads]] == $fanout_max} { set full_net $net; break }
  }
  set extra [[$block findInst rd_q_9__sg13g2_dfrbpq_1_Q] findITerm CLK]
  set old_net [$extra getNet]
  $extra disconnect
  $extra connect [$block findNet $full_net]
  lassign [clock_walk] nets_fault -
  check_caught "a ninth load on $full_net" [lsearch -all -inline -glob [fanout_failures $nets_fault] "$full_net *"]
  $extra disconnect
  $extra connect $old_net

  set register_pins [lsearch -all -inline -glob $leaf_pins rd_q_*]
  set first [[$block findInst [lindex [split [lindex $register_pins 0] /] 0]] findITerm CLK]
  set shared_net [$block findNet $group_net]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] fault_delay]
  set delay_net [odb::dbNet_create $block fault_delay_net]
  lassign [[$first getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $shared_net
  [$delay findITerm X] connect $delay_net
  foreach pin $register_pins {
    set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm CLK]
    $iterm disconnect
    $iterm connect $delay_net
  }
  set fault_db [file join $work fault.odb]
  write_db $fault_db
  lassign [clock_walk] nets_fault -
  lassign [delay_failures $nets_fault [dict create]] - failures
  set failures [lsearch -all -inline $failures *fault_delay*]
  check_caught "a bare delay cell ahead of [llength $register_pins] sinks" $failures
  lassign [clock_walk] - sinks_fault
  check_caught "the typical slew behind that delay cell" [slew_failures [measure fanout_slew_fault $fault_db $setup_file typical func] $sinks_fault]
}

finish
