# Undo of a clone behind a later move

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
set out [file join $scratch undo]
file delete -force $out
file mkdir $out

# Clock pins that no chain of drivers joins to a port
# Each pin is traced up through the input of every driver (A, CLK, A0)
# until a port drives its net.
proc unreached_clock_pins {} {
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK A_CLK} || [$iterm getIoType] ne "INPUT"} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set current $iterm
      set reached 0
      for {set step 0} {$step < 64} {incr step} {
        set net [$current getNet]
        if {$net eq "NULL"} break
        if {[llength [$net getBTerms]] > 0} {
          set reached 1
          break
        }
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} break
        set next NULL
        foreach name {A CLK A0} {
          set input [$driver findITerm $name]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next $input
            break
          }
        }
        if {$next eq "NULL"} break
        set current $next
      }
      if {!$reached} { lappend result $pin }
    }
  }
  return $result
}

proc pin_net_name {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

# Fail every clone in the realization check, so that its undo runs while
# the later move of the round stays
rename nsukka_skew::realization_verdict nsukka_skew::measured_verdict
proc nsukka_skew::realization_verdict {node option args} {
  set verdict [measured_verdict $node $option {*}$args]
  if {[dict get $option edit] eq "clone"} {
    dict lappend verdict broken "the test fails every clone"
  }
  return $verdict
}

# Run two rounds: a delay cell ahead of u_icg_cnt, then a clone of u_icg_rd and a move of u_icg_cnt
set setup_file [file join $out setup.tcl]
set channel [open $setup_file w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup engine [list [file join $tests_dir undo_engine.tcl]]"
close $channel
set ::env(NSUKKA_SKEW_UNDO_MOVED) u_icg_cnt
set ::env(NSUKKA_SKEW_UNDO_CLONED) u_icg_rd
puts "undo: running two rounds of the schedule step"
set code [catch {nsukka_skew::schedule -setup $setup_file -out [file join $out step] -rounds 2} message]
check undo_runs [expr {$code == 0}] $message
# Read a result file, or nothing when the step left it unwritten
proc result_text {file} {
  return [expr {[file exists $file] ? [slurp $file] : ""}]
}
set log [result_text [file join $out step nsukka_skew.log]]
set work [file join $out step work]

# Check that round 1 kept its delay cell and round 2 chose the clone and the move
proc round_choices {work tag} {
  set file [file join $work $tag.schedule.tsv]
  return [expr {[file exists $file] ? [tsv_records $file choice] : {}}]
}
set first [lindex [round_choices $work r1] 0]
lassign $first - gate_node delay_id
check undo_delay_kept [regexp -line "r1 $gate_node: $delay_id add_delay, .*; realized$" $log] "$delay_id at $gate_node"
set clone {}
set move {}
foreach choice [round_choices $work r2] {
  switch [lindex $choice 5 0] {
    clone { set clone $choice }
    move { set move $choice }
  }
}
check undo_pair_chosen [expr {$clone ne {} && $move ne {}}] "round 2 chose [llength [round_choices $work r2]] options"
lassign $clone - clone_node clone_id
lassign $move - move_node move_id - - move_command
set target [lindex $move_command end]

# Check that the clone is undone and reported, and the move stays
puts "undo: checking the undo of $clone_id at $clone_node behind $move_id at $move_node"
set undone [regexp -all -line "r2: $clone_id at $clone_node is undone, a realization shortfall: the test fails every clone" $log]
check undo_clone_logged [expr {$clone_id ne "" && $undone == 1}] "$undone undo lines for $clone_id"
set report [result_text [file join $out step reasons.rpt]]
check undo_clone_reported [regexp -line "round 2 $clone_node $clone_id clone undone, realization shortfall" $report]
check undo_move_realized [expr {$move_id ne "" && [regexp -line "r2 $move_node: $move_id move, .*; realized$" $log]
  && ![regexp -line "$move_id at $move_node is undone" $log]}] "$move_id at $move_node"
set moved_pin $::env(NSUKKA_SKEW_UNDO_MOVED)/CLK
check undo_move_stays [expr {$target ne "" && [pin_net_name $moved_pin] eq $target}] \
  "$moved_pin is on [pin_net_name $moved_pin], the move's target is $target"

# Check that the move deleted the stranded delay cell and the clone is gone
set block [ord::get_db_block]
set stranded nss_s1_${gate_node}_1
check undo_stranded_deleted [expr {[$block findInst $stranded] eq "NULL" && [$block findNet ${stranded}_n] eq "NULL"}] $stranded
set clones [lmap inst [$block getInsts] { expr {[string match nss_s2_*c [$inst getName]] ? [$inst getName] : [continue]} }]
check undo_clone_deleted [expr {[llength $clones] == 0}] [join $clones ", "]

# Check that every clock pin reaches a port and every supply pin is connected
set unreached [unreached_clock_pins]
check undo_clock_pins_driven [expr {[llength $unreached] == 0}] [join [lrange $unreached 0 9] ", "]
set unconnected [unconnected_supply_pins]
check undo_supply_pins [expr {[llength $unconnected] == 0}] [join [lrange $unconnected 0 9] ", "]

# Replay the change list in a fresh session
puts "undo: replaying the change list"
set replayed [file join $out replayed.fingerprint]
file delete $replayed
set code [catch {exec env NSUKKA_SKEW_REPLAY_CHANGES=[file join $out step change.tcl] NSUKKA_SKEW_REPLAY_FINGERPRINT=$replayed \
  openroad -no_init -no_splash -exit [file join $tests_dir replay_change.tcl] >& [file join $out replay.log]} message]
check undo_replay_runs [expr {$code == 0 && [file exists $replayed]}] "see [file join $out replay.log]"
if {[file exists $replayed]} {
  lassign [fingerprint_difference [split [string trim [slurp $replayed]] \n] [design_fingerprint]] extra missing
  check undo_replay_same [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
    "[llength $extra] lines only in the replay, [llength $missing] only in the session: [lrange $extra 0 1] / [lrange $missing 0 1]"
}

# Plant a register clock pin without a net, which the clock check must catch
set planted [[$block findInst rd_q_3__sg13g2_dfrbpq_1_Q] findITerm CLK]
$planted disconnect
set unreached [unreached_clock_pins]
check undo_planted_open_pin_caught [expr {"rd_q_3__sg13g2_dfrbpq_1_Q/CLK" in $unreached}] [join $unreached ", "]

# Check that an undone edit pulls in a chain of later edits that share nets
# A shares net b with B and B shares net c with C, while D shares nothing.
set undo [dict create]
foreach {node nets} {A {a b} B {b c} C {c d} D {e}} {
  set recorded [dict create]
  foreach net $nets { dict set recorded $net SIGNAL }
  dict set undo $node [list [dict create nets $recorded insts {} pins {}] {} {}]
}
set closure [nsukka_skew::undo_closure {A B C D} [dict create A "its check failed"] [dict create A 1 B 1 C 1 D 1] $undo]
check undo_closure_chain [expr {[lsort [dict keys $closure]] eq {A B C}}] "undone: [dict keys $closure]"
check undo_closure_reason [expr {[dict exists $closure C] && [dict get $closure C] eq "it shares net c with the undone edit at B"}] \
  [expr {[dict exists $closure C] ? [dict get $closure C] : ""}]
