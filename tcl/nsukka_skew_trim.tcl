# nsukka-skew trim step

source [file join [file dirname [info script]] nsukka_skew_reasons.tcl]

namespace eval nsukka_skew {

  # Extract a routed database at both RC corners
  proc extract_both {name odb} {
    variable setup
    variable work
    variable home
    set spef [file join $work $name]
    set scales [dict create]
    foreach corner {slow fast} {
      set role [expr {[dict exists $setup corners $corner rc] ? [dict get $setup corners $corner rc] : ($corner eq "slow" ? "max" : "min")}]
      dict set scales $corner [dict get $setup rc_scale $role]
    }
    set script [file join $work $name.tcl]
    write_file $script [join [list \
      "read_db [list $odb]" \
      "define_process_corner -ext_model_index 0 X" \
      "extract_parasitics -ext_model_file [list [dict get $setup rc_rules]]" \
      "write_spef [list $spef.raw]"] \n]\n
    if {[catch {exec [dict get $setup openroad] -no_init -no_splash -exit $script > $spef.log 2>@1} message]} {
      fail "extraction of $odb failed: [log_tail $spef.log]"
    }
    set text [read_file $spef.raw]
    set result [dict create]
    dict for {corner scale} [dict merge $scales {typical 1}] {
      write_file $spef.$corner [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
      dict set result $corner $spef.$corner
    }
    file delete $spef.raw
    return $result
  }

  proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
  }

