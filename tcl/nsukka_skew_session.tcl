# nsukka-skew timing session

set request_file $::env(NSUKKA_SKEW_REQUEST)
set request_channel [open $request_file]
set request [read $request_channel]
close $request_channel

set out [open [dict get $request output].part w]
proc emit {args} { puts $::out [join $args \t] }

proc pin_object {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc point_of {name} {
  set slash [string last / $name]
  if {$slash < 0} { return $name }
  return [string range $name 0 [expr {$slash - 1}]]
}

# Load one corner only. With several corners in one session a divided clock
# takes the slow latency up to its divider at the fast corner too.
suppress_message STA 1212
foreach library [dict get $request liberty] { read_liberty $library }
read_db [dict get $request odb]

# Drop non-default rules on a trial copy, because the odb journal cannot undo
# edits on nets that carry one (ODB-0445)
if {[dict exists $request batches]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
}

# Read the mode with the tree marked as built
set ::clock_tree_built 1
dict for {name value} [dict get $request variables] { set ::$name $value }
foreach sdc [dict get $request sdc] { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotate parasitics
set parasitics [dict get $request parasitics]
if {[lindex $parasitics 0] eq "spef"} {
  set divider [lindex [exec grep -m1 DIVIDER [lindex $parasitics 1]] 1]
  sta::set_path_divider $divider
  read_spef [lindex $parasitics 1]
  sta::set_path_divider /
} else {
  source [lindex $parasitics 1]
  estimate_parasitics -placement
}

# Describe the clocks
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  emit clock [get_name $clock] [get_property $clock period] [$clock waveform] [join $sources ,] [$clock is_generated]
}

# Clock arrivals and slews without derate, since the engine applies the derates itself
set sink_pins {}
if {[dict get $request pins] ne ""} {
  set channel [open [dict get $request pins]]
  while {[gets $channel line] >= 0} {
    lappend sink_pins [split $line \t]
  }
  close $channel
}

proc emit_arrivals {} {
  foreach sink $::sink_pins {
    lassign $sink name parity
    set pin [pin_object $name]
    if {$pin eq ""} {
      emit missing $name
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} { continue }
    set clock [lindex $clocks 0]
    set edge [lindex [$clock waveform] [expr {$parity ? 1 : 0}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { continue }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    emit arrival $name [get_name $clock] [format %.5f [expr {$late - $edge}]] \
      [format %.5f [expr {$early - $edge}]] [format %.5f $slew]
  }
}
emit_arrivals

# Trial edits, each batch undone before the next. The odb journal keeps the
# timer in step, so one load serves every batch.
if {[dict exists $request batches]} {
  set block [ord::get_db_block]
  foreach {key file} [dict get $request batches] {
    emit batch $key
    odb::dbDatabase_beginEco $block
    source $file
    if {[lindex $parasitics 0] ne "spef"} { estimate_parasitics -placement }
    emit_arrivals
    odb::dbDatabase_undoEco $block
    if {[lindex $parasitics 0] ne "spef"} { estimate_parasitics -placement }
  }
}

# Timing checks with the derates of the sign-off corners
set derate [dict get $request derate]
if {$derate > 0} {
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
}

proc emit_paths {query path_ends} {
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    emit path $query [$path_end check_role] $start [point_of $start] $end [point_of $end] [format %.5f $slack]
  }
}

set checks [dict get $request checks]
set many 100000000
set depth [dict get $request endpoint_paths]
set endpoints [expr {![dict exists $request endpoints] || [dict get $request endpoints]}]
foreach delay $checks {

  # Worst path at every endpoint
  set path_ends {}
  if {$endpoints} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count $many -endpoint_path_count 1]
    emit_paths all $path_ends
  }
  set window_pins {}
  foreach path_end $path_ends {
    if {[get_property $path_end slack] < [dict get $request window]} {
      lappend window_pins [get_property $path_end endpoint]
    }
  }

  # Several launch points at each endpoint inside the window
  if {[llength $window_pins] > 0} {
    emit_paths window [find_timing_paths -path_delay $delay -to $window_pins -group_path_count $many \
      -endpoint_path_count $depth -unique_paths_to_endpoint]
  }

  # Paths launched and captured by each scheduled node
  foreach {node launch capture} [dict get $request nodes] {
    set cells [get_cells -quiet [lmap name $launch { string map {[ \\[ ] \\]} $name }]]
    if {[llength $cells] > 0} {
      emit_paths from:$node [find_timing_paths -path_delay $delay -from $cells -group_path_count $many \
        -endpoint_path_count 1]
    }
    set cells [get_cells -quiet [lmap name $capture { string map {[ \\[ ] \\]} $name }]]
    if {[llength $cells] > 0} {
      emit_paths to:$node [find_timing_paths -path_delay $delay -to $cells -group_path_count $many \
        -endpoint_path_count $depth -unique_paths_to_endpoint]
    }
  }
}

emit end
close $out
file rename -force [dict get $request output].part [dict get $request output]
