# Wire repair after detailed routing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)/wires
file mkdir $reports

proc wire_log {message} {
  puts "wires: $message"
}

# Routing setup of the flow's global route
source $::env(FASTROUTE_TCL)
source $::env(ROUTE_REPAIR_TCL)

# Count the router's violations
proc router_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type*" [string trim $line]]} { incr violations }
    }
    close $channel
  }
  return $violations
}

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

# Names of the nets whose shapes differ from those taken before
proc changed_nets {encodings shapes} {
  global block
  set names [dict create]
  set now [wire_encodings]
  dict for {name text} $now {
    if {![dict exists $encodings $name]} {
      dict set names $name 1
    } elseif {[dict get $encodings $name] ne $text
        && [dict get $shapes $name] ne [wire_shapes [[$block findNet $name] getWire]]} {
      dict set names $name 1
    }
  }
  return $names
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
    error "wires: check_antennas counts $count nets over a rule, and $report names [llength $names]"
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
# and of new diodes.
proc repair_rerouted_antennas {rerouted report} {
  global block
  set violating 0
  set hidden {}
  foreach name [antenna_violators $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: $report names net $name, which the block does not hold"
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
  set cells [llength [$block getInsts]]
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
    error "wires: repair_antennas: $message"
  }
  return [list $violating [expr {[llength [$block getInsts]] - $cells}]]
}

# Reroute a list of nets
# The nets lose their wires under incremental global routing and the router
# routes them again in detail. A router violation and a rerouted net left
# without a wire count against the reroute, whose total this returns. The
# router also rewires nets next to the list, so the antennas of every net
# whose shapes it changed are repaired, and the nets that get a diode are
# routed once more. The antenna count is logged only, since signoff judges
# antennas.
proc reroute_nets {nets name} {
  global block reports
  set antennas [check_antennas]
  set encodings [wire_encodings]
  set shapes [all_wire_shapes]
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set start [clock seconds]
  file delete -force $reports/$name.drc $reports/$name.antenna.drc
  detailed_route -verbose 0 -output_drc $reports/$name.drc
  set violations [router_violations $reports/$name.drc]
  set routed [check_antennas]
  set rerouted [changed_nets $encodings $shapes]
  lassign [repair_rerouted_antennas $rerouted $reports/$name.antennas.rpt] violating diodes
  if {$diodes > 0} {
    if {[llength [$block getGlobalConnects]] > 0} {
      global_connect
    }
    detailed_route -verbose 0 -output_drc $reports/$name.antenna.drc
    set violations [router_violations $reports/$name.antenna.drc]
  }
  set after [check_antennas]
  set open 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { incr open }
  }
  wire_log "$name: [llength $nets] nets rerouted in [expr {[clock seconds] - $start}] s,\
    $violations router violations, $open nets without a wire, antenna nets $antennas -> $after"
  wire_log "$name: the router changed the shapes of [dict size $rerouted] nets, $violating of them over an antenna rule,\
    $diodes diodes placed, antenna nets $antennas -> $routed -> $after"
  return [expr {$violations + $open}]
}