  # Trim step
  proc trim {args} {
    variable setup
    variable work
    variable sinks
    variable ports
    variable home
    set arguments [parse_arguments nsukka_skew::trim $args {-setup -out} {-no_edits}]
    foreach key {-setup -out} {
      if {![dict exists $arguments $key]} {
        fail "nsukka_skew::trim: $key is required"
      }
    }
    set out [dict get $arguments -out]
    set no_edits [dict get $arguments -no_edits]
    set total_start [clock milliseconds]

    start_step trim $out [dict get $arguments -setup]
    if {![is_routed]} {
      fail "trim: the database holds no routed wire"
    }
    if {![file exists [dict get $setup rc_rules]]} {
      fail "trim: extraction rules [dict get $setup rc_rules] cannot be read"
    }
    set odb [file join $work input.odb]
    timed export { write_db $odb }
    if {[timed walk { walk_clock_tree }] == 0} {
      fail "no clock reaches a register from an input port"
    }
    log "clock ports [join $ports {, }], [dict size $sinks] sinks"
    step_limits trim $odb

    # Parasitics from the setup or from a fresh extraction
    set given [dict create]
    foreach corner {slow fast} {
      if {[dict exists $setup corners $corner spef]} {
        dict set given $corner [dict get $setup corners $corner spef]
      }
    }
    if {[dict size $given] < 2} {
      log "no SPEF for both corners in the setup; extracting"
      set given [timed extract {extract_both input $odb}]
    }
    set parasitics [dict create slow [list spef [dict get $given slow]] fast [list spef [dict get $given fast]] \
      typical [list estimate [dict get $setup rc_script]]]

    set promoted {}
    set solves 0
    while {1} {
      set result [solve_round trim t1 $odb $parasitics $promoted {} {} {} [expr {$solves < 2}]]
      incr solves
      set promote [dict get [dict get $result schedule] promote]
      set fresh [lmap point $promote { expr {$point in $promoted ? [continue] : $point} }]
      if {[llength $fresh] == 0 || $solves >= 3} break
      log_promotion t1 $fresh
      lappend promoted {*}$fresh
    }
    copy_round_files t1 $out
    set before [dict get $result timing]

    set change [change_header trim]
    set choices [dict get [dict get $result schedule] choices]
    set history [list [dict merge $result [dict create round 1 applied {} failed {} touched {}]]]

    # Write the edits for the ECO session
    set options [dict create]
    foreach option [dict get $result options] { dict set options [dict get $option id] $option }
    set texts {}
    set cells {}
    set nets {}
    set applied [dict create]
    if {$no_edits} {
      log "t1: [dict size $choices] edits chosen, none applied (-no_edits)"
      set choices {}
    } elseif {[dict size $choices] == 0} {
      log "t1: the engine chooses no edit"
    }
    set ordered {}
    set commands {}
    dict for {node choice} $choices {
      lappend ordered [list [edit_rank [lindex $choice 3]] $node $choice]
    }
    foreach entry [lsort -integer -index 0 $ordered] {
      lassign $entry - node choice
      lassign $choice option_id shift_slow shift_fast command
      lappend commands $command
      if {![dict exists $options $option_id]} {
        fail "schedule chooses $option_id, which the menu does not hold"
      }
      lassign [edit_text $command nss_t_${node}_] text created touched
      if {[lindex $command 0] in {resize remove}} {
        append text \n[estimate_line]
      }
      lappend texts $text
      lappend cells {*}$created
      if {[lindex $command 0] eq "resize"} { lappend cells [lindex $command 1] }
      lappend nets {*}$touched
      dict set applied $node [dict get $options $option_id]
    }
    set edits [file join $work trim.edits.tcl]
    write_file $edits [join $texts \n]\n

    # Leave a block without edits as it was
    if {[llength $texts] == 0} {
      set cause [expr {$no_edits ? "the step ran with -no_edits" : "the engine's rounding chose no edit"}]
      log_no_route $out $cause
      lappend change "" "# No edit was applied ($cause); nothing was routed and the block is left as it was."
      return [finish_trim $out $change $history $result $before $before 0 $total_start $cause]
    }

    # Route the edited copy
    # The ECO route rewires only the changed nets and the few that its repair
    # iterations rip up next to them, so a copy routed without edits would
    # rewire nothing and measure no noise. The band of the keep rule is the
    # setup's, or zero.
    set band [dict create wns 0.0 tns 0.0 measured 1 source none]
    set given_band [dict get $setup trim_band]
    if {$given_band ne ""} {
      set band [dict create wns [dict get $given_band wns] tns [dict get $given_band tns] measured 1 source setup]
      log [format "trim: the setup gives the band (WNS %.4f ns, TNS %.4f ns)" [dict get $band wns] [dict get $band tns]]
    } else {
      log "trim: the setup gives no band, so the keep rule takes a band of zero"
    }
    set sessions [dict create eco [eco_request $odb $edits $cells [lsort -unique $nets] eco [dict get $setup jobs]]]
    set failures [timed route {run_eco_sessions $sessions}]
    set routes [dict create]
    if {[dict get $failures eco] eq ""} {
      dict set routes eco [route_record eco [dict get $sessions eco output]]
    }
    write_routes [file join $out routes.tsv] $routes

    # A failed ECO session (edits that cannot be legalized, a router stop)
    # rolls the trim back instead of stopping the step: the input database
    # is never written, so the routed block stands as it was.
    set eco_failure [dict get $failures eco]
    if {$eco_failure ne ""} {
      log "trim: the ECO session failed, rolling back: $eco_failure"
      lappend change "" "# The ECO session failed and the trim was rolled back: [lindex [split $eco_failure \n] 0]"
      write_file [file join $out change.rejected.tcl] [join [concat [change_header trim] $texts] \n]\n
      return [finish_trim $out $change $history $result $before $before 0 $total_start "the ECO session failed"]
    }

    # Time the input at the slow corner for hold, and the routed copy
    set bounds [graph_bounds [file join $work t1.graph.tsv]]
    set measured [timed measure {measure_copies [concat [list before $odb $given] [route_copies $routes]]}]
    set holds_before [fixable_holds [concat [dict get $measured before paths] [result_paths $result]] $bounds]

    # Keep the edited copy only if the keep rule prefers it to the input
    set violations [dict get $routes eco violations]
    log "trim: detailed routing leaves $violations violations"
    set trimmed [dict get $sessions eco output]
    set after_sessions [dict get $measured eco sessions]
    set after [dict get $measured eco timing]
    set holds_after [fixable_holds [dict get $measured eco paths] $bounds]
    log [format "trim: setup WNS %.4f -> %.4f ns, TNS %.4f -> %.4f ns, hold failures %d -> %d,\
      fixable hold failures %d -> %d (slow %d -> %d, fast %d -> %d)" \
      [dict get $before wns] [dict get $after wns] [dict get $before tns] [dict get $after tns] \
      [dict get $before hold_failing] [dict get $after hold_failing] [hold_total $holds_before] [hold_total $holds_after] \
      [dict get $holds_before slow] [dict get $holds_after slow] [dict get $holds_before fast] [dict get $holds_after fast]]
    set input [dict create holds $holds_before]
    set capped [cap_breaks [dict get $result latencies] [dict get $result caps] \
      [session_latencies [dict get $result nodes] $after_sessions] $applied]
    set copy [dict create holds $holds_after slew_over [dict get $measured eco slew_over] caps $capped]
    if {[dict exists $measured before slew_over]} {
      dict set input slew_over [dict get $measured before slew_over]
      log "trim: clock pins past the slew limit at the typical corner [dict get $input slew_over] -> [dict get $copy slew_over]"
    } else {
      log "trim: the setup gives no typical parasitics of the input, so clock slew is not compared"
    }
    lassign [keep_rule [dict merge $before $input] [dict merge $after $copy] $band [dict get $routes eco]] kept verdict
    log "trim: keep rule: $verdict"
    set finish [read_file [dict get $sessions eco placement]]
    set diodes [string trimright [read_file [dict get $sessions eco output].diodes.tcl] \n]
    if {$diodes ne ""} {
      append finish "\n# antenna diodes of the rerouted nets\n$diodes"
    }
    if {$kept} {
      lappend change "" {*}$texts "# legal places" [string trimright $finish \n]
      set spef [dict get $sessions eco spef]
      file copy -force $trimmed [file join $out trim.odb]
      file copy -force $spef.slow [file join $out slow.spef]
      file copy -force $spef.fast [file join $out fast.spef]
      variable final_sessions $after_sessions
      lset history 0 [dict merge [lindex $history 0] [dict create applied $applied]]
      log "trim: kept, [dict size $applied] edits in trim.odb"
      set explained [explain_trimmed $edits [dict get $sessions eco placement] $commands $cells [lsort -unique $nets] \
        $trimmed $spef $promoted $result $applied $out]
      return [finish_trim $out $change $history $result $before $after 1 $total_start \
        "the trim step chose its one round on the delays before its route, and the menu of the routed block offers these at nodes that the round left alone" \
        $after_sessions $explained]
    }
    lappend change "" "# The keep rule rolled the trim back: $verdict"
    write_file [file join $out change.rejected.tcl] [join [concat [change_header trim] $texts [list [string trimright $finish \n]]] \n]\n
    log "trim: rolled back, the edits are kept in change.rejected.tcl"
    return [finish_trim $out $change $history $result $before $before 0 $total_start "the keep rule rolled the trim back: $verdict"]
  }

