# Checks on the outputs of one trim step

# Text of a file in the step's folder, empty if it is missing
proc folder_text {out name} {
  set file [file join $out $name]
  return [expr {[file exists $file] ? [slurp $file] : ""}]
}

proc folder_records {out name type} {
  set file [file join $out $name]
  return [expr {[file exists $file] ? [tsv_records $file $type] : {}}]
}

proc trim_log {out} {
  return [folder_text $out nsukka_skew.log]
}

proc same_file {first second} {
  return [expr {[file exists $first] && [file exists $second] && [slurp $first] eq [slurp $second]}]
}

# Route names in routes.tsv, sorted
proc route_rows {out} {
  set file [file join $out routes.tsv]
  if {![file exists $file]} { return "(no routes.tsv)" }
  set rows {}
  foreach line [lrange [split [string trim [slurp $file]] \n] 1 end] {
    lappend rows [lindex [split $line \t] 0]
  }
  return [lsort $rows]
}

proc check_routes {name out rows} {
  check $name [expr {[route_rows $out] eq $rows}] "routes.tsv rows [route_rows $out]"
}

# Figures of an ECO route, as the trim step's routes.tsv and the session's
# route record give them
set route_figures {dirty rewired nets violations iterations seconds antennas_before antennas_routed antenna_nets
  diodes antennas_after default_rule}

# Route record of an ECO session, empty when the file is missing or no dict
proc route_file_record {file} {
  if {![file exists $file]} { return {} }
  set record [slurp $file]
  if {[catch {dict size $record}]} { return {} }
  return $record
}

proc record_fault {record} {
  global route_figures
  if {$record eq {}} { return "no readable route record" }
  foreach figure $route_figures {
    if {![dict exists $record $figure]} { return "the route record gives no $figure" }
    if {![string is integer -strict [dict get $record $figure]]} { return "$figure is [dict get $record $figure]" }
  }
  return ""
}

# An ECO session that must route nothing
# It calls detailed_route never, and its record has no dirty or rewired net,
# no route time and no diode.
proc no_route_fault {summary record} {
  if {[dict exists $summary failed]} { return [dict get $summary failed] }
  set fault [record_fault $record]
  if {$fault ne ""} { return $fault }
  if {[dict get $summary calls] != 0} { return "detailed_route was called [dict get $summary calls] times" }
  foreach figure {dirty rewired seconds diodes} {
    if {[dict get $record $figure] != 0} { return "$figure is [dict get $record $figure]" }
  }
  return ""
}

# An ECO session with edits whose route stays bounded
# It calls the router, rewires every dirty net, lists as many rewired nets as
# its record counts, and rewires at most extra nets besides the dirty ones.
proc bounded_route_fault {summary record rewired dirty_nets extra} {
  if {[dict exists $summary failed]} { return [dict get $summary failed] }
  set fault [record_fault $record]
  if {$fault ne ""} { return $fault }
  if {[dict get $summary calls] < 1} { return "detailed_route was never called" }
  foreach net $dirty_nets {
    if {$net ni $rewired} { return "dirty net $net is not in the rewired list" }
  }
  if {[llength $rewired] != [dict get $record rewired]} {
    return "the record counts [dict get $record rewired] rewired nets, the list [llength $rewired]"
  }
  if {[dict get $record rewired] > [dict get $record dirty] + $extra} {
    return "[dict get $record rewired] nets rewired for [dict get $record dirty] dirty nets, more than $extra besides"
  }
  return ""
}

# ECO route line of a trim's log and row of its routes.tsv, which must agree
proc route_report_fault {out} {
  global route_figures
  set pattern {trim: ECO route with edits: (\d+) dirty nets, (\d+) of (\d+) nets rewired, (\d+) violations, detailed route (\d+) s within (\d+) iterations, antenna nets (\d+) -> (\d+), (\d+) rerouted nets over a rule, (\d+) diodes, (\d+) antenna nets left, (\d+) rerouted under the default rule$}
  if {![regexp -line $pattern [trim_log $out] - dirty rewired nets violations seconds iterations antennas_before \
      antennas_routed antenna_nets diodes antennas_after default_rule]} {
    return "no ECO route line in the log that parses"
  }
  set lines [split [string trim [folder_text $out routes.tsv]] \n]
  if {[lindex $lines 0] ne [join [concat route $route_figures] \t]} { return "routes.tsv header [list [lindex $lines 0]]" }
  if {[llength $lines] != 2} { return "routes.tsv has [expr {[llength $lines] - 1}] rows" }
  set row [split [lindex $lines 1] \t]
  if {[lindex $row 0] ne "edits"} { return "routes.tsv row [lindex $row 0]" }
  foreach figure $route_figures value [lrange $row 1 end] {
    if {![string is integer -strict $value] || $value != [set $figure]} {
      return "routes.tsv gives $figure [list $value], the log [set $figure]"
    }
  }
  return ""
}

# A trim that routes nothing: its log line, a routes.tsv row of zeros and
# no ECO session in its work folder
proc no_route_report_fault {out} {
  global route_figures
  if {![regexp -line {trim: ECO route: none, since .+; 0 nets rewired, no detailed route, (\d+) antenna nets$} \
      [trim_log $out] - antennas]} {
    return "no line of a trim that routes nothing in the log"
  }
  set lines [split [string trim [folder_text $out routes.tsv]] \n]
  if {[lindex $lines 0] ne [join [concat route $route_figures] \t] || [llength $lines] != 2} {
    return "routes.tsv [list $lines]"
  }
  set row [split [lindex $lines 1] \t]
  if {[lindex $row 0] ne "none"} { return "routes.tsv row [lindex $row 0]" }
  foreach figure $route_figures value [lrange $row 1 end] {
    set expected [switch -glob -- $figure { nets { string cat } antennas_* { set antennas } default { expr 0 } }]
    if {![string is integer -strict $value] || ($expected ne "" && $value != $expected)} {
      return "routes.tsv gives $figure [list $value]"
    }
  }
  set sessions [glob -nocomplain -directory [file join $out work] eco.* eco_*]
  if {[llength $sessions] > 0} { return "ECO session files in work: [lrange $sessions 0 3]" }
  return ""
}

# Figures of the edits row of routes.tsv, empty when there is none
proc route_row {out} {
  global route_figures
  foreach line [lrange [split [string trim [folder_text $out routes.tsv]] \n] 1 end] {
    set row [split $line \t]
    if {[lindex $row 0] eq "edits"} {
      set record [dict create]
      foreach figure $route_figures value [lrange $row 1 end] { dict set record $figure $value }
      return $record
    }
  }
  return {}
}

# Routed nets with the size of their wires, one line a net
proc wire_fingerprint {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend lines "[$net getName] [$wire length] [$wire count]"
    }
  }
  return [lsort $lines]
}

