# Clock slew margin of the schedule step

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch slew_margin]
file delete -force $out
file mkdir $out
set chosen_file [file join $out chosen.txt]
set threads [expr {[info exists ::env(PACKAGE_TEST_THREADS)] ? $::env(PACKAGE_TEST_THREADS) : 3}]

# Run one schedule round in an openroad process of its own
# Each run starts from the same input database, so the menus of two runs
# hold the same candidates under the same names.
proc run_round {name slew_max margin arguments} {
  global out tests_dir threads
  set setup [file join $out $name.setup.tcl]
  set channel [open $setup w]
  puts $channel "source [list [file join $tests_dir .. cases skew_small setup.tcl]]"
  puts $channel "dict set setup engine [list [file join $tests_dir slew_engine.tcl]]"
  puts $channel "dict set setup slew_max $slew_max"
  puts $channel "dict set setup slew_margin $margin"
  close $channel
  set folder [file join $out $name]
  puts "slew_margin: $name run, slew_max $slew_max ns, slew_margin $margin"
  set code [catch {exec env SLEW_MARGIN_SETUP=$setup SLEW_MARGIN_OUT=$folder {*}$arguments [info nameofexecutable] \
    -no_init -no_splash -exit -threads $threads [file join $tests_dir slew_margin_run.tcl] >[file join $out $name.log] 2>@1} message]
  set finished [expr {$code == 0 && [file exists [file join $folder scheduled.fingerprint]]}]
  check ${name}_runs $finished "see [file join $out $name.log]"
  return $finished
}

# Options of a menu as a dict by id
proc menu_options {folder} {
  set result [dict create]
  foreach option [tsv_records [file join $folder menu.tsv] option] {
    lassign $option - id node edit - - - slew - command leaf_net
    dict set result $id [dict create node $node edit $edit slew $slew command $command leaf_net $leaf_net]
  }
  return $result
}

# Slew drops of a step log: id, slew and limit
proc slew_drops {folder} {
  set result {}
  foreach {- id slew limit} [regexp -all -inline -line {menu: (\S+) drops, typical clock slew (\S+) ns beyond (\S+) ns$} \
      [slurp [file join $folder nsukka_skew.log]]] {
    lappend result [list $id $slew $limit]
  }
  return $result
}

# First realization line of each option of the round: node, slew and verdict
proc realization_lines {folder} {
  set result [dict create]
  foreach {- node id slew verdict} [regexp -all -inline -line {r1 (\S+): (\S+) \S+, shift .*, typical slew (\S+) ns[^;]*; (.*)$} \
      [slurp [file join $folder nsukka_skew.log]]] {
    if {![dict exists $result $id]} { dict set result $id [dict create node $node slew $slew verdict $verdict] }
  }
  return $result
}

# Nets of the block that a run leaves, each with its pins
proc final_nets {folder} {
  set result [dict create]
  foreach line [split [slurp [file join $folder scheduled.fingerprint]] \n] {
    if {[lindex $line 0] eq "net"} { dict set result [lindex $line 1] [lrange $line 2 end] }
  }
  return $result
}

proc on_net {nets net pins} {
  if {![dict exists $nets $net]} { return 0 }
  foreach pin $pins {
    if {$pin ni [dict get $nets $net]} { return 0 }
  }
  return 1
}

