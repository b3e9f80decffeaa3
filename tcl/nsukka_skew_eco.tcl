# nsukka-skew ECO session

set request_channel [open $::env(NSUKKA_SKEW_REQUEST)]
set request [read $request_channel]
close $request_channel

lappend auto_path [dict get $request package]
package require nsukka_skew

# Load the routed copy
foreach library [dict get $request liberty] { read_liberty $library }
read_db [dict get $request odb]
lassign [dict get $request routing_layers] bottom top
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top [dict get $request routing_adjustment]
source [dict get $request rc_script]
set block [ord::get_db_block]
set output [dict get $request output]
set iterations [dict get $request droute_iterations]

# Take the encoding of every routed net's wire
# The router writes back the wire of every net that it loaded, and a wire
# whose shapes did not move can come back encoded in another order, so two
# encodings that differ are compared again by their shapes.
proc wire_encodings {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set text {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend text [$wire getOpcode $index] [$wire getData $index]
    }
    dict set result [$net getName] $text
  }
  return $result
}

# Shapes of a wire: merged runs on each layer and track, vias and patches
proc wire_shapes {wire} {
  set runs [dict create]
  set marks {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $point ne $last} {
        lassign $last ax ay
        lassign $point bx by
        if {$ay == $by} {
          dict lappend runs [list $layer y $ay] [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
        } else {
          dict lappend runs [list $layer x $ax] [list [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
        }
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend marks [list via [$via getName] $last]
      set layer [[$via getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend marks [list patch $layer $last]
    }
  }
  rename $decoder {}
  set shapes [lsort -unique $marks]
  foreach key [lsort [dict keys $runs]] {
    set merged {}
    foreach run [lsort -integer -index 0 [dict get $runs $key]] {
      lassign $run low high
      if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    lappend shapes [list $key $merged]
  }
  return $shapes
}

# Shapes of every routed net's wire
proc all_wire_shapes {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set result [$net getName] [wire_shapes $wire] }
  }
  return $result
}

# Names of the nets whose shapes differ from those as read
proc changed_nets {} {
  global encodings shapes
  set names [dict create]
  set now [wire_encodings]
  dict for {name text} $now {
    if {![dict exists $encodings $name]} {
      dict set names $name 1
    } elseif {[dict get $encodings $name] ne $text
        && [dict get $shapes $name] ne [wire_shapes [[[ord::get_db_block] findNet $name] getWire]]} {
      dict set names $name 1
    }
  }
  dict for {name text} $encodings {
    if {![dict exists $now $name]} { dict set names $name 1 }
  }
  return [list $names [dict size $now]]
}

proc router_violations {file} {
  if {![file exists $file]} {
    error "the router wrote no report $file"
  }
  set violations 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr violations }
  }
  close $channel
  return $violations
}

proc antenna_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { lappend names [$inst getName] }
  }
  return $names
}

# Route every net that has no wire
# A fresh session reads the wires of nets under a non-default rule as if they
# broke that rule's spacing (2,080 markers on the first release's routed core,
# none with the rules taken off), and the router's repair iterations then rip
# up hundreds of nets that no edit touched. Every net that keeps its wire is
# therefore seen under the default rule during the route, and its rule is
# given back before anything else reads the block.
proc route_open_nets {report} {
  global block iterations
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    $net setNonDefaultRule NULL
    lappend cleared $net $rule
  }
  file delete -force $report
  set start [clock milliseconds]
  set code [catch {detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report} message]
  foreach {net rule} $cleared { $net setNonDefaultRule $rule }
  if {$code} {
    error "detailed_route: $message"
  }
  return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Nets over an antenna rule, from the router's checker
proc antenna_violators {report} {
  global block
  file delete -force $report
  set count [check_antennas -report_file $report]
  set names {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^Net: (\S+)$} $line -> name]} { lappend names $name }
    }
    close $channel
  }
  if {[llength $names] != $count} {
    error "check_antennas counts $count nets over a rule, and $report names [llength $names]"
  }
  return $names
}

# Repair antennas on the rerouted nets only
# repair_antennas takes no list of nets, but its checker skips special nets,
# so every other net over a rule is marked special for the call. Its route
# guides are set aside meanwhile, since the global router fails (signal 11
# in mergeSegments) on a special net that has guides. The legalization moves
# only the new diodes, and each net that gets a diode loses its wire to the
# incremental global route. Returns the count of rerouted nets over a rule
# and the new diodes.
proc repair_antennas_on {rerouted report} {
  global block
  set violating 0
  set hidden {}
  foreach name [antenna_violators $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$report names net $name, which the block does not hold"
    }
    if {[dict exists $rerouted $name]} {
      incr violating
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend hidden $net $guides
  }
  set existing [dict create]
  foreach name [antenna_cells] { dict set existing $name 1 }
  set code 0
  if {$violating > 0} {
    set code [catch {repair_antennas -iterations 1 -allow_congestion} message]
  }
  foreach {net guides} $hidden {
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
    }
  }
  if {$code} {
    error "repair_antennas: $message"
  }
  set diodes [lmap name [antenna_cells] { expr {[dict exists $existing $name] ? [continue] : $name} }]
  return [list $violating $diodes]
}