  # Solve the trimmed block again at zero shift for its reasons
  # The trim schedule's predicted shifts describe a block that the routes
  # changed, so the reasons of a kept trim come from a fresh export and menu
  # of trim.odb. The tree walk and the menu read the live session, so it
  # takes the same edits and places for the solve and gives them back after
  # it; the wires of nets that an edit removed stay gone. A failed solve
  # leaves the trim schedule's reasons, and the report says so.
  proc explain_trimmed {edits placement commands cells nets trimmed spef promoted result applied out} {
    variable work
    variable final_sessions
    variable spent
    variable edited
    set spent [spent_shifts [dict get $result sessions] $final_sessions]
    set edited [dict create]
    foreach node [dict keys $applied] {
      foreach pin [dict get $result nodes $node pins] { dict set edited $pin $node }
    }
    log "t2: [dict size $applied] nodes edited by the trim ([dict size $edited] clock pins) are offered no further edit"
    set snapshot [dict create nets {} insts {} pins {}]
    foreach command $commands {
      set part [edit_snapshot $command $nets]
      foreach key {nets insts pins} {
        dict set snapshot $key [dict merge [dict get $snapshot $key] [dict get $part $key]]
      }
    }
    set code [catch {
      uplevel #0 [list source $edits]
      uplevel #0 [list source $placement]
      timed walk { walk_clock_tree }
      set trimmed_parasitics [dict create slow [list spef $spef.slow] fast [list spef $spef.fast] \
        typical [list spef $spef.typical]]
      set explained [solve_round trim t2 $trimmed $trimmed_parasitics $promoted {} $result]
      copy_round_files t2 $out
      dict set explained schedule [unedited_schedule t2 [file join $work t2.graph.tsv] $out]
      dict set explained unedited 1
    } message]
    set spent {}
    set edited {}
    uplevel #0 [undo_text $snapshot $cells $nets "trim edits after the reasons"]
    timed walk { walk_clock_tree }
    if {$code} {
      log "t2: the trimmed block could not be solved again ($message); the reasons quote the trim schedule"
      return [dict create failed $message]
    }
    return $explained
  }

