#!/usr/bin/env tclsh
# Run comparison

if {[llength $argv] ni {1 2}} {
  puts stderr "usage: compare_runs.tcl BLOCK \[FOLDER\]"
  exit 2
}
set block [lindex $argv 0]
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common record_parse.tcl]
set folder [expr {[llength $argv] == 2 ? [file normalize [lindex $argv 1]] : "$root/runs/$block"}]
set runs {base rerun null skew}

# Read the records
set figures [dict create]
set from_reports {}
set electrical_lines [dict create]
set electrical_state [dict create]
set electrical_errors {}
foreach run $runs {
  set path $folder/$run/figures.tsv
  if {![file isfile $path]} {
    puts "compare: no record of $block/$run"
    continue
  }
  set channel [open $path]
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match "#*" $line] || $line eq "figure\tvalue"} continue
    lassign [split $line \t] name value
    dict set figures $run $name $value
  }
  close $channel

  # Read the antenna count from the signoff lines of a record that predates
  # its figure. The check has one item, so a pass means no net.
  set report $folder/$run/report.txt
  if {![dict exists $figures $run antenna_nets] && [file isfile $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp -line {^  antenna +pass$} $text]} {
      dict set figures $run antenna_nets 0
      lappend from_reports $run
    } elseif {[regexp -line {^  antenna +fail\n +nets: (\d+) nets break an antenna rule} $text -> count]} {
      dict set figures $run antenna_nets $count
      lappend from_reports $run
    }
  }

  # Keep the electrical lines of a record that predates the per-corner
  # counts. They become counts once every record names its modes and corners.
  if {![dict exists $figures $run electrical_error_items]} {
    if {![file isfile $report]} {
      dict set electrical_state $run "no report.txt"
    } elseif {[catch {
      set channel [open $report]
      set text [read $channel]
      close $channel
      electrical_lines $text
    } lines]} {
      puts "compare: $block/$run: $lines"
      dict set electrical_state $run "unread"
      lappend electrical_errors $run $lines
    } else {
      dict set electrical_lines $run $lines
      set status [dict get $lines status]
      if {$status ni {pass fail open}} {
        dict set electrical_state $run "check $status"
      } elseif {[dict get $lines left_out] > 0} {
        dict set electrical_state $run "[dict get $lines left_out] not listed"
      }
    }
  } elseif {[dict get $figures $run electrical_error_items] != 0} {
    dict set electrical_state $run "[dict get $figures $run electrical_error_items] in error"
  }
  puts "compare: read $block/$run"
}
if {![dict exists $figures base] || ![dict exists $figures skew]} {
  puts stderr "compare: the base and skew runs of $block must both be recorded"
  exit 1
}

proc figure {run name} {
  global figures
  if {[dict exists $figures $run $name]} {
    set value [dict get $figures $run $name]
    if {[string is double -strict $value]} {
      return $value
    }
  }
  return ""
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  if {[string is integer -strict $value]} {
    return $value
  }
  return [format %.3f $value]
}

# Noise band
# The band of a figure is its difference between the null run and the
# baseline. The rerun's difference is shown beside it.
proc band {name} {
  set base [figure base $name]
  set null [figure null $name]
  if {$base eq "" || $null eq ""} {
    return ""
  }
  return [expr {abs($null - $base)}]
}

set rows {}
set verdicts [dict create met 0 unmet 0 unchecked 0]
proc row {label name bar verdict {note ""}} {
  global rows verdicts
  set cells [list $label]
  foreach run {base rerun null skew} {
    lappend cells [show [figure $run $name]]
  }
  lappend cells [show [band $name]] $bar $verdict
  lappend rows $cells
  if {$verdict ne ""} {
    dict incr verdicts [lindex $verdict 0]
  }
}

proc judged {condition} {
  return [expr {$condition ? "met" : "unmet"}]
}

# Setup TNS
foreach mode {func test} {
  set name judge_${mode}_slow_setup.tns
  set base [figure base $name]
  set skew [figure skew $name]
  set failing [figure skew judge_${mode}_slow_setup.failing]
  if {$base eq "" || $skew eq ""} {
    row "setup TNS, $mode, slow (ns)" $name "40% better" unchecked
  } elseif {$base < 0} {
    row "setup TNS, $mode, slow (ns)" $name "at least [format %.3f [expr {0.6 * $base}]]" \
      [judged [expr {$skew >= 0.6 * $base}]]
  } else {
    row "setup TNS, $mode, slow (ns)" $name "no failing endpoint" [judged [expr {$failing == 0}]]
  }
}

# WNS at both corners
foreach mode {func test} {
  foreach corner {slow fast} {
    set name judge_${mode}_${corner}_setup.wns
    set base [figure base $name]
    set skew [figure skew $name]
    set band [band $name]
    if {$base eq "" || $skew eq "" || $band eq ""} {
      row "setup WNS, $mode, $corner (ns)" $name "baseline less band" unchecked
    } else {
      row "setup WNS, $mode, $corner (ns)" $name "at least [format %.3f [expr {$base - $band}]]" \
        [judged [expr {$skew >= $base - $band}]]
    }
  }
}