# Crowd one leaf net without a margin
# The stand-in engine takes moves of several nodes onto one net. Each keeps
# its own menu slew, and together they slew more, which sets the limit of
# the next two runs.
if {![run_round probe 0.150 0 [list NSUKKA_SKEW_SLEW_RECORD=$chosen_file]]} {
  check slew_margin_checks_run 0 "the probe run failed, so no limit could be chosen"
  return
}
set probe [file join $out probe]
set commands [expr {[file exists $chosen_file] ? [split [string trim [slurp $chosen_file]] \n] : {}}]
set probe_menu [menu_options $probe]
set probe_lines [realization_lines $probe]
set chosen {}
set target_nets {}
set own_slew 0.0
set crowded_slew 0.0
dict for {id option} $probe_menu {
  if {[dict get $option command] ni $commands} continue
  lappend chosen $id
  lappend target_nets [dict get $option leaf_net]
  set own_slew [expr {max($own_slew, [dict get $option slew])}]
  if {[dict exists $probe_lines $id]} {
    set crowded_slew [expr {max($crowded_slew, [dict get $probe_lines $id slew])}]
  }
}
set target_nets [lsort -unique $target_nets]
puts "slew_margin: the probe moves $chosen onto $target_nets, own slews up to $own_slew ns, $crowded_slew ns together"
check probe_crowds_one_net [expr {[llength $chosen] >= 2 && [llength $target_nets] == 1 && $crowded_slew > $own_slew + 0.002}] \
  "options $chosen onto $target_nets, own slews up to $own_slew ns, $crowded_slew ns together"
if {$crowded_slew <= 0.0} {
  check slew_margin_checks_run 0 "the probe realized no crowded net, so no limit could be chosen"
  return
}

# Put the crowded slew inside the margin
set slew_max [format %.6f [expr {$crowded_slew / 0.95}]]
set limit [expr {$slew_max * 0.9}]
set limit_text [format %.4f $limit]
set slew_max_text [format %.4f $slew_max]
puts "slew_margin: slew_max $slew_max ns, placement limit $limit_text ns with slew_margin 0.10"
check chosen_options_within_limit [expr {$own_slew < $limit - 0.0005}] "own slews up to $own_slew ns against $limit_text ns"

set runs_ok 1
foreach {name margin} {margin 0.10 zero 0} {
  if {![run_round $name $slew_max $margin [list NSUKKA_SKEW_SLEW_COMMANDS=$chosen_file]]} { set runs_ok 0 }
}
if {!$runs_ok} {
  check slew_margin_checks_run 0 "a run failed, so the menus and the realization check cannot be compared"
  return
}
set with_margin [file join $out margin]
set without [file join $out zero]
set margin_menu [menu_options $with_margin]
set zero_menu [menu_options $without]

# Menu with the margin
set over {}
dict for {id option} $margin_menu {
  if {[dict get $option slew] > $limit + 5e-5} { lappend over "$id [dict get $option slew]" }
}
check margin_menu_within_limit [expr {[dict size $margin_menu] > 0 && [llength $over] == 0}] \
  "[dict size $margin_menu] options, past $limit_text ns: [lrange $over 0 3]"
set drops [slew_drops $with_margin]
set wrong [lsearch -all -inline -not -exact -index 2 $drops $limit_text]
foreach drop $drops {
  if {[lindex $drop 1] <= $limit - 5e-5} { lappend wrong $drop }
}
check margin_drop_lines_quote_limit [expr {[llength $drops] > 0 && [llength $wrong] == 0}] \
  "[llength $drops] drop lines, not beyond $limit_text ns: [lrange $wrong 0 3]"

# Options between the limit and slew_max, dropped with the margin only
set band {}
set missing {}
dict for {id option} $zero_menu {
  set slew [dict get $option slew]
  if {$slew <= $limit + 5e-5} continue
  lappend band "$id $slew"
  if {[lsearch -exact $drops [list $id $slew $limit_text]] < 0} { lappend missing "$id $slew" }
}
puts "slew_margin: [llength $band] options between $limit_text and $slew_max_text ns: [lrange $band 0 5]"
check margin_decides_menu [expr {[llength $band] > 0 && [llength $missing] == 0}] \
  "[llength $band] options between the limit and slew_max, without a drop line: [lrange $missing 0 3]"
set lost {}
dict for {id option} $zero_menu {
  if {[dict get $option slew] >= $limit - 5e-5} continue
  if {![dict exists $margin_menu $id] || [dict get $margin_menu $id command] ne [dict get $option command]} {
    lappend lost "$id [dict get $option slew]"
  }
}
check margin_keeps_options_below_limit [expr {[llength $lost] == 0}] "lost: [lrange $lost 0 3]"