# Band from the setup: logged, and the edited copy routed on every job
proc check_band_given {name out band jobs} {
  set log [trim_log $out]
  set text [format "trim: the setup gives the band (WNS %.4f ns, TNS %.4f ns)" [dict get $band wns] [dict get $band tns]]
  check ${name}_logs_given_band [expr {[string first $text $log] >= 0}] "expected: $text"
  check_routes ${name}_routes_edits_only $out edits
  set request [file join $out work eco.request]
  if {![file exists $request] || [catch {dict get [slurp $request] threads} threads]} {
    set threads "(no threads in eco.request)"
  }
  check ${name}_edited_copy_on_every_job [expr {$threads eq $jobs}] "threads $threads of $jobs jobs"
}

# Keep rule verdict of a trim, empty when the log has none
proc keep_verdict {out} {
  if {![regexp -line {trim: keep rule: (.*)$} [trim_log $out] - verdict]} { return "" }
  return $verdict
}

# The keep rule's verdict on the hold total
# With as many fixable hold failures as the input, a total that moved by more
# than the tolerance decides, and a higher one keeps the copy. A verdict
# decided by anything else leaves that rule unexercised, and the check fails.
proc check_verdict_hold_total {name out kept tolerance} {
  set verdict [keep_verdict $out]
  set pattern {^fixable hold failures (\d+) -> (\d+), their total slack (\S+) -> (\S+) ns against a tolerance of (\S+) ns$}
  if {![regexp $pattern $verdict - count_before count_after before after quoted]} {
    check ${name}_verdict_hold_total 0 "the hold total did not decide, so its rule was not exercised: [list $verdict]"
    return
  }
  set logged [regexp {trim: setup WNS \S+ -> \S+ ns, TNS \S+ -> \S+ ns, hold failures \d+ -> \d+, fixable hold failures (\d+) -> (\d+)} \
    [trim_log $out] - logged_before logged_after]
  set change [expr {$after - $before}]
  check ${name}_verdict_hold_total [expr {$logged && $count_before == $count_after && $logged_before == $count_before
    && $logged_after == $count_after && $quoted eq [format %.4f $tolerance] && abs($change) > $tolerance
    && ($change > 0) == $kept}] \
    "verdict: $verdict; expected a tolerance of [format %.4f $tolerance] ns and kept $kept"
}

# The keep rule's verdict quotes the band it took
# The band decides only when the fixable hold failures and their total tie
# within the tolerance, which the verdict quotes first. A verdict decided
# before the band names no band, so the band is not exercised, and the check
# fails.
proc check_verdict_band {name out kept band suffix tolerance} {
  set verdict [keep_verdict $out]
  if {$verdict eq ""} {
    check ${name}_verdict_band 0 "no keep rule verdict in the log"
    return
  }
  set pattern {setup (WNS|TNS) (\S+) -> (\S+) ns against a band of (\S+) ns( \([a-z ]+\))?}
  if {![regexp $pattern $verdict - figure before after width given]} {
    check ${name}_verdict_band 0 "the verdict names no band, so the band was not exercised: $verdict"
    return
  }
  set holds [regexp {^fixable hold failures (\d+) -> (\d+), their total slack (\S+) -> (\S+) ns, setup } $verdict - \
    count_before count_after total_before total_after]
  set tie [expr {$holds && $count_before == $count_after && abs($total_after - $total_before) <= $tolerance + 1e-4}]
  set key [string tolower $figure]
  set expected [dict get $band $key]
  if {[string is double -strict $expected]} { set expected [format %.4f $expected] }
  set change [expr {$after - $before}]
  set inside [string match "*no figure is better beyond the band" $verdict]
  set decision [expr {!$inside && abs($change) > $width && $change > 0}]
  check ${name}_verdict_band [expr {$tie && $width eq $expected && $given eq $suffix && $decision == $kept
    && $inside == (abs($change) <= $width)}] \
    "verdict: $verdict; expected tied hold figures within [format %.4f $tolerance] ns, a band of $expected ns with [list $suffix] and kept $kept"
}

# A schedule.tsv that explains its graph at zero shift
# The setup's engine runs again on graph.tsv and menu.tsv with --no-edits and
# must give the same records, apart from its run times.
proc explained_schedule_fault {out engine} {
  set file [file join $out schedule.tsv]
  if {![file exists $file]} { return "no schedule.tsv" }
  set choices [llength [tsv_records $file choice]]
  if {$choices > 0} { return "$choices choice records" }
  foreach target [tsv_records $file target] {
    foreach value [lrange $target 2 end] {
      if {![string is double -strict $value] || $value != 0} { return "target [join $target { }] is not at zero shift" }
    }
  }
  set scratch $out.check
  file mkdir $scratch
  set again [file join $scratch unedited.schedule.tsv]
  file delete -force $again
  if {[catch {exec $engine --graph [file join $out graph.tsv] --menu [file join $out menu.tsv] --out $again \
      --log [file join $scratch unedited.engine.log] --no-edits 2>@1} message]} {
    return "the engine failed on graph.tsv and menu.tsv: $message"
  }
  set records {}
  foreach name [list $file $again] {
    set kept {}
    foreach line [split [string trim [slurp $name]] \n] {
      if {![regexp {^summary\t(runtime|seconds_)} $line]} { lappend kept $line }
    }
    lappend records $kept
  }
  if {[lindex $records 0] ne [lindex $records 1]} {
    lassign [fingerprint_difference {*}$records] only_step only_again
    return "schedule.tsv differs from the engine's zero-shift schedule of graph.tsv: [lrange $only_step 0 1] against [lrange $only_again 0 1]"
  }
  return ""
}

# Failing endpoints of reasons.rpt that quote a certificate, and member lines with their terms
proc reason_quotes {out} {
  set certificates {}
  set members {}
  set endpoint {}
  foreach line [split [folder_text $out reasons.rpt] \n] {
    if {[regexp {^(\S+) (\S+) (\S+) slack \S+ ns$} $line - pin mode check]} {
      set endpoint [list $pin $mode $check]
    } elseif {[regexp {^  reason ([a-z_]+), certificate (\S+), sum (\S+) ns} $line - kind certificate sum]} {
      lappend certificates [concat $endpoint [list $kind $certificate $sum]]
    } elseif {[regexp {^    (T\d+) multiplier \S+ slack \S+.* \((\S+) (\S+) (\S+) \((\S+)\) to (\S+) \((\S+)\) at (\S+)\)$} \
        $line - id check mode start launch end capture pin]} {
      lappend members [list $id $check $mode $pin $launch $start $capture $end]
    } elseif {[regexp {^    (T\d+) multiplier } $line - id]} {
      lappend members [list $id unknown]
    }
  }
  return [list $certificates $members]
}

