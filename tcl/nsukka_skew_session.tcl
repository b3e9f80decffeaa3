# nsukka-skew timing session

set request_file $::env(NSUKKA_SKEW_REQUEST)
set request_channel [open $request_file]
set request [read $request_channel]
close $request_channel

set out [open [dict get $request output].part w]
proc emit {args} { puts $::out [join $args \t] }

# Look names up exactly. A flattened name carries escaped brackets, which a
# get_pins pattern would escape once more and then miss.
proc pin_object {name} {
  set pin [sta::find_pin $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc instance_object {name} {
  set instance [sta::find_instance $name]
  return [expr {$instance eq "NULL" ? "" : $instance}]
}

# Database names of a timing pin and of its instance or port
proc pin_names {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set name [get_full_name $pin]
    return [list $name $name]
  }
  return [list [$iterm getName] [[$iterm getInst] getName]]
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

# Describe the clocks, generated ones after their waveforms are derived
sta::update_generated_clks
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { lindex [pin_names $source] 0 }]
  emit clock [get_name $clock] [get_property $clock period] [$clock waveform] [join $sources ,] [$clock is_generated]
}
if {[dict exists $request clocks_only] && [dict get $request clocks_only]} {
  emit end
  close $out
  file rename -force [dict get $request output].part [dict get $request output]
  exit
}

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

# Clock arrivals and slews without derate, since the engine applies the derates itself.
# Remove any derate that the SDC sets, or every measured shift would carry it twice.
unset_timing_derate
set sink_pins {}
set parities [dict create]
if {[dict get $request pins] ne ""} {
  set channel [open [dict get $request pins]]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name parity
    lappend sink_pins $name
    dict set parities $name $parity
  }
  close $channel
}

proc arrival_records {names} {
  set records {}
  foreach name $names {
    set pin [pin_object $name]
    if {$pin eq ""} {
      error "sink pin $name is not in the design"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} { continue }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] [expr {[dict get $::parities $name] ? 1 : 0}]]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { continue }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend records [list arrival $name [get_name $clock] [format %.5f [expr {$late - $edge}]] \
      [format %.5f [expr {$early - $edge}]] [format %.5f $slew]]
  }
  return $records
}

proc emit_arrivals {names} {
  foreach record [arrival_records $names] { emit {*}$record }
}

set base_records [arrival_records $sink_pins]
foreach record $base_records { emit {*}$record }