  # Least and most slow-corner shift that the routed trim gave each clock pin
  proc spent_shifts {before after} {
    set result [dict create]
    dict for {key session} $after {
      lassign [split $key ,] mode corner
      if {$corner ne "slow" || ![dict exists $before $key]} continue
      set old [dict get $before $key arrivals]
      dict for {pin arrival} [dict get $session arrivals] {
        if {![dict exists $old $pin]} continue
        set shift [expr {[lindex $arrival 1] - [lindex [dict get $old $pin] 1]}]
        if {[dict exists $result $pin]} {
          lassign [dict get $result $pin] least most
          set shift [list [expr {min($least, $shift)}] [expr {max($most, $shift)}]]
        } else {
          set shift [list $shift $shift]
        }
        dict set result $pin $shift
      }
    }
    set used 0
    dict for {pin range} $result {
      if {abs([lindex $range 0]) > 0.01 || abs([lindex $range 1]) > 0.01} { incr used }
    }
    log "t2: $used clock pins moved by more than 0.01 ns in the trim, and their nodes keep what is left of trim_max_shift"
    return $result
  }

  # Write the reports of the block that the step leaves and close the step
  # Without an applied edit the engine explains the round again at zero shift,
  # because the chosen schedule describes a block that the step did not leave.
  proc finish_trim {out change history result before final_timing kept started cause {final_sessions {}} {explained {}}} {
    variable work
    variable runtimes
    write_file [file join $out change.tcl] [join $change \n]\n
    set final [expr {$kept ? $final_sessions : [dict get $result sessions]}]
    if {!$kept && [dict size [dict get [dict get $result schedule] choices]] > 0} {
      dict set result schedule [unedited_schedule t1 [file join $work t1.graph.tsv] $out]
      lset history 0 [dict merge [lindex $history 0] [dict create schedule [dict get $result schedule]]]
    }
    set reasoned $result
    set tag t1
    if {$explained ne "" && ![dict exists $explained failed]} {
      set reasoned $explained
      set tag t2
    }
    timed report {
      log_port_registers $final
      write_arrivals [file join $out arrivals.csv] $history $result $final
      set cap_lines [cap_report trim [dict get $result sessions] $final]
      write_reasons [file join $out reasons.rpt] trim $history $reasoned $before $final_timing {} $cap_lines
      log_reasons $tag [dict get $reasoned schedule]
      if {$cause ne ""} {
        note_withheld [file join $out reasons.rpt] [dict get $reasoned schedule] $cause
      }
      if {$explained ne "" && [dict exists $explained failed]} {
        set channel [open [file join $out reasons.rpt] a]
        puts $channel "\nThe trimmed block could not be solved again, so the reasons above quote the trim schedule's\npredicted shifts: [dict get $explained failed]"
        close $channel
      }
    }
    dict set runtimes total [expr {([clock milliseconds] - $started) / 1000.0}]
    finish_step $out
    return $kept
  }