# Electrical repair
# The flow's repairs size and buffer on estimated parasitics, and a long net
# that they pass can still break a pin's capacitance or slew limit once
# coupling is extracted. Each such net is routed again with one free track
# on either side, and the result is kept only if it lowers the count of
# pins over a limit and leaves no router violation.
if {$wire_part eq "electrical"} {
  # Free the filler sites for antenna diodes
  remove_fillers
  # Extract and count pins over a limit
  # Extraction reorders the wires into a form that the detailed router
  # refuses (DRT-1010), so a copy of the block is extracted in a session of
  # its own. Signoff scales the extracted capacitance by 1.12 at the slow
  # corner and 0.88 at the fast corner.
  proc limit_violators {name} {
    global reports
    file delete -force $reports/$name.spef $reports/$name.slow.spef $reports/$name.fast.spef
    write_db $reports/$name.odb
    set channel [open $reports/$name.extract.tcl w]
    puts $channel [join [list "read_db [list $reports/$name.odb]" \
      "define_process_corner -ext_model_index 0 X" \
      "extract_parasitics -ext_model_file [list $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]" \
      "write_spef [list $reports/$name.spef]"] \n]
    close $channel
    exec openroad -no_init -no_splash -exit $reports/$name.extract.tcl > $reports/$name.extract.log 2>@1
    file delete $reports/$name.odb
    set channel [open $reports/$name.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set channel [open $reports/$name.$corner.spef w]
      if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "wires: no *C_UNIT 1 PF line in $reports/$name.spef"
      }
      puts -nonewline $channel $scaled
      close $channel
      read_spef -corner $corner $reports/$name.$corner.spef
    }
    file delete $reports/$name.spef
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set channel [open $reports/$name.limits.rpt w]
    puts $channel $report
    close $channel

    # Read each violating pin or port
    set pins {}
    foreach line [split $report \n] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        error "wires: unread line in $reports/$name.limits.rpt: $line"
      }
      lappend pins $pin
    }
    return [lsort -unique $pins]
  }

  # Find the signal net of each pin
  proc pin_nets {pins} {
    global block
    set nets {}
    foreach name $pins {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$object eq ""} {
        error "wires: no pin or port $name"
      }
      # The timer drops the escapes that the database keeps on bus bits.
      set net_name [get_full_name [get_nets -of_objects $object]]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$block findNet [regsub -all {([][])} $net_name {\\\1}]]
      }
      if {$net eq "NULL"} {
        error "wires: no net $net_name in the database"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    return [lsort -unique $nets]
  }

  set before [limit_violators electrical_before]
  set nets [pin_nets $before]
  wire_log "[llength $before] pins over a slew or capacitance limit on [llength $nets] signal nets"
  set kept 0
  if {[llength $nets] > 0} {
    # Leave one free track either side
    # Two pitches less the wire width on each routing layer.
    set spacing {}
    set width {}
    set layers [$tech getLayers]
    set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer $layers {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
        continue
      }
      set wire [expr {[$layer getWidth] / double($dbu)}]
      lappend width [$layer getName] $wire
      lappend spacing [$layer getName] [format %.3f [expr {2.0 * [$layer getPitch] / $dbu - $wire}]]
    }
    create_ndr -name wire_repair_spacing -spacing $spacing -width $width
    foreach net $nets {
      assign_ndr -ndr wire_repair_spacing -net [$net getName]
    }
    set violations [reroute_nets $nets electrical]
    set after [limit_violators electrical_after]
    wire_log "after the reroute: [llength $after] pins over a limit"
    set kept [expr {$violations == 0 && [llength $after] < [llength $before]}]
  }
  if {$kept} {
    wire_log "electrical repair kept"
    filler_placement $::env(FILL_CELLS)
    if {[llength [$block getGlobalConnects]] > 0} {
      global_connect
    }
    write_db $results/5_4_wires_electrical.odb
  } else {
    wire_log "electrical repair not kept; the routed block goes on unchanged"
    file copy -force $results/5_3_fillcell.odb $results/5_4_wires_electrical.odb
  }
}