# reasons.rpt quotes the schedule and the terms of the graph that the step leaves in the folder
proc check_reasons_quote {name out} {
  lassign [reason_quotes $out] certificates members
  set known [dict create]
  foreach record [folder_records $out schedule.tsv reason] { dict set known [lindex $record 1],[lindex $record 2] [lrange $record 3 4] }
  set sums [dict create]
  foreach record [folder_records $out schedule.tsv certificate] { dict set sums [lindex $record 1] [lrange $record 2 3] }
  set wrong {}
  foreach quote $certificates {
    lassign $quote pin mode check kind certificate sum
    if {![dict exists $known $mode,$pin] || [dict get $known $mode,$pin] ne [list $kind $certificate]
        || ![dict exists $sums $certificate] || [lindex [dict get $sums $certificate] 0] ne $kind
        || abs([lindex [dict get $sums $certificate] 1] - $sum) > 1e-6} {
      lappend wrong "$pin $mode $certificate"
    }
  }
  check ${name}_reasons_quote_schedule [expr {[llength $certificates] > 0 && [llength $wrong] == 0}] \
    "[llength $certificates] quoted certificates, not in schedule.tsv: [lrange $wrong 0 3]"

  set terms [dict create]
  foreach record [folder_records $out graph.tsv term] { dict set terms [lindex $record 1] [lrange $record 2 8] }
  set wrong {}
  foreach member $members {
    set id [lindex $member 0]
    if {![dict exists $terms $id] || [dict get $terms $id] ne [lrange $member 1 end]} {
      lappend wrong $id
    }
  }
  check ${name}_reasons_quote_graph [expr {[llength $members] > 0 && [llength $wrong] == 0}] \
    "[llength $members] quoted terms, not as graph.tsv has them: [lrange $wrong 0 5]"
}

# Lines of reasons.rpt for endpoints without a certificate
proc unreasoned_lines {out} {
  return [regexp -all -inline -line {^  reason (?:unexplained|unmodelled|unscheduled|shortfall):.*$} \
    [folder_text $out reasons.rpt]]
}

