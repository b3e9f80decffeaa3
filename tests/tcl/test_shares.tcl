# Schedule step against the job count

source [file join [file dirname [info script]] common.tcl]

# Run one schedule step when the test below calls this script
if {[info exists ::env(SHARES_SETUP)]} {
  source [file join $tests_dir load_small.tcl]
  add_supplies
  set out $::env(SHARES_OUT)
  file delete -force $out
  if {[catch {nsukka_skew::schedule -setup $::env(SHARES_SETUP) -out $out -rounds 3} message]} {
    puts "schedule failed: $message"
    exit 1
  }
  set channel [open [file join $out scheduled.fingerprint] w]
  puts $channel [join [design_fingerprint] \n]
  close $channel
  exit 0
}

set out [file join $scratch shares]
file delete -force $out
file mkdir $out
set threads [expr {[info exists ::env(PACKAGE_TEST_THREADS)] ? $::env(PACKAGE_TEST_THREADS) : 3}]

# Run three rounds with the engine in an openroad process of their own
proc run_step {jobs} {
  global out tests_dir threads
  set name jobs$jobs
  set setup [file join $out $name.setup.tcl]
  set channel [open $setup w]
  puts $channel "source [list [file join $tests_dir .. cases skew_small setup.tcl]]"
  puts $channel "dict set setup jobs $jobs"
  close $channel
  puts "shares: schedule step with jobs $jobs"
  set start [clock seconds]
  set code [catch {exec env SHARES_SETUP=$setup SHARES_OUT=[file join $out $name] [info nameofexecutable] \
    -no_init -no_splash -exit -threads $threads [file join $tests_dir test_shares.tcl] \
    >[file join $out $name.log] 2>@1} message]
  puts "shares: jobs $jobs ended after [expr {[clock seconds] - $start}] s"
  set finished [expr {$code == 0 && [file exists [file join $out $name scheduled.fingerprint]]}]
  check ${name}_runs $finished "see [file join $out $name.log]"
  return [file join $out $name]
}

set few [run_step 3]
set many [run_step 8]

# First line where two files differ, or empty when they match
# Lines that match skip are left out of both files.
proc file_difference {first second {skip {}}} {
  foreach file [list $first $second] {
    if {![file exists $file] || [file size $file] == 0} { return "[file tail $file] missing or empty" }
  }
  set lines [list]
  foreach file [list $first $second] {
    set kept {}
    foreach line [split [slurp $file] \n] {
      if {$skip eq "" || ![regexp $skip $line]} { lappend kept $line }
    }
    lappend lines $kept
  }
  lassign $lines first_lines second_lines
  set count [expr {max([llength $first_lines], [llength $second_lines])}]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $first_lines $index] ne [lindex $second_lines $index]} {
      return "kept line [expr {$index + 1}]: \"[lindex $first_lines $index]\" against \"[lindex $second_lines $index]\""
    }
  }
  return {}
}

set seconds_lines "^summary\tseconds"

# Count the nodes of one node session
proc session_nodes {request_file} {
  set count 0
  foreach {id launch capture} [dict get [slurp $request_file] nodes] { incr count }
  return $count
}

