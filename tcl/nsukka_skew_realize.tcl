# nsukka-skew realization check

namespace eval nsukka_skew {

  # Record every net that an edit may change, with its pins, and every
  # instance on those nets with its master, place and connections on those
  # nets, so that the edit can be undone by name
  # A pin on any other net is left out, because a later edit of the round
  # may move it or delete its net, and the undo would then take it back to
  # a net that is gone (ODB-0440). A clone leaves its gate as it was, so the
  # gate's enable and test nets, which reach every other gate, are not
  # recorded either.
  proc edit_snapshot {command nets} {
    set block [ord::get_db_block]
    set names $nets
    switch [lindex $command 0] {
      resize { set named [list [lindex $command 1]] }
      remove { set named [lindex $command 1] }
      default { set named {} }
    }
    foreach name $named {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }

    set snapshot [dict create nets {} insts {} pins {}]
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      dict set snapshot nets $name [$net getSigType]
    }
    dict for {name type} [dict get $snapshot nets] {
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict exists $snapshot insts $inst_name]} continue
        lassign [$inst getLocation] x y
        dict set snapshot insts $inst_name [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          set pin_net [[$other getNet] getName]
          if {[dict exists $snapshot nets $pin_net]} { dict set snapshot pins $inst_name/[[$other getMTerm] getName] $pin_net }
        }
      }
    }
    return $snapshot
  }

  # Every net that an edit's undo reads or writes: the nets it recorded, the
  # nets of its recorded pins and the nets its text touched
  proc undo_nets {record} {
    lassign $record snapshot created nets
    return [lsort -unique [concat [dict keys [dict get $snapshot nets]] [dict values [dict get $snapshot pins]] $nets]]
  }

  # Add to the undone edits (node to reason) every later applied edit that
  # shares a net with one of them
  # The edits are walked in the order of the round, so that an edit pulled
  # in this way pulls in the later ones that share its own nets.
  proc undo_closure {order undone applied undo} {
    foreach node $order {
      if {![dict exists $undone $node]} continue
      set shared [undo_nets [dict get $undo $node]]
      foreach later [lrange $order [expr {[lsearch -exact $order $node] + 1}] end] {
        if {[dict exists $undone $later] || ![dict exists $applied $later]} continue
        foreach net [undo_nets [dict get $undo $later]] {
          if {$net in $shared} {
            dict set undone $later "it shares net $net with the undone edit at $node"
            break
          }
        }
      }
    }
    return $undone
  }

  # Commands that bring back the nets, instances and connections of a
  # snapshot and delete what the edit added. Written as plain odb commands
  # and replace_cell, so that the change list replays them.
  proc undo_text {snapshot created nets label} {
    set block [ord::get_db_block]
    set lines [list "# undo $label"]
    set get_block {[ord::get_db_block]}

    # Restore deleted nets
    dict for {name type} [dict get $snapshot nets] {
      if {[$block findNet $name] ne "NULL"} continue
      lappend lines "odb::dbNet_create $get_block [list $name]"
      lappend lines "\[$get_block findNet [list $name]\] setSigType $type"
    }

    # Restore deleted instances, masters and places
    set recreated [dict create]
    dict for {name record} [dict get $snapshot insts] {
      lassign $record master x y orient status
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend lines "odb::dbInst_create $get_block \[\[ord::get_db\] findMaster $master\] [list $name]"
        dict set recreated $name 1
        set moved 1
      } else {
        if {[[$inst getMaster] getName] ne $master} {
          lappend lines [list replace_cell $name $master]
        }
        lassign [$inst getLocation] now_x now_y
        set moved [expr {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient}]
      }
      if {$moved} {
        lappend lines "\[$get_block findInst [list $name]\] setPlacementStatus PLACED"
        lappend lines "\[$get_block findInst [list $name]\] setOrient $orient"
        lappend lines "\[$get_block findInst [list $name]\] setLocation $x $y"
        lappend lines "\[$get_block findInst [list $name]\] setPlacementStatus $status"
      }
    }

    # Delete the new cells
    set gone [dict create]
    foreach name $created {
      if {[dict exists [dict get $snapshot insts] $name] || [$block findInst $name] eq "NULL"} continue
      lappend lines "odb::dbInst_destroy \[$get_block findInst [list $name]\]"
      dict set gone $name 1
    }

    # Reconnect every recorded pin
    # A pin's net is either in the block or recreated above. Stop before any
    # command otherwise, rather than leave the undo half done.
    dict for {pin net} [dict get $snapshot pins] {
      if {[$block findNet $net] eq "NULL" && ![dict exists $snapshot nets $net]} {
        fail "internal: the undo of $label would connect $pin to $net, which another edit has deleted"
      }
    }
    dict for {pin net} [dict get $snapshot pins] {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set now ""
      if {![dict exists $recreated $inst_name]} {
        set iterm [pin_iterm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set now [[$iterm getNet] getName] }
      }
      if {$now eq $net} continue
      if {$now ne ""} { lappend lines "[iterm_expr $pin] disconnect" }
      lappend lines "[iterm_expr $pin] connect \[$get_block findNet [list $net]\]"
    }

    # Delete the new nets once nothing but the undone edit holds them
    foreach name [lsort -unique $nets] {
      if {[dict exists [dict get $snapshot nets] $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set held 0
      foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        set pin $owner/[[$iterm getMTerm] getName]
        if {![dict exists $gone $owner] && ![dict exists [dict get $snapshot pins] $pin]} { set held 1 }
      }
      if {!$held && [llength [$net getBTerms]] == 0} {
        lappend lines "odb::dbNet_destroy \[$get_block findNet [list $name]\]"
      }
    }
    return [join $lines \n]
  }

  # Clock arrivals and slews of every sink in the first mode at the slow,
  # fast and typical corners, without a path search
  proc clock_timing {tag odb} {
    variable setup
    set mode [lindex [dict keys [dict get $setup modes]] 0]
    set pins [sink_pins_file $tag]
    set jobs {}
    foreach corner {slow fast typical} {
      lappend jobs [dict create corner $corner request [session_request $tag.$corner $odb $mode $corner \
        pins $pins endpoints 0 derate 0.0]]
    }
    run_sessions $jobs
    set result [dict create]
    foreach job $jobs {
      set session [read_session [dict get $job request output] $mode [dict get $job corner]]
      dict set result [dict get $job corner] [dict get $session arrivals]
    }
    return $result
  }

  # Sinks on the nets that an edit left behind
  proc driven_sinks {nets} {
    variable sinks
    set block [ord::get_db_block]
    set result {}
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $sinks $pin]} { lappend result $pin }
      }
    }
    return $result
  }

  # Compare one applied edit with its menu entry. Returns the measured
  # figures and the limits that it breaks.
  proc realization_verdict {node option applied nodes before after nets} {
    variable setup
    set pins [dict get $nodes $node sinks]
    set realized_slow [mean_shift $pins [dict get $before slow] [dict get $after slow] 1]
    set realized_fast [mean_shift $pins [dict get $before fast] [dict get $after fast] 2]

    # Expect the option's own shift plus what the other applied options disturb here
    set expected_slow [dict get $option shift_slow]
    set expected_fast [dict get $option shift_fast]
    dict for {other other_option} $applied {
      if {$other ne $node && [dict exists $other_option disturbed $node]} {
        lassign [dict get $other_option disturbed $node] slow fast
        set expected_slow [expr {$expected_slow + $slow}]
        set expected_fast [expr {$expected_fast + $fast}]
      }
    }

    set broken {}
    foreach {corner realized expected} [list slow $realized_slow $expected_slow fast $realized_fast $expected_fast] {
      set tolerance [expr {max([dict get $setup realized_delay_tolerance], [dict get $setup realized_delay_fraction] * abs($expected))}]
      if {$realized eq ""} {
        lappend broken "no $corner arrival at the node's sinks"
      } elseif {abs($realized - $expected) > $tolerance} {
        lappend broken [format "%s shift %.4f ns against %.4f ns, beyond the realized delay tolerance %.4f ns" \
          $corner $realized $expected $tolerance]
      }
    }

    # Slew and fanout of every sink and net that the edit drives
    set slew 0.0
    set worst_pin ""
    set typical [dict get $after typical]
    foreach pin [driven_sinks $nets] {
      if {![dict exists $typical $pin]} continue
      set pin_slew [lindex [dict get $typical $pin] 3]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set worst_pin $pin
      }
    }
    if {$slew > [placed_slew_limit $setup]} {
      lappend broken [format "typical clock slew %.4f ns at %s, beyond slew_max %.4f ns less slew_margin %s" \
        $slew $worst_pin [dict get $setup slew_max] [dict get $setup slew_margin]]
    }
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set count [net_load_count $net]
      if {$count > [dict get $setup fanout_max]} {
        lappend broken "$name drives $count loads, beyond fanout_max [dict get $setup fanout_max]"
      }
    }
    return [dict create slow $realized_slow fast $realized_fast expected_slow $expected_slow \
      expected_fast $expected_fast slew $slew pin $worst_pin broken $broken]
  }

  # Insertion delay of each node after a round: its latency in the round's
  # graph plus the change of its latest sink in the realization timing
  proc measured_latencies {nodes latencies before after} {
    set result [dict create]
    dict for {id node} $nodes {
      set old ""
      set new ""
      foreach pin [dict get $node sinks] {
        if {![dict exists $before $pin] || ![dict exists $after $pin]} continue
        set was [lindex [dict get $before $pin] 1]
        set now [lindex [dict get $after $pin] 1]
        if {$old eq "" || $was > $old} { set old $was }
        if {$new eq "" || $now > $new} { set new $now }
      }
      set entry [lindex [dict get $latencies $id] 0]
      dict set result $id [expr {$old eq "" ? $entry : $entry + $new - $old}]
    }
    return $result
  }

  # Insertion delay of each node in a set of timing sessions: the latest
  # slow-corner arrival among its sinks in any mode
  proc session_latencies {nodes sessions} {
    set result [dict create]
    dict for {key session} $sessions {
      if {[lindex [split $key ,] 1] ne "slow"} continue
      set arrivals [dict get $session arrivals]
      dict for {id node} $nodes {
        foreach pin [dict get $node sinks] {
          if {![dict exists $arrivals $pin]} continue
          set late [lindex [dict get $arrivals $pin] 1]
          if {![dict exists $result $id] || $late > [dict get $result $id]} { dict set result $id $late }
        }
      }
    }
    return $result
  }

  # Applied edits whose measured insertion delays break a cap of the round
  # A cap that the round's graph already broke is held at its entry value, as
  # the engine holds it. A node above its limit undoes its own edit when that
  # edit made it later, and otherwise every edit whose menu entry delays it.
  # A spread above its limit undoes, one at a time, the edit whose own shift
  # widens it most, until the spread without those shifts fits. Returns the
  # reason of each edit to undo.
  proc cap_breaks {latencies caps measured applied} {
    set tolerance 1e-4
    set latency_max [dict get $caps latency_max]
    set spread_max [dict get $caps spread_max]
    set result [dict create]

    # Latency cap
    dict for {id value} $measured {
      set entry [lindex [dict get $latencies $id] 0]
      set limit [expr {max($latency_max, $entry)}]
      if {$value <= $limit + $tolerance} continue
      set text [format "it breaks the latency cap: node %s ends at %.4f ns against %.4f ns%s" $id $value $limit \
        [expr {$limit > $latency_max ? ", its insertion delay on entry above latency_max [format %.4f $latency_max] ns" : ""}]]
      if {[dict exists $applied $id] && $value > $entry + $tolerance} {
        dict set result $id $text
        continue
      }
      set found 0
      dict for {other option} $applied {
        if {[dict exists $option disturbed $id] && [lindex [dict get $option disturbed $id] 0] > 0} {
          if {![dict exists $result $other]} { dict set result $other $text }
          set found 1
        }
      }
      if {!$found} {
        log [format "node %s ends at %.4f ns against a latency cap of %.4f ns, and no edit of the round delays it" $id $value $limit]
      }
    }

    # Spread cap
    set entries [dict create]
    dict for {id value} $measured { dict set entries $id [lindex [dict get $latencies $id] 0] }
    if {[dict size $measured] < 2} { return $result }
    set entry_spread [expr {[tcl::mathfunc::max {*}[dict values $entries]] - [tcl::mathfunc::min {*}[dict values $entries]]}]
    set limit [expr {max($spread_max, $entry_spread)}]
    set estimate $measured
    set spread [expr {[tcl::mathfunc::max {*}[dict values $estimate]] - [tcl::mathfunc::min {*}[dict values $estimate]]}]
    set measured_spread $spread
    while {$spread > $limit + $tolerance} {
      set best ""
      set best_spread $spread
      dict for {id option} $applied {
        if {[dict exists $result $id] || ![dict exists $estimate $id]} continue
        set trial [dict replace $estimate $id [dict get $entries $id]]
        set trial_spread [expr {[tcl::mathfunc::max {*}[dict values $trial]] - [tcl::mathfunc::min {*}[dict values $trial]]}]
        if {$trial_spread < $best_spread - $tolerance} {
          set best $id
          set best_spread $trial_spread
        }
      }
      if {$best eq ""} {
        log [format "the nodes' insertion delays spread %.4f ns against a spread cap of %.4f ns, and no edit of the round widens it" \
          $spread $limit]
        break
      }
      dict set result $best [format "it breaks the spread cap: the nodes' insertion delays spread %.4f ns against %.4f ns%s" \
        $measured_spread $limit [expr {$limit > $spread_max ? ", their spread on entry above spread_max [format %.4f $spread_max] ns" : ""}]]
      dict set estimate $best [dict get $entries $best]
      set spread $best_spread
    }
    return $result
  }

  # Another option of the node whose menu entry lies within the tolerance of
  # the chosen one, at the node and at every node that either disturbs, so
  # that the engine's check of the round still holds
  proc replacement_option {node chosen options tried} {
    variable setup
    set best {}
    set best_distance 1e9
    foreach option $options {
      if {[dict get $option node] ne $node || [dict get $option command] in $tried} continue
      set fits 1
      foreach name {shift_slow shift_fast} {
        set reference [dict get $chosen $name]
        set tolerance [expr {max([dict get $setup realized_delay_tolerance], [dict get $setup realized_delay_fraction] * abs($reference))}]
        if {abs([dict get $option $name] - $reference) > $tolerance} { set fits 0 }
      }
      set others [lsort -unique [concat [dict keys [dict get $option disturbed]] [dict keys [dict get $chosen disturbed]]]]
      foreach other $others {
        lassign [expr {[dict exists $option disturbed $other] ? [dict get $option disturbed $other] : {0.0 0.0}}] slow fast
        lassign [expr {[dict exists $chosen disturbed $other] ? [dict get $chosen disturbed $other] : {0.0 0.0}}] chosen_slow chosen_fast
        if {abs($slow - $chosen_slow) > [dict get $setup realized_delay_tolerance]
            || abs($fast - $chosen_fast) > [dict get $setup realized_delay_tolerance]} { set fits 0 }
      }
      if {!$fits || [fanout_excess [dict get $option command] [dict get $setup fanout_max]] ne ""} continue
      set distance [expr {abs([dict get $option shift_slow] - [dict get $chosen shift_slow])}]
      if {$distance < $best_distance} {
        set best $option
        set best_distance $distance
      }
    }
    return $best
  }

  # Re-time the clock pins that a round's edits drive, after its
  # legalization, and undo or replace every edit whose delay or typical slew
  # left its menu entry. An edit that breaks a cap on the measured arrivals is
  # undone without a replacement. An edit that fails because another one
  # disturbs it gets a second look once that one is undone. Each node gets at
  # most one replacement, and the round ends with a timing of the block that
  # it leaves.
  proc realize_round {tag round result edits prefix} {
    variable setup
    variable work
    variable trials
    set nodes [dict get $result nodes]
    set options [dict get $result options]
    set applied [dict get $edits applied]
    set undo [dict get $edits undo]
    set order [dict get $edits order]
    if {![info exists trials] || ![dict exists $trials arrivals base,slow] || ![dict exists $trials arrivals base,fast]} {
      fail "$tag: the realization check finds no trial timing of the round"
    }
    set before [dict create slow {} fast {} typical {}]
    foreach corner {slow fast} {
      dict for {pin arrival} [dict get $trials arrivals base,$corner] {
        dict set before $corner $pin [list {} {*}$arrival]
      }
    }

    set lines {}
    set records {}
    set originals [dict create]
    set tried [dict create]
    dict for {node option} $applied { dict lappend tried $node [dict get $option command] }
    set checking [dict keys $applied]
    set pass 0
    while {1} {
      incr pass
      set odb [file join $work $tag.realized$pass.odb]
      set after [timed realize {
        write_db $odb
        clock_timing $tag.realized$pass $odb
      }]
      set timing $after

      # Judge the edits of this pass
      set failing {}
      set figures [dict create]
      foreach node $checking {
        if {![dict exists $applied $node]} continue
        set option [dict get $applied $node]
        set verdict [realization_verdict $node $option $applied $nodes $before $after [lindex [dict get $undo $node] 2]]
        dict set figures $node $verdict
        set text [format "%s %s: %s %s, shift %s and %s ns against %.4f and %.4f ns, typical slew %.4f ns" \
          $tag $node [dict get $option id] [dict get $option edit] [number [dict get $verdict slow]] \
          [number [dict get $verdict fast]] [dict get $verdict expected_slow] [dict get $verdict expected_fast] \
          [dict get $verdict slew]]
        if {[dict exists $edits displaced $node]} {
          lassign [dict get $edits displaced $node] cell distance
          append text [format ", %s legalized %.1f um away" $cell $distance]
        }
        if {[llength [dict get $verdict broken]] > 0} {
          lappend failing $node
          log "$text; outside its menu entry: [join [dict get $verdict broken] {; }]"
        } else {
          log "$text; realized"
        }
      }

      # Check the caps on the measured arrivals of every node
      set measured [measured_latencies $nodes [dict get $result latencies] [dict get $before slow] [dict get $after slow]]
      set capped [cap_breaks [dict get $result latencies] [dict get $result caps] $measured $applied]
      dict for {node text} $capped {
        if {$node ni $failing} { lappend failing $node }
        log "$tag $node: [dict get $applied $node id] [dict get $applied $node edit]; $text"
      }
      if {[llength $failing] == 0} break

      # Undo first the failing edits that disturb other failing nodes, since
      # those may realize their entries once the cause is gone
      set causes {}
      foreach node $failing {
        foreach other $failing {
          if {$other ne $node && [dict exists [dict get $applied $node] disturbed $other]} {
            lappend causes $node
            break
          }
        }
      }
      set waiting {}
      if {[llength $causes] > 0 && $pass < 3} {
        set waiting [lmap node $failing { expr {$node in $causes || [dict exists $capped $node] ? [continue] : $node} }]
        set failing [lmap node $failing { expr {$node in $causes || [dict exists $capped $node] ? $node : [continue]} }]
      }

      # Undo in reverse order, with every later edit of the round whose nets
      # the undone one shares, so that each undo meets the state it recorded
      set undone [dict create]
      foreach node $failing {
        set broken [expr {[dict exists $figures $node] ? [dict get $figures $node broken] : {}}]
        if {[dict exists $capped $node]} { lappend broken [dict get $capped $node] }
        dict set undone $node [join $broken {; }]
      }
      set undone [undo_closure $order $undone $applied $undo]
      set reversed [lreverse $order]
      lappend lines "" "# realization check of round $round, pass $pass"
      foreach node $reversed {
        if {![dict exists $undone $node]} continue
        set option [dict get $applied $node]
        dict set originals $node $option
        lassign [dict get $undo $node] snapshot created nets
        set text [undo_text $snapshot $created $nets "[dict get $option id] at $node"]
        if {[catch {apply_text $text {}} message]} {
          fail "undoing [dict get $option id] at $node failed: $message"
        }
        lappend lines $text
        dict unset applied $node
        lappend records [dict create round $round node $node option [dict get $option id] edit [dict get $option edit] \
          action undone reason [dict get $undone $node]]
        log "$tag: [dict get $option id] at $node is undone, a realization shortfall: [dict get $undone $node]"
      }
      lappend lines {*}[finish_edits]

      # Replace each failing node once from its menu
      set replaced {}
      set new_cells {}
      foreach node $failing {
        if {$pass > 2 || [llength [dict get $tried $node]] > 1 || [dict exists $capped $node]} continue
        set chosen [dict get $originals $node]
        set option [replacement_option $node $chosen $options [dict get $tried $node]]
        if {$option eq ""} continue
        set command [dict get $option command]
        dict lappend tried $node $command
        if {[catch {edit_text $command ${prefix}${node}_r} edit]} {
          log "$tag: replacement [dict get $option id] at $node has no edit text: $edit"
          continue
        }
        lassign $edit text cells nets
        set snapshot [edit_snapshot $command $nets]
        if {[catch {apply_text $text $command} message]} {
          log "$tag: replacement [dict get $option id] at $node fails and is left out: $message"
          catch {apply_text [undo_text $snapshot $cells $nets "[dict get $option id] at $node"] {}}
          continue
        }
        if {[lindex $command 0] in {resize remove}} {
          append text \n[estimate_line]
        }
        if {[lindex $command 0] eq "resize"} { lappend cells [lindex $command 1] }
        lappend lines "# replace [dict get $chosen id] at $node" $text
        lappend new_cells {*}$cells
        dict set applied $node $option
        dict set undo $node [list $snapshot $cells $nets]
        set order [concat [lsearch -all -inline -not -exact $order $node] [list $node]]
        lappend replaced $node
        for {set index [expr {[llength $records] - 1}]} {$index >= 0} {incr index -1} {
          if {[dict get [lindex $records $index] node] eq $node} {
            lset records $index [dict merge [lindex $records $index] [dict create action replaced replacement [dict get $option id]]]
            break
          }
        }
        log "$tag: [dict get $chosen id] at $node is replaced by [dict get $option id] [dict get $option edit]"
      }
      if {[llength $new_cells] > 0} {
        set origins [cell_origins $new_cells]
        set placement [timed legalize {legalize $new_cells}]
        lappend lines "# legal places" $placement
        dict set edits displaced [dict merge [dict get $edits displaced] [cell_displacements $origins $replaced $undo]]
      }
      if {[llength $replaced] > 0} {
        lappend lines {*}[finish_edits]
      }
      set checking [concat [lmap node $waiting { expr {[dict exists $applied $node] ? $node : [continue]} }] $replaced]
    }
    dict set edits applied $applied
    dict set edits undo $undo
    dict set edits order $order
    dict set edits change $lines
    dict set edits realization $records
    dict set edits clock_timing $timing
    return $edits
  }

  # Places of cells before legalization
  proc cell_origins {names} {
    set block [ord::get_db_block]
    set origins [dict create]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} { dict set origins $name [$inst getLocation] }
    }
    return $origins
  }

  # Farthest legalization move of the cells of each node, in um
  proc cell_displacements {origins nodes undo} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set result [dict create]
    foreach node $nodes {
      foreach name [lindex [dict get $undo $node] 1] {
        if {![dict exists $origins $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [dict get $origins $name] x y
        lassign [$inst getLocation] legal_x legal_y
        set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / $units}]
        if {![dict exists $result $node] || $distance > [lindex [dict get $result $node] 1]} {
          dict set result $node [list $name $distance]
        }
      }
    }
    return $result
  }
}