# A kept trim solves the trimmed block again as t2 and reports on it
proc check_kept {name out kept engine} {
  set log [trim_log $out]
  set work [file join $out work]
  set exercised [expr {$kept == 1 && [regexp {trim: kept, \d+ edits in trim.odb} $log]}]
  check ${name}_kept $exercised "the trim was not kept, so the kept path was not exercised"
  foreach file {graph menu} {
    check ${name}_t2_$file [expr {$exercised && [same_file [file join $out $file.tsv] [file join $work t2.$file.tsv]]}]
  }
  set fault [explained_schedule_fault $out $engine]
  check ${name}_t2_schedule_unedited [expr {$exercised && $fault eq ""}] $fault
  check ${name}_t2_logged [expr {$exercised && [regexp -line {^\S+ t2: } $log]
    && ![regexp {could not be solved again} $log]}]

  # Figures of the trimmed block: the keep rule's measure, the t2 export and the report's header
  set measured [regexp {trim: setup WNS \S+ -> (\S+) ns, TNS \S+ -> (\S+) ns, hold failures} $log - wns tns]
  set solved [regexp {t2: WNS (\S+) ns, TNS (\S+) ns} $log - t2_wns t2_tns]
  set reported [regexp {Failing endpoints after the step: \d+ \(setup WNS (\S+) ns, TNS (\S+) ns} \
    [folder_text $out reasons.rpt] - report_wns report_tns]
  set agree [expr {$measured && $solved && $reported && abs($t2_wns - $wns) < 1e-4 && abs($t2_tns - $tns) < 1e-4
    && $report_wns eq $wns && $report_tns eq $tns}]
  check ${name}_reasons_trimmed_figures [expr {$exercised && $agree}] \
    [expr {$measured && $solved && $reported ? "measured $wns, $tns; t2 $t2_wns, $t2_tns; reasons.rpt $report_wns, $report_tns" : "figures missing"}]
  check_reasons_quote $name $out
  set text "  reason unexplained: the engine gave the endpoint no reason at zero shift on the block that the step leaves"
  set other [lsearch -all -inline -exact -not [unreasoned_lines $out] $text]
  set report [file exists [file join $out reasons.rpt]]
  check ${name}_unexplained_on_trimmed_block [expr {$exercised && $report && [llength $other] == 0
    && ![regexp {could not be solved again} [folder_text $out reasons.rpt]]}] \
    "reasons.rpt [expr {$report ? "has [llength $other] other lines: [lrange $other 0 1]" : "is missing"}]"
}

# A rolled-back or edit-free trim explains the t1 round at zero shift
proc check_explained_t1 {name out engine} {
  set work [file join $out work]
  foreach file {graph menu} {
    check ${name}_t1_$file [same_file [file join $out $file.tsv] [file join $work t1.$file.tsv]]
  }
  set fault [explained_schedule_fault $out $engine]
  check ${name}_t1_schedule_unedited [expr {$fault eq ""}] $fault
  set t2_files [glob -nocomplain -directory $work t2.*]
  set log [trim_log $out]
  check ${name}_no_t2 [expr {$log ne "" && ![regexp -line {^\S+ t2: } $log] && [llength $t2_files] == 0}] \
    "[llength $t2_files] t2 files"
  set text "  reason unexplained: the step applied no edit, and the engine gave the endpoint no reason at zero shift"
  set other [lsearch -all -inline -exact -not [unreasoned_lines $out] $text]
  set report [file exists [file join $out reasons.rpt]]
  check ${name}_unexplained_unedited [expr {$report && [llength $other] == 0}] \
    "reasons.rpt [expr {$report ? "has [llength $other] other lines: [lrange $other 0 1]" : "is missing"}]"
  check_reasons_quote $name $out
}

# Check kind of a graph term or a session path role
proc kind_of {check} {
  if {[string match *setup* $check] || [string match *recovery* $check]} { return setup }
  if {[string match *hold* $check] || [string match *removal* $check]} { return hold }
  return {}
}

# Worst slacks that the first export of a trim read from its sessions
# Setup kinds come from the slow sessions and hold kinds from the fast ones.
# The result holds the worst slack by mode, kind, pin and launch point, by
# mode, kind, launch point, capture point and pin, and of each pin's paths
# in the search over every endpoint.
proc export_worst {work} {
  set by_pin [dict create]
  set by_points [dict create]
  set endpoints [dict create]
  set files 0
  foreach file [lsort [glob -nocomplain -directory $work t1.*.tsv]] {
    if {![regexp {^t1\.(?:nodes\.)?([^.]+)\.(slow|fast)(?:\.\d+)?\.tsv$} [file tail $file] - mode corner]} continue
    incr files
    foreach record [tsv_records $file path] {
      lassign $record - query role start start_point end end_point slack
      set kind [kind_of $role]
      if {$kind eq "" || ($kind eq "setup") != ($corner eq "slow")} continue
      set key [list $mode $kind $end $start_point]
      if {![dict exists $by_pin $key] || $slack < [dict get $by_pin $key]} { dict set by_pin $key $slack }
      set key [list $mode $kind $start_point $end_point $end]
      if {![dict exists $by_points $key] || $slack < [dict get $by_points $key]} { dict set by_points $key $slack }
      set key [list $mode $kind $end]
      if {$query eq "all" && (![dict exists $endpoints $key] || $slack < [dict get $endpoints $key])} {
        dict set endpoints $key $slack
      }
    }
  }
  return [dict create files $files by_pin $by_pin by_points $by_points endpoints $endpoints]
}

# Graph slacks against the session records less the hold guard
# Every hold-kind term that passes must carry max(0, s - guard) for the
# worst slack s of its paths, and every failing hold term and setup term s
# itself. A pin term's s is the worst path of its mode and kind from its
# launch point to its pin. A folded term's s is the worst path from its
# launch point to its capture point at a pin whose worst path lies outside
# the graph's window. Returns a fault, empty when every term matches, and the
# counts.
proc hold_guard_fault {graph work guard} {
  set counts [dict create setup 0 failing 0 above 0 floor 0]
  if {![file exists $graph]} { return [list "no [file tail $graph]" $counts] }
  set params [graph_params $graph]
  set expected_guard [format %.4f $guard]
  if {![dict exists $params hold_guard] || [dict get $params hold_guard] ne $expected_guard} {
    set given none
    if {[dict exists $params hold_guard]} { set given [dict get $params hold_guard] }
    return [list "param hold_guard is $given, expected $expected_guard" $counts]
  }
  set worst [export_worst $work]
  if {[dict get $worst files] == 0} { return [list "no session records t1.*.slow.tsv or t1.*.fast.tsv" $counts] }
  set by_pin [dict get $worst by_pin]
  set by_points [dict get $worst by_points]
  set endpoints [dict get $worst endpoints]
  if {![dict exists $params window] || ![string is double -strict [dict get $params window]]} {
    return [list "the graph gives no window" $counts]
  }
  set window [dict get $params window]

  set terms [tsv_records $graph term]
  set wrong {}
  foreach term $terms {
    lassign $term - id check mode pin launch launch_point capture capture_point slack
    set kind [kind_of $check]
    set timed {}
    if {[string match folded_* $check]} {
      dict for {key value} $by_points {
        lassign $key key_mode key_kind key_start key_end key_pin
        if {$key_mode ne $mode || $key_kind ne $kind || $key_start ne $launch_point || $key_end ne $capture_point} continue
        set endpoint [list $mode $kind $key_pin]
        if {[dict exists $endpoints $endpoint] && [dict get $endpoints $endpoint] < $window} continue
        if {$timed eq "" || $value < $timed} { set timed $value }
      }
    } elseif {[dict exists $by_pin [list $mode $kind $pin $launch_point]]} {
      set timed [dict get $by_pin [list $mode $kind $pin $launch_point]]
    }
    if {$timed eq ""} {
      lappend wrong "$id ($check $mode $pin from $launch_point) has no session record"
      continue
    }
    if {$kind eq "setup"} {
      set want $timed
      dict incr counts setup
    } elseif {$timed <= 0} {
      set want $timed
      dict incr counts failing
    } elseif {$timed <= $guard} {
      set want 0.0
      dict incr counts floor
    } else {
      set want [expr {$timed - $guard}]
      dict incr counts above
    }
    if {![string is double -strict $slack] || abs($slack - $want) > 0.5e-4 + 1e-9} {
      lappend wrong [format "%s (%s %s %s from %s) has %s, the records give %s, so %.4f" \
        $id $check $mode $pin $launch_point $slack $timed $want]
    }
  }
  if {[llength $terms] == 0} { return [list "the graph has no term" $counts] }
  if {[llength $wrong] > 0} {
    return [list "[llength $wrong] of [llength $terms] terms differ: [lrange $wrong 0 2]" $counts]
  }
  return [list "" $counts]
}

# The trim's graph carries the hold guard of the setup, taken off its passing hold terms
proc check_hold_guard {name out guard} {
  lassign [hold_guard_fault [file join $out work t1.graph.tsv] [file join $out work] $guard] fault counts
  puts [format "%s: hold guard %.4f ns on %d setup terms, %d failing hold terms, %d passing above the guard and %d within it" \
    $name $guard [dict get $counts setup] [dict get $counts failing] [dict get $counts above] [dict get $counts floor]]
  check ${name}_hold_guard_terms [expr {$fault eq ""}] $fault
  return $counts
}

# Run the guard check on a copy of a trim's graph with one planted change
proc planted_guard_fault {name out guard edit} {
  global scratch
  set lines [split [string trimright [slurp [file join $out work t1.graph.tsv]] \n] \n]
  set edited [{*}$edit $lines $guard]
  set copy [file join $scratch trim_planted_$name.graph.tsv]
  set channel [open $copy w]
  puts $channel [join $edited \n]
  close $channel
  lassign [hold_guard_fault $copy [file join $out work] $guard] fault
  check trim_hold_guard_catches_$name [expr {$edited ne $lines && $fault ne ""}] \
    [expr {$edited eq $lines ? "the plant found no line to change" : "no fault found in $copy"}]
}

# Give the first term of one check whose slack meets the condition a new slack
proc replant {check condition change lines guard} {
  set index 0
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "term" && [lindex $fields 2] eq $check} {
      set slack [lindex $fields 9]
      if $condition {
        return [lreplace $lines $index $index [join [lreplace $fields 9 9 [format %.4f [expr $change]]] \t]]
      }
    }
    incr index
  }
  return $lines
}

proc drop_guard {lines guard} {
  return [lsearch -all -inline -not -exact $lines "param\thold_guard\t[format %.4f $guard]"]
}