# Check that the node sessions really split
# With 8 jobs a timing of n new nodes takes min(2, n / 10) shares.
set split_rounds {}
set wrong_shares {}
set stems {}
foreach request [glob -nocomplain -directory [file join $many work] *.nodes.*.request] {
  regsub {(\.\d+)?\.request$} [file tail $request] {} stem
  lappend stems $stem
}
foreach stem [lsort -unique $stems] {
  set sizes {}
  if {[file exists [file join $many work $stem.1.request]]} {
    for {set share 1} {[file exists [file join $many work $stem.$share.request]]} {incr share} {
      lappend sizes [session_nodes [file join $many work $stem.$share.request]]
    }
    lappend split_rounds "$stem [join $sizes +]"
    set nodes [tcl::mathop::+ {*}$sizes]
    if {[llength $sizes] != min(8 / 4, $nodes / 10) || [tcl::mathfunc::min {*}$sizes] < 10} {
      lappend wrong_shares "$stem [join $sizes +]"
    }
  }
  set whole [file join $many work $stem.request]
  if {[file exists $whole] && [session_nodes $whole] >= 20} {
    lappend wrong_shares "$stem [session_nodes $whole] in one session"
  }
}
puts "shares: node shares with jobs 8: [join $split_rounds {, }]"
check node_sessions_split [expr {[llength $split_rounds] > 0 && [llength [glob -nocomplain -directory [file join $many work] *.nodes.*.*.2.tsv]] > 0}] \
  "no r*.nodes.*.2.tsv in [file join $many work]"
check node_share_counts [expr {[llength $split_rounds] > 0 && [llength $wrong_shares] == 0}] "wrong: [lrange $wrong_shares 0 3]"
set few_whole [glob -nocomplain -directory [file join $few work] *.nodes.*.tsv]
set few_split [glob -nocomplain -directory [file join $few work] *.nodes.*.*.1.tsv]
check node_sessions_whole_with_jobs_3 [expr {[llength $few_whole] > 0 && [llength $few_split] == 0}] \
  "[llength $few_whole] node sessions, split: [lrange $few_split 0 2]"

# Check that the menu sessions really split
proc menu_sessions {folder} {
  set result {}
  set log [file join $folder nsukka_skew.log]
  if {![file exists $log]} { return {} }
  foreach line [split [slurp $log] \n] {
    if {[regexp {menu: \d+ candidates, \d+ to measure in (\d+) trial batches, (\d+) sessions} $line - batches sessions]} {
      lappend result $batches $sessions
    }
  }
  return $result
}
set few_menus [menu_sessions $few]
set many_menus [menu_sessions $many]
puts "shares: menu batches and sessions, jobs 3: $few_menus, jobs 8: $many_menus"
set split_menus 0
set wrong_menus {}
foreach {batches sessions} $many_menus {
  if {$sessions > 3} { incr split_menus }
  if {$sessions != 3 * min(8 / 3, ($batches + 19) / 20)} { lappend wrong_menus "$batches/$sessions" }
}
check menu_sessions_split [expr {$split_menus > 0 && [llength $wrong_menus] == 0}] \
  "$split_menus split menus, wrong share counts $wrong_menus"
set whole_menus 1
foreach {batches sessions} $few_menus {
  if {$sessions != 3} { set whole_menus 0 }
}
check menu_sessions_whole_with_jobs_3 [expr {[llength $few_menus] > 0 && $whole_menus}] $few_menus
set few_batches {}
foreach {batches sessions} $few_menus { lappend few_batches $batches }
set many_batches {}
foreach {batches sessions} $many_menus { lappend many_batches $batches }
check menu_batches_equal [expr {[llength $few_batches] > 0 && $few_batches eq $many_batches}] "$few_batches against $many_batches"

# Join session files into one
proc joined_copy {name files} {
  global out
  set copy [file join $out $name]
  set channel [open $copy w]
  foreach file $files { puts -nonewline $channel [slurp $file] }
  close $channel
  return $copy
}

# Compare the shares' path records with the whole session's
set compared 0
set unequal {}
foreach request [glob -nocomplain -directory [file join $many work] *.nodes.*.*.1.request] {
  set stem [string range [file tail $request] 0 end-10]
  set shares {}
  for {set share 1} {[file exists [file join $many work $stem.$share.tsv]]} {incr share} {
    lappend shares [file join $many work $stem.$share.tsv]
  }
  set joined [joined_copy $stem.shares.tsv $shares]
  set whole [file join $few work $stem.tsv]
  set difference [file_difference $whole $joined {^(clock\t|end$)}]
  if {$difference ne ""} { lappend unequal "$stem $difference" }
  incr compared
}
check node_paths_equal [expr {$compared > 0 && [llength $unequal] == 0}] "$compared sessions compared: [lindex $unequal 0]"

