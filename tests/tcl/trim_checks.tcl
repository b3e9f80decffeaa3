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

# Band of the route without edits: logged, written to band.tsv, equal to that route's change
proc check_band_measured {name out} {
  set log [trim_log $out]
  set logged [regexp {trim: band measured by the route without edits, WNS (\S+) ns, TNS (\S+) ns} $log - wns tns]
  check ${name}_band_logged $logged
  set expected [expr {$logged ? "figure\tvalue\nwns\t$wns\ntns\t$tns\n" : "(no band in the log)"}]
  set file [file join $out band.tsv]
  set text [expr {[file exists $file] ? [slurp $file] : "(no band.tsv)"}]
  set decimals [expr {$logged && [regexp {^\d+\.\d{4}$} $wns] && [regexp {^\d+\.\d{4}$} $tns]}]
  check ${name}_band_file [expr {$decimals && $text eq $expected}] "band.tsv [list $text], log [list $expected]"

  # Compare with the figures of the route without edits, which the log gives to four decimals
  set moved [regexp {ECO route without edits moved setup WNS (\S+) -> (\S+) ns, TNS (\S+) -> (\S+) ns} $log - \
    wns_before wns_reference tns_before tns_reference]
  set matches [expr {$logged && $moved && abs(abs($wns_reference - $wns_before) - $wns) < 2e-4
    && abs(abs($tns_reference - $tns_before) - $tns) < 2e-4}]
  check ${name}_band_of_reference_route $matches \
    [expr {$moved && $logged ? "band $wns, $tns against WNS $wns_before -> $wns_reference, TNS $tns_before -> $tns_reference" : "figures missing from the log"}]
  check ${name}_band_not_given [expr {$log ne "" && ![regexp {the setup gives the band} $log]}]
}

# Figures of band.tsv as a dict
proc band_figures {out} {
  set band {wns none tns none}
  set file [file join $out band.tsv]
  if {[file exists $file]} {
    foreach line [lrange [split [string trim [slurp $file]] \n] 1 end] {
      dict set band {*}[split $line \t]
    }
  }
  return $band
}

# Band from the setup: no route without edits, the edited copy on every job
proc check_band_given {name out band jobs} {
  set log [trim_log $out]
  set text [format "trim: the setup gives the band (WNS %.4f ns, TNS %.4f ns), so no copy without edits is routed" \
    [dict get $band wns] [dict get $band tns]]
  check ${name}_logs_given_band [expr {[string first $text $log] >= 0}] "expected: $text"
  check_routes ${name}_routes_edits_only $out edits
  set work [file join $out work]
  set request [file join $work eco.request]
  if {![file exists $request] || [catch {dict get [slurp $request] threads} threads]} {
    set threads "(no threads in eco.request)"
  }
  set references [glob -nocomplain -directory $work eco_reference.*]
  set routed_without [regexp {ECO route without edits|band measured by the route without edits} $log]
  check ${name}_edited_copy_on_every_job [expr {$threads eq $jobs && [llength $references] == 0 && !$routed_without}] \
    "threads $threads of $jobs jobs, [llength $references] files of a route without edits, logged $routed_without"
}

# The keep rule's verdict quotes the band it took
# A verdict decided by hold failures names no band, so the band is not
# exercised, and the check fails.
proc check_verdict_band {name out kept band suffix} {
  set log [trim_log $out]
  if {![regexp -line {trim: keep rule: (.*)$} $log - verdict]} {
    check ${name}_verdict_band 0 "no keep rule verdict in the log"
    return
  }
  set pattern {setup (WNS|TNS) (\S+) -> (\S+) ns against a band of (\S+) ns( \([a-z ]+\))?}
  if {![regexp $pattern $verdict - figure before after width given]} {
    check ${name}_verdict_band 0 "the verdict names no band, so the band was not exercised: $verdict"
    return
  }
  set key [string tolower $figure]
  set expected [dict get $band $key]
  if {[string is double -strict $expected]} { set expected [format %.4f $expected] }
  set change [expr {$after - $before}]
  set inside [string match "*no figure is better beyond the band" $verdict]
  set decision [expr {!$inside && abs($change) > $width && $change > 0}]
  check ${name}_verdict_band [expr {$width eq $expected && $given eq $suffix && $decision == $kept
    && $inside == (abs($change) <= $width)}] \
    "verdict: $verdict; expected a band of $expected ns with [list $suffix] and kept $kept"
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
