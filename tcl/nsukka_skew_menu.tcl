# nsukka-skew edit menu

namespace eval nsukka_skew {

  proc cell_area {cell} {
    return [dict get [master_class $cell] area]
  }

  proc drive_of {cell} {
    if {[regexp {_(\d+)$} $cell -> drive]} { return $drive }
    return 1
  }

  # Candidate edits at every node, before measurement
  proc menu_candidates {step} {
    variable setup
    variable nodes
    variable nets
    variable cells
    set fanout_max [dict get $setup fanout_max]
    set candidates {}
    set buffers [dict get $setup buffer_cells]
    set strong [lindex [lmap cell $buffers { expr {[drive_of $cell] >= 2 ? $cell : [continue]} }] 0]

    foreach id [lsort -dictionary [dict keys $nodes]] {
      set node [dict get $nodes $id]
      if {[dict get $node dont_touch]} continue
      set pins [dict get $node pins]
      set net [dict get $node net]
      if {![dict exists $nets $net]} continue
      set loads [llength [dict get $nets $net loads]]

      # Delay cells and buffers ahead of the node's pins
      set chains {}
      foreach cell [dict get $setup delay_cells] { lappend chains [list $cell] }
      lappend chains [lrepeat 2 [lindex [dict get $setup delay_cells] end]]
      if {[llength $pins] > 1} {
        set chains [lmap chain $chains { concat $chain [list $strong] }]
        lappend chains [list $strong]
      } else {
        lappend chains [list $strong]
      }
      foreach chain $chains {
        set area 0.0
        foreach cell $chain { set area [expr {$area + [cell_area $cell]}] }
        lappend candidates [dict create node $id edit add_delay command [list add_delay $chain $pins] \
          fanout [llength $pins] area $area region [nets_below $net] leaf $net]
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
          foreach other $neighbours {
            lappend candidates [dict create node $id edit resize command [list resize $driver $other] \
              fanout $loads area [expr {[cell_area $other] - [cell_area [dict get $cell master]]}] region $region]
          }

          # Remove up to three buffers in a chain that serves only this branch
          set chain [list $driver]
          set area [expr {-[cell_area [dict get $cell master]]}]
          while {1} {
            set above [lindex $chain end]
            set in_net [dict get $cells $above in_net]
            set merged [expr {[llength [dict get $nets $in_net loads]] - 1 + [llength [dict get $nets [dict get $cells $above out_net] loads]]}]
            if {$merged <= $fanout_max} {
              lappend candidates [dict create node $id edit remove command [list remove $chain] \
                fanout $merged area $area region [nets_below $in_net]]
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

      # Move the pins to nearby leaves of equal signature with free slots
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
        if {$other eq $net || [dict get $record dont_touch]} continue
        set other_driver [dict get $record driver]
        if {![dict exists $cells $other_driver]} continue
        if {[dict get $cells $other_driver shared] || [dict get $cells $other_driver kind] eq "divider"} continue
        if {[llength [dict get $record loads]] + [llength $pins] > $fanout_max} continue
        if {[signature $other] ne $signature} continue
        set distance [expr {abs([dict get $cells $other_driver x] - $x) + abs([dict get $cells $other_driver y] - $y)}]
        lappend targets [list $distance $other [llength [dict get $record loads]]]
      }
      foreach target [lrange [lsort -real -index 0 $targets] 0 [expr {[dict get $setup move_candidates] - 1}]] {
        lassign $target distance other other_loads
        lappend candidates [dict create node $id edit move command [list move $pins $other] \
          fanout [expr {$other_loads + [llength $pins]}] area 0.0 \
          region [lsort -unique [concat [nets_below $net] [nets_below $other]]]]
      }

      # Clone the gate above a group that sits behind one
      if {[dict get $node kind] eq "group" && [dict get $node gate] ne ""} {
        set gate [dict get $node gate]
        set gate_net [dict get $cells $gate in_net]
        if {[llength [dict get $nets $gate_net loads]] < $fanout_max} {
          set master [dict get $cells $gate master]
          foreach chain [list {} [list [lindex [dict get $setup delay_cells] 0]] [list [lindex [dict get $setup delay_cells] end]]] {
            set area [cell_area $master]
            foreach cell $chain { set area [expr {$area + [cell_area $cell]}] }
            lappend candidates [dict create node $id edit clone command [list clone $gate $pins $chain] \
              fanout [llength $pins] area $area region [nets_below $gate_net]]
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
      lappend result $candidate
    }
    return $result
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

  # Measure the candidates on trial copies, slow, fast and typical. Results are
  # kept for the database, so a second solve of one round measures only new
  # commands.
  proc measure_menu {tag odb candidates} {
    variable setup
    variable work
    variable trials
    if {![info exists trials] || [dict get $trials odb] ne $odb} {
      set trials [dict create odb $odb arrivals {} measured {} count 0 batches 0]
    }
    set mode [lindex [dict keys [dict get $setup modes]] 0]
    set pins [sink_pins_file $tag]

    set fresh {}
    set seen [dict create]
    foreach candidate $candidates {
      set command [dict get $candidate command]
      if {[dict exists $trials measured $command] || [dict exists $seen $command]} continue
      dict set seen $command 1
      lappend fresh $candidate
    }
    set batches [trial_batches $fresh]
    set keys {}
    set files {}
    foreach batch $batches {
      dict incr trials batches
      set key $tag.b[dict get $trials batches]
      set lines {}
      foreach candidate [lsort -command compare_edits $batch] {
        dict incr trials count
        set prefix nss_x[dict get $trials count]_
        lassign [edit_text [dict get $candidate command] $prefix] text
        lappend lines "if \{\[catch \{\n$text\n\} message\]\} \{ emit trial_failed [dict get $candidate id] \$message \}"
        if {[lindex [dict get $candidate command] 0] in {resize remove}} {
          lappend lines "estimate_parasitics -placement"
        }
      }
      set edits [file join $work $key.tcl]
      write_file $edits [join $lines \n]\n
      lappend keys $key $batch
      lappend files $key $edits
    }

    # One session a corner for a share of the batches
    set shares [expr {max(1, [dict get $setup jobs] / 3)}]
    set size [expr {max(1, ([llength $batches] + $shares - 1) / $shares)}]
    set jobs {}
    for {set share 0} {$share * $size < max(1, [llength $batches])} {incr share} {
      set part [lrange $files [expr {2 * $share * $size}] [expr {2 * ($share + 1) * $size - 1}]]
      foreach corner {slow fast typical} {
        set name [expr {[llength $part] > 0 ? "[lindex $part 0]" : "$tag.base"}].$corner
        lappend jobs [dict create corner $corner request \
          [session_request $name $odb $mode $corner pins $pins batches $part endpoints 0 derate 0.0]]
      }
    }
    log "menu: [llength $candidates] candidates, [llength $fresh] to measure in [llength $batches] trial batches"
    run_sessions $jobs

    set failed [dict create]
    foreach job $jobs {
      set corner [dict get $job corner]
      set key base
      set current [dict create]
      foreach line [split [read_file [dict get [dict get $job request] output]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          batch {
            if {![dict exists $trials arrivals $key,$corner]} { dict set trials arrivals $key,$corner $current }
            set key [lindex $fields 1]
            set current [dict create]
          }
          arrival {
            lassign $fields - pin clock late early slew
            dict set current $pin [list $late $early $slew]
          }
          trial_failed { dict set failed [lindex $fields 1] [lindex $fields 2] }
        }
      }
      if {![dict exists $trials arrivals $key,$corner]} { dict set trials arrivals $key,$corner $current }
    }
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
    foreach candidate $candidates {
      lassign [dict get $trials measured [dict get $candidate command]] key others message
      if {$message ne ""} {
        log "menu: [dict get $candidate id] [dict get $candidate command] fails on a trial copy: $message"
        continue
      }
      set option [measure_option $candidate $key $others [dict get $trials arrivals]]
      if {$option ne ""} { lappend options $option }
    }
    return $options
  }

  proc read_session_lenient {file} {
    set arrivals [dict create]
    foreach line [split [read_file $file] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "arrival"} {
        lassign $fields - pin clock late early slew
        dict set arrivals $pin [list $late $early $slew]
      }
    }
    return $arrivals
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
    foreach pin [dict keys $sinks] {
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
    if {$slew > [dict get $setup slew_max]} {
      log "menu: $id drops, typical clock slew [format %.4f $slew] ns"
      return {}
    }
    dict unset disturbed $node_id
    return [dict merge $candidate [dict create shift_slow $mean_slow shift_fast $mean_fast slew $slew disturbed $disturbed]]
  }

  # Bounds and fast-to-slow ratios of each node from its menu
  proc node_bounds {options step} {
    variable setup
    variable nodes
    set bounds [dict create]
    dict for {id node} $nodes {
      dict set bounds $id [list 0.0 0.0 1.0 1.0]
    }
    set limit [expr {$step eq "trim" ? [dict get $setup trim_max_shift] : 1e9}]
    set per_node [dict create]
    foreach option $options {
      dict lappend per_node [dict get $option node] $option
    }
    dict for {id list} $per_node {
      set low 0.0
      set high 0.0
      set ratios {}
      foreach option $list {
        set slow [dict get $option shift_slow]
        if {abs($slow) > $limit} continue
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
    return $bounds
  }

  # Write menu.tsv
  proc write_menu {file options step} {
    variable setup
    set limit [expr {$step eq "trim" ? [dict get $setup trim_max_shift] : 1e9}]
    set lines [list "format\tnsukka-skew-menu\t1"]
    set written {}
    foreach option $options {
      if {abs([dict get $option shift_slow]) > $limit} continue
      lappend lines [join [list option [dict get $option id] [dict get $option node] [dict get $option edit] \
        [format %.4f [dict get $option shift_slow]] [format %.4f [dict get $option shift_fast]] \
        [dict get $option fanout] [format %.4f [dict get $option slew]] [format %.4f [dict get $option area]] \
        [dict get $option command]] \t]
      dict for {other shift} [dict get $option disturbed] {
        lassign $shift slow fast
        lappend lines [join [list disturb [dict get $option id] $other [format %.4f $slow] [format %.4f $fast]] \t]
      }
      lappend written $option
    }
    write_file $file [join $lines \n]\n
    return $written
  }
}
