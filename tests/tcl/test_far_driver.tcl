# Far drivers of macro clock pins in the schedule menu

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch far_driver]
file delete -force $out
file mkdir $out
set threads [expr {[info exists ::env(PACKAGE_TEST_THREADS)] ? $::env(PACKAGE_TEST_THREADS) : 3}]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Run one schedule round in an openroad process of its own
# The step's own timing sessions are held to the test's thread count, so
# that the test never runs more processes than it was given.
proc run_round {name limit {database ""}} {
  global out tests_dir threads
  set setup [file join $out $name.setup.tcl]
  set channel [open $setup w]
  puts $channel "source [list [file join $tests_dir .. cases skew_small setup.tcl]]"
  puts $channel "dict set setup engine [list [file join $tests_dir stub_engine.tcl]]"
  puts $channel "dict set setup jobs $threads"
  if {$limit ne "default"} { puts $channel "dict set setup legal_move_max $limit" }
  close $channel
  set folder [file join $out $name]
  puts "far_driver: $name run, legal_move_max $limit"
  set start [clock seconds]
  set input [expr {$database ne "" ? $database : $::database}]
  set code [catch {exec env SKEW_SMALL_DB=$input FAR_DRIVER_SETUP=$setup FAR_DRIVER_OUT=$folder [info nameofexecutable] \
    -no_init -no_splash -exit -threads $threads [file join $tests_dir far_driver_run.tcl] \
    >[file join $out $name.log] 2>@1} message]
  set finished [expr {$code == 0 && [file exists [file join $folder menu.tsv]]
    && [file exists [file join $folder nsukka_skew.log]]}]
  puts "far_driver: $name run ended after [expr {[clock seconds] - $start}] s"
  check ${name}_runs $finished "see [file join $out $name.log]"
  return $finished
}

# Place a point of a master by an orientation
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "unknown orientation $orient"
}