  # Request of one ECO session
  proc eco_request {odb edits cells nets name threads} {
    variable setup
    variable work
    variable home
    set scales [dict create]
    foreach corner {slow fast} {
      set role [expr {[dict exists $setup corners $corner rc] ? [dict get $setup corners $corner rc] : ($corner eq "slow" ? "max" : "min")}]
      dict set scales $corner [dict get $setup rc_scale $role]
    }
    return [dict create package $home liberty [dict get $setup corners slow liberty] odb $odb edits $edits \
      cells $cells nets $nets placement [file join $work $name.placement.tcl] output [file join $work $name.odb] \
      spef [file join $work $name.spef] scales $scales rules [dict get $setup rc_rules] \
      rc_script [dict get $setup rc_script] routing_layers [dict get $setup routing_layers] \
      routing_adjustment [dict get $setup routing_adjustment] droute_iterations [route_iterations] threads $threads]
  }

  # Run ECO sessions side by side and wait for all of them
  # Returns the error of each session, empty for one that finished.
  proc run_eco_sessions {sessions} {
    variable setup
    variable work
    variable home
    set running {}
    dict for {name request} $sessions {
      set base [file join $work $name]
      write_file $base.request $request
      file delete -force $base.rc [dict get $request output]
      exec sh -c {NSUKKA_SKEW_REQUEST="$1" "$2" -no_init -no_splash -exit -threads "$3" "$4" >"$5" 2>&1; echo $? >"$6"} \
        sh $base.request [dict get $setup openroad] [dict get $request threads] [file join $home nsukka_skew_eco.tcl] \
        $base.log $base.rc &
      lappend running $name
    }
    set results [dict create]
    while {[llength $running] > 0} {
      after 1000
      set still {}
      foreach name $running {
        set base [file join $work $name]
        if {![file exists $base.rc] || [file size $base.rc] == 0} {
          lappend still $name
          continue
        }
        set code [string trim [read_file $base.rc]]
        set request [dict get $sessions $name]
        if {$code ne "0" || ![file exists [dict get $request output]] || ![file exists [dict get $request output].route]} {
          dict set results $name "$name session failed (exit $code): [log_tail $base.log]"
        } else {
          dict set results $name ""
        }
      }
      set running $still
    }
    return $results
  }

  # Last iteration of the ECO route's detailed router
  # On a routed block iterations 0 to 2 rip up only nets without wires. The
  # repair iterations after them rip up other nets only where a marker lies,
  # and a copy that still holds a marker after the last one is rolled back.
  proc route_iterations {} {
    return 8
  }

  # Figures of an ECO route, in the order of routes.tsv
  variable route_figures {dirty rewired nets violations iterations seconds antennas_before antennas_routed \
    antenna_nets diodes antennas_after default_rule}

  # Route counts of one finished ECO session
  proc route_record {name output} {
    variable route_figures
    set record [read_file $output.route]
    foreach figure $route_figures {
      if {![dict exists $record $figure] || ![string is integer -strict [dict get $record $figure]]} {
        fail "ECO session $name: $output.route gives no whole number for $figure"
      }
    }
    log [format "trim: ECO route with edits: %d dirty nets, %d of %d nets rewired, %d violations,\
      detailed route %d s within %d iterations, antenna nets %d -> %d, %d rerouted nets over a rule, %d diodes,\
      %d antenna nets left, %d rerouted under the default rule" \
      {*}[lmap figure {dirty rewired nets violations seconds iterations antennas_before antennas_routed antenna_nets \
        diodes antennas_after default_rule} { dict get $record $figure }]]
    return $record
  }

