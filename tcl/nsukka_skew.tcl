# nsukka-skew OpenROAD package

package provide nsukka_skew 1.0

namespace eval nsukka_skew {
  variable home [file dirname [file normalize [info script]]]
  variable setup {}
  variable masters {}
  variable work {}
  variable log_channel {}
  variable runtimes {}
  variable spent {}
  variable edited {}

  namespace export schedule trim
}

foreach part {setup tree export menu edit realize report trim} {
  source [file join $nsukka_skew::home nsukka_skew_$part.tcl]
}

namespace eval nsukka_skew {

  proc fail {message} {
    variable log_channel
    if {$log_channel ne ""} {
      catch {
        puts $log_channel "[clock format [clock seconds] -format %H:%M:%S] error: $message"
        flush $log_channel
      }
    }
    return -code error -errorcode NSUKKA_SKEW "nsukka_skew: $message"
  }

  proc log {message} {
    variable log_channel
    puts "nsukka_skew: $message"
    if {$log_channel ne ""} {
      puts $log_channel "[clock format [clock seconds] -format %H:%M:%S] $message"
      flush $log_channel
    }
  }

  proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
  }

  proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }

  # Time one part of a step
  proc timed {name script} {
    variable runtimes
    set start [clock milliseconds]
    set code [catch {uplevel 1 $script} result options]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {![dict exists $runtimes $name]} { dict set runtimes $name 0.0 }
    dict set runtimes $name [expr {[dict get $runtimes $name] + $seconds}]
    return -options $options $result
  }

  proc parse_arguments {command arguments known flags} {
    set result [dict create]
    foreach flag $flags { dict set result $flag 0 }
    while {[llength $arguments] > 0} {
      set key [lindex $arguments 0]
      set arguments [lrange $arguments 1 end]
      if {$key in $flags} {
        dict set result $key 1
      } elseif {$key in $known} {
        if {[llength $arguments] == 0} {
          fail "$command: $key needs a value"
        }
        dict set result $key [lindex $arguments 0]
        set arguments [lrange $arguments 1 end]
      } else {
        fail "$command: unknown argument $key"
      }
    }
    return $result
  }

  # Open the output folder and the log, and check the session
  proc start_step {step out setup_file} {
    variable setup
    variable work
    variable log_channel
    variable runtimes
    variable masters
    variable moves
    variable final_sessions
    variable caps
    variable limits
    set runtimes [dict create]
    set masters [dict create]
    set moves {}
    set caps {}
    set limits [dict create]
    unset -nocomplain final_sessions
    if {[ord::get_db_block] eq "NULL"} {
      fail "$step: no design is loaded"
    }
    file mkdir $out
    set work [file join [file normalize $out] work]
    file mkdir $work
    if {$log_channel ne ""} { catch {close $log_channel} }
    set log_channel [open [file join $out nsukka_skew.log] w]
    log "$step step on [[ord::get_db_block] getName], setup $setup_file"
    set setup [read_setup $setup_file]
    if {[get_lib_cells -quiet */[lindex [dict get $setup buffer_cells] 0]] eq ""} {
      fail "$step: the session holds no Liberty for [lindex [dict get $setup buffer_cells] 0]"
    }
  }

  proc finish_step {out} {
    variable runtimes
    variable log_channel
    variable work

    # Keep the input copy for replays and drop the other databases
    foreach file [glob -nocomplain -directory $work *.odb] {
      if {[file tail $file] ne "input.odb"} { file delete $file }
    }
    dict for {name seconds} $runtimes {
      log [format "run time %-10s %8.1f s" $name $seconds]
    }
    close $log_channel
    set log_channel {}
  }

  proc parasitics_estimated {} {
    variable setup
    set rc [list estimate [dict get $setup rc_script]]
    return [dict create slow $rc fast $rc typical $rc]
  }

  # Shortest clock period of the first mode, from a session that reads only its clocks
  proc first_mode_period {odb} {
    variable setup
    set mode [lindex [dict keys [dict get $setup modes]] 0]
    set name clocks.$mode
    set request [session_request $name $odb $mode slow clocks_only 1]
    run_sessions [list [dict create name $name request $request]]
    set periods {}
    foreach clock [dict get [read_session [dict get $request output] $mode slow] clocks] {
      set period [lindex $clock 1]
      if {[string is double -strict $period] && $period > 0} { lappend periods $period }
    }
    if {[llength $periods] == 0} {
      fail "mode $mode defines no clock"
    }
    return [tcl::mathfunc::min {*}$periods]
  }

  # Largest shift and slack window of the step
  proc step_limits {step odb} {
    variable setup
    variable limits
    if {$step eq "trim"} {
      set shift [dict get $setup trim_max_shift]
      set guard 0.0
      log [format "largest shift %.4f ns (trim_max_shift)" $shift]
    } else {
      set period [timed export {first_mode_period $odb}]
      dict set limits period $period
      set shift [expr {0.105 * $period}]
      set guard [dict get $setup setup_guard]
      log [format "shortest clock period %.4f ns, largest shift %.4f ns (0.105 P)" $period $shift]
    }
    dict set limits shift $shift
    if {[dict get $setup window] eq ""} {
      dict set setup window [expr {1.05 * $shift + $guard}]
      log [format "slack window %.4f ns (1.05 times the largest shift plus %.4f ns of guard band)" \
        [dict get $setup window] $guard]
    } else {
      log [format "slack window %.4f ns (setup)" [dict get $setup window]]
    }
  }

  # Keep the caps of the schedule step in the block, where the trim step finds them
  proc store_caps {} {
    variable caps
    set block [ord::get_db_block]
    set lines [list "# insertion-delay caps for the trim step"]
    foreach {key name} {latency_max nsukka_skew_latency_max spread_max nsukka_skew_spread_max} {
      set value [format %.4f [dict get $caps $key]]
      set property [odb::dbDoubleProperty_find $block $name]
      if {$property eq "NULL"} {
        odb::dbDoubleProperty_create $block $name $value
      } else {
        $property setValue $value
      }
      lappend lines "if \{\[odb::dbDoubleProperty_find \[ord::get_db_block\] $name\] eq \"NULL\"\} \{ odb::dbDoubleProperty_create \[ord::get_db_block\] $name $value \} else \{ \[odb::dbDoubleProperty_find \[ord::get_db_block\] $name\] setValue $value \}"
    }
    log [format "caps kept in the block for the trim step: latency_max %.4f ns, spread_max %.4f ns" \
      [dict get $caps latency_max] [dict get $caps spread_max]]
    return $lines
  }

  # Connect the supply pins of new cells, and bring the parasitic estimate up
  # to date. After replace_cell or an odb connect, an active estimator rejects
  # insert_buffer and remove_buffers (EST-0104) until it runs again.
  proc finish_edits {} {
    variable estimate_stale
    set lines {}
    if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
      global_connect
      lappend lines global_connect
    }
    if {[est::have_estimated_parasitics]} {
      estimate_parasitics -placement
      set estimate_stale 0
    }
    lappend lines [estimate_line]
    return $lines
  }

  proc estimate_line {} {
    return "if \{\[est::have_estimated_parasitics\]\} \{ estimate_parasitics -placement \}"
  }

  # Run the engine and read its schedule
  proc run_engine {graph menu schedule engine_log args} {
    variable setup
    file delete -force $schedule
    set code [catch {exec [dict get $setup engine] --graph $graph --menu $menu --out $schedule --log $engine_log \
      --threads [dict get $setup jobs] {*}$args 2>@1} message options]
    if {$code} {
      set status [lindex [dict get $options -errorcode] 2]
      if {$status eq "1"} {
        fail "engine rejected its input: [string trim $message]"
      }
      fail "engine failed (exit $status): [string trim $message]"
    }
    if {![file exists $schedule]} {
      fail "engine wrote no schedule"
    }
    set result [read_schedule $schedule]

    # Add the engine's phases to the step's run times
    variable runtimes
    dict for {key value} [dict get $result summary] {
      if {![string match seconds_* $key]} continue
      set name engine_[string range $key 8 end]
      if {![dict exists $runtimes $name]} { dict set runtimes $name 0.0 }
      dict set runtimes $name [expr {[dict get $runtimes $name] + $value}]
    }
    return $result
  }

  proc read_schedule {file} {
    set result [dict create summary {} targets {} choices {} pins {} reasons {} certificates {} members {} promote {}]
    set lines [split [read_file $file] \n]
    set header [split [lindex $lines 0] \t]
    if {[lrange $header 0 2] ne [list format nsukka-skew-schedule 1]} {
      fail "schedule $file: unknown header [lindex $lines 0]"
    }
    set counts {summary 3 target 5 choice 6 pin 6 reason 5 certificate 5 member 6 promote 2}
    foreach line [lrange $lines 1 end] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set fields [split $line \t]
      set type [lindex $fields 0]
      if {![dict exists $counts $type]} {
        fail "schedule $file: unknown record $type"
      }
      if {[llength $fields] != [dict get $counts $type]} {
        fail "schedule $file: record $type has [llength $fields] fields"
      }
      switch $type {
        summary { dict set result summary [lindex $fields 1] [lindex $fields 2] }
        target { dict set result targets [lindex $fields 1] [lrange $fields 2 end] }
        choice { dict set result choices [lindex $fields 1] [lrange $fields 2 end] }
        pin { dict lappend result pins [lrange $fields 1 end] }
        reason { dict lappend result reasons [lrange $fields 1 end] }
        certificate { dict set result certificates [lindex $fields 1] [lrange $fields 2 end] }
        member { dict lappend result members [lrange $fields 1 end] }
        promote { dict lappend result promote [lindex $fields 1] }
      }
    }
    if {[dict exists $result summary status] && [dict get $result summary status] ne "ok"} {
      fail "engine status [dict get $result summary status]"
    }
    return $result
  }

  # Export, menu and engine for one round; returns what the round needs.
  # A solve of the same database again, after a promotion, passes the last
  # result as reuse and keeps its timing sessions. A caller that solves again
  # when the engine asks to promote a new register sets repeat, and the
  # engine then leaves out the reasons that would be discarded.
  proc solve_round {step tag odb parasitics promoted moved previous {reuse {}} {repeat 0}} {
    variable setup
    variable nodes
    variable work
    variable terms

    build_nodes {}
    if {$reuse ne ""} {
      set sessions [dict get $reuse sessions]
      log "$tag: the database is unchanged, so the last solve's timing sessions are kept"
    } else {
      set sessions [timed export {export_timing $tag $odb $parasitics}]
    }
    set paths {}
    dict for {key session} $sessions { lappend paths {*}[dict get $session paths] }

    # Sinks of R that the previous round moved leave R now
    if {$previous ne ""} {
      set moved [lsort -unique [concat $moved [reference_moves $previous [dict create sessions $sessions]]]]
    }

    # Split registers near the scheduled nodes into groups and time them too
    set gates_before [dict create]
    dict for {id node} $nodes {
      if {[dict get $node kind] eq "gate"} { dict set gates_before $id [dict get $node launch] }
    }
    build_nodes [group_candidates $paths [dict get $setup window] $promoted $moved]
    set again {}
    dict for {id node} $nodes {
      if {[dict get $node kind] eq "group"} {
        lappend again $id
      } elseif {[dict get $node kind] eq "gate" && [dict get $gates_before $id] ne [dict get $node launch]} {
        lappend again $id
      }
    }
    if {[llength $again] > 0} {
      set paths [lsearch -all -inline -not -regexp $paths "^\\S+ \\S+ (from|to):([join $again |]) "]
      lappend paths {*}[timed export {export_nodes $tag.nodes $odb $parasitics $again}]
    }
    set counts [dict create sram 0 gate 0 group 0]
    dict for {id node} $nodes { dict incr counts [dict get $node kind] }
    log "$tag: [dict get $counts sram] sram, [dict get $counts gate] gate and [dict get $counts group] group nodes"

    set timing [build_terms $paths $step]
    set terms [dict get $timing terms]
    log [format "%s: WNS %.4f ns, TNS %.4f ns, %d failing setup endpoints, %d failing hold endpoints, %d terms" \
      $tag [dict get $timing wns] [dict get $timing tns] [dict get $timing failing] [dict get $timing hold_failing] [llength $terms]]
    set latencies [node_latencies $sessions]

    set candidates [menu_candidates $step]
    set options [timed menu {measure_menu $tag.menu $odb $candidates}]
    set bounds [node_bounds $options $step $sessions]
    set options [port_disturbances $options]
    set caps [write_graph [file join $work $tag.graph.tsv] $step $timing $latencies $bounds]
    set options [write_menu [file join $work $tag.menu.tsv] $options $step]
    log "$tag: [llength $options] menu options"

    set stop {}
    if {$repeat} {
      write_file [file join $work $tag.promoted.txt] [join $promoted \n]\n
      set stop [list --stop-on-promotion [file join $work $tag.promoted.txt]]
    }
    set schedule [timed engine {run_engine [file join $work $tag.graph.tsv] [file join $work $tag.menu.tsv] \
      [file join $work $tag.schedule.tsv] [file join $work $tag.engine.log] {*}$stop}]
    return [dict create sessions $sessions timing $timing latencies $latencies options $options \
      schedule $schedule caps $caps nodes $nodes terms $terms moved $moved]
  }

  # Solve a round again at zero shift, for a step that applied none of its choices
  # The reasons of the chosen schedule describe a block that the step did not leave, so schedule.tsv
  # is replaced. The chosen schedule stays in the work folder.
  proc unedited_schedule {tag graph out} {
    variable work
    log "$tag: no edit applied; solving again without edits for the reasons of the block as it is left"
    set schedule [timed engine {run_engine $graph [file join $work $tag.menu.tsv] \
      [file join $work $tag.unedited.schedule.tsv] [file join $work $tag.unedited.engine.log] --no-edits}]
    file copy -force [file join $work $tag.unedited.schedule.tsv] [file join $out schedule.tsv]
    return $schedule
  }

  # Node bounds as a graph file gives them
  proc graph_bounds {file} {
    set bounds [dict create]
    foreach line [split [read_file $file] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "node"} {
        dict set bounds [lindex $fields 1] [lrange $fields 6 9]
      }
    }
    return $bounds
  }

  proc log_promotion {tag points} {
    variable sinks
    log "$tag: the engine promotes [join $points {, }] ([llength $points] registers); solving again"
    set clocked [dict create]
    dict for {pin sink} $sinks { dict set clocked [dict get $sink inst] 1 }
    foreach point $points {
      if {![dict exists $clocked $point]} { log "$tag: $point has no clock pin on the tree and stays in R" }
    }
  }

  proc copy_round_files {tag out} {
    variable work
    foreach name {graph menu schedule} {
      file copy -force [file join $work $tag.$name.tsv] [file join $out $name.tsv]
    }
  }

  # Apply the chosen options of a round in the live session
  proc apply_choices {result prefix} {
    variable setup
    set options [dict create]
    foreach option [dict get $result options] { dict set options [dict get $option id] $option }
    set texts {}
    set created {}
    set touched {}
    set applied [dict create]
    set failed [dict create]
    set undo [dict create]
    set order {}
    set ordered {}
    dict for {node choice} [dict get [dict get $result schedule] choices] {
      lassign $choice option_id shift_slow shift_fast command
      if {![dict exists $options $option_id]} {
        fail "schedule chooses $option_id, which the menu does not hold"
      }
      if {[dict get $options $option_id command] ne $command} {
        fail "schedule changes the command of $option_id"
      }
      lappend ordered [list [edit_rank $command] $node $choice]
    }
    foreach entry [lsort -integer -index 0 $ordered] {
      lassign $entry - node choice
      lassign $choice option_id shift_slow shift_fast command

      # Leave out an edit that the earlier edits of the round have pushed past the fanout limit
      set excess [fanout_excess $command [dict get $setup fanout_max]]
      if {$excess ne ""} {
        log "edit $option_id at $node is left out, a realization shortfall: $excess after the earlier edits of the round"
        dict set failed $node [list $option_id "realization shortfall, $excess after the earlier edits of the round"]
        continue
      }
      set code [catch {edit_text $command $prefix${node}_} edit]
      if {!$code} {
        lassign $edit text new_cells nets
        set snapshot [edit_snapshot $command $nets]
        set code [catch {apply_text $text $command} message]
      } else {
        set message $edit
      }
      if {$code} {
        log "edit $option_id at $node fails and is left out: $message"
        dict set failed $node [list $option_id $message]
        continue
      }
      if {[lindex $command 0] in {resize remove}} {
        append text \n[estimate_line]
      }
      lappend texts $text
      lappend created {*}$new_cells
      lappend touched {*}$nets
      if {[lindex $command 0] eq "resize"} {
        lappend created [lindex $command 1]
        lappend new_cells [lindex $command 1]
      }
      dict set applied $node [dict get $options $option_id]
      dict set undo $node [list $snapshot $new_cells $nets]
      lappend order $node
    }
    set placement {}
    set displaced {}
    if {[llength $created] > 0} {
      set origins [cell_origins $created]
      set placement [timed legalize {legalize $created}]
      set displaced [cell_displacements $origins $order $undo]
    }
    return [dict create texts $texts placement $placement created $created touched [lsort -unique $touched] \
      applied $applied failed $failed undo $undo order $order displaced $displaced]
  }

  proc change_header {step} {
    set lines [list "# nsukka-skew $step change list"]
    lappend lines "# Replay in an openroad session that holds the input database and its Liberty."
    return $lines
  }

  # Schedule step
  proc schedule {args} {
    variable setup
    variable work
    variable sinks
    variable ports
    variable nodes
    set arguments [parse_arguments nsukka_skew::schedule $args {-setup -out -rounds} {-no_edits}]
    foreach key {-setup -out} {
      if {![dict exists $arguments $key]} {
        fail "nsukka_skew::schedule: $key is required"
      }
    }
    set out [dict get $arguments -out]
    set rounds [expr {[dict exists $arguments -rounds] ? [dict get $arguments -rounds] : 3}]
    if {![string is integer -strict $rounds] || $rounds < 1} {
      fail "nsukka_skew::schedule: -rounds must be a positive integer"
    }
    set no_edits [dict get $arguments -no_edits]
    set total_start [clock milliseconds]

    start_step schedule $out [dict get $arguments -setup]
    set parasitics [parasitics_estimated]

    set odb [file join $work input.odb]
    timed export { write_db $odb }
    if {[timed walk { walk_clock_tree }] == 0} {
      fail "no clock reaches a register from an input port"
    }
    log "clock ports [join $ports {, }], [dict size $sinks] sinks"
    step_limits schedule $odb

    set change [change_header schedule]
    set promoted {}
    set moved {}
    set history {}
    set round 1
    set measured 0
    set resolved 0
    set reuse {}
    set first {}
    set last {}
    while {$round <= $rounds} {
      set tag r$round
      if {$round > 1 && $reuse eq ""} {
        set odb [file join $work $tag.odb]
        timed export { write_db $odb }
        timed walk { walk_clock_tree }
      }
      set previous [expr {[llength $history] > 0 && $measured < $round ? [lindex $history end] : ""}]
      set measured $round
      set repeat [expr {$resolved < $round}]
      if {[catch {solve_round schedule $tag $odb $parasitics $promoted $moved $previous $reuse $repeat} result options]} {
        if {$round == 1} {
          return -options $options $result
        }
        log "round $round stops: $result"
        break
      }
      if {$first eq ""} { set first $result }
      set moved [dict get $result moved]

      # Promoted registers leave R and the round is solved again, once a
      # round. The engine names at once every register that it foresees.
      set promote [dict get [dict get $result schedule] promote]
      set fresh [lmap point $promote { expr {$point in $promoted ? [continue] : $point} }]
      set reuse {}
      if {[llength $fresh] > 0 && $resolved < $round} {
        log_promotion $tag $fresh
        lappend promoted {*}$fresh
        set resolved $round
        set reuse $result
        continue
      }
      if {[llength $fresh] > 0 && $round < $rounds} {
        log "$tag: the engine asks again to promote [join $fresh {, }], which leave R in the next round"
        lappend promoted {*}$fresh
      } elseif {[llength $fresh] > 0} {
        log "$tag: the engine asks again to promote [join $fresh {, }], which stay in R after the last round"
      }
      copy_round_files $tag $out
      set last $result

      set choices [dict get [dict get $result schedule] choices]
      if {$no_edits} {
        log "$tag: [dict size $choices] edits chosen, none applied (-no_edits)"
        if {[dict size $choices] > 0} {
          dict set result schedule [unedited_schedule $tag [file join $work $tag.graph.tsv] $out]
          set last $result
        }
        lappend history [dict merge $result [dict create round $round applied {} failed {} touched {}]]
        break
      }
      if {[dict size $choices] == 0} {
        log "$tag: the engine chooses no edit"
        lappend history [dict merge $result [dict create round $round applied {} failed {} touched {}]]
        break
      }
      set edits [timed edit {apply_choices $result nss_s${round}_}]
      lappend change "" "# round $round" {*}[dict get $edits texts]
      if {[dict get $edits placement] ne ""} {
        lappend change "# legal places" [dict get $edits placement]
      }
      lappend change {*}[timed edit finish_edits]

      # Re-time the edited clock pins, and undo or replace what missed its menu entry
      if {[dict size [dict get $edits applied]] > 0} {
        set edits [realize_round $tag $round $result $edits nss_s${round}_]
        lappend change {*}[dict get $edits change]
      }
      log "$tag: [dict size [dict get $edits applied]] edits applied, [dict size [dict get $edits failed]] left out"
      lappend history [dict merge $result $edits [dict create round $round]]
      incr round
    }

    # Time the final database and measure every sink
    set final {}
    # Any round that kept an edit leaves a changed block, even when a later
    # round chose none.
    set edited 0
    foreach entry $history {
      if {[dict size [dict get $entry applied]] > 0} { set edited 1 }
    }
    if {!$no_edits && $edited} {
      set odb [file join $work final.odb]
      timed export { write_db $odb }
      timed walk { walk_clock_tree }
      build_nodes {}
      set final [timed measure {export_timing final $odb $parasitics}]
      variable final_sessions $final
      set paths {}
      dict for {key session} $final { lappend paths {*}[dict get $session paths] }
      set final_timing [build_terms $paths schedule]
      set moved [concat $moved [reference_moves [lindex $history end] [dict create sessions $final]]]
      log [format "final: WNS %.4f ns, TNS %.4f ns, %d failing setup endpoints, %d failing hold endpoints" \
        [dict get $final_timing wns] [dict get $final_timing tns] [dict get $final_timing failing] [dict get $final_timing hold_failing]]
    } else {
      set final [dict get $first sessions]
      set final_timing [dict get $first timing]
    }

    # Leave the estimator in step for the repair that follows
    if {!$no_edits && [est::have_estimated_parasitics]} {
      estimate_parasitics -placement
    }

    lappend change "" {*}[store_caps]
    write_file [file join $out change.tcl] [join $change \n]\n
    timed report {
      log_port_registers $final
      write_arrivals [file join $out arrivals.csv] $history $first $final
      set cap_lines [cap_report schedule [dict get $first sessions] $final]
      write_reasons [file join $out reasons.rpt] schedule $history $last [dict get $first timing] $final_timing $moved \
        $cap_lines
    }
    variable runtimes
    dict set runtimes total [expr {([clock milliseconds] - $total_start) / 1000.0}]
    finish_step $out
    return
  }
}
