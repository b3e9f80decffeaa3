# nsukka-skew arrival table and reason report

namespace eval nsukka_skew {
  variable moves {}

  # Sinks of R whose arrival moved between two timings
  proc reference_moves {before after} {
    variable setup
    variable moves
    variable sinks
    set tolerance [dict get $setup tolerance]
    set before_nodes [dict get $before nodes]
    set reference [dict create]
    dict for {id node} $before_nodes {
      foreach pin [dict get $node sinks] { dict set reference $pin $id }
    }
    set moved {}
    dict for {key session} [dict get $after sessions] {
      lassign [split $key ,] mode corner
      set field [expr {$corner eq "slow" ? 1 : 2}]
      set old [dict get [dict get $before sessions] $key arrivals]
      dict for {pin arrival} [dict get $session arrivals] {
        if {[dict exists $reference $pin] || ![dict exists $old $pin]} continue
        if {![dict exists $sinks $pin] || [dict get $sinks $pin kind] ne "register"} continue
        set delta [expr {[lindex $arrival $field] - [lindex [dict get $old $pin] $field]}]
        if {abs($delta) > $tolerance} {
          lappend moves [list $pin $mode $corner $delta]
          lappend moved [dict get $sinks $pin inst]
        }
      }
    }
    set moved [lsort -unique $moved]
    if {[llength $moved] > 0} {
      log "[llength $moved] registers of R moved beyond [format %.4f $tolerance] ns and leave R"
    }
    return $moved
  }

  proc mean_shift {pins before after field} {
    set deltas {}
    foreach pin $pins {
      if {![dict exists $before $pin] || ![dict exists $after $pin]} continue
      lappend deltas [expr {[lindex [dict get $after $pin] $field] - [lindex [dict get $before $pin] $field]}]
    }
    if {[llength $deltas] == 0} { return {} }
    return [expr {[tcl::mathop::+ {*}$deltas] / double([llength $deltas])}]
  }

  proc number {value} {
    if {$value eq ""} { return "" }
    return [format %.4f $value]
  }