  # Log and record a trim that routes nothing
  # The antenna count is the router's checker on the block as it is left.
  proc log_no_route {out cause} {
    variable route_figures
    set antennas [check_antennas]
    log "trim: ECO route: none, since $cause; 0 nets rewired, no detailed route, $antennas antenna nets"
    set row [lmap figure $route_figures {
      switch -glob -- $figure {
        nets { llength [lmap net [[ord::get_db_block] getNets] { expr {[$net getWire] eq "NULL" ? [continue] : $net} }] }
        antennas_* { set antennas }
        default { expr 0 }
      }
    }]
    write_file [file join $out routes.tsv] [join [concat route $route_figures] \t]\n[join [concat none $row] \t]\n
  }

  # routes.tsv: one row for each ECO route
  proc write_routes {file routes} {
    variable route_figures
    set lines [list [join [concat route $route_figures] \t]]
    dict for {name record} $routes {
      lappend lines [join [concat edits [lmap figure $route_figures { dict get $record $figure }]] \t]
    }
    write_file $file [join $lines \n]\n
  }

  proc route_copies {routes} {
    variable work
    set copies {}
    dict for {name record} $routes {
      set spef [file join $work $name.spef]
      lappend copies $name [file join $work $name.odb] [dict create slow $spef.slow fast $spef.fast typical $spef.typical]
    }
    return $copies
  }

  proc result_paths {result} {
    set paths {}
    dict for {key session} [dict get $result sessions] { lappend paths {*}[dict get $session paths] }
    return $paths
  }

  # Time each copy in every mode, with hold at the slow corner too
  # The input copy needs only its slow-corner hold, since the round timed
  # the rest. Returns the sessions, all paths and the terms of each copy.
  proc measure_copies {copies} {
    variable setup
    variable nodes
    set ids [lsort [dict keys $nodes]]
    set jobs {}
    set first [lindex [dict keys [dict get $setup modes]] 0]
    foreach {tag odb spefs} $copies {
      set pins [sink_pins_file $tag]

      # Time the first mode at the typical corner for the clock slew
      if {[dict exists $spefs typical]} {
        set name $tag.$first.typical
        lappend jobs [dict create name $name tag $tag mode $first corner typical \
          request [session_request $name $odb $first typical parasitics [list spef [dict get $spefs typical]] \
            pins $pins checks {}]]
      }
      foreach mode [dict keys [dict get $setup modes]] {
        foreach {corner checks} {slow {max min} fast min} {
          if {$tag eq "before" && $corner eq "fast"} continue
          set name $tag.$mode.$corner
          set arguments [list parasitics [list spef [dict get $spefs $corner]]]
          if {$tag eq "before"} {
            lappend arguments checks min
          } else {
            lappend arguments pins $pins nodes [nodes_request $ids] checks $checks port_registers [expr {$corner eq "slow"}]
          }
          lappend jobs [dict create name $name tag $tag mode $mode corner $corner \
            request [session_request $name $odb $mode $corner {*}$arguments]]
        }
      }
    }
    run_sessions $jobs
    set result [dict create]
    set paths [dict create]
    foreach job $jobs {
      set tag [dict get $job tag]
      set session [read_session [dict get [dict get $job request] output] [dict get $job mode] [dict get $job corner]]
      if {[dict get $job corner] eq "typical"} {
        dict set result $tag slew_over [slew_over [dict get $session arrivals]]
        continue
      }
      dict set result $tag sessions [dict get $job mode],[dict get $job corner] $session
      dict lappend paths $tag {*}[dict get $session paths]
    }
    dict for {tag list} $paths {
      dict set result $tag paths $list
      if {$tag ne "before"} {
        dict set result $tag timing [build_terms $list trim]
      }
    }
    return $result
  }