# Least and most realized slow shift of each pin in arrivals.csv over the modes
# A pin without a figure in some mode was not timed on both sides of the
# trim, so it narrows nothing and is counted apart.
proc realized_shifts {out} {
  set file [file join $out arrivals.csv]
  if {![file exists $file]} { return [list "no arrivals.csv" {} {} {}] }
  set lines [split [string trim [slurp $file]] \n]
  set header [split [lindex $lines 0] ,]
  set columns [dict create]
  foreach name {pin instance node realized_slow} {
    set index [lsearch -exact $header $name]
    if {$index < 0} { return [list "arrivals.csv has no column $name" {} {} {}] }
    dict set columns $name $index
  }
  set shifts [dict create]
  set untimed [dict create]
  set instances [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    set pin [lindex $fields [dict get $columns pin]]
    set value [lindex $fields [dict get $columns realized_slow]]
    dict set instances [lindex $fields [dict get $columns instance]] $pin 1
    if {$value eq ""} {
      dict set untimed $pin 1
      continue
    }
    if {![string is double -strict $value]} { return [list "arrivals.csv has realized_slow [list $value] for $pin" {} {} {}] }
    if {[dict exists $shifts $pin]} {
      lassign [dict get $shifts $pin] least most
      dict set shifts $pin [list [expr {min($least, $value)}] [expr {max($most, $value)}]]
    } else {
      dict set shifts $pin [list $value $value]
    }
  }
  if {[dict size $shifts] == 0} { return [list "arrivals.csv gives no realized_slow" {} {} {}] }
  return [list "" $shifts [dict keys $untimed] $instances]
}

# Clock pins that an option's edit names: add_delay, move and clone carry the node's own pins
proc edit_pins {command} {
  switch -- [lindex $command 0] {
    add_delay - clone { return [lindex $command 2] }
    move { return [lindex $command 1] }
  }
  return {}
}

# Calls of one batch file of a round's trials
# A trial call is one Tcl list whose edit text spans several lines.
proc batch_calls {file} {
  set calls {}
  set call ""
  foreach line [split [slurp $file] \n] {
    append call $line \n
    if {![info complete $call]} continue
    if {[string trim $call] ne ""} { lappend calls $call }
    set call ""
  }
  return $calls
}

# Edit commands of the trial calls in a round's batch files
proc trial_commands {files} {
  set commands {}
  foreach file $files {
    foreach call [batch_calls $file] {
      if {![catch {lindex $call 0} head] && $head eq "trial"} { lappend commands [lindex $call 2] }
    }
  }
  return $commands
}

# Pins of each node of a graph
# An sram node is its clock pin and a gate node its CLK pin. A group's pins
# are those that its edits name in the menu, or else in the trial edits of
# its export, found by the first register of its name, because a register
# belongs to one node only. A group without an edit naming pins keeps the
# pins that arrivals.csv gives its first register.
proc node_pins {graph menu trials instances} {
  set lists {}
  foreach option [tsv_records $menu option] {
    set pins [edit_pins [lindex $option 9]]
    if {[llength $pins] > 0} { lappend lists [lindex $option 2] $pins }
  }
  foreach command [trial_commands $trials] {
    set pins [edit_pins $command]
    if {[llength $pins] > 0} { lappend lists - $pins }
  }
  set result [dict create]
  set sources [dict create menu 0 trial 0 register 0]
  foreach node [tsv_records $graph node] {
    lassign $node - id kind name
    switch -- $kind {
      sram { dict set result $id [list $name] }
      gate { dict set result $id [list $name/CLK] }
      group {
        set first [lindex [split $name :] end]
        set found {}
        set source register
        foreach {owner pins} $lists {
          if {$owner ne $id && $owner ne "-"} continue
          foreach pin $pins {
            if {[string range $pin 0 [expr {[string last / $pin] - 1}]] eq $first} {
              set found $pins
              set source [expr {$owner eq "-" ? "trial" : "menu"}]
              break
            }
          }
          if {$found ne ""} break
        }
        if {$found eq "" && [dict exists $instances $first]} { set found [dict keys [dict get $instances $first]] }
        dict set result $id $found
        dict incr sources $source
      }
    }
  }
  return [list $result $sources]
}

# Slow shift range that the trim bound leaves a node after the trim moved its pins
# The range is not cut to the bound itself, which trim_shift_bound checks
# on every option.
proc left_range {pins shifts limit} {
  set low -1e9
  set high 1e9
  set known 0
  foreach pin $pins {
    if {![dict exists $shifts $pin]} continue
    incr known
    lassign [dict get $shifts $pin] least most
    set low [expr {max($low, -$limit - $least)}]
    set high [expr {min($high, $limit - $most)}]
  }
  return [list $known [expr {min(0.0, $low)}] [expr {max(0.0, $high)}]]
}

# t2 options and node bounds within what the pins have left of the trim bound
# Every option and the LO and HI of every node with a pin in arrivals.csv
# must keep -limit <= s + x <= limit for each pin's realized slow shift s,
# within 0.0002 ns for the printed decimals. Returns a fault, empty when all
# hold, the counts, and the option count of each node that was checked.
proc t2_bound_fault {out graph menu limit} {
  set counts [dict create nodes 0 options 0 narrowed 0 untimed 0 menu 0 trial 0 register 0]
  set checked [dict create]
  foreach file [list $graph $menu] {
    if {![file exists $file]} { return [list "no [file tail $file]" $counts $checked] }
  }
  lassign [realized_shifts $out] fault shifts untimed instances
  if {$fault ne ""} { return [list $fault $counts $checked] }
  dict set counts untimed [llength $untimed]
  set trials [glob -nocomplain -directory [file join $out work] t2.menu.b*.tcl]
  lassign [node_pins $graph $menu $trials $instances] pins sources
  set counts [dict merge $counts $sources]
  set options [dict create]
  foreach option [tsv_records $menu option] { dict lappend options [lindex $option 2] $option }
  set tolerance 2e-4

  set wrong {}
  foreach node [tsv_records $graph node] {
    set id [lindex $node 1]
    if {![dict exists $pins $id]} continue
    lassign [left_range [dict get $pins $id] $shifts $limit] known low high
    if {$known == 0} continue
    dict incr counts nodes
    set moved 0
    foreach pin [dict get $pins $id] {
      if {[dict exists $shifts $pin] && max(abs([lindex [dict get $shifts $pin] 0]), abs([lindex [dict get $shifts $pin] 1])) > 0.01} {
        set moved 1
      }
    }
    set node_options [expr {[dict exists $options $id] ? [dict get $options $id] : {}}]
    if {$moved && [llength $node_options] > 0} { dict incr counts narrowed }
    dict set checked $id [llength $node_options]
    set range [format "\[%.4f, %.4f\]" $low $high]
    foreach {name value} [list LO [lindex $node 6] HI [lindex $node 7]] {
      if {![string is double -strict $value] || $value < $low - $tolerance || $value > $high + $tolerance} {
        lappend wrong "$id $name $value outside $range"
      }
    }
    foreach option $node_options {
      dict incr counts options
      set shift [lindex $option 4]
      if {![string is double -strict $shift] || $shift < $low - $tolerance || $shift > $high + $tolerance} {
        lappend wrong "[lindex $option 1] of $id shifts $shift outside $range"
      }
    }
  }
  if {[llength $wrong] > 0} { return [list "[llength $wrong] past the bound: [lrange $wrong 0 3]" $counts $checked] }
  if {[dict get $counts nodes] == 0} { return [list "no node of [file tail $graph] has a pin in arrivals.csv" $counts $checked] }
  return [list "" $counts $checked]
}