set encodings [wire_encodings]
set shapes [all_wire_shapes]
set antennas_before [check_antennas]

# Apply the edits under incremental global routing
# A routed block can hold a few global-route cells over capacity that its
# detailed routing cleared, so the incremental routes allow them.
global_route -start_incremental -allow_congestion
source [dict get $request edits]
set placement {}
if {[llength [dict get $request cells]] > 0} {
  set placement [nsukka_skew::legalize [dict get $request cells]]
}

# Connect the supply pins of the new cells
if {[llength [dict get $request cells]] > 0 && [llength [$block getGlobalConnects]] > 0} {
  global_connect
  append placement \nglobal_connect
}
set channel [open [dict get $request placement] w]
puts $channel $placement
close $channel

# Destroy the wires of every net whose pins changed or moved
set touched [dict get $request nets]
foreach name [dict get $request cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set dirty 0
set fanout 0
set fanout_net -
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr dirty

  # Count the loads of the net as the edits left it
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads > $fanout} {
    set fanout $loads
    set fanout_net $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Route the changed nets in detail
# Nets that keep their wires count as routed, so the router's first
# iterations route only the changed nets and the later ones repair what they
# left, ripping up other nets only where a marker lies. No changed net means
# no route at all.
set seconds 0.0
set violations 0
set antennas_routed $antennas_before
set antenna_nets 0
set diodes {}
set report $output.drc
if {$dirty > 0} {
  set seconds [route_open_nets $report]
  set rerouted [lindex [changed_nets] 0]
  set antennas_routed [check_antennas]

  # Repair the antennas of the rerouted nets and route the nets with diodes
  lassign [repair_antennas_on $rerouted $output.antennas] antenna_nets diodes
  if {[llength $diodes] > 0} {
    if {[llength [$block getGlobalConnects]] > 0} {
      global_connect
    }
    set report $output.antenna.drc
    set seconds [expr {$seconds + [route_open_nets $report]}]
  }
  set violations [router_violations $report]
} else {
  puts "nsukka_skew eco: no net changed, so nothing is routed"
}
set antennas_after [expr {[llength $diodes] > 0 ? [check_antennas] : $antennas_routed}]
write_db $output

# Write the diodes as change-list lines
set lines {}
foreach name $diodes {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set handle "\[\[ord::get_db_block\] findInst [list $name]\]"
  lappend lines "odb::dbInst_create \[ord::get_db_block\] \[\[ord::get_db\] findMaster [[$inst getMaster] getName]\] [list $name]" \
    "$handle setOrient [$inst getOrient]" "$handle setLocation $x $y" "$handle setPlacementStatus PLACED"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend lines "\[$handle findITerm [[$iterm getMTerm] getName]\] connect \[\[ord::get_db_block\] findNet [list [[$iterm getNet] getName]]\]"
  }
}
if {[llength $diodes] > 0 && [llength [$block getGlobalConnects]] > 0} {
  lappend lines global_connect
}
set channel [open $output.diodes.tcl w]
puts $channel [join $lines \n]
close $channel

# Record the route
# A net that the repair iterations ripped up next to a changed net was
# routed under the default rule, and the record counts those that carry one.
lassign [changed_nets] rewired routed_nets
set routed_open [dict create]
foreach name $touched { dict set routed_open $name 1 }
foreach name $diodes {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set routed_open [[$iterm getNet] getName] 1 }
  }
}
set default_rule 0
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $routed_open $name] && [$net getNonDefaultRule] ne "NULL"} { incr default_rule }
}
set channel [open $output.rewired w]
puts $channel [join [lsort [dict keys $rewired]] \n]
close $channel
set channel [open $output.violations w]
puts $channel $violations
close $channel
set channel [open $output.route w]
puts $channel [list nets $routed_nets dirty $dirty rewired [dict size $rewired] violations $violations \
  iterations $iterations seconds [expr {round($seconds)}] antennas_before $antennas_before \
  antennas_routed $antennas_routed antenna_nets $antenna_nets diodes [llength $diodes] antennas_after $antennas_after \
  default_rule $default_rule fanout $fanout fanout_net $fanout_net]
close $channel

# Extract at the signoff RC corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $request rules]
write_spef [dict get $request spef].raw
set channel [open [dict get $request spef].raw]
set text [read $channel]
close $channel
dict for {corner scale} [dict merge [dict get $request scales] {typical 1}] {
  set channel [open [dict get $request spef].$corner w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
file delete [dict get $request spef].raw
puts "nsukka_skew eco done"
