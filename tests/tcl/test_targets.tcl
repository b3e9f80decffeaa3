# Move targets that other edits of the round delete

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
set out [file join $scratch targets]
file delete -force $out
file mkdir $out

# Record the drivers and loads of every net before the step, and the nets
# of every buffer, inverter, delay cell and clock gate
proc netlist_snapshot {} {
  set nets [dict create]
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "OUTPUT"} { lappend loads $pin }
      if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
      if {![dict exists $cells [$inst getName]]} { dict set cells [$inst getName] [dict create in "" out ""] }
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set cells [$inst getName] out [$net getName]
      } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
        dict set cells [$inst getName] in [$net getName]
      }
    }
    dict set nets [$net getName] [dict create loads $loads port [expr {[llength [$net getBTerms]] > 0}]]
  }
  return [list $nets $cells]
}

# Nets at and below a net through the recorded cells
proc subtree {name nets cells} {
  set found [dict create $name 1]
  set queue [list $name]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![dict exists $nets $net]} continue
    foreach pin [dict get $nets $net loads] {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $cells $inst]} continue
      set out [dict get $cells $inst out]
      if {$out ne "" && ![dict exists $found $out]} {
        dict set found $out 1
        lappend queue $out
      }
    }
  }
  return $found
}

# A load stays on its net unless its node may move it away, or it feeds a
# cell whose own net may lose every load
proc net_stays {name leaving nets cells} {
  if {![dict exists $nets $name]} { return 0 }
  if {[dict get $nets $name port]} { return 1 }
  foreach pin [dict get $nets $name loads] {
    if {[dict exists $leaving $pin]} continue
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $cells $inst] || [string match sg13g2_slgcp* $inst]} { return 1 }
    set below [dict get $cells $inst out]
    if {$below ne "" && [net_stays $below $leaving $nets $cells]} { return 1 }
  }
  return 0
}

# Moves of a menu onto a net that keeps no load once the other nodes move
# out of its subtree, worked out from the netlist alone
proc lost_targets {options netlist} {
  lassign $netlist nets cells
  set destinations [dict create]
  set pins [dict create]
  foreach option $options {
    lassign $option - id node edit - - - - - command
    switch $edit {
      move {
        dict lappend destinations $node [lindex $command end]
        dict set pins $node [lindex $command 1]
      }
      clone {
        dict lappend destinations $node [dict get $cells [lindex $command 1] in]
        dict set pins $node [lindex $command 2]
      }
    }
  }
  set lost {}
  foreach option $options {
    lassign $option - id node edit - - - - - command
    if {$edit ne "move"} continue
    set target [lindex $command end]
    set inside [subtree $target $nets $cells]
    set leaving [dict create]
    dict for {other list} $destinations {
      if {$other eq $node} continue
      foreach destination $list {
        if {![dict exists $inside $destination]} {
          foreach pin [dict get $pins $other] { dict set leaving $pin 1 }
          break
        }
      }
    }
    if {![net_stays $target $leaving $nets $cells]} {
      lappend lost "$id moves onto $target, which keeps no load once the other nodes move away"
    }
  }
  return $lost
}

# Run one round whose schedule gives up the nets that other nodes join
set netlist [netlist_snapshot]
set setup_file [file join $out setup.tcl]
set channel [open $setup_file w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup engine [list [file join $tests_dir target_engine.tcl]]"
close $channel
puts "targets: one round with the stand-in engine"
set code [catch {nsukka_skew::schedule -setup $setup_file -out [file join $out step] -rounds 1} message]
check targets_runs [expr {$code == 0}] $message
set log [slurp [file join $out step nsukka_skew.log]]
set options [tsv_records [file join $out step menu.tsv] option]

# Check that the block offered moves onto nets that others may empty, and
# that the menu dropped either those moves or the moves away of one node
set drops 0
foreach pattern {
  {drops, its target \S+ keeps no sink if }
  {drops, so that \S+ keeps \S+ for the moves of other nodes onto it$}
} {
  incr drops [regexp -all -line "^\\S+ menu: O\\d+ $pattern" $log]
}
check targets_drops_logged [expr {$drops > 0}] "no option dropped for a target that other moves may empty"

# Check the menu against the netlist as the step found it
set lost [lost_targets $options $netlist]
check targets_menu_keeps_targets [expr {[llength $lost] == 0}] "[llength $lost] moves: [lrange $lost 0 2]"

# Check that every chosen edit was applied or left out as a shortfall, and
# that each move onto a net that a chosen removal merges away is left out
# with the removal named
lassign $netlist nets cells
set choices [tsv_records [file join $out step schedule.tsv] choice]
set merged [dict create]
foreach choice $choices {
  set command [lindex $choice 5]
  if {[lindex $command 0] ne "remove"} continue
  foreach inst [lindex $command 1] { dict set merged [dict get $cells $inst out] [lindex $command 1] }
}
set joins {}
foreach choice $choices {
  set command [lindex $choice 5]
  if {[lindex $command 0] eq "move" && [dict exists $merged [lindex $command end]]} { lappend joins $choice }
}
check targets_schedule_joins_removal [expr {[llength $joins] > 0}] "no chosen move onto a net that a chosen removal merges away"
set failed [regexp -all -line {fails and is left out} $log]
check targets_no_edit_fails [expr {$failed == 0 && [regexp -line {r1: (\d+) edits applied} $log -> applied] && $applied > 0}] \
  "$failed edits failed: [regexp -all -inline -line {^.*fails and is left out.*$} $log]"
set unnamed {}
foreach choice $joins {
  lassign $choice - node id
  set target [lindex $choice 5 end]
  set removal [join [dict get $merged $target] { and }]
  if {![regexp -line "edit $id at $node is left out, a realization shortfall: its target \\S+ is gone, merged into the net above by the removal of \\S+" $log]
      || [string first "by the removal of $removal after" $log] < 0} {
    lappend unnamed "$id at $node"
  }
}
check targets_join_left_out_named [expr {[llength $joins] > 0 && [llength $unnamed] == 0}] "not left out with the removal named: $unnamed"

# Plant a move onto a net that its only node may leave, which the menu
# check must catch
set planted {}
set owners [dict create]
foreach option $options {
  lassign $option - id node edit - - - - - command leaf
  if {$edit eq "add_delay"} { dict set owners $node $leaf }
}
foreach option $options {
  lassign $option - id node edit - - - - - command
  if {$edit ne "move" || $planted ne "" || ![dict exists $owners $node]} continue
  set net [dict get $owners $node]
  if {[lsort [dict get $nets $net loads]] ne [lsort [lindex $command 1]]} continue
  if {[dict exists [subtree $net $nets $cells] [lindex $command end]]} continue
  foreach other $options {
    if {[lindex $other 3] eq "move" && [lindex $other 2] ne $node} {
      set planted [lreplace $other 9 9 [list move [lindex $other 9 1] $net]]
      break
    }
  }
}
check targets_planted_emptied [expr {$planted ne "" && [llength [lost_targets [linsert $options end $planted] $netlist]] > 0}] \
  "no move of a node that alone holds its net to plant against"