# Edits of the trim's one round and the clock pins of their nodes
# The realization section of reasons.rpt names each edited t1 node, and
# arrivals.csv gives its pins. Returns a fault, empty when every edited node
# has pins, the edits as node, option and edit, a dict from each edited pin
# to its t1 node, and the kind of each edited node.
proc trim_edited_pins {out} {
  set file [file join $out reasons.rpt]
  if {![file exists $file]} { return [list "no reasons.rpt" {} {} {}] }
  set lines [split [slurp $file] \n]
  set start [lsearch -exact $lines Realization]
  if {$start < 0} { return [list "reasons.rpt has no realization section" {} {} {}] }
  set edits {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {$line eq ""} break
    if {![regexp {^  round (\d+) (\S+) (O\d+) } $line - round]} {
      return [list "reasons.rpt has a realization line that does not parse: [list $line]" {} {} {}]
    }
    if {$round != 1} { return [list "reasons.rpt lists round $round in a step of one round" {} {} {}] }
    if {[regexp {^  round 1 (\S+) (O\d+) ([a-z_]+): chosen } $line - node option edit]} {
      lappend edits [list $node $option $edit]
    }
  }
  if {[llength $edits] == 0} { return [list "reasons.rpt lists no edit of round 1" {} {} {}] }

  set file [file join $out arrivals.csv]
  if {![file exists $file]} { return [list "no arrivals.csv" $edits {} {}] }
  set lines [split [string trim [slurp $file]] \n]
  set header [split [lindex $lines 0] ,]
  foreach column {pin kind node} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} { return [list "arrivals.csv has no column $column" $edits {} {}] }
  }
  set nodes [lsort -unique [lmap edit $edits { lindex $edit 0 }]]
  set owners [dict create]
  set kinds [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    set node [lindex $fields $index(node)]
    if {$node ni $nodes} continue
    dict set owners [lindex $fields $index(pin)] $node
    dict set kinds $node [lindex $fields $index(kind)]
  }
  set bare [lmap node $nodes { expr {[dict exists $kinds $node] ? [continue] : $node} }]
  if {[llength $bare] > 0} { return [list "edited nodes without a pin in arrivals.csv: $bare" $edits $owners $kinds] }
  return [list "" $edits $owners $kinds]
}

# No further edit at a node that the trim edited
# A t2 node that holds a clock pin of an edited t1 node, matched by pin
# because the two exports number their nodes apart, must have no option in
# the menu and LO = HI = 0 in the graph. Every edited sram and gate node must
# be held by a t2 node, while the registers of an edited group may have gone
# back to R. Returns a fault, empty when all hold, the counts and the held
# t2 nodes with their pins.
proc edited_closed_fault {out graph menu} {
  set counts [dict create edits 0 pins 0 held 0 unmatched_groups 0]
  set held [dict create]
  lassign [trim_edited_pins $out] fault edits owners kinds
  dict set counts edits [llength $edits]
  dict set counts pins [dict size $owners]
  if {$fault ne ""} { return [list $fault $counts $held] }
  foreach file [list $graph $menu] {
    if {![file exists $file]} { return [list "no [file tail $file]" $counts $held] }
  }
  lassign [realized_shifts $out] fault shifts untimed instances
  if {$fault ne ""} { return [list $fault $counts $held] }
  set trials [glob -nocomplain -directory [file join $out work] t2.menu.b*.tcl]
  lassign [node_pins $graph $menu $trials $instances] pins
  set options [dict create]
  foreach option [tsv_records $menu option] { dict lappend options [lindex $option 2] [lindex $option 1] }

  set wrong {}
  set matched [dict create]
  foreach node [tsv_records $graph node] {
    set id [lindex $node 1]
    if {![dict exists $pins $id]} continue
    set holders {}
    foreach pin [dict get $pins $id] {
      if {[dict exists $owners $pin]} { lappend holders [dict get $owners $pin] }
    }
    if {[llength $holders] == 0} continue
    set holders [lsort -unique $holders]
    foreach holder $holders { dict set matched $holder $id }
    dict set held $id [dict get $pins $id]
    if {[dict exists $options $id]} {
      lappend wrong "$id holds pins of edited $holders and has options [lrange [dict get $options $id] 0 3]"
    }
    lassign [lrange $node 6 7] low high
    if {![string is double -strict $low] || ![string is double -strict $high] || $low != 0 || $high != 0} {
      lappend wrong "$id holds pins of edited $holders and has LO $low, HI $high"
    }
  }
  dict set counts held [dict size $held]
  dict for {node kind} $kinds {
    if {[dict exists $matched $node]} continue
    if {$kind eq "group"} {
      dict incr counts unmatched_groups
    } else {
      lappend wrong "no node of [file tail $graph] holds the pin of edited $kind $node"
    }
  }
  if {[llength $wrong] > 0} { return [list "edited nodes not closed, [llength $wrong] findings: [lrange $wrong 0 3]" $counts $held] }
  if {[dict size $held] == 0} { return [list "no node of [file tail $graph] holds a pin of an edited node" $counts $held] }
  return [list "" $counts $held]
}