  # arrivals.csv: every sram, gate and affected register
  proc write_arrivals {file history first final} {
    variable moves
    variable sinks
    set rows [dict create]
    set targets [dict create]
    set chosen [dict create]
    foreach round $history {
      set round_nodes [dict get $round nodes]
      set schedule [dict get $round schedule]
      dict for {id node} $round_nodes {
        set kind [dict get $node kind]
        set pins [expr {$kind eq "gate" ? [lrange [dict get $node sinks] 0 0] : [dict get $node sinks]}]
        foreach pin $pins {
          if {![dict exists $rows $pin]} { dict set rows $pin [list $kind $id] }
        }
        if {[dict exists $schedule targets $id]} {
          lassign [dict get $schedule targets $id] slow fast_low fast_high
          foreach pin [dict get $node sinks] {
            foreach {name value} [list slow $slow fast_low $fast_low fast_high $fast_high] {
              dict set targets $pin $name [expr {([dict exists $targets $pin $name] ? [dict get $targets $pin $name] : 0.0) + $value}]
            }
          }
        }
        if {[dict exists $round applied $id]} {
          set option [dict get $round applied $id]
          foreach pin [dict get $node sinks] {
            foreach name {shift_slow shift_fast} {
              dict set chosen $pin $name [expr {([dict exists $chosen $pin $name] ? [dict get $chosen $pin $name] : 0.0) + [dict get $option $name]}]
            }
          }
        }
      }
    }
    foreach move $moves {
      set pin [lindex $move 0]
      if {![dict exists $rows $pin]} { dict set rows $pin [list register R] }
    }

    # Every clock pin that a kept edit drives, with the typical slew of the last realization check
    set slews [dict create]
    foreach round $history {
      if {[dict exists $round clock_timing]} { set slews [dict get $round clock_timing typical] }
      if {![dict exists $round undo]} continue
      dict for {node option} [dict get $round applied] {
        foreach pin [driven_sinks [lindex [dict get $round undo $node] 2]] {
          if {[dict exists $rows $pin]} continue
          set kind [dict get $sinks $pin kind]
          dict set rows $pin [list [expr {$kind eq "gate_clock" ? "gate" : $kind}] R]
        }
      }
    }

    set lines [list "pin,instance,kind,node,mode,latency_before_slow,latency_before_fast,target_slow,target_fast_lo,target_fast_hi,chosen_slow,chosen_fast,realized_slow,realized_fast,realized_arrival_slow,realized_arrival_fast,realized_slew_typical"]
    set modes [lsort -unique [lmap key [dict keys [dict get $first sessions]] { lindex [split $key ,] 0 }]]
    foreach pin [lsort -dictionary [dict keys $rows]] {
      lassign [dict get $rows $pin] kind id
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      foreach mode $modes {
        set values {}
        foreach {corner field} {slow 1 fast 2} {
          set before [dict get $first sessions $mode,$corner arrivals]
          set after [dict get $final $mode,$corner arrivals]
          set latency [expr {[dict exists $before $pin] ? [lindex [dict get $before $pin] $field] : ""}]
          set realized [mean_shift [list $pin] $before $after $field]
          dict set values latency_$corner $latency
          dict set values realized_$corner $realized
          dict set values arrival_$corner [expr {[dict exists $after $pin] ? [lindex [dict get $after $pin] $field] : ""}]
        }
        set slew [expr {[dict exists $slews $pin] ? [lindex [dict get $slews $pin] 3] : ""}]
        set target {}
        foreach name {slow fast_low fast_high} {
          lappend target [expr {[dict exists $targets $pin $name] ? [number [dict get $targets $pin $name]] : "0.0000"}]
        }
        set picked {}
        foreach name {shift_slow shift_fast} {
          lappend picked [expr {[dict exists $chosen $pin $name] ? [number [dict get $chosen $pin $name]] : "0.0000"}]
        }
        lappend lines [join [list $pin $inst $kind $id $mode [number [dict get $values latency_slow]] \
          [number [dict get $values latency_fast]] {*}$target {*}$picked \
          [number [dict get $values realized_slow]] [number [dict get $values realized_fast]] \
          [number [dict get $values arrival_slow]] [number [dict get $values arrival_fast]] [number $slew]] ,]
      }
    }
    write_file $file [join $lines \n]\n
  }

  # Latency and spread of a timing, as the caps judge them
  # The latency is the latest slow-corner arrival at any sink in any mode. The
  # spread is that of the SRAM and gate nodes' insertion delays, each node's
  # the latest arrival among its sinks, as the graph takes them. Group nodes
  # exist only within a round, so they are left out.
  proc cap_figures {sessions} {
    variable nodes
    variable inst_node
    set kept [list $nodes $inst_node]
    build_nodes {}
    set tree_nodes $nodes
    lassign $kept nodes inst_node
    set latency ""
    dict for {key session} $sessions {
      if {[lindex [split $key ,] 1] ne "slow"} continue
      dict for {pin arrival} [dict get $session arrivals] {
        if {$latency eq "" || [lindex $arrival 1] > $latency} { set latency [lindex $arrival 1] }
      }
    }
    set values [dict values [session_latencies $tree_nodes $sessions]]
    set spread [expr {[llength $values] > 1 ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0.0}]
    return [dict create latency $latency spread $spread]
  }

  # Log the step's final latency and spread against its caps, and give the
  # lines of reasons.rpt
  # A figure is met within its cap, held when the step found the cap broken
  # and left it no worse, and broken otherwise.
  proc cap_report {step entry final} {
    variable caps
    variable setup
    set before [cap_figures $entry]
    set after [cap_figures $final]
    set lines [list "Clock latency against the caps (slow corner, every mode)"]
    set parts {}
    foreach {figure key name} {latency latency_max latency spread spread_max "spread of the SRAM and gate nodes"} {
      set value [dict get $after $figure]
      set entry_value [dict get $before $figure]
      if {$value eq "" || $entry_value eq ""} {
        lappend lines "  $figure not measured, no clock arrival in the timing"
        lappend parts "$name not measured"
        continue
      }
      set cap [dict get $caps $key]
      if {$value <= $cap + 1e-4} {
        set verdict met
      } elseif {$value <= $entry_value + 1e-4} {
        set verdict held
      } else {
        set verdict broken
      }
      lappend lines [format "  %s %.4f ns, %s %.4f ns, on entry %.4f ns: %s" $figure $value $key $cap $entry_value $verdict]
      lappend parts [format "%s %.4f ns against %s %.4f ns (%.4f ns on entry), %s" $name $value $key $cap $entry_value $verdict]
    }
    if {$step eq "schedule"} {
      lappend lines [format "  cap_guard %.4f ns, kept below each cap by the rounds" [dict get $setup cap_guard]]
    }
    log "caps: [join $parts {; }]"
    return $lines
  }