# Deck repair
# The router does not know every rule of the kit's deck. The back-end rules
# of the deck run on a GDS of the routed block, every net with a wire or via
# at a marker on a routing layer is routed again, and the result is kept
# only if the deck then finds fewer markers and the router no violation.
if {$wire_part eq "deck"} {
  # Stream the block and run the deck
  # Grid, angle, pin and forbidden-layer rules are left to signoff, since
  # routing again cannot mend them and the SRAMs' own pins break the grid
  # rules. The DEF lies in the results folder, since the flow's layer technology
  # finds its LEF files from there.
  proc deck_markers {name} {
    global results reports
    file delete -force $reports/$name.gds $reports/$name.lyrdb
    write_def $results/5_4_$name.def
    set gds [concat $::env(GDS_FILES)]
    catch {
      exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/5_4_$name.def \
        -rd in_files=[join $gds " "] -rd seal_file= -rd out_file=$reports/$name.gds \
        -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt -rd layer_map= \
        -r $::env(UTILS_DIR)/def2stream.py > $reports/$name.stream.log 2>@1
    }
    file delete $results/5_4_$name.def

    # Allow only LEF cells that no instance uses
    # The SRAM LEF files hold cells without layout, which the flow's own
    # stream reports as errors and passes.
    set channel [open $reports/$name.stream.log]
    set log [read $channel]
    close $channel
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set used [[$inst getMaster] getName] 1
    }
    foreach line [split $log \n] {
      if {![string match {\[ERROR\]*} $line]} continue
      if {![regexp {^\[ERROR\] LEF Cell '([^']+)' has no matching GDS/OAS cell} $line -> cell]
          || [dict exists $used $cell]} {
        error "wires: streaming failed: $line"
      }
    }
    if {![file exists $reports/$name.gds]} {
      error "wires: streaming wrote no GDS (see $reports/$name.stream.log)"
    }
    set deck $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
    set start [clock seconds]
    exec klayout -b -r $deck -rd input=$reports/$name.gds -rd topcell=$::env(DESIGN_NAME) \
      -rd report=$reports/$name.lyrdb -rd log=$reports/$name.deck.log -rd run_mode=flat \
      -rd no_feol=true -rd no_offgrid=true -rd no_pin=true -rd no_angle=true \
      -rd no_forbidden=true > $reports/$name.deck.out 2>@1
    file delete $reports/$name.gds
    if {![file exists $reports/$name.lyrdb]} {
      error "wires: the deck wrote no report (see $reports/$name.deck.out)"
    }

    # Read the markers
    # Each item gives a rule and its shapes in um; a marker is their box.
    set channel [open $reports/$name.lyrdb]
    set text [read $channel]
    close $channel
    set markers {}
    foreach {item body} [regexp -all -inline {<item>(.*?)</item>} $text] {
      if {![regexp {<category>'?([^<']+)'?</category>} $body -> rule]} {
        error "wires: a marker without a rule in $reports/$name.lyrdb"
      }
      set xs {}
      set ys {}
      foreach {pair x y} [regexp -all -inline {(-?[0-9.]+),(-?[0-9.]+)} [join [regexp -all -inline {<value>[^<]*</value>} $body]]] {
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] == 0} {
        error "wires: a marker of $rule without a shape in $reports/$name.lyrdb"
      }
      set xs [lsort -real $xs]
      set ys [lsort -real $ys]
      lappend markers [list $rule [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    }
    wire_log "$name: the deck found [llength $markers] markers in [expr {[clock seconds] - $start}] s"
    foreach marker [lrange $markers 0 19] {
      wire_log "  marker [lindex $marker 0] at ([join [lrange $marker 1 2] {, }]) to ([join [lrange $marker 3 4] {, }])"
    }
    return $markers
  }

  # Routing layers that a rule names
  # Metal rules name one layer and via rules the two metals that they join.
  proc rule_layers {rule} {
    if {[regexp {^M([1-5])\.} $rule -> level]} {
      return [list Metal$level]
    }
    if {[regexp {^V([1-4])\.} $rule -> level]} {
      return [list Metal$level Metal[expr {$level + 1}]]
    }
    return {}
  }

  # Test whether a net's wire reaches a box on some layers
  # Each segment and via of the wire is widened by the halo and compared.
  proc wire_reaches {net layers box} {
    lassign $box x0 y0 x1 y1
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last eq {}} {
          set last $point
        }
        lassign $last ax ay
        lassign $point bx by
        if {$layer in $layers && [expr {min($ax, $bx)}] <= $x1 && [expr {max($ax, $bx)}] >= $x0
            && [expr {min($ay, $by)}] <= $y1 && [expr {max($ay, $by)}] >= $y0} {
          return 1
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$last ne {}} {
          lassign $last ax ay
          foreach name $names {
            if {$name in $layers && $ax <= $x1 && $ax >= $x0 && $ay <= $y1 && $ay >= $y0} {
              return 1
            }
          }
        }
        set layer [[$via getTopLayer] getName]
      }
    }
    return 0
  }

  set before [deck_markers deck_before]
  set halo [expr {int(0.5 * $dbu)}]
  set nets {}
  set left {}
  foreach marker $before {
    lassign $marker rule x0 y0 x1 y1
    set layers [rule_layers $rule]
    if {$layers eq {}} {
      lappend left $rule
      continue
    }
    set box [list [expr {int($x0 * $dbu) - $halo}] [expr {int($y0 * $dbu) - $halo}] \
      [expr {int(ceil($x1 * $dbu)) + $halo}] [expr {int(ceil($y1 * $dbu)) + $halo}]]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[wire_reaches $net $layers $box]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $left] > 0} {
    wire_log "markers of rules that rerouting cannot mend: [lsort -unique $left]"
  }
  set kept 0
  if {[llength $nets] > 0} {
    wire_log "rerouting [llength $nets] nets at the markers: [lmap net $nets {$net getName}]"

    # Free the filler sites for antenna diodes, and fill again for the deck
    remove_fillers
    set violations [reroute_nets $nets deck]
    filler_placement $::env(FILL_CELLS)
    if {[llength [$block getGlobalConnects]] > 0} {
      global_connect
    }
    set after [deck_markers deck_after]
    set kept [expr {$violations == 0 && [llength $after] < [llength $before]}]
  }
  if {$kept} {
    wire_log "deck repair kept"
    write_db $results/5_route.odb
  } else {
    if {[llength $nets] > 0} {
      wire_log "deck repair not kept; the block goes on as the electrical repair left it"
    }
    file copy -force $results/5_4_wires_electrical.odb $results/5_route.odb
  }
}