# Split a pin name into its instance and terminal
proc iterm_of {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc net_name {pin} {
  set iterm [iterm_of $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

# Net and driver of a pin by database id, name and master. Ids tell a new
# object from a renamed one.
proc pin_state {pin} {
  set iterm [iterm_of $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {- - - - -} }
  set net [$iterm getNet]
  set output [$net getFirstOutput]
  if {$output eq "NULL"} { return [list [$net getId] [$net getName] - - -] }
  set driver [$output getInst]
  return [list [$net getId] [$net getName] [$driver getId] [$driver getName] [[$driver getMaster] getName]]
}

proc master_of {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  return [[$inst getMaster] getName]
}

# Pins, instances and nets that an edit command names
proc named_objects {command} {
  set pins {}
  set insts {}
  set nets {}
  switch [lindex $command 0] {
    add_delay { set pins [lindex $command 2] }
    resize { set insts [list [lindex $command 1]] }
    remove { set insts [lindex $command 1] }
    move { lassign $command - pins target; set nets [list $target] }
    clone { lassign $command - gate pins; set insts [list $gate] }
  }
  return [list $pins $insts $nets]
}

# Report the first name of an edit that the database does not hold
proc missing_name {command} {
  lassign [named_objects $command] pins insts nets
  set block [ord::get_db_block]
  foreach pin $pins {
    if {[iterm_of $pin] eq "NULL"} { return "pin $pin is not in the design" }
  }
  foreach inst $insts {
    if {[$block findInst $inst] eq "NULL"} { return "instance $inst is not in the design" }
  }
  foreach net $nets {
    if {[$block findNet $net] eq "NULL"} { return "net $net is not in the design" }
  }
  return ""
}

# Nets whose parasitics an edit can change, before or after it
proc edit_nets {command cells nets} {
  lassign [named_objects $command] pins insts named
  set block [ord::get_db_block]
  set result [concat $nets $named]
  foreach pin $pins { lappend result [net_name $pin] }
  foreach name [concat $insts $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend result [[$iterm getNet] getName]
      }
    }
  }
  return [lsearch -all -inline -not -exact $result ""]
}

# Check that an edit changed what its command names. A lookup that finds no
# pin can leave the netlist as it was with only a warning, which must never
# read as a zero shift.
proc edit_outcome {command cells before} {
  switch [lindex $command 0] {
    add_delay {
      lassign $command - chain pins
      lassign [pin_state [lindex $pins 0]] net_id - driver_id driver master
      foreach pin $pins {
        lassign [dict get $before $pin] old_net - old_driver
        if {$net_id eq $old_net} { return "pin $pin was not moved behind a new cell" }
        if {[lindex [pin_state $pin] 0] ne $net_id} { return "pins [join $pins { }] do not share one new net" }
        if {$driver_id eq $old_driver} { return "pin $pin keeps its driver" }
      }
      if {$driver ni $cells || $master ne [lindex $chain end]} {
        return "pin [lindex $pins 0] is not driven by a new [lindex $chain end]"
      }
    }
    resize {
      lassign $command - inst cell
      if {[master_of $inst] ne $cell} { return "instance $inst is not a $cell" }
    }
    remove {
      foreach inst [lindex $command 1] {
        if {[master_of $inst] ne ""} { return "buffer $inst is still in the design" }
      }
    }
    move {
      lassign $command - pins target
      foreach pin $pins {
        if {[lindex [pin_state $pin] 1] ne $target} { return "pin $pin is not on net $target" }
      }
    }
    clone {
      lassign $command - gate pins
      foreach pin $pins {
        lassign [pin_state $pin] - - driver_id driver master
        if {$driver_id eq [lindex [dict get $before $pin] 2] || $driver ni $cells || $master ne [master_of $gate]} {
          return "pin $pin is not driven by a new clone of $gate"
        }
      }
    }
  }
  return ""
}

# Sinks to write after a trial batch, named first in the batch file
proc measure {pins} {
  set ::measured $pins
}

# One candidate of a trial batch, called from the batch file
proc trial {id command cells nets text} {
  if {[dict exists $::excluded $id]} return
  set problem [missing_name $command]
  if {$problem eq ""} {
    set before [dict create]
    foreach pin [lindex [named_objects $command] 0] { dict set before $pin [pin_state $pin] }
    lappend ::touched {*}[edit_nets $command $cells $nets]
    if {[catch {uplevel #0 $text} message]} {
      set problem $message
    } else {
      set problem [edit_outcome $command $cells $before]
    }
    lappend ::touched {*}[edit_nets $command $cells $nets]
  }
  if {$problem ne ""} {
    dict set ::failures $id [string map {\n " " \t " "} $problem]
  }
}

# Driver and first load of a net as timing pins
proc net_ends {net} {
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$driver eq ""} { set driver [$iterm getName] }
    } elseif {$load eq ""} {
      set load [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && $driver eq ""} { set driver [$bterm getName] }
    if {[$bterm getIoType] eq "OUTPUT" && $load eq ""} { set load [$bterm getName] }
  }
  return [list [expr {$driver eq "" ? "" : [pin_object $driver]}] [expr {$load eq "" ? "" : [pin_object $load]}]]
}

# Estimate the named nets again. The rest of the block keeps its parasitics,
# so the timer updates only the fanout of these nets. Neither the per-net
# estimate nor a load that leaves its net in odb invalidates the driver's
# delays, so one Elmore delay of each net is set again to its own value,
# which does.
proc estimate_nets {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} continue
    est::estimate_parasitic_net $sta_net
    lassign [net_ends $net] driver load
    if {$driver eq "" || $load eq ""} {
      sta::delays_invalid
    } else {
      sta::set_elmore_cmd $driver $load rise max [sta::find_elmore $driver $load rise max]
    }
  }
}

# Detach the estimator from odb edits. Every resizer command ends its own
# incremental update that way, so one insert_buffer without loads does it
# and edits nothing. An attached estimator would reject the next
# insert_buffer after an undone odb connect (EST-0104).
proc detach_estimator {} {
  suppress_message RSZ 3015
  insert_buffer -buffer_cell [dict get $::request buffer] -load_pins {}
  unsuppress_message RSZ 3015
}