  # reasons.rpt: a reason for every endpoint still failing
  proc write_reasons {file step history last first_timing final_timing moved {cap_lines {}}} {
    variable moves
    variable setup
    set lines [list "nsukka-skew reasons" ""]
    set worst [dict get $final_timing worst]
    set failing {}
    dict for {pin_key slack} $worst {
      if {$slack < 0} { lappend failing [list {*}$pin_key $slack] }
    }
    set failing [lsort -real -index 3 $failing]
    lappend lines [format "Failing endpoints after the step: %d (setup WNS %.4f ns, TNS %.4f ns, %d setup and %d hold)" \
      [llength $failing] [dict get $final_timing wns] [dict get $final_timing tns] \
      [dict get $final_timing failing] [dict get $final_timing hold_failing]]
    lappend lines ""
    if {[llength $cap_lines] > 0} {
      lappend lines {*}$cap_lines ""
    }

    set schedule [expr {$last eq "" ? {} : [dict get $last schedule]}]
    set terms [expr {$last eq "" ? {} : [dict get $last terms]}]
    set reasons [dict create]
    if {$schedule ne ""} {
      foreach reason [dict get $schedule reasons] {
        lassign $reason mode pin kind certificate
        dict set reasons $mode,$pin [list $kind $certificate]
      }
    }
    set members [dict create]
    if {$schedule ne ""} {
      foreach member [dict get $schedule members] {
        dict lappend members [lindex $member 0] [lrange $member 1 end]
      }
    }
    set term_by_id [dict create]
    set count 0
    foreach term $terms { dict set term_by_id T[incr count] $term }
    set edited 0
    foreach round $history {
      if {[dict size [dict get $round applied]] > 0} { set edited 1 }
    }
    if {$last ne "" && [dict exists $last unedited]} {
      set edited explained
    }

    foreach entry $failing {
      lassign $entry mode check pin slack
      lappend lines [format "%s %s %s slack %.4f ns" $pin $mode $check $slack]
      if {[dict exists $reasons $mode,$pin]} {
        lassign [dict get $reasons $mode,$pin] kind certificate
        set detail ""
        set sum ""
        if {[dict exists $schedule certificates $certificate]} {
          lassign [dict get $schedule certificates $certificate] certificate_kind sum detail
        }
        lappend lines "  reason $kind, certificate $certificate, sum $sum ns $detail"
        if {[dict exists $members $certificate]} {
          foreach member [dict get $members $certificate] {
            lassign $member term_id multiplier member_slack ratio
            set text "    $term_id multiplier $multiplier slack $member_slack"
            if {$ratio ne ""} { append text " ratio $ratio" }
            if {[dict exists $term_by_id $term_id]} {
              lassign [dict get $term_by_id $term_id] term_check term_mode term_pin launch start_point capture end_point
              append text " ($term_check $term_mode $start_point ($launch) to $end_point ($capture) at $term_pin)"
            }
            lappend lines $text
          }
        }
      } elseif {$step eq "schedule" && [string match *hold $check]} {
        set before [dict get $first_timing worst]
        set key [list $mode $check $pin]
        set old [expr {[dict exists $before $key] ? [format %.4f [dict get $before $key]] : "none"}]
        lappend lines "  reason hold repair: slack before the step $old ns, left to the stock hold repair that follows"
      } else {
        lappend lines "  reason [unreasoned $pin $mode $check $terms $edited]"
      }
    }

    # Realization shortfalls
    lappend lines "" "Realization"
    set tolerance [dict get $setup tolerance]
    set index 0
    foreach round $history {
      incr index
      set applied [dict get $round applied]
      dict for {node option} $applied {
        set realized [realized_shift $history $index $node]

        # Expect the option's own shift plus what the other chosen options disturb here
        set expected_slow [dict get $option shift_slow]
        set expected_fast [dict get $option shift_fast]
        dict for {other other_option} $applied {
          if {$other ne $node && [dict exists $other_option disturbed $node]} {
            lassign [dict get $other_option disturbed $node] slow fast
            set expected_slow [expr {$expected_slow + $slow}]
            set expected_fast [expr {$expected_fast + $fast}]
          }
        }
        set text [format "  round %d %s %s %s: chosen %.4f ns slow, %.4f ns fast, expected with disturbances %.4f and %.4f" \
          [dict get $round round] $node [dict get $option id] [dict get $option edit] [dict get $option shift_slow] \
          [dict get $option shift_fast] $expected_slow $expected_fast]
        if {$realized ne ""} {
          lassign $realized slow fast
          append text [format ", realized %.4f and %.4f" $slow $fast]
          if {abs($slow - $expected_slow) > $tolerance || abs($fast - $expected_fast) > $tolerance} {
            append text ", shortfall"
          }
        }
        lappend lines $text
      }
      dict for {node failure} [dict get $round failed] {
        lassign $failure option_id message
        lappend lines "  round [dict get $round round] $node $option_id could not be applied: $message"
      }
      if {[dict exists $round realization]} {
        foreach record [dict get $round realization] {
          set text "  round [dict get $record round] [dict get $record node] [dict get $record option] [dict get $record edit]"
          if {[dict get $record action] eq "replaced"} {
            append text " replaced by [dict get $record replacement]"
          } else {
            append text " undone"
          }
          lappend lines "$text, realization shortfall: [dict get $record reason]"
        }
      }
    }
    lappend lines "" "Reference sinks that moved beyond [format %.4f $tolerance] ns"
    foreach move $moves {
      lassign $move pin mode corner delta
      lappend lines [format "  %s %s %s %.4f ns" $pin $mode $corner $delta]
    }
    write_file $file [join $lines \n]\n
  }