  # Failing hold endpoints at each corner whose worst path the trim can change
  # A path between two points of one node, or between nodes that the menu
  # cannot move, changes only by routing noise, so it is not counted.
  proc fixable_holds {paths bounds} {
    set worst [dict create]
    foreach record $paths {
      lassign $record mode corner query role start start_point end end_point slack
      if {$query ne "all" || [check_kind $role] ne "hold"} continue
      set key [list $mode $corner $end]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start_point $end_point]
      }
    }
    set counts [dict create slow 0 fast 0 total 0.0]
    dict for {key value} $worst {
      lassign $value slack start_point end_point
      set launch [node_of $start_point]
      set capture [node_of $end_point]
      if {$slack >= 0 || $launch eq $capture} continue
      foreach node [list $launch $capture] {
        if {$node eq "R" || ![dict exists $bounds $node]} continue
        lassign [dict get $bounds $node] low high
        if {$low < 0 || $high > 0} {
          dict incr counts [lindex $key 1]
          dict set counts total [expr {[dict get $counts total] + $slack}]
          break
        }
      }
    }
    return $counts
  }

  # Clock pins past the slew limit
  proc slew_over {arrivals} {
    variable setup
    set count 0
    dict for {pin arrival} $arrivals {
      if {[lindex $arrival 3] > [dict get $setup slew_max]} { incr count }
    }
    return $count
  }

  proc hold_total {counts} {
    return [expr {[dict get $counts slow] + [dict get $counts fast]}]
  }

  # Keep rule
  # A copy whose route leaves a marker or more antenna nets than the input,
  # a fanout past the limit, an edit that breaks a cap on the routed arrivals
  # or more clock pins past the slew limit is rolled back at once. Then fewer
  # fixable hold failures at the two corners wins. With as many, their total
  # slack decides where it moves by more than the setup's tolerance, so two
  # new misses never pass for the two that the trim fixed. Then a setup WNS
  # or else a TNS that differs by more than the band decides, and a copy that
  # is better by none of these stays out.
  proc keep_rule {before after band route} {
    variable setup
    if {[dict get $route violations] > 0} {
      return [list 0 "detailed routing leaves [dict get $route violations] violations"]
    }
    if {[dict get $route antennas_after] > [dict get $route antennas_before]} {
      return [list 0 "antenna nets [dict get $route antennas_before] -> [dict get $route antennas_after] after the repair of the rerouted nets"]
    }
    if {[dict get $route fanout] > [dict get $setup fanout_max]} {
      return [list 0 "net [dict get $route fanout_net] drives [dict get $route fanout] loads"]
    }
    if {[dict exists $after caps] && [dict size [dict get $after caps]] > 0} {
      dict for {node text} [dict get $after caps] break
      return [list 0 "the edit at $node on the routed copy: $text"]
    }
    if {[dict exists $before slew_over] && [dict get $after slew_over] > [dict get $before slew_over]} {
      return [list 0 [format "%d clock pins past %.3f ns of typical slew against %d" [dict get $after slew_over] \
        [dict get $setup slew_max] [dict get $before slew_over]]]
    }
    set hold_before [hold_total [dict get $before holds]]
    set hold_after [hold_total [dict get $after holds]]
    if {$hold_after != $hold_before} {
      return [list [expr {$hold_after < $hold_before}] "fixable hold failures $hold_before -> $hold_after"]
    }
    set total_before [dict get $before holds total]
    set total_after [dict get $after holds total]
    set hold_text [format "fixable hold failures %d -> %d, their total slack %.4f -> %.4f ns" \
      $hold_before $hold_after $total_before $total_after]
    if {abs($total_after - $total_before) > [dict get $setup tolerance]} {
      return [list [expr {$total_after > $total_before}] \
        [format "%s against a tolerance of %.4f ns" $hold_text [dict get $setup tolerance]]]
    }
    foreach {figure name} {wns WNS tns TNS} {
      set change [expr {[dict get $after $figure] - [dict get $before $figure]}]
      set text [format "%s, setup %s %.4f -> %.4f ns against a band of %.4f ns" \
        $hold_text $name [dict get $before $figure] [dict get $after $figure] [dict get $band $figure]]
      if {![dict get $band measured]} {
        append text " (not measured)"
      } elseif {[dict get $band source] eq "setup"} {
        append text " (from the setup)"
      }
      if {abs($change) > [dict get $band $figure]} {
        return [list [expr {$change > 0}] $text]
      }
    }
    return [list 0 "$text; no figure is better beyond the band"]
  }
}