# Cut the launch arcs of the registers and SRAMs that the request names, so
# that a changed clock slew no longer runs through every data path and each
# batch times the clock tree alone. Dividers are never named. The cut is taken
# back if any sink's arrival or slew moves with it.
proc cut_launch_arcs {names} {
  set block [ord::get_db_block]
  set clock_pins [dict create]
  foreach name $::sink_pins {
    set slash [string last / $name]
    dict lappend clock_pins [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]
  }
  set arcs {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $clock_pins $name]} {
      error "instance $name to cut is not a clocked instance of the design"
    }
    set instance [instance_object $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      foreach from [dict get $clock_pins $name] {
        set to [[$iterm getMTerm] getName]
        set_disable_timing -from $from -to $to $instance
        lappend arcs [list $from $to $instance]
      }
    }
  }
  set moved 0
  foreach before $::base_records after [arrival_records $::sink_pins] {
    if {$before ne $after} { incr moved }
  }
  if {$moved > 0} {
    foreach arc $arcs {
      lassign $arc from to instance
      unset_disable_timing -from $from -to $to $instance
    }
    emit note "launch arcs kept, since cutting them moves $moved sinks"
  }
}

# Trial edits, each batch undone before the next. The odb journal keeps the
# timer in step, so one load serves every batch. Only the nets that a batch
# touches are estimated again, before and after the undo, and only the sinks
# that it can move are written. A candidate that fails is dropped and the
# batch applied again without it.
if {[dict exists $request batches]} {
  if {[lindex $parasitics 0] eq "spef"} {
    error "trial batches need placement parasitics"
  }
  set block [ord::get_db_block]
  cut_launch_arcs [dict get $request cut]
  detach_estimator
  set started [clock milliseconds]
  foreach batch [dict get $request batches] {
    set excluded [dict create]
    set refreshed 0
    while {1} {
      set failures [dict create]
      set touched {}
      odb::dbDatabase_beginEco $block
      source [dict get $batch file]
      if {[dict size $failures] == 0} break
      odb::dbDatabase_undoEco $block
      estimate_nets $touched

      # Estimate everything once if the estimator was attached after all
      if {!$refreshed && [string match *EST-0104* [dict values $failures]]} {
        estimate_parasitics -placement
        detach_estimator
        set refreshed 1
        continue
      }
      dict for {id message} $failures {
        emit trial_failed $id $message
        dict set excluded $id 1
      }
    }
    estimate_nets $touched

    # Search every arrival again. The incremental search leaves the insertion
    # delay of a generated clock behind its divider as it was.
    sta::arrivals_invalid
    emit batch [dict get $batch key]
    emit_arrivals $measured
    odb::dbDatabase_undoEco $block
    estimate_nets $touched
  }
  puts "nsukka_skew: [llength [dict get $request batches]] trial batches in [expr {([clock milliseconds] - $started) / 1000.0}] s"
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
    lassign [pin_names [get_property $path_end startpoint]] start start_point
    lassign [pin_names [get_property $path_end endpoint]] end end_point
    emit path $query [$path_end check_role] $start $start_point $end $end_point [format %.5f $slack]
  }
}

proc cell_objects {names} {
  set result {}
  foreach name $names {
    set instance [instance_object $name]
    if {$instance eq ""} {
      error "instance $name is not in the design"
    }
    lappend result $instance
  }
  return $result
}

set checks [dict get $request checks]
set many 100000000

# Registers on port paths, found as signoff's clocks check finds them
if {[dict exists $request port_registers] && [dict get $request port_registers]} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
  }
  if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count $many -endpoint_path_count 1] {
      if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
        emit port_register [lindex [pin_names [[$path_end target_clk_path] pin]] 0]
      }
    }
  }
  set outputs {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $many -endpoint_path_count 1] {
    if {[$path_end is_output_delay] && ![sta::is_clock [$path_end pin]]} { lappend outputs [$path_end pin] }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] { emit port_register [lindex [pin_names $pin] 0] }
  }
}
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
    set cells [cell_objects $launch]
    if {[llength $cells] > 0} {
      emit_paths from:$node [find_timing_paths -path_delay $delay -from $cells -group_path_count $many \
        -endpoint_path_count 1]
    }
    set cells [cell_objects $capture]
    if {[llength $cells] > 0} {
      emit_paths to:$node [find_timing_paths -path_delay $delay -to $cells -group_path_count $many \
        -endpoint_path_count $depth -unique_paths_to_endpoint]
    }
  }
}

emit end
close $out
file rename -force [dict get $request output].part [dict get $request output]