# A kept trim explains its block within what the trim left of the bound
# Edited nodes are closed and every other node with pins in arrivals.csv
# keeps the bound. Registers behind a moved gate are not in arrivals.csv,
# so their t2 nodes go unchecked.
proc check_t2_bound {name out limit kept} {
  if {!$kept} {
    check ${name}_t2_bound 0 "the trim was rolled back, so no t2 solve was bounded"
    return {}
  }
  set graph [file join $out graph.tsv]
  set menu [file join $out menu.tsv]
  lassign [t2_bound_fault $out $graph $menu $limit] fault counts checked
  lassign [edited_closed_fault $out $graph $menu] closed_fault closed_counts held
  set others 0
  set other_options 0
  dict for {id count} $checked {
    if {[dict exists $held $id]} continue
    incr others
    incr other_options $count
  }
  puts [format "%s: t2 bound checked on %d options of %d nodes, %d nodes narrowed by the trim,\
    group pins from %d menu edits, %d trial edits and %d first registers, %d pins untimed" \
    $name [dict get $counts options] [dict get $counts nodes] [dict get $counts narrowed] \
    [dict get $counts menu] [dict get $counts trial] [dict get $counts register] [dict get $counts untimed]]
  puts [format "%s: %d edits of round 1 on %d clock pins, held by %d t2 nodes, %d edited groups back in R;\
    %d other nodes with %d options keep the bound" \
    $name [dict get $closed_counts edits] [dict get $closed_counts pins] [dict get $closed_counts held] \
    [dict get $closed_counts unmatched_groups] $others $other_options]
  check ${name}_t2_bound [expr {$fault eq ""}] $fault
  check ${name}_t2_edited_closed [expr {$closed_fault eq ""}] $closed_fault
  check ${name}_t2_bound_observed [expr {[dict size $held] > 0 || $other_options > 0}] \
    "no t2 node holds an edited pin and no other node with a pin in arrivals.csv has options"

  # The log counts the edited nodes and their pins
  set logged [regexp {t2: (\d+) nodes edited by the trim \((\d+) clock pins\) are offered no further edit} \
    [trim_log $out] - node_count pin_count]
  check ${name}_t2_edited_logged [expr {$logged && [dict get $closed_counts edits] > 0
    && $node_count == [dict get $closed_counts edits] && $pin_count == [dict get $closed_counts pins]}] \
    [expr {$logged ? "the log gives $node_count nodes and $pin_count pins, reasons.rpt [dict get $closed_counts edits]\
      edits and arrivals.csv [dict get $closed_counts pins] of their pins" : "no line on edited nodes in the log"}]

  # The log counts every clock pin, and arrivals.csv only some of them
  lassign [realized_shifts $out] fault shifts
  set moved 0
  dict for {pin range} $shifts {
    if {abs([lindex $range 0]) > 0.01 || abs([lindex $range 1]) > 0.01} { incr moved }
  }
  set logged [regexp {t2: (\d+) clock pins moved by more than 0\.01 ns in the trim, and their nodes keep what is left of trim_max_shift} \
    [trim_log $out] - count]
  check ${name}_t2_bound_logged [expr {$logged && $count >= $moved && $count > 0}] \
    [expr {$logged ? "the log gives $count pins, arrivals.csv $moved" : "no t2 bound line in the log"}]
  return $counts
}

# Run the closed-node check on a copy of menu.tsv with an option added at an
# edited node, or of graph.tsv with its HI raised by 0.001 ns. Both stay
# inside the trim bound, so only the closed-node check can catch them.
proc planted_edited_fault {name out} {
  global scratch
  set graph [file join $out graph.tsv]
  set menu [file join $out menu.tsv]
  lassign [edited_closed_fault $out $graph $menu] fault counts held
  if {[dict size $held] == 0} {
    check trim_t2_edited_catches_$name 0 "no t2 node holds an edited pin to plant at"
    return
  }
  set id [lindex [dict keys $held] 0]
  set pins [dict get $held $id]
  set copies [dict create menu $menu graph $graph]
  set lines [split [string trimright [slurp [dict get $copies $name]] \n] \n]
  if {$name eq "menu"} {
    lappend lines [join [list option O999999 $id add_delay 0.0000 0.0000 [llength $pins] 0.0300 0.0000 \
      [list add_delay sg13g2_buf_2 $pins] - [expr {1 - [llength $pins]}]] \t]
  } else {
    set index [lsearch -regexp $lines "^node\t$id\t"]
    set fields [split [lindex $lines $index] \t]
    set lines [lreplace $lines $index $index [join [lreplace $fields 7 7 0.0010] \t]]
  }
  set copy [file join $scratch trim_planted_t2_edited.$name.tsv]
  set channel [open $copy w]
  puts $channel [join $lines \n]
  close $channel
  dict set copies $name $copy
  lassign [edited_closed_fault $out [dict get $copies graph] [dict get $copies menu]] fault
  check trim_t2_edited_catches_$name [expr {$fault ne ""}] "no fault found at $id in $copy"
}

# The t1 round offers every node at most the trim bound
proc check_t1_bound {name out limit} {
  set work [file join $out work]
  set wide {}
  foreach option [folder_records $work t1.menu.tsv option] {
    if {abs([lindex $option 4]) > $limit} { lappend wide "[lindex $option 1] [lindex $option 4]" }
  }
  foreach node [folder_records $work t1.graph.tsv node] {
    if {abs([lindex $node 6]) > $limit || abs([lindex $node 7]) > $limit} { lappend wide "[lindex $node 1] [lrange $node 6 7]" }
  }
  set present [expr {[llength [folder_records $work t1.menu.tsv option]] > 0 && [llength [folder_records $work t1.graph.tsv node]] > 0}]
  check ${name}_t1_bound [expr {$present && [llength $wide] == 0}] \
    [expr {$present ? "[llength $wide] past $limit ns: [lrange $wide 0 3]" : "work/t1.menu.tsv or work/t1.graph.tsv has no records"}]
}

# Run the t2 bound check on copies of menu.tsv and graph.tsv, one of them with
# a narrowed node's first option or bound moved 0.001 ns past its range
# A node with options is taken first. Failing that, a narrowed node without
# options, which a node that the trim edited is, gets a bound moved or an
# option added past its range.
proc planted_bound_fault {name out limit} {
  global scratch
  lassign [realized_shifts $out] fault shifts untimed instances
  set graph [file join $out graph.tsv]
  set menu [file join $out menu.tsv]
  set target {}
  if {$fault eq "" && [file exists $graph] && [file exists $menu]} {
    set trials [glob -nocomplain -directory [file join $out work] t2.menu.b*.tcl]
    lassign [node_pins $graph $menu $trials $instances] pins
    set owners [lsort -unique [lmap option [tsv_records $menu option] { lindex $option 2 }]]
    foreach pass {options any} {
      foreach node [tsv_records $graph node] {
        set id [lindex $node 1]
        if {![dict exists $pins $id] || ($pass eq "options" && $id ni $owners)} continue
        lassign [left_range [dict get $pins $id] $shifts $limit] known low high
        if {$high < $limit - 0.01} {
          set target [list $id [expr {$high + 0.001}] 7]
          break
        } elseif {$low > -$limit + 0.01} {
          set target [list $id [expr {$low - 0.001}] 6]
          break
        }
      }
      if {$target ne ""} break
    }
  }
  if {$target eq ""} {
    check trim_t2_bound_catches_$name 0 "no narrowed node to plant in"
    return
  }
  lassign $target id value field
  set copies [dict create menu $menu graph $graph]
  set lines [split [string trimright [slurp [dict get $copies $name]] \n] \n]
  set index [expr {$name eq "menu" ? [lsearch -regexp $lines "^option\t\[^\t\]+\t$id\t"] : [lsearch -regexp $lines "^node\t$id\t"]}]
  if {$index < 0} {
    set node_pins [dict get $pins $id]
    lappend lines [join [list option O999999 $id add_delay 0.0000 0.0000 [llength $node_pins] 0.0300 0.0000 \
      [list add_delay sg13g2_buf_2 $node_pins] - [expr {1 - [llength $node_pins]}]] \t]
    set index [expr {[llength $lines] - 1}]
  }
  set column [expr {$name eq "menu" ? 4 : $field}]
  set fields [split [lindex $lines $index] \t]
  set lines [lreplace $lines $index $index [join [lreplace $fields $column $column [format %.4f $value]] \t]]
  set copy [file join $scratch trim_planted_t2_bound.$name.tsv]
  set channel [open $copy w]
  puts $channel [join $lines \n]
  close $channel
  dict set copies $name $copy
  lassign [t2_bound_fault $out [dict get $copies graph] [dict get $copies menu] $limit] fault
  check trim_t2_bound_catches_$name [expr {$fault ne ""}] "no fault found with [lindex $fields 1] of $id at [format %.4f $value] in $copy"
}