  # Realized shift of a node of one round, measured by the next timing
  proc realized_shift {history index node} {
    variable final_sessions
    set round [lindex $history [expr {$index - 1}]]
    set pins [dict get $round nodes $node sinks]
    if {$index < [llength $history]} {
      set after [dict get [lindex $history $index] sessions]
    } elseif {[info exists final_sessions]} {
      set after $final_sessions
    } else {
      return {}
    }
    set before [dict get $round sessions]
    set mode [lindex [split [lindex [dict keys $before] 0] ,] 0]
    set slow [mean_shift $pins [dict get $before $mode,slow arrivals] [dict get $after $mode,slow arrivals] 1]
    set fast [mean_shift $pins [dict get $before $mode,fast arrivals] [dict get $after $mode,fast arrivals] 2]
    if {$slow eq "" || $fast eq ""} { return {} }
    return [list $slow $fast]
  }

  # A failing endpoint that the engine gave no reason
  proc unreasoned {pin mode check terms edited} {
    set launches {}
    foreach term $terms {
      lassign $term term_check term_mode term_pin launch start_point capture
      if {$term_pin eq $pin && $term_mode eq $mode && $term_check eq $check} {
        lappend launches $launch $capture
      }
    }
    set launches [lsort -unique $launches]
    if {$edited eq "explained"} {
      return "unexplained: the engine gave the endpoint no reason at zero shift on the block that the step leaves"
    }
    if {!$edited} {
      return "unexplained: the step applied no edit, and the engine gave the endpoint no reason at zero shift"
    }
    if {[llength $launches] == 0} {
      return "unmodelled: the endpoint was not a term of the last graph, since it failed only after the edits"
    }
    if {$launches eq "R"} {
      return "unscheduled: the path runs between two registers of R, which no shift changes"
    }
    return "shortfall: the nodes [join $launches {, }] did not realize the schedule that would pass it"
  }
}
