# nsukka-skew edit menu

namespace eval nsukka_skew {

  proc cell_area {cell} {
    return [dict get [master_class $cell] area]
  }

  proc drive_of {cell} {
    if {[regexp {_(\d+)$} $cell -> drive]} { return $drive }
    return 1
  }

  # Loads of every tree net in the database, the dummy loads of clock tree
  # synthesis and output ports included, since the walk records only the
  # loads that lead to sinks
  proc load_counts {} {
    variable nets
    set block [ord::get_db_block]
    set counts [dict create]
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { incr count }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
      }
      dict set counts $name $count
    }
    return $counts
  }

  # True for a net of the tree that drives sinks directly
  proc drives_sinks {net} {
    variable nets
    variable sinks
    foreach pin [dict get $nets $net loads] {
      if {[dict exists $sinks $pin]} { return 1 }
    }
    return 0
  }

  # A macro clock pin that the driver would reach over more than legal_move_max
  # A resize or a removal changes the driver of every load on the node's
  # net, which may hold the pins of other nodes, so callers pass the loads.
  # The placement estimate runs a straight wire, but a route from beyond a
  # facing macro runs around it. On the core a resized buffer 263 um from an
  # SRAM clock pin slewed 97 ps in the estimate and 175 ps routed.
  proc far_macro_pin {driver pins} {
    variable setup
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set limit [dict get $setup legal_move_max]
    set inst [$block findInst $driver]
    foreach pin $pins {
      set slash [string last / $pin]
      set sink [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$sink eq "NULL" || ![[$sink getMaster] isBlock]} continue
      if {$inst eq "NULL"} {
        return "its driver $driver has no place to measure from macro clock pin $pin"
      }
      lassign [[$sink findITerm [string range $pin [expr {$slash + 1}] end]] getAvgXY] found pin_x pin_y
      if {!$found} {
        return "macro clock pin $pin has no shape to measure from its driver $driver"
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / $units}]
      if {$distance > $limit} {
        return [format "its driver %s lies %.1f um from macro clock pin %s, beyond legal_move_max %.1f um" \
          $driver $distance $pin $limit]
      }
    }
    return ""
  }

  # Candidate edits at every node, before measurement
  proc menu_candidates {step} {
    variable setup
    variable nodes
    variable nets
    variable cells
    set fanout_max [dict get $setup fanout_max]
    set counts [load_counts]
    set candidates {}
    set buffers [dict get $setup buffer_cells]
    set strong [lindex [lmap cell $buffers { expr {[drive_of $cell] >= 2 ? $cell : [continue]} }] 0]

    foreach id [lsort -dictionary [dict keys $nodes]] {
      set node [dict get $nodes $id]
      if {[dict get $node dont_touch]} continue
      set pins [dict get $node pins]
      set net [dict get $node net]
      if {![dict exists $nets $net]} continue
      set loads [dict get $counts $net]

      # Delay cells and buffers ahead of the node's pins
      set chains {}
      foreach cell [dict get $setup delay_cells] { lappend chains [list $cell] }
      lappend chains [lrepeat 2 [lindex [dict get $setup delay_cells] end]]
      if {[llength $pins] > 1} {
        set chains [lmap chain $chains { concat $chain [list $strong] }]
      }
      lappend chains [list $strong]

      # The trim step also offers the buffers either side of the strong one
      # At the default trim_max_shift every delay cell lies past the bound,
      # which would leave one buffer size between no edit and the bound.
      if {$step eq "trim"} {
        set position [lsearch -exact $buffers $strong]
        foreach index [list [expr {$position - 1}] [expr {$position + 1}]] {
          if {$index >= 0 && $index < [llength $buffers]} { lappend chains [list [lindex $buffers $index]] }
        }
      }
      foreach chain $chains {
        set area 0.0
        foreach cell $chain { set area [expr {$area + [cell_area $cell]}] }
        lappend candidates [dict create node $id edit add_delay command [list add_delay $chain $pins] \
          fanout [llength $pins] area $area region [nets_below $net] leaf $net \
          leaf_net $net loads [expr {1 - [llength $pins]}]]
      }

      # Resize or remove the buffer that drives the node
      set driver [dict get $nets $net driver]
      if {[dict exists $cells $driver]} {
        set cell [dict get $cells $driver]
        if {[dict get $cell kind] eq "buffer" && ![dict get $cell shared] && ![dict get $cell dont_touch]
            && ![dict get $nets [dict get $cell in_net] dont_touch]} {
          set upstream [dict get $cell in_net]
          set region [nets_below $upstream]
          set position [lsearch -exact $buffers [dict get $cell master]]
          set neighbours {}
          if {$position > 0} { lappend neighbours [lindex $buffers [expr {$position - 1}]] }
          if {$position >= 0 && $position < [llength $buffers] - 1} { lappend neighbours [lindex $buffers [expr {$position + 1}]] }
          set far [far_macro_pin $driver [dict get $nets $net loads]]
          foreach other $neighbours {
            lappend candidates [dict create node $id edit resize command [list resize $driver $other] \
              fanout $loads area [expr {[cell_area $other] - [cell_area [dict get $cell master]]}] region $region \
              leaf_net - loads 0 far $far]
          }

          # Remove up to three buffers in a chain that serves only this branch.
          # The trim step offers no removal, because remove_buffers under
          # incremental global routing stops with GRT-0703.
          set chain [list $driver]
          set area [expr {-[cell_area [dict get $cell master]]}]
          while {$step ne "trim"} {
            set above [lindex $chain end]
            set in_net [dict get $cells $above in_net]
            set merged [expr {[dict get $counts $in_net] - 1 + [dict get $counts $net]}]
            if {$merged <= $fanout_max} {
              lappend candidates [dict create node $id edit remove command [list remove $chain] \
                fanout $merged area $area region [nets_below $in_net] \
                leaf_net $in_net loads [expr {[dict get $counts $net] - 1}] \
                far [far_macro_pin [dict get $nets $in_net driver] [dict get $nets $net loads]]]
            }
            if {[llength $chain] >= 3 || [llength [dict get $nets $in_net loads]] != 1} break
            set next [dict get $nets $in_net driver]
            if {![dict exists $cells $next]} break
            set next_cell [dict get $cells $next]
            if {[dict get $next_cell kind] ne "buffer" || [dict get $next_cell shared] || [dict get $next_cell dont_touch]} break
            if {[dict get $nets [dict get $next_cell in_net] dont_touch]} break
            lappend chain $next
            set area [expr {$area - [cell_area [dict get $next_cell master]]}]
          }
        }
      }

      # Move the pins to nearby leaves of equal signature with free slots.
      # A leaf drives sinks directly, so that a move never loads a net of the
      # tree's upper levels.
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        lassign [$inst getLocation] px py
        set x [expr {$x + $px / double([llength $pins])}]
        set y [expr {$y + $py / double([llength $pins])}]
      }
      set targets {}
      set signature [dict get $node signature]
      dict for {other record} $nets {
        if {$other eq $net || [dict get $record dont_touch] || ![drives_sinks $other]} continue
        set other_driver [dict get $record driver]
        if {![dict exists $cells $other_driver]} continue
        if {[dict get $cells $other_driver shared] || [dict get $cells $other_driver kind] eq "divider"} continue
        if {[dict get $counts $other] + [llength $pins] > $fanout_max} continue
        if {[signature $other] ne $signature} continue
        set distance [expr {abs([dict get $cells $other_driver x] - $x) + abs([dict get $cells $other_driver y] - $y)}]
        lappend targets [list $distance $other [dict get $counts $other]]
      }
      foreach target [lrange [lsort -real -index 0 $targets] 0 [expr {[dict get $setup move_candidates] - 1}]] {
        lassign $target distance other other_loads
        lappend candidates [dict create node $id edit move command [list move $pins $other] \
          fanout [expr {$other_loads + [llength $pins]}] area 0.0 \
          region [lsort -unique [concat [nets_below $net] [nets_below $other]]] \
          leaf_net $other loads [llength $pins] far [far_macro_pin [dict get $nets $other driver] $pins]]
      }

      # Clone the gate above a group that sits behind one
      if {[dict get $node kind] eq "group" && [dict get $node gate] ne ""} {
        set gate [dict get $node gate]
        set gate_net [dict get $cells $gate in_net]
        if {[dict get $counts $gate_net] < $fanout_max} {
          set master [dict get $cells $gate master]
          foreach chain [list {} [list [lindex [dict get $setup delay_cells] 0]] [list [lindex [dict get $setup delay_cells] end]]] {
            set area [cell_area $master]
            foreach cell $chain { set area [expr {$area + [cell_area $cell]}] }
            lappend candidates [dict create node $id edit clone command [list clone $gate $pins $chain] \
              fanout [llength $pins] area $area region [nets_below $gate_net] \
              leaf_net $gate_net loads 1]
          }
        }
      }
    }

    # A buffer that drives several nodes is offered once, to the first of them
    set count 0
    set result {}
    set commands [dict create]
    foreach candidate $candidates {
      if {[dict get $candidate fanout] > $fanout_max} continue
      if {[dict exists $commands [dict get $candidate command]]} continue
      dict set commands [dict get $candidate command] 1
      dict set candidate id O[incr count]
      if {[dict exists $candidate far] && [dict get $candidate far] ne ""} {
        log "menu: [dict get $candidate id] [dict get $candidate command] is refused, [dict get $candidate far]"
        continue
      }
      dict unset candidate far
      dict set candidate region [edit_region $candidate]
      lappend result $candidate
    }
    return $result
  }

  # Widen a candidate's region to the tree below every net that its edit
  # text touches, since an edit may also delete cells that it leaves without
  # a sink, up to the net above them
  proc edit_region {candidate} {
    variable nets
    set region [dict get $candidate region]
    if {[catch {edit_text [dict get $candidate command] nss_region_} edit]} { return $region }
    foreach net [lindex $edit 2] {
      if {[dict exists $nets $net]} { lappend region {*}[nets_below $net] }
    }
    return [lsort -unique $region]
  }

  # Batches of candidates whose regions do not overlap. Delay cells ahead of
  # different pins of one leaf may share a batch, since each moves its own pins
  # by far more than the small load change moves the others.
  proc trial_batches {candidates} {
    set batches {}
    set used {}
    foreach candidate $candidates {
      set share [expr {[dict get $candidate edit] eq "add_delay" ? [dict get $candidate leaf] : ""}]
      set pins [lindex [dict get $candidate command] 2]
      set placed 0
      for {set index 0} {$index < [llength $batches] && !$placed} {incr index} {
        lassign [lindex $used $index] owners batch_pins
        set clash 0
        foreach net [dict get $candidate region] {
          if {[dict exists $owners $net] && ($share eq "" || [dict get $owners $net] ne $share)} {
            set clash 1
            break
          }
        }
        if {!$clash && $share ne ""} {
          foreach pin $pins {
            if {[dict exists $batch_pins $pin]} { set clash 1; break }
          }
        }
        if {$clash} continue
        lset batches $index [concat [lindex $batches $index] [list $candidate]]
        foreach net [dict get $candidate region] {
          dict set owners $net [expr {$share eq "" ? "*" : $share}]
        }
        foreach pin $pins { dict set batch_pins $pin 1 }
        lset used $index [list $owners $batch_pins]
        set placed 1
      }
      if {!$placed} {
        set owners [dict create]
        set batch_pins [dict create]
        foreach net [dict get $candidate region] {
          dict set owners $net [expr {$share eq "" ? "*" : $share}]
        }
        foreach pin $pins { dict set batch_pins $pin 1 }
        lappend batches [list $candidate]
        lappend used [list $owners $batch_pins]
      }
    }
    return $batches
  }

  proc compare_edits {first second} {
    return [expr {[edit_rank [dict get $first command]] - [edit_rank [dict get $second command]]}]
  }

  # Sinks that an edit at these pins moves directly
  proc sinks_behind {pins} {
    variable sinks
    variable cells
    set result {}
    foreach pin $pins {
      lappend result $pin
      if {[dict exists $sinks $pin] && [dict get $sinks $pin kind] eq "gate_clock"} {
        set out [dict get $cells [dict get $sinks $pin inst] out_net]
        if {$out ne ""} { lappend result {*}[sinks_below $out 0] }
      }
    }
    return $result
  }

  # Sinks whose arrival a candidate can change: its node's own sinks, every
  # sink on the nets of its region and every sink behind a divider there, in
  # the order of the walk
  proc trial_pins {candidate} {
    variable nodes
    variable nets
    variable sinks
    variable order
    variable walk
    set pins [dict get $nodes [dict get $candidate node] sinks]
    foreach net [dict get $candidate region] {
      if {![dict exists $nets $net]} continue
      foreach pin [dict get $nets $net loads] {
        if {![dict exists $sinks $pin]} continue
        lappend pins $pin
        if {[dict get $sinks $pin kind] eq "divider"} { lappend pins {*}[sinks_below $net 0] }
      }
    }
    return [lmap index [lsort -integer -unique [lmap pin $pins { dict get $order $pin }]] { lindex $walk $index }]
  }

  # Measure the candidates on trial copies, slow, fast and typical. Results are
  # kept for the database, so a second solve of one round measures only new
  # commands.
  proc measure_menu {tag odb candidates} {
    variable setup
    variable work
    variable trials
    variable sinks
    if {![info exists trials] || [dict get $trials odb] ne $odb} {
      set trials [dict create odb $odb arrivals {} measured {} count 0 batches 0]
    }
    set mode [lindex [dict keys [dict get $setup modes]] 0]
    set pins [sink_pins_file $tag]
    set cut {}
    dict for {pin sink} $sinks {
      if {[dict get $sink kind] in {register sram}} { lappend cut [dict get $sink inst] }
    }
    variable walk [dict keys $sinks]
    variable order [dict create]
    foreach pin $walk { dict set order $pin [dict size $order] }

    set fresh {}
    set seen [dict create]
    foreach candidate $candidates {
      set command [dict get $candidate command]
      if {[dict exists $trials measured $command] || [dict exists $seen $command]} continue
      dict set seen $command 1
      lappend fresh $candidate
    }

    # Write each batch as trial calls with the edit text that the live session would run
    set batches [trial_batches $fresh]
    set keys {}
    set requests {}
    set failed [dict create]
    foreach batch $batches {
      dict incr trials batches
      set key $tag.b[dict get $trials batches]
      set lines {}
      set batch_pins {}
      foreach candidate [lsort -command compare_edits $batch] {
        dict incr trials count
        set command [dict get $candidate command]
        if {[catch {edit_text $command nss_x[dict get $trials count]_} edit]} {
          dict set failed [dict get $candidate id] "no edit text: [string map {\n " "} $edit]"
          continue
        }
        lassign $edit text created nets
        lappend lines [list trial [dict get $candidate id] $command $created $nets $text]
        lappend batch_pins {*}[trial_pins $candidate]
      }
      set file [file join $work $key.tcl]
      write_file $file [join [linsert $lines 0 [list measure [lsort -unique $batch_pins]]] \n]\n
      lappend keys $key $batch
      lappend requests [dict create key $key file $file]
    }

    # Spread the batches over the sessions that the jobs allow, three corners each
    set shares [expr {max(1, min([dict get $setup jobs] / 3, ([llength $batches] + 19) / 20))}]
    set size [expr {max(1, ([llength $batches] + $shares - 1) / $shares)}]
    set jobs {}
    for {set share 0} {$share * $size < max(1, [llength $batches])} {incr share} {
      set part [lrange $requests [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
      foreach corner {slow fast typical} {
        set name [expr {[llength $part] > 0 ? [dict get [lindex $part 0] key] : "$tag.base"}].$corner
        lappend jobs [dict create corner $corner request [session_request $name $odb $mode $corner \
          pins $pins batches $part buffer [lindex [dict get $setup buffer_cells] 0] cut [lsort -unique $cut] \
          endpoints 0 derate 0.0 legal_move_max [dict get $setup legal_move_max]]]
      }
    }
    log "menu: [llength $candidates] candidates, [llength $fresh] to measure in [llength $batches] trial batches, [llength $jobs] sessions"
    set started [clock milliseconds]
    run_sessions $jobs

    foreach job $jobs {
      set corner [dict get $job corner]
      set request [dict get $job request]
      set key base
      set current [dict create]
      set written {}
      foreach line [split [read_file [dict get $request output]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          batch {
            if {![dict exists $trials arrivals $key,$corner]} { dict set trials arrivals $key,$corner $current }
            set key [lindex $fields 1]
            lappend written $key
            set current [dict create]
          }
          arrival {
            lassign $fields - pin clock late early slew
            dict set current $pin [list $late $early $slew]
          }
          trial_failed { dict set failed [lindex $fields 1] [lindex $fields 2] }
          trial_refused { dict set failed [lindex $fields 1] "refused: [lindex $fields 2]" }
          note { log "menu: [file tail [dict get $request output]]: [lindex $fields 1]" }
        }
      }
      if {![dict exists $trials arrivals $key,$corner]} { dict set trials arrivals $key,$corner $current }
      foreach batch [dict get $request batches] {
        if {[dict get $batch key] ni $written} {
          fail "timing session [file tail [dict get $request output]] wrote no arrivals for [dict get $batch key]"
        }
      }
    }
    log [format "menu: %d trial batches measured in %.1f s" [llength $batches] [expr {([clock milliseconds] - $started) / 1000.0}]]
    foreach {key batch} $keys {
      foreach candidate $batch {
        set others {}
        foreach mate $batch {
          if {$mate ne $candidate && [dict get $mate edit] eq "add_delay"} {
            lappend others {*}[sinks_behind [lindex [dict get $mate command] 2]]
          }
        }
        set id [dict get $candidate id]
        set message [expr {[dict exists $failed $id] ? [dict get $failed $id] : ""}]
        dict set trials measured [dict get $candidate command] [list $key $others $message]
      }
    }

    # Shift at the node and at every sink of the region
    set options {}
    set unmeasured 0
    set refused 0
    foreach candidate $candidates {
      lassign [dict get $trials measured [dict get $candidate command]] key others message
      if {[string match "refused: *" $message]} {
        log "menu: [dict get $candidate id] [dict get $candidate command] is refused: [string range $message 9 end]"
        incr refused
        continue
      }
      if {$message ne ""} {
        log "menu: [dict get $candidate id] [dict get $candidate command] is unmeasurable: $message"
        incr unmeasured
        continue
      }
      set option [measure_option $candidate $key $others [dict get $trials arrivals]]
      if {$option ne ""} { lappend options $option }
    }
    if {$unmeasured > 0} {
      log "menu: $unmeasured candidates are unmeasurable and left out"
    }
    if {$refused > 0} {
      log "menu: $refused candidates are refused by legalization"
    }
    return $options
  }

  # Keep every move target in the tree whatever other nodes choose
  # The engine chooses the options of different nodes as if they were
  # independent, but a move or clone that takes the last live loads off a
  # net deletes the cells left driving nothing. A move onto that net later
  # in the round would find it gone, and two nodes that swap nets have no
  # order in which both moves land. For each target that other nodes may
  # leave without a sink, either one of them keeps its pins there (its moves
  # and clones out of the target's subtree drop) or the moves onto it drop,
  # whichever narrows the nodes' shift ranges less, and on a tie whichever
  # drops fewer options.
  proc drop_lost_targets {options} {
    variable cells
    set dropped [dict create]
    set safe [dict create]
    while {1} {
      set leaving [dict create]
      set joins [dict create]
      set destinations [dict create]
      foreach option $options {
        set id [dict get $option id]
        if {[dict exists $dropped $id]} continue
        set command [dict get $option command]
        set node [dict get $option node]
        switch [lindex $command 0] {
          move {
            dict set leaving $node [lindex $command 1]
            dict lappend joins [lindex $command 2] $option
            dict lappend destinations $node [list $id [lindex $command 2]]
          }
          clone {
            dict set leaving $node [lindex $command 2]
            dict lappend destinations $node [list $id [dict get $cells [lindex $command 1] in_net]]
          }
        }
      }

      # Nets that lose every live load when all those pins leave
      set all {}
      set pin_nets [dict create]
      dict for {node pins} $leaving {
        foreach pin $pins {
          lappend all $pin
          set iterm [pin_iterm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set pin_nets $pin [[$iterm getNet] getName] }
        }
      }
      set emptied [dict create]
      foreach orphan [orphaned_cells [pin_losses $all] ""] { dict set emptied [lindex $orphan 1] 1 }

      # Settle the first target at risk, then look again
      # Dropping options never puts a safe target at risk, so each is looked
      # at until it is found safe.
      set settled 0
      foreach target [lsort [dict keys $joins]] {
        if {[dict exists $safe $target]} continue
        if {![dict exists $emptied $target]} {
          dict set safe $target 1
          continue
        }
        lassign [target_risk $target $joins $leaving $destinations $pin_nets] lost movers away
        if {[llength $lost] == 0} {
          dict set safe $target 1
          continue
        }

        # Weigh keeping the target against dropping the moves onto it
        set keepers {}
        foreach mover $movers {
          set ids [dict get $away $mover]
          lappend keepers [list $mover [range_loss $options $dropped $ids] [llength $ids]]
        }
        lassign [lindex [lsort -command compare_keepers $keepers] 0] keeper keep_loss keep_count
        set join_loss [range_loss $options $dropped [lmap option $lost { dict get $option id }]]
        if {$keep_loss < $join_loss - 1e-6 || (abs($keep_loss - $join_loss) <= 1e-6 && $keep_count <= [llength $lost])} {
          foreach id [dict get $away $keeper] {
            log "menu: $id drops, so that $keeper keeps $target for the moves of other nodes onto it"
            dict set dropped $id 1
          }
        } else {
          set verb [expr {[llength $movers] > 1 ? "move" : "moves"}]
          foreach option $lost {
            log "menu: [dict get $option id] drops, its target $target keeps no sink if [join $movers { and }] $verb away"
            dict set dropped [dict get $option id] 1
          }
        }
        set settled 1
        break
      }
      if {!$settled} break
    }
    if {[dict size $dropped] > 0} {
      log "menu: [dict size $dropped] moves and clones drop, so that no move or clone deletes the target of another"
    }
    return [lmap option $options { expr {[dict exists $dropped [dict get $option id]] ? [continue] : $option} }]
  }

  # Moves onto a target that other nodes' moves and clones may leave without
  # a sink, those nodes, and the options of each that take its pins out of
  # the target's subtree. A move back into the subtree leaves a live load.
  proc target_risk {target joins leaving destinations pin_nets} {
    set below [dict create]
    foreach net [nets_below $target] { dict set below $net 1 }
    set escaping [dict create]
    set away [dict create]
    dict for {node list} $destinations {
      foreach entry $list {
        lassign $entry id destination
        if {[dict exists $below $destination]} continue
        dict set escaping $node [dict get $leaving $node]
        dict lappend away $node $id
      }
    }
    set pins {}
    dict for {node list} $escaping { lappend pins {*}$list }
    if {$target ni [lmap orphan [orphaned_cells [pin_losses $pins] ""] { lindex $orphan 1 }]} {
      return [list {} {} $away]
    }
    set lost {}
    set movers {}
    foreach option [dict get $joins $target] {
      set found [target_movers $target [dict get $option node] $escaping $pin_nets]
      if {[llength $found] == 0} continue
      lappend lost $option
      set movers [lsort -unique [concat $movers $found]]
    }
    return [list $lost $movers $away]
  }

  # Less range lost first, then fewer moves and clones, then by name
  proc compare_keepers {first second} {
    lassign $first first_node first_loss first_count
    lassign $second second_node second_loss second_count
    if {abs($first_loss - $second_loss) > 1e-6} { return [expr {$first_loss < $second_loss ? -1 : 1}] }
    if {$first_count != $second_count} { return [expr {$first_count - $second_count}] }
    return [string compare $first_node $second_node]
  }

  # Shift range, in ns at the slow corner, that the nodes of the given
  # options lose when those options drop as well
  proc range_loss {options dropped ids} {
    set gone [dict create]
    foreach id $ids { dict set gone $id 1 }
    set nodes [dict create]
    foreach option $options {
      if {[dict exists $gone [dict get $option id]]} { dict set nodes [dict get $option node] 1 }
    }
    set loss 0.0
    foreach node [dict keys $nodes] {
      set before {0.0}
      set after {0.0}
      foreach option $options {
        if {[dict get $option node] ne $node || [dict exists $dropped [dict get $option id]]} continue
        lappend before [dict get $option shift_slow]
        if {![dict exists $gone [dict get $option id]]} { lappend after [dict get $option shift_slow] }
      }
      set loss [expr {$loss + ([tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before])
        - ([tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after])}]
    }
    return $loss
  }

  # Other nodes whose pins leaving a net may delete it, or none when the
  # moving node's own pins below that net keep it
  proc target_movers {target node leaving pin_nets} {
    set below [dict create]
    foreach net [nets_below $target] { dict set below $net 1 }
    set movers {}
    set own 0
    dict for {other pins} $leaving {
      foreach pin $pins {
        if {![dict exists $pin_nets $pin] || ![dict exists $below [dict get $pin_nets $pin]]} continue
        if {$other eq $node} { set own 1 } else { lappend movers $other }
        break
      }
    }
    if {$own} {
      set others {}
      dict for {other pins} $leaving {
        if {$other ne $node} { lappend others {*}$pins }
      }
      set lost 0
      foreach orphan [orphaned_cells [pin_losses $others] ""] {
        if {[lindex $orphan 1] eq $target} { set lost 1 }
      }
      if {!$lost} { return {} }
    }
    return $movers
  }

  proc measure_option {candidate key others arrivals} {
    variable setup
    variable nodes
    variable sinks
    set id [dict get $candidate id]
    set node_id [dict get $candidate node]
    set own [dict create]
    foreach pin [dict get $nodes $node_id sinks] { dict set own $pin 1 }
    set skip [dict create]
    foreach pin $others { dict set skip $pin 1 }
    set region [dict create]
    foreach net [dict get $candidate region] { dict set region $net 1 }

    set shift_slow {}
    set shift_fast {}
    set slew 0.0
    set disturbed [dict create]
    foreach pin [trial_pins $candidate] {
      set mine [dict exists $own $pin]
      if {!$mine && (![dict exists $region [dict get $sinks $pin net]] || [dict exists $skip $pin])} continue
      set deltas {}
      foreach {corner field} {slow 0 fast 1} {
        set before [dict get $arrivals base,$corner]
        set after [dict get $arrivals $key,$corner]
        if {![dict exists $before $pin] || ![dict exists $after $pin]} {
          lappend deltas {}
          continue
        }
        lappend deltas [expr {[lindex [dict get $after $pin] $field] - [lindex [dict get $before $pin] $field]}]
      }
      set typical [dict get $arrivals $key,typical]
      if {[dict exists $typical $pin]} {
        set slew [expr {max($slew, [lindex [dict get $typical $pin] 2])}]
      }
      lassign $deltas slow fast
      if {$slow eq "" || $fast eq ""} continue
      if {$mine} {
        lappend shift_slow $slow
        lappend shift_fast $fast
        continue
      }
      set other [node_of [dict get $sinks $pin inst]]
      if {abs($slow) < 0.001 && abs($fast) < 0.001} continue
      if {![dict exists $disturbed $other] || abs($slow) > abs([lindex [dict get $disturbed $other] 0])} {
        dict set disturbed $other [list $slow $fast]
      }
    }
    if {[llength $shift_slow] == 0} { return {} }
    set mean_slow [expr {[tcl::mathop::+ {*}$shift_slow] / double([llength $shift_slow])}]
    set mean_fast [expr {[tcl::mathop::+ {*}$shift_fast] / double([llength $shift_fast])}]
    if {abs($mean_slow) < 0.001} { return {} }

    # A shift whose corners disagree in sign is noise of the estimate, not an edit
    if {$mean_slow * $mean_fast < 0} { return {} }
    if {$slew > [placed_slew_limit $setup]} {
      log "menu: $id drops, typical clock slew [format %.4f $slew] ns beyond [format %.4f [placed_slew_limit $setup]] ns"
      return {}
    }
    dict unset disturbed $node_id
    return [dict merge $candidate [dict create shift_slow $mean_slow shift_fast $mean_fast slew $slew disturbed $disturbed]]
  }

  # Slow-corner shift range that a node's options may take
  # The trim step's bound holds for the whole step, so once its edits are
  # routed, the solve that explains the trimmed block offers each node only
  # what its sinks have left of trim_max_shift. The step makes one round,
  # so a node that the trim edited is offered nothing more.
  proc shift_range {id step} {
    variable setup
    variable nodes
    variable spent
    variable edited
    if {$step ne "trim"} { return {-1e9 1e9} }
    set limit [dict get $setup trim_max_shift]
    set low [expr {-$limit}]
    set high $limit
    if {[info exists spent] && [dict size $spent] > 0 && [dict exists $nodes $id]} {
      foreach pin [dict get $nodes $id pins] {
        if {[info exists edited] && [dict exists $edited $pin]} { return {0.0 0.0} }
        if {![dict exists $spent $pin]} continue
        lassign [dict get $spent $pin] least most
        set low [expr {max($low, -$limit - $least)}]
        set high [expr {min($high, $limit - $most)}]
      }
    }
    return [list [expr {min(0.0, $low)}] [expr {max(0.0, $high)}]]
  }

  # Bounds and fast-to-slow ratios of each node from its menu, narrowed for
  # registers on port paths
  proc node_bounds {options step sessions} {
    variable nodes
    set bounds [dict create]
    dict for {id node} $nodes {
      dict set bounds $id [list 0.0 0.0 1.0 1.0]
    }
    set per_node [dict create]
    foreach option $options {
      dict lappend per_node [dict get $option node] $option
    }
    dict for {id list} $per_node {
      set low 0.0
      set high 0.0
      set ratios {}
      lassign [shift_range $id $step] least most
      foreach option $list {
        set slow [dict get $option shift_slow]
        if {$slow < $least || $slow > $most || ($least == 0.0 && $most == 0.0)} continue
        set low [expr {min($low, $slow)}]
        set high [expr {max($high, $slow)}]
        if {abs($slow) >= 0.01} {
          lappend ratios [expr {[dict get $option shift_fast] / $slow}]
        }
      }
      if {[llength $ratios] == 0} continue
      set ratios [lsort -real $ratios]
      dict set bounds $id [list $low $high [lindex $ratios 0] [lindex $ratios end]]
    }
    return [port_bounds $bounds $sessions]
  }

  # Distance of each register on a port path from its clock's mean arrival,
  # one row a timing: mode, corner, pin, clock, offset and limit. Offsets
  # carry no derate, nor do signoff's, which lie midway between the early
  # and late arrivals. The limit is still divided by the late derate, which
  # leaves a small margin for realized shifts.
  proc port_offsets {timings registers} {
    variable setup
    variable sinks
    variable limits
    if {![dict exists $limits macros]} {
      set macros 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { set macros 1; break }
      }
      dict set limits macros $macros
    }
    lassign [expr {[dict get $limits macros] ? {0.03 0.5} : {0.02 0.3}}] share least
    set late [expr {1.0 + [dict get $setup derate]}]
    set rows {}
    foreach {mode corner arrivals periods} $timings {
      set sums [dict create]
      dict for {pin arrival} $arrivals {
        if {![dict exists $sinks $pin] || [dict get $sinks $pin kind] ne "register"} continue
        lassign $arrival clock latency
        dict incr sums $clock,count
        dict set sums $clock,sum [expr {([dict exists $sums $clock,sum] ? [dict get $sums $clock,sum] : 0.0) + $latency}]
      }
      foreach pin $registers {
        if {![dict exists $arrivals $pin] || ![dict exists $sinks $pin] || [dict get $sinks $pin kind] ne "register"} continue
        lassign [dict get $arrivals $pin] clock latency
        if {![dict exists $sums $clock,count] || ![dict exists $periods $clock]} continue
        set mean [expr {[dict get $sums $clock,sum] / [dict get $sums $clock,count]}]
        set limit [dict get $setup port_skew_max]
        if {$limit eq ""} {
          set limit [expr {max($share * [dict get $periods $clock], $least)}]
        }
        lappend rows [list $mode $corner $pin $clock [expr {$latency - $mean}] [expr {$limit / $late}]]
      }
    }
    return $rows
  }

  # Timings of every mode at the slow and fast corners, late arrivals, and the
  # first mode at the typical corner from the menu's base timing
  proc port_timings {sessions typical} {
    variable setup
    variable trials
    set timings {}
    set registers [dict create]
    set first [lindex [dict keys [dict get $setup modes]] 0]
    set first_periods {}
    dict for {key session} $sessions {
      lassign [split $key ,] mode corner
      set periods [dict create]
      foreach clock [dict get $session clocks] { dict set periods [lindex $clock 0] [lindex $clock 1] }
      if {$mode eq $first && $corner eq "slow"} { set first_periods $periods }
      set arrivals [dict create]
      dict for {pin arrival} [dict get $session arrivals] {
        dict set arrivals $pin [lrange $arrival 0 1]
      }
      lappend timings $mode $corner $arrivals $periods
      foreach pin [dict get $session port_registers] { dict set registers $pin 1 }
    }
    if {$typical && [info exists trials] && [dict exists $trials arrivals base,typical] && [dict exists $sessions $first,slow]} {
      set clocks [dict get $sessions $first,slow arrivals]
      set arrivals [dict create]
      dict for {pin arrival} [dict get $trials arrivals base,typical] {
        if {[dict exists $clocks $pin]} {
          dict set arrivals $pin [list [lindex [dict get $clocks $pin] 0] [lindex $arrival 0]]
        }
      }
      lappend timings $first typical $arrivals $first_periods
    }
    return [list $timings [dict keys $registers]]
  }

  # Bound each node whose registers lie on port paths, so that every such
  # register stays within signoff's distance of its clock's mean arrival at
  # every corner. The fast shift is taken at the node's largest ratio, and the
  # typical one at the slow shift, which it never exceeds. A gate node also
  # answers for the registers of the groups behind it, which it moves too, and
  # such a group keeps only the room that its gate's bound leaves. The mean
  # moves with every node by the node's share of the clock's registers, so
  # the bounds of all nodes are first scaled to keep that movement within
  # what the registers on port paths allow, and each port register's room
  # then allows for the mean's whole range.
  proc port_bounds {bounds sessions} {
    variable nodes
    variable port_rooms
    set port_rooms [dict create]
    lassign [port_timings $sessions 1] timings registers
    set owners [dict create]
    set above [dict create]
    dict for {id node} $nodes {
      set gate [expr {[dict get $node gate] ne "" ? [node_of [dict get $node gate]] : "R"}]
      if {$gate ne "R" && $gate ne $id} { dict set above $id $gate }
      foreach pin [dict get $node sinks] {
        dict lappend owners $pin $id
        if {[dict exists $above $id]} { dict lappend owners $pin $gate }
      }
    }
    set rows [port_offsets $timings $registers]
    if {[llength $rows] == 0} { return $bounds }
    set bounds [mean_bounds $bounds $timings $rows $owners]
    set moves [mean_moves $bounds $timings $owners]
    set held {}
    foreach row $rows {
      if {[dict exists $owners [lindex $row 2]]} { lappend held $row }
    }
    if {[llength $held] == 0} { return $bounds }

    # Room of each node at every timing of its registers
    set reasons [dict create]
    foreach row $held {
      lassign $row mode corner pin clock offset limit
      lassign [dict get $moves $mode,$corner,$clock] fall rise
      foreach id [dict get $owners $pin] {
        set ratio [expr {$corner eq "fast" ? [lindex [dict get $bounds $id] 3] : 1.0}]
        set up [expr {max(0.0, ($limit - $offset + $fall) / $ratio)}]
        set down [expr {min(0.0, (-$limit - $offset + $rise) / $ratio)}]
        lassign [expr {[dict exists $port_rooms $id] ? [dict get $port_rooms $id] : {-1e9 1e9}}] low high
        if {$up < $high} {
          set high $up
          dict set reasons $id,high "$pin $mode $corner"
        }
        if {$down > $low} {
          set low $down
          dict set reasons $id,low "$pin $mode $corner"
        }
        dict set port_rooms $id [list $low $high]
      }
    }

    # Narrow the bounds, gates ahead of the groups behind them
    foreach pass {gates groups} {
      dict for {id room} $port_rooms {
        if {[dict exists $above $id] != ($pass eq "groups")} continue
        lassign $room room_low room_high
        if {$pass eq "groups"} {
          lassign [dict get $bounds [dict get $above $id]] gate_low gate_high
          set room_low [expr {min(0.0, $room_low - min(0.0, $gate_low))}]
          set room_high [expr {max(0.0, $room_high - max(0.0, $gate_high))}]
          dict set port_rooms $id [list $room_low $room_high]
        }
        lassign [dict get $bounds $id] low high ratio_low ratio_high
        dict set bounds $id [list [expr {max($low, $room_low)}] [expr {min($high, $room_high)}] $ratio_low $ratio_high]
      }
    }
    foreach id [lsort -dictionary [dict keys $port_rooms]] {
      lassign [dict get $bounds $id] low high
      set by [lsort -unique [concat [expr {[dict exists $reasons $id,low] ? [list [dict get $reasons $id,low]] : {}}] \
        [expr {[dict exists $reasons $id,high] ? [list [dict get $reasons $id,high]] : {}}]]]
      log [format "port registers bound %s to \[%.4f, %.4f\] ns (%s)" $id $low $high [join $by {; }]]
    }
    return $bounds
  }

  # Share of each clock's registers that every node moves, one dict a
  # timing: mode,corner,clock to node to share
  proc mean_shares {timings owners} {
    variable sinks
    set shares [dict create]
    foreach {mode corner arrivals periods} $timings {
      set counts [dict create]
      set moved [dict create]
      dict for {pin arrival} $arrivals {
        if {![dict exists $sinks $pin] || [dict get $sinks $pin kind] ne "register"} continue
        set clock [lindex $arrival 0]
        dict incr counts $clock
        if {![dict exists $owners $pin]} continue
        foreach id [dict get $owners $pin] { dict incr moved $clock,$id }
      }
      dict for {clock count} $counts {
        dict set shares $mode,$corner,$clock [dict create]
      }
      dict for {key count} $moved {
        lassign [split $key ,] clock id
        dict set shares $mode,$corner,$clock $id [expr {double($count) / [dict get $counts $clock]}]
      }
    }
    return $shares
  }

  # Range of each clock's mean arrival over the bounds, one pair a timing,
  # in the timing's own ns
  proc mean_moves {bounds timings owners} {
    set moves [dict create]
    dict for {key shares} [mean_shares $timings $owners] {
      set corner [lindex [split $key ,] 1]
      set fall 0.0
      set rise 0.0
      dict for {id share} $shares {
        lassign [dict get $bounds $id] low high - ratio
        if {$corner ne "fast"} { set ratio 1.0 }
        set fall [expr {$fall + $share * $ratio * min(0.0, $low)}]
        set rise [expr {$rise + $share * $ratio * max(0.0, $high)}]
      }
      dict set moves $key [list $fall $rise]
    }
    return $moves
  }

  # Scale the bounds of every node of a clock so that its mean moves no
  # further than its registers on port paths allow. The earliest of them
  # lies some room ahead of the limit behind the mean, and the mean may rise
  # by half of that room, so that the node of the register keeps the other
  # half to move earlier. The latest register bounds the mean's fall alike.
  # A register already beyond the limit lets the mean move only towards it.
  proc mean_bounds {bounds timings rows owners} {
    set allowed [dict create]
    foreach row $rows {
      lassign $row mode corner pin clock offset limit
      set key $mode,$corner,$clock
      lassign [expr {[dict exists $allowed $key] ? [dict get $allowed $key] : {-1e9 1e9}}] fall rise
      dict set allowed $key [list [expr {max($fall, min(0.0, ($offset - $limit) / 2.0))}] \
        [expr {min($rise, max(0.0, ($offset + $limit) / 2.0))}]]
    }
    set moves [mean_moves $bounds $timings $owners]
    set shares [mean_shares $timings $owners]
    set scales [dict create]
    dict for {key range} $allowed {
      lassign $range fall_room rise_room
      lassign [dict get $moves $key] fall rise
      set factors [list [expr {$fall < $fall_room ? $fall_room / $fall : 1.0}] [expr {$rise > $rise_room ? $rise_room / $rise : 1.0}]]
      if {[lindex $factors 0] == 1.0 && [lindex $factors 1] == 1.0} continue
      lassign [split $key ,] mode corner clock
      log [format "port registers hold the mean of %s within \[%.4f, %.4f\] ns at %s %s, where the bounds move it over \[%.4f, %.4f\] ns" \
        $clock $fall_room $rise_room $mode $corner $fall $rise]
      dict for {id share} [dict get $shares $key] {
        lassign [expr {[dict exists $scales $id] ? [dict get $scales $id] : {1.0 1.0}}] low high
        dict set scales $id [list [expr {min($low, [lindex $factors 0])}] [expr {min($high, [lindex $factors 1])}]]
      }
    }
    if {[dict size $scales] == 0} { return $bounds }
    set scaled {0 0}
    dict for {id scale} $scales {
      lassign [dict get $bounds $id] low high ratio_low ratio_high
      lassign $scale low_scale high_scale
      if {$low < 0.0 && $low_scale < 1.0} {
        set low [expr {$low_scale > 0.0 ? $low * $low_scale : 0.0}]
        lset scaled 0 [expr {[lindex $scaled 0] + 1}]
      }
      if {$high > 0.0 && $high_scale < 1.0} {
        set high [expr {$high_scale > 0.0 ? $high * $high_scale : 0.0}]
        lset scaled 1 [expr {[lindex $scaled 1] + 1}]
      }
      dict set bounds $id [list $low $high $ratio_low $ratio_high]
    }
    log [format "port registers: the mean's room narrows the lower bounds of %d nodes and the upper bounds of %d" {*}$scaled]
    return $bounds
  }

  # Drop the options that move another node's registers on port paths out
  # of that node's room
  proc port_disturbances {options} {
    variable port_rooms
    set kept {}
    foreach option $options {
      set past ""
      dict for {other shift} [dict get $option disturbed] {
        if {![dict exists $port_rooms $other]} continue
        lassign [dict get $port_rooms $other] low high
        set slow [lindex $shift 0]
        if {$slow > $high + 1e-6 || $slow < $low - 1e-6} {
          set past $other
          break
        }
      }
      if {$past ne ""} {
        log "menu: [dict get $option id] drops, it moves the port registers of $past past their room"
        continue
      }
      lappend kept $option
    }
    return $kept
  }

  # Log the worst port register after the step, R included
  proc log_port_registers {sessions} {
    lassign [port_timings $sessions 0] timings registers
    set worst {}
    set over 0
    foreach row [port_offsets $timings $registers] {
      lassign $row mode corner pin clock offset limit
      if {abs($offset) > $limit + 1e-6} { incr over }
      if {$worst eq "" || abs($offset) - $limit > abs([lindex $worst 4]) - [lindex $worst 5]} { set worst $row }
    }
    if {$worst eq ""} return
    lassign $worst mode corner pin clock offset limit
    log [format "port registers: %d beyond the limit; worst %s %s %s, %.4f ns from the mean of %s against %.4f ns" \
      $over $pin $mode $corner $offset $clock $limit]
  }

  # Write menu.tsv
  proc write_menu {file options step} {
    set offered {}
    set ranges [dict create]
    foreach option $options {
      set node [dict get $option node]
      if {![dict exists $ranges $node]} { dict set ranges $node [shift_range $node $step] }
      lassign [dict get $ranges $node] least most
      # A closed range holds no option, not even one measured at zero
      if {[dict get $option shift_slow] < $least || [dict get $option shift_slow] > $most || ($least == 0.0 && $most == 0.0)} continue
      lappend offered $option
    }
    set offered [drop_lost_targets $offered]
    set lines [list "format\tnsukka-skew-menu\t2"]
    foreach option $offered {
      lappend lines [join [list option [dict get $option id] [dict get $option node] [dict get $option edit] \
        [format %.4f [dict get $option shift_slow]] [format %.4f [dict get $option shift_fast]] \
        [dict get $option fanout] [format %.4f [dict get $option slew]] [format %.4f [dict get $option area]] \
        [dict get $option command] [dict get $option leaf_net] [dict get $option loads]] \t]
      dict for {other shift} [dict get $option disturbed] {
        lassign $shift slow fast
        lappend lines [join [list disturb [dict get $option id] $other [format %.4f $slow] [format %.4f $fast]] \t]
      }
    }
    write_file $file [join $lines \n]\n
    return $offered
  }
}