proc split_pin {pin} {
  set slash [string last / $pin]
  return [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
}

# Mean of the corners of every shape of a pin, in database units, placed
# from the master's own geometry rather than from the iterm
proc pin_point {pin} {
  lassign [split_pin $pin] inst_name term
  set inst [[ord::get_db_block] findInst $inst_name]
  set mterm [[$inst getMaster] findMTerm $term]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
        lassign [orient_point $orient {*}$corner] x y
        set sum_x [expr {$sum_x + $x + $origin_x}]
        set sum_y [expr {$sum_y + $y + $origin_y}]
        incr count
      }
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc pin_iterm {pin} {
  lassign [split_pin $pin] inst_name term
  return [[[ord::get_db_block] findInst $inst_name] findITerm $term]
}

proc move_pin {pin net} {
  set iterm [pin_iterm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc macro_clock_pin {pin} {
  lassign [split_pin $pin] inst_name term
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
  set mterm [[$inst getMaster] findMTerm $term]
  return [expr {$mterm ne "NULL" && [$mterm getSigType] eq "CLOCK"}]
}

# Driver of a net as kind and name: inst, port or none
proc net_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { return {none {}} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [[$iterm getInst] getName]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {none {}}
}

proc inst_net {name direction} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc net_sink_pins {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { return {} }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  return $pins
}

# Driver that an edit leaves on clock pins, and those pins
# A move hands its pins to the target net's driver, a resize keeps the
# buffer on every load of its net, and a removal hands the loads below the
# chain to the driver of the net above it.
proc edit_drive {command} {
  lassign $command edit first second
  switch $edit {
    move { return [list [net_driver $second] $first] }
    resize { return [list [list inst $first] [net_sink_pins [inst_net $first out]]] }
    remove {
      return [list [net_driver [inst_net [lindex $first end] in]] [net_sink_pins [inst_net [lindex $first 0] out]]]
    }
  }
  return {}
}

# Distance in um from a driver's corner to a pin, or empty without an instance
proc drive_distance {driver pin} {
  global units
  lassign $driver kind name
  if {$kind ne "inst"} { return "" }
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set point [pin_point $pin]
  if {$point eq ""} { return "" }
  lassign $point pin_x pin_y
  return [expr {(abs($pin_x - [$box xMin]) + abs($pin_y - [$box yMin])) / $units}]
}

# Refusal lines of a step log, parsed, and the lines that do not parse
proc refusals {folder} {
  set parsed {}
  set unparsed {}
  foreach line [split [slurp [file join $folder nsukka_skew.log]] \n] {
    if {[string first " is refused, " $line] < 0} continue
    if {![regexp {^\d\d:\d\d:\d\d menu: (O\d+) (.+) is refused, (.*)$} $line - id command reason]
        || [catch {lindex $command 0} edit] || $edit ni {move resize remove}} {
      lappend unparsed $line
      continue
    }
    set far {^its driver (\S+) lies (\d+\.\d) um from macro clock pin (\S+), beyond legal_move_max (\d+\.\d) um$}
    set portless {^its driver (\S+) has no place to measure from macro clock pin (\S+)$}
    if {[regexp $far $reason - driver distance pin limit]} {
      lappend parsed [dict create id $id command $command edit $edit driver $driver distance $distance pin $pin limit $limit]
    } elseif {[regexp $portless $reason - driver pin]} {
      lappend parsed [dict create id $id command $command edit $edit driver $driver distance "" pin $pin limit ""]
    } else {
      lappend unparsed $line
    }
  }
  return [list $parsed $unparsed]
}

# Options of menu.tsv as a dict by id, or an error for a bad header
proc menu_options {folder} {
  set file [file join $folder menu.tsv]
  if {![string match "format\tnsukka-skew-menu\t2\n*" [slurp $file]]} { error "$file has no menu header" }
  set result [dict create]
  foreach option [tsv_records $file option] {
    dict set result [lindex $option 1] [dict create node [lindex $option 2] edit [lindex $option 3] command [lindex $option 9]]
  }
  return $result
}

# Candidates that went to measurement, from the round's trial batch files
proc trial_commands {folder} {
  set result [dict create]
  foreach file [glob -nocomplain [file join $folder work r1.menu.b*.tcl]] {
    # A trial's edit text runs over several lines
    set record ""
    foreach line [split [slurp $file] \n] {
      append record $line \n
      if {![info complete $record]} continue
      if {[lindex $record 0] eq "trial"} { dict set result [lindex $record 1] [lindex $record 2] }
      set record ""
    }
  }
  return $result
}

# Clock pins of the SRAM nodes in a run's graph
proc sram_pins {folder} {
  return [lmap node [tsv_records [file join $folder graph.tsv] node] {
    expr {[lindex $node 2] eq "sram" ? [lindex $node 3] : [continue]}
  }]
}

# Checks on one run against its legal_move_max
# A raised limit lies beyond every distance on the block, so that run gets
# one check on its refusal lines, and its menu serves the later checks.
proc check_run {name limit full} {
  global results
  set folder [file join $::out $name]
  set limit_text [format %.1f $limit]
  lassign [refusals $folder] parsed unparsed
  puts "far_driver: $name run, [llength $parsed] refusal lines"
  foreach refusal [lrange $parsed 0 9] {
    puts "far_driver:   [dict get $refusal id] [dict get $refusal command]: [dict get $refusal driver]\
      [dict get $refusal distance] um from [dict get $refusal pin]"
  }

  # Distances beyond the limit, and as the database gives them
  set short {}
  set wrong {}
  foreach refusal $parsed {
    set id [dict get $refusal id]
    set pin [dict get $refusal pin]
    lassign [edit_drive [dict get $refusal command]] driver pins
    if {[lindex $driver 1] ne [dict get $refusal driver]} {
      lappend wrong "$id names driver [dict get $refusal driver], the edit leaves [lindex $driver 1]"
      continue
    }
    if {$pin ni $pins || ![macro_clock_pin $pin]} {
      lappend wrong "$id names $pin, which is no macro clock pin that the edit leaves driven ($pins)"
      continue
    }
    set distance [drive_distance $driver $pin]
    if {[dict get $refusal distance] eq ""} {
      if {$distance ne ""} { lappend wrong "$id has no place to measure, yet its driver lies [format %.2f $distance] um away" }
      continue
    }
    if {$distance eq ""} {
      lappend wrong "$id quotes [dict get $refusal distance] um from a driver without an instance"
      continue
    }
    if {abs([dict get $refusal distance] - $distance) > 0.051} {
      lappend wrong "$id quotes [dict get $refusal distance] um, the database gives [format %.3f $distance] um"
    }
    if {[dict get $refusal limit] ne $limit_text || $distance <= $limit || [dict get $refusal distance] < $limit} {
      lappend short "$id at [format %.3f $distance] um quotes legal_move_max [dict get $refusal limit] um"
    }
  }
  if {!$full} {
    check ${name}_refusals_beyond_limit [expr {[llength $unparsed] + [llength $short] + [llength $wrong] == 0}] \
      "lines that do not parse: [lrange $unparsed 0 1], against legal_move_max $limit_text um: [lrange $short 0 1],\
      unlike the database: [lrange $wrong 0 1]"
  } else {
    check ${name}_refusal_lines_parse [expr {[llength $unparsed] == 0}] \
      "[llength $unparsed] lines do not parse: [lrange $unparsed 0 2]"
    check ${name}_refusals_beyond_limit [expr {[llength $short] == 0}] \
      "against legal_move_max $limit_text um: [lrange $short 0 3]"
    check ${name}_refusals_match_database [expr {[llength $wrong] == 0}] [lrange $wrong 0 3]
  }

  # Refused before measurement and absent from the menu
  set trials [trial_commands $folder]
  set measured {}
  foreach refusal $parsed {
    set id [dict get $refusal id]
    if {[dict exists $trials $id] || [dict get $refusal command] in [dict values $trials]} { lappend measured $id }
  }
  if {[catch {menu_options $folder} options]} {
    check ${name}_menu_reads 0 $options
    return
  }
  dict set results $name [dict create refusals $parsed trials $trials options $options]
  if {!$full} return
  check ${name}_refused_before_measurement [expr {[dict size $trials] > 0 && [llength $measured] == 0}] \
    "[dict size $trials] trials, refused yet measured: [lrange $measured 0 5]"
  set commands [dict create]
  dict for {id option} $options { dict set commands [dict get $option command] $id }
  set listed {}
  foreach refusal $parsed {
    if {[dict exists $options [dict get $refusal id]] || [dict exists $commands [dict get $refusal command]]} {
      lappend listed "[dict get $refusal id] [dict get $refusal command]"
    }
  }
  check ${name}_menu_has_no_refused_command [expr {[dict size $options] > 0 && [llength $listed] == 0}] \
    "[dict size $options] options, refused yet listed: [lrange $listed 0 3]"

  # Every listed edit that leaves a macro clock pin driven, measured again
  set macro_options 0
  set far {}
  dict for {id option} $options {
    set drive [edit_drive [dict get $option command]]
    if {$drive eq ""} continue
    lassign $drive driver pins
    set counted 0
    foreach pin $pins {
      if {![macro_clock_pin $pin]} continue
      set counted 1
      set distance [drive_distance $driver $pin]
      if {$distance eq ""} {
        lappend far "$id [dict get $option command]: [lindex $driver 1] has no place"
      } elseif {$distance > $limit} {
        lappend far "$id [dict get $option command]: [lindex $driver 1] at [format %.1f $distance] um from $pin"
      }
    }
    incr macro_options $counted
  }
  check ${name}_menu_within_limit [expr {$macro_options > 0 && [llength $far] == 0}] \
    "$macro_options options drive a macro clock pin, [llength $far] of them from beyond $limit_text um: [lrange $far 0 3]"
}

# Checks across the three runs
proc compare_runs {} {
  global results runs out block

  # Moves of every SRAM clock pin refused at the default limit
  set default [dict get $results default refusals]
  set refused_moves [dict create]
  foreach refusal $default {
    if {[dict get $refusal edit] ne "move"} continue
    foreach pin [lindex [dict get $refusal command] 1] { dict lappend refused_moves $pin [dict get $refusal distance] }
  }
  set sram_pins [sram_pins [file join $out default]]
  set missing {}
  foreach pin $sram_pins {
    if {[dict exists $refused_moves $pin]} {
      puts "far_driver: moves of $pin refused at [join [lsort -dictionary [dict get $refused_moves $pin]] {, }] um"
    } else {
      lappend missing $pin
    }
  }
  check default_refuses_sram_moves [expr {[llength $default] > 0 && [llength $sram_pins] > 0 && [llength $missing] == 0}] \
    "[llength $default] refusals, SRAM nodes $sram_pins, without a refused move: $missing"

  # Every edit kind refused at the tight limit
  set kinds [lsort -unique [lmap refusal [dict get $results tight refusals] { dict get $refusal edit }]]
  check tight_refuses_every_kind [expr {$kinds eq {move remove resize}}] "refused kinds: $kinds"

  # Raised limit lets the refused commands through
  set raised [dict get $results raised]
  set raised_commands [dict create]
  dict for {id option} [dict get $raised options] { dict set raised_commands [dict get $option command] $id }
  set back {}
  set blocked {}
  set fates {}
  foreach refusal $default {
    set command [dict get $refusal command]
    if {$command ni [dict values [dict get $raised trials]]} {
      lappend blocked "[dict get $refusal id] $command"
    } elseif {[dict exists $raised_commands $command]} {
      lappend back [dict get $refusal id]
    } else {
      set lines [regexp -all -inline -line "menu: [dict get $refusal id] \[^\n\]*" [slurp [file join $out raised nsukka_skew.log]]]
      lappend fates "[dict get $refusal id]: [expr {[llength $lines] > 0 ? [lindex $lines 0] : {measured, no option}}]"
    }
  }
  puts "far_driver: with legal_move_max 200, [llength $back] of [llength $default] refused commands are options again: $back"
  foreach fate $fates { puts "far_driver:   $fate" }
  check raised_lets_refused_through [expr {[llength $default] > 0 && [llength $back] > 0 && [llength $blocked] == 0}] \
    "options again: $back, still not measured: [lrange $blocked 0 3]"

  # Register and gate candidates alike in every run
  # The limit decides only between measuring a candidate and refusing it, so
  # the measured and refused candidates of each run together are the same,
  # and every candidate that drives no macro clock pin is measured in every run.
  set lists {}
  set register_commands [dict create]
  foreach {name limit} $runs {
    set all [dict values [dict get $results $name trials]]
    foreach refusal [dict get $results $name refusals] { lappend all [dict get $refusal command] }
    lappend lists [lsort $all]
    foreach command $all {
      set drive [edit_drive $command]
      set pins [expr {$drive ne "" ? [lindex $drive 1] : [concat {*}[lrange $command 1 end]]}]
      if {[llength [lmap pin $pins { expr {[macro_clock_pin $pin] ? $pin : [continue]} }]] == 0} {
        dict set register_commands $command 1
      }
    }
  }
  set unmeasured {}
  foreach {name limit} $runs {
    set measured [dict values [dict get $results $name trials]]
    foreach command [dict keys $register_commands] {
      if {$command ni $measured} { lappend unmeasured "$name: $command" }
    }
  }
  check registers_unaffected [expr {[lindex $lists 0] eq [lindex $lists 1] && [lindex $lists 0] eq [lindex $lists 2]
    && [dict size $register_commands] > 0 && [llength $unmeasured] == 0}] \
    "candidates [join [lmap list $lists { llength $list }] /] in the three runs,\
    [dict size $register_commands] without a macro clock pin, not measured: [lrange $unmeasured 0 3]"
}

# Refuse a port driver, and ignore register pins
# No tree on the block offers a candidate driven by a port, so the
# procedure is called on its own for that message.
set port ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {$port eq "" && [$block findBTerm [get_full_name $source]] ne "NULL"} { set port [get_full_name $source] }
  }
}
set macro_pin ""
set register_pin ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$macro_pin eq ""} { set macro_pin $pin }
    } elseif {$register_pin eq "" && [[$inst getMaster] isSequential]} {
      set register_pin $pin
    }
  }
}
set nsukka_skew::setup [dict create legal_move_max 80.0]
set message [nsukka_skew::far_macro_pin $port [list $register_pin $macro_pin]]
set quiet [nsukka_skew::far_macro_pin $port [list $register_pin]]
puts "far_driver: port $port on $register_pin and $macro_pin: $message"
check port_driver_refused [expr {$port ne "" && $macro_pin ne "" && $register_pin ne ""
  && $message eq "its driver $port has no place to measure from macro clock pin $macro_pin" && $quiet eq ""}] \
  "port $port, macro pin $macro_pin gives \"$message\", register pin $register_pin alone gives \"$quiet\""

