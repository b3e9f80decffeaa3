# Disturbed reference sinks test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set variant [expr {[info exists ::env(DISTURB_VARIANT)] ? $::env(DISTURB_VARIANT) : "move"}]
set work [file join $scratch disturb_$variant]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch skew_small skew_small.odb] $database
set case_setup [file join $cases_dir skew_small setup.tcl]
set tolerance 0.005
set agreement 0.005

# Rank the clock nets by the reference registers below them
set engine_dir [file join $work engine]
set engine [stub_engine $engine_dir disturb {}]

# Let the SRAM pins move to leaves up to 300 um away
# The forced move lands 88 to 123 um from its SRAM clock pin, which the
# default legal_move_max refuses; the far_driver package test covers that.
set setup_file [write_setup [file join $work setup.tcl] $case_setup [list engine $engine legal_move_max 300.0]]
load_hook_session $setup_file $database
lassign [clock_walk] nets_before sinks_before

proc registers_below {nets net} {
  if {![dict exists $nets $net]} { return 0 }
  set block [ord::get_db_block]
  set count 0
  foreach load [dict get $nets $net loads] {
    set inst [$block findInst [lindex [split $load /] 0]]
    if {$inst eq "NULL"} continue
    set role [cell_role [[$inst getMaster] getName]]
    set outputs [output_iterms $inst]
    if {$role in {buffer inverter} && [llength $outputs] == 1} {
      incr count [registers_below $nets [[[lindex $outputs 0] getNet] getName]]
    } elseif {$role eq "other" && [string match */CLK $load]} {
      incr count
    }
  }
  return $count
}

set ranked {}
dict for {net entry} $nets_before {
  set buffer [lindex [split [dict get $entry driver] /] 0]
  lappend ranked [list $net $buffer [registers_below $nets_before $net]]
}
set ranked [lsort -integer -decreasing -index 2 $ranked]
set shared_nets [lmap item $ranked {lindex $item 0}]
set shared_buffers [lmap item $ranked {lindex $item 1}]
spit [file join $engine_dir parameters.tcl] "set parameters [list [dict create kind $variant shared_nets $shared_nets shared_buffers $shared_buffers]]\n"

progress "disturb $variant: skew_small, stand-in engine that takes one [expr {$variant eq "move" ? "SRAM move onto the most shared net" : "resize of the most shared buffer"}] the menu offers"
set out [file join $work out]
lassign [run_schedule $setup_file $out -rounds 1] status message
check "disturb $variant: schedule step runs" {$status eq "ok"} $message
set edited [file join $work edited.odb]
write_db $edited

# Arrival shifts of every sink, from fresh one-corner sessions of the input and the edited block
proc shifts {before after sinks} {
  set result [dict create]
  set ::unclocked {}
  foreach corner {slow fast} column {1 2} {
    dict for {pin values} [dict get $before $corner sink] {
      set old [lindex $values $column]
      if {![string is double -strict $old]} continue
      set new [expr {[dict exists $after $corner sink $pin] ? [lindex [dict get $after $corner sink $pin] $column] : "none"}]
      if {![string is double -strict $new]} {
        if {[dict exists $sinks $pin]} { lappend ::unclocked "$pin ($corner)" }
        continue
      }
      dict set result $pin $corner [expr {$new - $old}]
    }
  }
  return $result
}

# Compare the menu's disturb figures with the measured shifts
proc disturb_failures {menu_file option_id members measured} {
  set failures {}
  set option [lsearch -inline -index 1 [records $menu_file option] $option_id]
  set own [lindex $option 2]
  set records [dict create]
  foreach record [records $menu_file disturb] {
    if {[lindex $record 1] eq $option_id} { dict set records [lindex $record 2] [lrange $record 3 4] }
  }
  dict for {node pins} $members {
    if {$node eq $own} continue
    foreach corner {slow fast} index {0 1} {
      set extreme 0.0
      foreach pin $pins {
        if {![dict exists $measured $pin $corner]} continue
        set shift [dict get $measured $pin $corner]
        if {abs($shift) > abs($extreme)} { set extreme $shift }
      }
      if {[dict exists $records $node]} {
        set figure [lindex [dict get $records $node] $index]
        if {abs($figure - $extreme) > $::agreement} {
          lappend failures "$node at the $corner corner: menu disturb [format %.4f $figure] ns, measured [format %.4f $extreme] ns"
        }
      } elseif {abs($extreme) > $::tolerance + 0.001} {
        lappend failures "$node at the $corner corner moved [format %.4f $extreme] ns with no disturb record"
      }
    }
  }
  return $failures
}

