# Run record readers

# Count of nets over an antenna rule from signoff's report, or nothing when
# the check did not run. Its one item opens with the count, pass or fail.
proc antenna_nets {report} {
  if {![dict exists $report checks antenna]} { return "" }
  foreach item [dict get $report checks antenna items] {
    if {[dict get $item name] ne "nets"} continue
    if {![regexp {^(\d+) nets break an antenna rule} [dict get $item text] -> count]} {
      error "unparsed antenna item: [dict get $item text]"
    }
    return $count
  }
  return ""
}

# Clock figures from the judge's clocks.tsv: the SRAM and gate pin counts,
# and the latest insertion delay and the spread over those pins. A pin's
# insertion delay is its latest slow-corner arrival over the modes, as the
# tool's caps count it.
proc clock_figures {path} {
  if {![file isfile $path]} {
    error "no clock table $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set columns [split [lindex $lines 0] \t]
  set slow_columns [lsearch -all -glob $columns *.slow]
  if {[lrange $columns 0 1] ne {kind pin} || [llength $slow_columns] == 0} {
    error "unparsed header of $path: '[lindex $lines 0]'"
  }
  set result [dict create sram 0 gate 0]
  set latencies {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set numbers [lmap value [lrange $fields 2 end] { string is double -strict $value }]
    if {[llength $fields] != [llength $columns] || [lindex $fields 0] ni {sram gate} || 0 in $numbers} {
      error "unparsed line of $path: '$line'"
    }
    set latency [tcl::mathfunc::max {*}[lmap index $slow_columns { lindex $fields $index }]]
    dict incr result [lindex $fields 0]
    lappend latencies $latency
  }
  if {[llength $latencies] > 0} {
    set latest [tcl::mathfunc::max {*}$latencies]
    dict set result latency [format %.4f $latest]
    dict set result spread [format %.4f [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]]
  }
  return $result
}

# Caps that a block's setup file sets, read in an interpreter of their own
proc setup_caps {file} {
  set reader [interp create]
  $reader eval {set setup [dict create]}
  set code [catch {$reader eval [list source $file]} message]
  set setup [expr {$code ? "" : [$reader eval {set setup}]}]
  interp delete $reader
  if {$code} {
    error "cannot read $file: $message"
  }
  set caps [dict create]
  foreach cap {latency_max spread_max} {
    if {![dict exists $setup $cap] || [dict get $setup $cap] eq ""} continue
    if {![string is double -strict [dict get $setup $cap]]} {
      error "$file sets $cap to '[dict get $setup $cap]'"
    }
    dict set caps $cap [dict get $setup $cap]
  }
  return $caps
}

# Pins over each electrical limit from signoff's report, by kind, mode and
# corner (slew/func/slow_1p08V_125C), and the number of items in error.
# signoff writes an item for every mode and corner that it judged for a
# kind, passing ones too, so a pair without an item was not judged and gets
# no count. A check that stops part way adds an item in error and still
# fails rather than errs when another item fails, so the items are counted
# here. A check that did not run gives nothing.
proc electrical_items {report} {
  if {![dict exists $report checks electrical]} { return "" }
  set counts [dict create]
  set errors 0
  foreach item [dict get $report checks electrical items] {
    set name [dict get $item name]
    if {[dict get $item status] eq "error"} {
      incr errors
      continue
    }
    if {![regexp {^(slew|capacitance|fanout)/} $name]} continue
    if {![regexp {^[a-z]+/[^/]+/[^/]+$} $name]
        || ![regexp {^(\d+) pins over} [dict get $item text] -> count]} {
      error "unparsed electrical item: $name [dict get $item text]"
    }
    dict set counts $name $count
  }
  return [dict create counts $counts errors $errors]
}

# The electrical lines of a report.txt written before the per-corner
# figures: the check's status, the counts of its failing items and how many
# failing items the excerpt left out. The excerpt shows no item in error, so
# a check that stopped part way after a failing item reads as finished.
proc electrical_lines {text} {
  set lines [split $text \n]
  set start [lsearch -regexp $lines {^  electrical +[a-z/]+$}]
  if {$start < 0} {
    error "no electrical line in the signoff section"
  }
  set status [lindex [lindex $lines $start] end]
  set counts [dict create]
  set left_out 0
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![string match "      *" $line]} break
    set line [string trim $line]
    if {[regexp {^\.\.\. (\d+) more failing items$} $line -> left_out]} continue
    if {![regexp {^(\S+): (.*)$} $line -> name detail]} {
      error "unparsed electrical line: '$line'"
    }
    if {![regexp {^(slew|capacitance|fanout)/} $name]} continue
    if {![regexp {^[a-z]+/[^/]+/[^/]+$} $name] || ![regexp {^(\d+) pins over} $detail -> count]} {
      error "unparsed electrical line: '$line'"
    }
    dict set counts $name $count
  }
  return [dict create status $status counts $counts left_out $left_out]
}

# Count of one kind at MODE/CORNER from electrical_lines, or nothing where
# the lines cannot tell. The excerpt lists failing items only, so a missing
# line counts 0 only when the check finished, no failing item was left out
# and another line names that mode and corner, which shows it was judged.
proc electrical_count {lines kind pair} {
  set counts [dict get $lines counts]
  if {[dict exists $counts $kind/$pair]} {
    return [dict get $counts $kind/$pair]
  }
  if {[dict get $lines status] ni {pass fail open} || [dict get $lines left_out] > 0} {
    return ""
  }
  foreach name [dict keys $counts] {
    if {[string match */$pair $name]} { return 0 }
  }
  return ""
}