# Compare the step's outputs
foreach name {graph.tsv menu.tsv schedule.tsv reasons.rpt change.tcl arrivals.csv scheduled.fingerprint} {
  set difference [file_difference [file join $few $name] [file join $many $name] $seconds_lines]
  check same_$name [expr {$difference eq ""}] $difference
}

# Compare every round's graph, menu and schedule
set rounds {}
set unequal {}
foreach graph [lsort [glob -nocomplain -directory [file join $few work] r*.graph.tsv]] {
  set round [lindex [split [file tail $graph] .] 0]
  lappend rounds $round
  foreach kind {graph menu schedule} {
    set difference [file_difference [file join $few work $round.$kind.tsv] [file join $many work $round.$kind.tsv] $seconds_lines]
    if {$difference ne ""} { lappend unequal "$round.$kind.tsv $difference" }
  }
}
puts "shares: rounds compared: $rounds"
check same_rounds [expr {[llength $rounds] > 0 && [llength $unequal] == 0}] [lindex $unequal 0]

# Plant differences in copies and expect the comparison to see them
proc planted_copy {source name from to} {
  global out
  set text [slurp $source]
  set at [string first $from $text]
  if {$at < 0} { error "[file tail $source] holds no \"$from\"" }
  set copy [file join $out $name]
  set channel [open $copy w]
  puts -nonewline $channel [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
  close $channel
  return $copy
}

# Check one planted copy, failing when it cannot be made
proc planted_check {name script} {
  if {[catch {uplevel 1 $script} result]} {
    check $name 0 $result
  } else {
    check $name $result
  }
}

planted_check planted_graph_differs {
  set graph [file join $few graph.tsv]
  set term [lindex [tsv_records $graph term] 0]
  set slack [lindex $term 9]
  set copy [planted_copy $graph planted.graph.tsv [join $term \t] [join [lreplace $term 9 9 [format %.4f [expr {$slack + 0.0001}]]] \t]]
  expr {[file_difference $graph $copy $seconds_lines] ne ""}
}
planted_check planted_seconds_ignored {
  set schedule [file join $few schedule.tsv]
  set seconds [lsearch -inline -index 1 -glob [tsv_records $schedule summary] seconds*]
  set copy [planted_copy $schedule planted.seconds.tsv [join $seconds \t] [join [lreplace $seconds 2 2 99.0] \t]]
  expr {[file_difference $schedule $copy $seconds_lines] eq ""}
}
planted_check planted_schedule_differs {
  set schedule [file join $few schedule.tsv]
  set target [lindex [tsv_records $schedule target] 0]
  if {[llength $target] == 0} { error "schedule.tsv holds no target record" }
  set copy [planted_copy $schedule planted.schedule.tsv \n[join $target \t]\n \n]
  expr {[file_difference $schedule $copy $seconds_lines] ne ""}
}
planted_check planted_design_differs {
  set fingerprint [file join $many scheduled.fingerprint]
  set line [split [lindex [split [slurp $fingerprint] \n] 0] " "]
  set moved [lreplace $line 3 3 [expr {[lindex $line 3] + 1}]]
  set copy [planted_copy $fingerprint planted.fingerprint [join $line " "] [join $moved " "]]
  expr {[file_difference $fingerprint $copy] ne ""}
}
planted_check planted_share_order_differs {
  set first [lindex [lsort [glob -directory [file join $many work] *.nodes.*.*.1.tsv]] 0]
  set stem [string range [file tail $first] 0 end-6]
  set copy [joined_copy planted.$stem.shares.tsv [list [file join $many work $stem.2.tsv] $first]]
  expr {[file_difference [file join $few work $stem.tsv] $copy {^(clock\t|end$)}] ne ""}
}