# Every reference sink that moved beyond the tolerance must be reported
proc report_failures {reasons_file arrivals_file r_pins measured} {
  set failures {}
  set text [slurp $reasons_file]
  set listed [dict create]
  foreach row [csv_rows $arrivals_file] {
    if {[dict get $row mode] eq "func"} { dict set listed [dict get $row pin] $row }
  }
  foreach pin $r_pins {
    set worst 0.0
    foreach corner {slow fast} {
      if {[dict exists $measured $pin $corner]} { set worst [expr {max($worst, abs([dict get $measured $pin $corner]))}] }
    }
    if {$worst <= $::tolerance + 0.001} continue
    if {[string first $pin $text] < 0} {
      lappend failures "$pin moved [format %.4f $worst] ns and is not in the reason report"
    } elseif {![dict exists $listed $pin]} {
      lappend failures "$pin moved [format %.4f $worst] ns and has no row in the arrival table"
    } else {
      set realized [dict get $listed $pin realized_slow]
      set mine [dict get $measured $pin slow]
      if {![string is double -strict $realized] || abs($realized - $mine) > 0.002} {
        lappend failures "$pin realized_slow $realized in the arrival table, measured [format %.4f $mine] ns"
      }
    }
  }
  return $failures
}

set menu [file join $out menu.tsv]
set reasons [file join $out reasons.rpt]
set arrivals [file join $out arrivals.csv]
if {$status eq "ok"} {
  set choices [records [file join $out schedule.tsv] choice]
  check "disturb $variant: the stand-in engine chose one edit" {[llength $choices] == 1} "[llength $choices] choices"
  set option_id [lindex $choices 0 2]
  set option [lsearch -inline -index 1 [records $menu option] $option_id]
  progress "disturb $variant: forced $option_id: [lindex $option 9]"

  set before [dict create slow [measure disturb_${variant}_before_slow $database $setup_file slow func] \
    fast [measure disturb_${variant}_before_fast $database $setup_file fast func]]
  set after [dict create slow [measure disturb_${variant}_after_slow $edited $setup_file slow func] \
    fast [measure disturb_${variant}_after_fast $edited $setup_file fast func]]
  set measured [shifts $before $after $sinks_before]
  check "disturb $variant: every clock sink timed before the step still has a clock arrival" \
    {[llength $::unclocked] == 0} [join [lrange $::unclocked 0 4] "; "]
  set members [node_members [file join $out graph.tsv] $arrivals $sinks_before]

  set own [lindex $option 2]
  set own_shift 0.0
  set count 0
  foreach pin [dict get $members $own] {
    if {[dict exists $measured $pin slow]} { set own_shift [expr {$own_shift + [dict get $measured $pin slow]}]; incr count }
  }
  set own_shift [expr {$count ? $own_shift / $count : 0.0}]
  check "disturb $variant: the edit's own shift agrees with its menu figure" \
    {abs($own_shift - [lindex $option 4]) <= $agreement} \
    "menu [lindex $option 4] ns, measured [format %.4f $own_shift] ns"

  set r_pins [expr {[dict exists $members R] ? [dict get $members R] : {}}]
  set r_worst 0.0
  foreach pin $r_pins {
    if {[dict exists $measured $pin slow]} { set r_worst [expr {max($r_worst, abs([dict get $measured $pin slow]))}] }
  }
  progress "disturb $variant: largest measured shift of a reference sink [format %.4f $r_worst] ns"
  check "disturb $variant: the forced edit moves reference sinks beyond the tolerance" {$r_worst > $tolerance + 0.001}

  set failures [disturb_failures $menu $option_id $members $measured]
  check "disturb $variant: the menu's disturb figures agree with the measured shifts within [expr {$agreement * 1000}] ps" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  set failures [report_failures $reasons $arrivals $r_pins $measured]
  check "disturb $variant: every reference sink moved beyond the tolerance is reported" \
    {[llength $failures] == 0} [join [lrange $failures 0 4] "; "]

  # Plant an understated disturb figure and a report without the moved sinks
  progress "disturb $variant: planted faults"
  set fault_menu [file join $work fault.menu.tsv]
  set text {}
  foreach line [split [slurp $menu] \n] {
    if {[string match "disturb\t$option_id\tR\t*" $line]} { set line "disturb\t$option_id\tR\t0.0000\t0.0000" }
    append text $line\n
  }
  spit $fault_menu $text
  check_caught "the reference disturb figure of $option_id set to zero" [disturb_failures $fault_menu $option_id $members $measured]
  set text {}
  foreach line [split [slurp $menu] \n] {
    if {![string match "disturb\t$option_id\t*" $line]} { append text $line\n }
  }
  spit $fault_menu $text
  check_caught "the disturb records of $option_id removed" [disturb_failures $fault_menu $option_id $members $measured]
  set fault_reasons [file join $work fault.reasons.rpt]
  set text {}
  foreach line [split [slurp $reasons] \n] {
    if {![regexp {/CLK } $line]} { append text $line\n }
  }
  spit $fault_reasons $text
  check_caught "a reason report that leaves out the moved reference sinks" \
    [report_failures $fault_reasons $arrivals $r_pins $measured]
}

finish