# Lone buffers of a menu's add_delay options
# The command of an add_delay option is add_delay CHAIN PINS. A chain of one
# cell of buffers must be one of allowed, and each of allowed must be
# offered somewhere, although the filters may drop it at some nodes.
# Returns a fault, empty when all hold, and the option count of each buffer.
proc menu_buffer_fault {menu buffers allowed} {
  set counts [dict create]
  foreach cell $allowed { dict set counts $cell 0 }
  if {![file exists $menu]} { return [list "no [file tail $menu]" $counts] }
  set delays 0
  set wrong {}
  foreach option [tsv_records $menu option] {
    if {[lindex $option 3] ne "add_delay"} continue
    set command [lindex $option 9]
    if {[catch {llength $command} size] || $size != 3 || [lindex $command 0] ne "add_delay"} {
      return [list "[lindex $option 1] has an add_delay command that does not parse: [list $command]" $counts]
    }
    incr delays
    set chain [lindex $command 1]
    if {[llength $chain] != 1 || $chain ni $buffers} continue
    if {$chain in $allowed} {
      dict incr counts $chain
    } else {
      lappend wrong "[lindex $option 1] of [lindex $option 2] with $chain"
    }
  }
  if {$delays == 0} { return [list "[file tail $menu] has no add_delay option" $counts] }
  if {[llength $wrong] > 0} { return [list "[llength $wrong] options with a lone buffer other than $allowed: [lrange $wrong 0 3]" $counts] }
  set absent [lmap cell $allowed { expr {[dict get $counts $cell] > 0 ? [continue] : $cell} }]
  if {[llength $absent] > 0} { return [list "no add_delay option with $absent alone" $counts] }
  return [list "" $counts]
}

# Lone buffers among the add_delay candidates that a round measured
# Every node, known by the pins of its candidates, must have exactly the
# expected buffers alone among them. Returns a fault, empty when all hold,
# and the number of nodes.
proc trial_buffer_fault {files buffers expected} {
  if {[llength $files] == 0} { return [list "no trial batch files" 0] }
  set lone [dict create]
  foreach command [trial_commands $files] {
    if {[lindex $command 0] ne "add_delay"} continue
    set key [lsort [lindex $command 2]]
    dict lappend lone $key
    set chain [lindex $command 1]
    if {[llength $chain] == 1 && $chain in $buffers} { dict lappend lone $key $chain }
  }
  if {[dict size $lone] == 0} { return [list "no add_delay candidate in [llength $files] trial batch files" 0] }
  set wrong {}
  dict for {key cells} $lone {
    if {[lsort $cells] ne [lsort $expected]} { lappend wrong "[lindex $key 0] offered [list [lsort $cells]]" }
  }
  if {[llength $wrong] > 0} {
    return [list "[llength $wrong] of [dict size $lone] nodes not offered exactly [list $expected] alone: [lrange $wrong 0 3]" [dict size $lone]]
  }
  return [list "" [dict size $lone]]
}

# A round's menu and trials offer the expected buffers alone
proc check_lone_buffers {name menu trials buffers expected} {
  lassign [menu_buffer_fault $menu $buffers $expected] fault counts
  puts "$name: lone buffers in [file tail $menu]: [join [lmap {cell count} $counts { concat $count $cell }] {, }]"
  check ${name}_menu_lone_buffers [expr {$fault eq ""}] $fault
  lassign [trial_buffer_fault $trials $buffers $expected] fault nodes
  puts "$name: add_delay candidates of $nodes nodes in [llength $trials] trial batch files"
  check ${name}_trial_lone_buffers [expr {$fault eq ""}] $fault
}

# Run the lone-buffer checks on copies with one planted change
# menu adds an option with cell alone, copied from one with the first
# expected buffer alone. trial_add adds such a trial call, and trial_drop
# removes the first trial call with cell alone.
proc planted_lone_buffer {name plant cell menu trials buffers expected} {
  global scratch
  set strong [lindex $expected 0]
  set copy [file join $scratch ${name}_planted_lone_$plant]
  file delete -force $copy
  file mkdir $copy
  set changed 0
  if {$plant eq "menu"} {
    set lines [expr {[file exists $menu] ? [split [string trimright [slurp $menu] \n] \n] : {}}]
    foreach line $lines {
      set fields [split $line \t]
      set command [lindex $fields 9]
      if {[lindex $fields 0] ne "option" || [lindex $fields 3] ne "add_delay" || [lindex $command 1] ne $strong} continue
      lappend lines [join [lreplace $fields 1 1 O999999] \t]
      lset lines end [join [lreplace [split [lindex $lines end] \t] 9 9 [lreplace $command 1 1 $cell]] \t]
      set changed 1
      break
    }
    set menu [file join $copy [file tail $menu]]
    set channel [open $menu w]
    puts $channel [join $lines \n]
    close $channel
    lassign [menu_buffer_fault $menu $buffers $expected] fault
  } else {
    set copies {}
    foreach file $trials {
      set calls [batch_calls $file]
      foreach call $calls {
        if {$changed || [catch {lindex $call 0} head] || $head ne "trial"} continue
        set command [lindex $call 2]
        if {[lindex $command 0] ne "add_delay"} continue
        if {$plant eq "trial_add" && [lindex $command 1] eq $strong} {
          lappend calls "[list trial O999999 [lreplace $command 1 1 $cell] {} {} {}]\n"
          set changed 1
        } elseif {$plant eq "trial_drop" && [lindex $command 1] eq $cell} {
          set calls [lsearch -all -inline -exact -not $calls $call]
          set changed 1
        }
      }
      set target [file join $copy [file tail $file]]
      set channel [open $target w]
      puts -nonewline $channel [join $calls ""]
      close $channel
      lappend copies $target
    }
    lassign [trial_buffer_fault $copies $buffers $expected] fault
  }
  check ${name}_lone_buffers_catch_$plant [expr {$changed && $fault ne ""}] \
    [expr {$changed ? "no fault found in $copy" : "the plant found no line to change"}]
}