# Run the default limit, a tight one and a raised one
set results [dict create]
set runs {default default tight 20 raised 200}
set finished 1
foreach {name limit} $runs {
  if {![run_round $name $limit]} { set finished 0 }
}

# Put two SRAM clock pins on one leaf for a fourth run
# The resize and removal candidates of the shared buffer are offered once,
# and they drive the second pin too, from cells that lie far from it. The
# session takes the pin back until that run is checked.
set sram_pins [expr {[file exists [file join $out default graph.tsv]] ? [sram_pins [file join $out default]] : {}}]
if {[llength $sram_pins] < 2} {
  check shared_runs 0 "the default run gives [llength $sram_pins] SRAM nodes, so no leaf can be shared"
  set finished 0
} else {
  lassign $sram_pins first second
  set leaf [[pin_iterm $first] getNet]
  set own_leaf [[pin_iterm $second] getNet]
  puts "far_driver: moving $second onto [$leaf getName], the leaf of $first"
  move_pin $second $leaf
  write_db [file join $out shared.odb]
  move_pin $second $own_leaf
  if {![run_round shared default [file join $out shared.odb]]} { set finished 0 }
}

# Check the runs
if {!$finished} {
  check far_driver_checks_run 0 "a run failed, so its menu cannot be checked"
} else {
  foreach {name limit} $runs {
    check_run $name [expr {$limit eq "default" ? 80.0 : $limit}] [expr {$name ne "raised"}]
  }
  if {[dict size $results] == 3} {
    compare_runs
  } else {
    check far_driver_checks_run 0 "a menu could not be read"
  }
  move_pin $second $leaf
  check_run shared 80.0 1
}