# Menu without a margin
set over {}
dict for {id option} $zero_menu {
  if {[dict get $option slew] > $slew_max + 5e-5} { lappend over "$id [dict get $option slew]" }
}
set drops [slew_drops $without]
set wrong [lsearch -all -inline -not -exact -index 2 $drops $slew_max_text]
foreach drop $drops {
  if {[lindex $drop 1] <= $slew_max - 5e-5} { lappend wrong $drop }
}
check zero_menu_limit_is_slew_max [expr {[llength $band] > 0 && [llength $over] == 0 && [llength $drops] > 0 && [llength $wrong] == 0}] \
  "[llength $band] options kept between $limit_text and $slew_max_text ns, past slew_max: [lrange $over 0 3],\
  [llength $drops] drop lines, not beyond $slew_max_text ns: [lrange $wrong 0 3]"

# Realization check with the margin
set margin_lines [realization_lines $with_margin]
set reasons [slurp [file join $with_margin reasons.rpt]]
set nets [final_nets $with_margin]
set undone {}
set unreported {}
set pattern {typical clock slew (\S+) ns at (\S+), beyond slew_max (\S+) ns less slew_margin (\S+)}
foreach id $chosen {
  if {![dict exists $margin_lines $id] || ![regexp $pattern [dict get $margin_lines $id verdict] - slew pin quoted margin]} continue
  if {$slew <= $limit + 5e-5 || $slew > $slew_max + 5e-5 || $quoted ne $slew_max_text || $margin ne "0.10"} {
    lappend unreported "$id quotes $slew ns, slew_max $quoted, margin $margin"
    continue
  }
  set node [dict get $margin_lines $id node]
  set text "typical clock slew $slew ns at $pin, beyond slew_max $quoted ns less slew_margin $margin"
  set reported 0
  foreach line [split $reasons \n] {
    if {[regexp "^\\s*round 1 $node $id move (undone|replaced by \\S+), realization shortfall: " $line]
        && [string first $text $line] >= 0} { set reported 1 }
  }
  if {!$reported} {
    lappend unreported "$id has no reason line"
    continue
  }
  if {[on_net $nets [lindex $target_nets 0] [lindex [dict get $margin_menu $id command] 1]]} {
    lappend unreported "$id is still in the block"
    continue
  }
  lappend undone $id
}
puts "slew_margin: undone for slew with the margin: $undone"
set verdicts [lmap id $chosen { expr {[dict exists $margin_lines $id] ? "$id: [dict get $margin_lines $id verdict]" : "$id: no line"} }]
check margin_realization_undoes [expr {[llength $undone] > 0 && [llength $unreported] == 0}] \
  "undone for slew: $undone, faults: [lrange $unreported 0 3], verdicts: [join $verdicts {; }]"

# Realization check without a margin
# At least one crowded move slews between the limit and slew_max, and it
# must realize here.
set zero_lines [realization_lines $without]
set nets [final_nets $without]
set wrong {}
set kept {}
foreach id $chosen {
  if {![dict exists $zero_lines $id]} continue
  set line [dict get $zero_lines $id]
  if {[regexp $pattern [dict get $line verdict]]} { lappend wrong "$id undone for slew" }
  if {[dict get $line verdict] eq "realized" && [dict get $line slew] > $limit + 5e-5 && [dict get $line slew] <= $slew_max + 5e-5
      && [on_net $nets [lindex $target_nets 0] [lindex [dict get $zero_menu $id command] 1]]} {
    lappend kept "$id [dict get $line slew]"
  }
}
puts "slew_margin: realized without the margin between $limit_text and $slew_max_text ns: $kept"
check zero_realization_keeps [expr {[llength $kept] > 0 && [llength $wrong] == 0}] \
  "kept between the limit and slew_max: $kept, faults: [lrange $wrong 0 3]"