# Hold at the fast corner
set confirmed [expr {[dict exists $figures skew confirm_status] && [dict get $figures skew confirm_status] eq "pass"}]
foreach mode {func test} {
  set name judge_${mode}_fast_hold.failing
  set skew [figure skew $name]
  if {$skew eq ""} {
    row "hold violations, $mode, fast" $name "none unlisted" unchecked
  } elseif {$skew == 0} {
    row "hold violations, $mode, fast" $name "none unlisted" met
  } else {
    row "hold violations, $mode, fast" $name "none unlisted" \
      [expr {$confirmed ? "met (every one has an upheld reason)" : "unmet"}]
  }
}

# Electrical violations in each mode and corner
# Every mode and corner that a record names is judged against its own
# baseline and band, so a corner cannot hide behind a worse one.
set kinds {slew capacitance fanout}
set pairs {}
dict for {run values} $figures {
  foreach name [dict keys $values electrical_*_pins/*] {
    set pair [join [lrange [split $name /] 1 end] /]
    if {$pair ni $pairs} { lappend pairs $pair }
  }
}
dict for {run lines} $electrical_lines {
  foreach name [dict keys [dict get $lines counts]] {
    set pair [join [lrange [split $name /] 1 end] /]
    if {$pair ni $pairs} { lappend pairs $pair }
  }
}
dict for {run lines} $electrical_lines {
  foreach kind $kinds {
    foreach pair $pairs {
      set count [electrical_count $lines $kind $pair]
      if {$count ne ""} {
        dict set figures $run electrical_${kind}_pins/$pair $count
      }
    }
  }
}
foreach kind $kinds {
  if {[llength $pairs] == 0} {
    row "$kind violations (pins)" electrical_${kind}_pins "baseline plus band" "unmet (no figure)"
  }
  foreach pair $pairs {
    lassign [split $pair /] mode corner
    set name electrical_${kind}_pins/$pair
    set missing [lmap run {base null skew} { expr {[figure $run $name] eq "" ? $run : [continue]} }]
    if {[llength $missing] > 0} {
      row "$kind violations, $mode, $corner (pins)" $name "baseline plus band" "unmet (no figure: [join $missing {, }])"
    } else {
      set bar [expr {[figure base $name] + [band $name]}]
      row "$kind violations, $mode, $corner (pins)" $name "at most [show $bar]" [judged [expr {[figure skew $name] <= $bar}]]
    }
  }
}

# Check that every electrical item is on record
# A mode and corner that no record names has no row above, so a record that
# lacks some items fails here. The rerun enters no bar and is only shown.
set short [lmap run {base null skew} { expr {[dict exists $electrical_state $run] ? $run : [continue]} }]
if {[llength $short] > 0} {
  set cells [list "signoff electrical items on record"]
  foreach run {base rerun null skew} {
    lappend cells [expr {[dict exists $electrical_state $run] ? [dict get $electrical_state $run] : "all"}]
  }
  lappend rows [concat $cells - all unmet]
  dict incr verdicts unmet
}

# DRC counts that may not grow beyond the band
foreach {label name} {
  "router DRC violations" router_violations
  "deck DRC violations" drc_violations
} {
  set base [figure base $name]
  set skew [figure skew $name]
  set band [band $name]
  if {$base eq "" || $skew eq "" || $band eq ""} {
    row $label $name "baseline plus band" unchecked
  } else {
    row $label $name "at most [show [expr {$base + $band}]]" [judged [expr {$skew <= $base + $band}]]
  }
}

# Antenna nets, judged like DRC
# A record without the count fails the bar rather than leave it unchecked.
set name antenna_nets
set base [figure base $name]
set skew [figure skew $name]
set band [band $name]
if {$base eq "" || $skew eq "" || $band eq ""} {
  row "antenna nets (signoff)" $name "baseline plus band" "unmet (no figure)"
} else {
  row "antenna nets (signoff)" $name "at most [show [expr {$base + $band}]]" [judged [expr {$skew <= $base + $band}]]
}

# Clock insertion delay and spread of the SRAM and gate pins against the caps
foreach {label name cap} {
  "clock insertion delay, SRAM and gate pins (ns)" clock_node_latency_ns latency_max
  "clock spread, SRAM and gate pins (ns)" clock_node_spread_ns spread_max
} {
  set cells [list $label]
  foreach run {base rerun null skew} {
    lappend cells [show [figure $run $name]]
  }
  set skew [figure skew $name]
  set limit [figure skew cap_$cap]
  set source [expr {[dict exists $figures skew cap_${cap}_source] ? [dict get $figures skew cap_${cap}_source] : ""}]
  if {$limit eq "" && [figure skew schedule_cap_$cap] ne ""} {
    set limit [figure skew schedule_cap_$cap]
    set source "schedule step"
  }
  if {$limit eq ""} {
    lappend cells - "$cap of the skew run" "unmet (no cap)"
  } elseif {$skew eq ""} {
    lappend cells - "at most [show $limit][expr {$source eq "" ? "" : " ($source)"}]" "unmet (no figure)"
  } else {
    lappend cells - "at most [show $limit][expr {$source eq "" ? "" : " ($source)"}]" [judged [expr {$skew <= $limit}]]
  }
  lappend rows $cells
  dict incr verdicts [lindex [lindex $cells end] 0]
}

# Area and cells
set base [figure base cell_area_um2]
set skew [figure skew cell_area_um2]
if {$base eq "" || $skew eq ""} {
  row "cell area (um2)" cell_area_um2 "at most 3% above" unchecked
} else {
  row "cell area (um2)" cell_area_um2 "at most [format %.0f [expr {1.03 * $base}]]" \
    [judged [expr {$skew <= 1.03 * $base}]]
}
row "placed cells" placed_cells "" ""

# Logic and reasons
set equiv [expr {[dict exists $figures skew check_equiv] ? [dict get $figures skew check_equiv] : ""}]
lappend rows [list "logic equivalence" - - - $equiv - "proved equal" \
  [expr {$equiv eq "" ? "unchecked" : [judged [expr {$equiv eq "pass"}]]}]]
dict incr verdicts [lindex [lindex $rows end end] 0]
set routing [expr {[dict exists $figures skew check_routing] ? [dict get $figures skew check_routing] : ""}]
lappend rows [list "routing check (opens and shorts)" - - - $routing - "pass" \
  [expr {$routing eq "" ? "unchecked" : [judged [expr {$routing eq "pass"}]]}]]
dict incr verdicts [lindex [lindex $rows end end] 0]
if {![dict exists $figures skew confirm_upheld]} {
  set status [expr {[dict exists $figures skew confirm_status] ? [dict get $figures skew confirm_status] : "no record"}]
  lappend rows [list "failing endpoints with an upheld reason" - - - "confirm script: $status" - "all" unchecked]
} else {
  set upheld [dict get $figures skew confirm_upheld]
  set total [expr {$upheld + [dict get $figures skew confirm_rejected] + [dict get $figures skew confirm_could-not-check]}]
  lappend rows [list "failing endpoints with an upheld reason" - - - "$upheld of $total, [dict get $figures skew confirm_uncovered] without one" \
    - "all" [judged $confirmed]]
}
dict incr verdicts [lindex [lindex $rows end end] 0]

# Tool run time
set seconds {}
foreach run {null skew} {
  set schedule [figure $run schedule_seconds]
  set trim [figure $run trim_seconds]
  dict set seconds $run [expr {$schedule ne "" && $trim ne "" ? $schedule + $trim : ""}]
}
set skew_seconds [dict get $seconds skew]
lappend rows [list "tool run time, both steps (s)" - - [show [dict get $seconds null]] [show $skew_seconds] - \
  "at most 2400 at full size" [expr {$skew_seconds eq "" ? "unchecked" : [judged [expr {$skew_seconds <= 2400}]]}]]
dict incr verdicts [lindex [lindex $rows end end] 0]

# Write the table
set out $folder/compare.md
set channel [open $out w]
puts $channel "<!-- Generated by flow/common/compare_runs.tcl from runs/$block/*/figures.tsv and report.txt; do not edit. -->\n"
puts $channel "# $block: baseline, rerun, null and skew runs\n"
puts $channel "| Run | Commit | signoff verdict |"
puts $channel "|---|---|---|"
foreach run $runs {
  if {[dict exists $figures $run]} {
    puts $channel "| $run | [dict get $figures $run commit] | [dict get $figures $run signoff_verdict] |"
  } else {
    puts $channel "| $run | not run | - |"
  }
}
puts $channel "\nThe noise band of a figure is its difference between the null run and the baseline.\
  Slew, capacitance and fanout are judged in every mode and corner that signoff reports, each against its own\
  baseline and band. The clock figures are the judge's latest slow-corner arrival over the modes at each SRAM and clock-gate\
  clock pin, without derate, and the spread of those arrivals.\n"
puts $channel "| Figure | base | rerun | null | skew | band | Bar | Verdict |"
puts $channel "|---|---|---|---|---|---|---|---|"
foreach cells $rows {
  puts $channel "| [join $cells { | }] |"
}
if {[dict size $electrical_lines] > 0} {
  puts $channel "\nThe electrical counts of [join [dict keys $electrical_lines] {, }] are read from the signoff lines\
    of each report.txt, since those records predate the per-corner figures. The lines list failing items only, so a\
    mode and corner without its own line counts 0 only where another line of the same record names it and no failing\
    item was left out. A mode and corner that no line names has no row, since these records cannot tell whether it\
    passed in every run or was not judged."
}
foreach {run error} $electrical_errors {
  puts $channel "\nThe electrical lines of the $run record could not be read ($error)."
}
if {[llength $from_reports] > 0} {
  puts $channel "\nThe antenna count of each of [join $from_reports {, }] is read from the signoff lines of\
    its report.txt, since its record predates the figure."
}
puts $channel "\n[dict get $verdicts met] bars met, [dict get $verdicts unmet] unmet, [dict get $verdicts unchecked] unchecked."
close $channel
puts "compare: [dict get $verdicts met] met, [dict get $verdicts unmet] unmet, [dict get $verdicts unchecked] unchecked; table in $out"
