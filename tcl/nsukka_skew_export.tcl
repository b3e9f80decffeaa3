# nsukka-skew timing export

namespace eval nsukka_skew {

  # Start timing sessions, a few at a time, and wait for all of them
  proc run_sessions {jobs} {
    variable setup
    variable home
    set limit [dict get $setup jobs]
    set script [file join $home nsukka_skew_session.tcl]
    set pending $jobs
    set running {}
    while {[llength $pending] > 0 || [llength $running] > 0} {
      while {[llength $running] < $limit && [llength $pending] > 0} {
        set job [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set request [dict get $job request]
        set base [file rootname [dict get $request output]]
        write_file $base.request $request
        file delete -force $base.rc [dict get $request output]
        exec sh -c {NSUKKA_SKEW_REQUEST="$1" "$2" -no_init -no_splash -exit -threads 1 "$3" >"$4" 2>&1; echo $? >"$5"} \
          sh $base.request [dict get $setup openroad] $script $base.log $base.rc &
        lappend running $base
      }
      after 100
      set still {}
      foreach base $running {
        if {[file exists $base.rc] && [file size $base.rc] > 0} {
          set code [string trim [read_file $base.rc]]
          if {$code ne "0" || ![file exists $base.tsv]} {
            fail "timing session [file tail $base] failed (exit $code): [log_tail $base.log]"
          }
        } else {
          lappend still $base
        }
      }
      set running $still
    }
  }

  proc log_tail {file} {
    if {![file exists $file]} { return "no log" }
    set lines [split [string trim [read_file $file]] \n]
    set errors [lsearch -all -inline -regexp $lines {ERROR|Error|error}]
    if {[llength $errors] > 0} { return [join [lrange $errors 0 2] " / "] }
    return [join [lrange $lines end-2 end] " / "]
  }

  proc session_request {name odb mode corner args} {
    variable setup
    variable work
    set corner_setup [dict get $setup corners $corner]
    set mode_setup [dict get $setup modes $mode]
    set request [dict create \
      output [file join $work $name.tsv] \
      odb $odb \
      liberty [dict get $corner_setup liberty] \
      sdc [dict get $mode_setup sdc] \
      variables [expr {[dict exists $mode_setup variables] ? [dict get $mode_setup variables] : {}}] \
      parasitics [list estimate [dict get $setup rc_script]] \
      derate [dict get $setup derate] \
      pins {} \
      nodes {} \
      checks {} \
      window [dict get $setup window] \
      endpoint_paths [dict get $setup endpoint_paths]]
    return [dict merge $request [dict create {*}$args]]
  }

  # Read one session's records
  proc read_session {file mode corner} {
    set result [dict create clocks {} arrivals {} paths {} missing {} port_registers {}]
    set complete 0
    foreach line [split [read_file $file] \n] {
      if {$line eq ""} continue
      set fields [split $line \t]
      switch [lindex $fields 0] {
        clock { dict lappend result clocks [lrange $fields 1 end] }
        arrival {
          lassign $fields - pin clock late early slew
          dict set result arrivals $pin [list $clock $late $early $slew]
        }
        path { dict lappend result paths [list $mode $corner {*}[lrange $fields 1 end]] }
        missing { dict lappend result missing [lindex $fields 1] }
        port_register { dict lappend result port_registers [lindex $fields 1] }
        end { set complete 1 }
        default { fail "timing session output $file: unknown record [lindex $fields 0]" }
      }
    }
    if {!$complete} {
      fail "timing session output $file ends early"
    }
    return $result
  }

  proc sink_pins_file {name} {
    variable sinks
    variable work
    set lines {}
    foreach pin [lsort [dict keys $sinks]] {
      lappend lines $pin\t[dict get $sinks $pin parity]
    }
    set file [file join $work $name.pins]
    write_file $file [join $lines \n]\n
    return $file
  }

  proc nodes_request {ids} {
    variable nodes
    set result {}
    foreach id $ids {
      lappend result $id [dict get $nodes $id launch] [dict get $nodes $id capture]
    }
    return $result
  }

  # Time the database in every mode at both corners. Paths kept for nodes
  # belong to the last timing, so they are dropped here.
  proc export_timing {tag odb parasitics} {
    variable setup
    variable nodes
    variable node_paths
    set node_paths [dict create]
    set pins [sink_pins_file $tag]
    set jobs {}
    set ids [lsort [dict keys $nodes]]
    foreach mode [dict keys [dict get $setup modes]] {
      foreach {corner checks} {slow max fast min} {
        set name $tag.$mode.$corner
        lappend jobs [dict create name $name mode $mode corner $corner request [session_request $name $odb $mode $corner \
          pins $pins nodes [nodes_request $ids] checks $checks \
          parasitics [dict get $parasitics $corner] port_registers [expr {$corner eq "slow"}]]]
      }
    }
    run_sessions $jobs
    set sessions [dict create]
    foreach job $jobs {
      set request [dict get $job request]
      set mode [dict get $job mode]
      set corner [dict get $job corner]
      set session [read_session [dict get $request output] $mode $corner]
      if {[llength [dict get $session clocks]] == 0} {
        fail "mode $mode defines no clock at the $corner corner"
      }
      dict set sessions $mode,$corner $session
    }
    return $sessions
  }

  # Paths from and to nodes that were not in the first sessions. A node whose
  # launch and capture points were timed since the last full timing takes
  # those paths under its new ID, since a solve after a promotion renumbers
  # the groups of an unchanged database.
  proc export_nodes {tag odb parasitics ids} {
    variable setup
    variable nodes
    variable node_paths
    if {![info exists node_paths]} { set node_paths [dict create] }
    set paths {}
    set fresh {}
    foreach id $ids {
      set key [list [lsort [dict get $nodes $id launch]] [lsort [dict get $nodes $id capture]]]
      if {[dict exists $node_paths $key]} {
        foreach record [dict get $node_paths $key] {
          lset record 2 [string map [list @ $id] [lindex $record 2]]
          lappend paths $record
        }
      } else {
        lappend fresh $id
      }
    }
    if {[llength $fresh] < [llength $ids]} {
      log "$tag: [expr {[llength $ids] - [llength $fresh]}] of [llength $ids] nodes keep their paths, [llength $fresh] are timed"
    }
    if {[llength $fresh] == 0} { return $paths }

    # Split the nodes into shares of at least ten, one share for every four
    # jobs. Each node's paths are searched on their own, and the shares are
    # read back in node order, so the records do not depend on the count.
    set shares [expr {max(1, min([dict get $setup jobs] / 4, [llength $fresh] / 10))}]
    set size [expr {([llength $fresh] + $shares - 1) / $shares}]
    set jobs {}
    foreach mode [dict keys [dict get $setup modes]] {
      foreach {corner checks} {slow max fast min} {
        for {set first 0} {$first < [llength $fresh]} {incr first $size} {
          set name $tag.$mode.$corner
          if {$shares > 1} { append name .[expr {$first / $size + 1}] }
          lappend jobs [dict create name $name mode $mode corner $corner request [session_request $name $odb $mode $corner \
            nodes [nodes_request [lrange $fresh $first [expr {$first + $size - 1}]]] checks $checks \
            parasitics [dict get $parasitics $corner] endpoints 0]]
        }
      }
    }
    run_sessions $jobs
    set timed [dict create]
    foreach id $fresh { dict set timed $id {} }
    foreach job $jobs {
      set session [read_session [dict get [dict get $job request] output] [dict get $job mode] [dict get $job corner]]
      foreach record [dict get $session paths] {
        lappend paths $record
        lassign [split [lindex $record 2] :] direction id
        if {[dict exists $timed $id]} {
          dict lappend timed $id [lreplace $record 2 2 $direction:@]
        }
      }
    }

    # Keep the new paths for the next solve of this timing
    dict for {id records} $timed {
      set key [list [lsort [dict get $nodes $id launch]] [lsort [dict get $nodes $id capture]]]
      dict set node_paths $key $records
    }
    return $paths
  }

  proc check_kind {role} {
    if {[string match *setup* $role] || [string match *recovery* $role]} { return setup }
    if {[string match *hold* $role] || [string match *removal* $role]} { return hold }
    return {}
  }

  # Hold slack less the trim step's guard
  # A passing hold term is written with trim_hold_guard taken off, down to
  # zero, so the engine keeps that much hold slack for the error of the ECO
  # route and of the menu's disturbances. A failing term keeps its slack.
  proc guarded {step check slack} {
    variable setup
    if {$step ne "trim" || [check_kind $check] ne "hold" || $slack <= 0} {
      return $slack
    }
    return [expr {max(0.0, $slack - [dict get $setup trim_hold_guard])}]
  }

  # Merge session records into graph terms
  proc build_terms {paths step} {
    variable setup
    variable cells
    variable nodes
    set window [dict get $setup window]
    set worst [dict create]
    set candidates [dict create]

    # Hold padding restores this share of the setup slack that it costs. A
    # delay cell's fast delay is 0.46 of its slow delay, and the late derate
    # applies to the setup cost and the early one to the hold gain.
    set derate [dict get $setup derate]
    set padding [expr {(1.0 - $derate) * 0.46 / (1.0 + $derate)}]
    foreach record $paths {
      lassign $record mode corner query role start start_point end end_point slack
      set kind [check_kind $role]
      if {$kind eq "" || ($corner eq "slow") != ($kind eq "setup")} continue
      set check $kind
      if {[dict exists $cells $end_point] && [dict get $cells $end_point kind] eq "gate"} {
        set check gating_$kind
      }
      set launch [node_of $start_point]
      set key [list $mode $check $end $launch]
      if {$query eq "all"} {
        set pin_key [list $mode $check $end]
        if {![dict exists $worst $pin_key] || $slack < [dict get $worst $pin_key]} {
          dict set worst $pin_key $slack
        }
      }
      if {![dict exists $candidates $key] || $slack < [lindex [dict get $candidates $key] 0]} {
        dict set candidates $key [list $slack $start_point $end_point]
      }
    }

    set setup_worst [dict create]
    dict for {pin_key slack} $worst {
      lassign $pin_key mode check pin
      if {[string match *setup $check]} {
        dict set setup_worst $mode,$pin $slack
      }
    }

    set terms {}
    set folded [dict create]
    dict for {key value} $candidates {
      lassign $key mode check pin launch
      lassign $value slack start_point end_point
      set capture [node_of $end_point]
      set pin_key [list $mode $check $pin]
      set inside [expr {[dict exists $worst $pin_key] && [dict get $worst $pin_key] < $window}]
      if {!$inside} {
        if {$launch eq $capture} continue
        if {$launch eq "R" || $capture eq "R"} {
          set fold_key [list $mode folded_[string map {gating_ {}} $check] $launch $capture]
          if {![dict exists $folded $fold_key] || $slack < [lindex [dict get $folded $fold_key] 0]} {
            dict set folded $fold_key [list $slack $start_point $end_point]
          }
          continue
        }
      }
      set room 0.0
      if {$step eq "schedule" && [string match *hold $check] && [dict exists $setup_worst $mode,$pin]} {
        set spare [expr {[dict get $setup_worst $mode,$pin] - [dict get $setup setup_guard]}]
        set room [expr {min([dict get $setup hold_room_max], max(0.0, $padding * $spare))}]
      }
      lappend terms [list $check $mode $pin $launch $start_point $capture $end_point [guarded $step $check $slack] $room]
    }
    dict for {key value} $folded {
      lassign $key mode check launch capture
      lassign $value slack start_point end_point
      lappend terms [list $check $mode * $launch $start_point $capture $end_point [guarded $step $check $slack] 0.0]
    }

    set wns 0.0
    set tns 0.0
    set failing 0
    set hold_failing 0
    dict for {pin_key slack} $worst {
      lassign $pin_key mode check pin
      if {[string match *setup $check]} {
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      } elseif {$slack < 0} {
        incr hold_failing
      }
    }
    return [dict create terms [lsort -index 2 [lsort -index 1 $terms]] worst $worst \
      wns $wns tns $tns failing $failing hold_failing $hold_failing]
  }

  # Latency of each node from the sessions, slow late and fast early
  proc node_latencies {sessions} {
    variable nodes
    variable sinks
    set result [dict create]
    set all_slow 0.0
    dict for {id node} $nodes {
      set slow 0.0
      set fast 0.0
      dict for {key session} $sessions {
        lassign [split $key ,] mode corner
        foreach pin [dict get $node sinks] {
          if {![dict exists $session arrivals $pin]} continue
          lassign [dict get $session arrivals $pin] clock late early
          if {$corner eq "slow"} {
            set slow [expr {max($slow, $late)}]
          } else {
            set fast [expr {max($fast, $early)}]
          }
        }
      }
      dict set result $id [list $slow $fast]
    }
    set reference_slow 0.0
    set reference_fast 0.0
    dict for {key session} $sessions {
      lassign [split $key ,] mode corner
      dict for {pin arrival} [dict get $session arrivals] {
        lassign $arrival clock late early
        if {$corner eq "slow"} {
          set all_slow [expr {max($all_slow, $late)}]
          if {[node_of [dict get $sinks $pin inst]] eq "R"} {
            set reference_slow [expr {max($reference_slow, $late)}]
          }
        } elseif {[node_of [dict get $sinks $pin inst]] eq "R"} {
          set reference_fast [expr {max($reference_fast, $early)}]
        }
      }
    }
    dict set result R [list $reference_slow $reference_fast]
    dict set result * [list $all_slow 0.0]
    return $result
  }

  # Write graph.tsv
  proc write_graph {file step timing latencies bounds} {
    variable setup
    variable nodes
    set derate [dict get $setup derate]
    set early [format %.4f [expr {1.0 - $derate}]]
    set late [format %.4f [expr {1.0 + $derate}]]
    set window [dict get $setup window]

    # Caps of the step, set by its first graph
    # Compare the latencies as printed, so the rounding of two of them never
    # puts their spread past the cap
    set highest [format %.4f [lindex [dict get $latencies *] 0]]
    set lowest_node 1e9
    set highest_node 0.0
    dict for {id node} $nodes {
      set slow [format %.4f [lindex [dict get $latencies $id] 0]]
      set lowest_node [expr {min($lowest_node, $slow)}]
      set highest_node [expr {max($highest_node, $slow)}]
    }
    set spread [expr {[dict size $nodes] > 0 ? $highest_node - $lowest_node : 0.0}]
    variable caps
    set guard [expr {$step eq "schedule" ? [dict get $setup cap_guard] : 0.0}]
    if {$caps eq ""} {
      set caps [first_caps $step $highest $spread]
      if {$guard > 0} {
        log [format "cap_guard %.4f ns: the engine works to latency_max %.4f ns and spread_max %.4f ns" $guard \
          [expr {[dict get $caps latency_max] - $guard}] [expr {max(0.0, [dict get $caps spread_max] - $guard)}]]
      }
    }

    # Keep the guard band under each cap at the schedule step
    # The engine holds a cap that the nodes already break at its entry value,
    # so a node above the cap may not get later and a spread above it may not grow.
    set latency_max [expr {[dict get $caps latency_max] - $guard}]
    set spread_max [expr {max(0.0, [dict get $caps spread_max] - $guard)}]
    if {[dict size $nodes] > 0 && $highest_node > $latency_max + 1e-9} {
      log [format "node insertion delays reach %.4f ns, above the latency cap of %.4f ns, so nodes above it may not get later" \
        $highest_node $latency_max]
    }
    if {$spread > $spread_max + 1e-9} {
      log [format "the nodes' insertion delays spread %.4f ns, above the spread cap of %.4f ns, which may not grow" \
        $spread $spread_max]
    }

    # Weigh hold above setup, with 2.5 times the setup pins of the window
    set hold_weight [dict get $setup hold_weight]
    if {$hold_weight eq ""} {
      set setup_pins [dict create]
      foreach term [dict get $timing terms] {
        lassign $term check mode pin
        if {$check in {setup gating_setup}} { dict set setup_pins $mode,$pin,$check 1 }
      }
      set hold_weight [expr {2.5 * max(1, [dict size $setup_pins])}]
    }

    set lines [list "format\tnsukka-skew-graph\t2"]
    foreach {name value} [list step $step setup_capture_derate $early setup_launch_derate $late \
        hold_launch_derate $early hold_capture_derate $late wns [format %.4f [dict get $timing wns]] \
        latency_max [format %.4f $latency_max] spread_max [format %.4f $spread_max] window [format %.4f $window] \
        setup_guard [format %.4f [expr {$step eq "schedule" ? [dict get $setup setup_guard] : 0.0}]] \
        shift_cost [format %.4f [dict get $setup shift_cost]] edit_cost [format %.4f [dict get $setup edit_cost]] \
        hold_weight [format %.4f $hold_weight] \
        hold_guard [format %.4f [expr {$step eq "trim" ? [dict get $setup trim_hold_guard] : 0.0}]] \
        slew_max [format %.4f [dict get $setup slew_max]]] {
      lappend lines param\t$name\t$value
    }
    lassign [dict get $latencies R] slow fast
    lappend lines [join [list node R ref R [format %.4f $slow] [format %.4f $fast] 0.0000 0.0000 1.0000 1.0000 0 -] \t]
    foreach id [lsort -dictionary [dict keys $nodes]] {
      set node [dict get $nodes $id]
      lassign [dict get $latencies $id] slow fast
      lassign [dict get $bounds $id] low high ratio_low ratio_high
      if {[dict get $node dont_touch]} {
        set low 0.0
        set high 0.0
      }
      lappend lines [join [list node $id [dict get $node kind] [dict get $node name] [format %.4f $slow] \
        [format %.4f $fast] [format %.4f $low] [format %.4f $high] [format %.4f $ratio_low] \
        [format %.4f $ratio_high] [dict get $node dont_touch] [dict get $node signature]] \t]
    }
    set count 0
    set points [dict create]
    foreach term [dict get $timing terms] {
      lassign $term check mode pin launch start_point capture end_point slack room
      lappend lines [join [list term T[incr count] $check $mode $pin $launch $start_point $capture $end_point \
        [format %.4f $slack] [format %.4f $room]] \t]
      dict set points $start_point 1
      dict set points $end_point 1
    }

    # Name the top-level ports among the points
    set block [ord::get_db_block]
    foreach point [lsort [dict keys $points]] {
      if {[$block findBTerm $point] ne "NULL" && [$block findInst $point] eq "NULL"} {
        lappend lines port\t$point
      }
    }

    # Give every tree net the loads it can still take
    set fanout_max [dict get $setup fanout_max]
    dict for {net count} [load_counts] {
      lappend lines leaf\t$net\t[expr {max(0, $fanout_max - $count)}]
    }
    write_file $file [join $lines \n]\n
    return [dict create latency_max $latency_max spread_max $spread_max]
  }

  # Caps from the setup, else at the schedule step the current figures plus
  # the largest shift, and at the trim step those that the schedule step kept
  proc first_caps {step highest spread} {
    variable setup
    variable limits
    set block [ord::get_db_block]
    set caps [dict create]
    foreach {key current property} [list latency_max $highest nsukka_skew_latency_max spread_max $spread nsukka_skew_spread_max] {
      set value [dict get $setup $key]
      set source setup
      if {$value eq "" && $step eq "schedule"} {
        set value [expr {$current + [dict get $limits shift]}]
        set source "current [format %.4f $current] plus the largest shift"
      } elseif {$value eq ""} {
        set kept [odb::dbDoubleProperty_find $block $property]
        if {$kept ne "NULL"} {
          set value [$kept getValue]
          set source "kept by the schedule step"
        } else {
          set value $current
          set source "no cap kept by a schedule step, so the current figure"
        }
      }
      dict set caps $key $value
      log [format "%s %.4f ns (%s)" $key $value $source]
    }
    return $caps
  }
}
