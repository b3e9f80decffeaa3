# Clock slew limits of the trim step

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch trim_slew]
file delete -force $out
file mkdir $out

# Keep caps in the block as a schedule step would
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block nsukka_skew_latency_max 9.5
odb::dbDoubleProperty_create $block nsukka_skew_spread_max 8.5

# Put slew_max above every routed clock pin and its placement limit below the SRAM pins
# The routed SRAM clock pins of skew_small slew about 0.085 ns and every
# other clock pin less than 0.04 ns.
set slew_max 0.090
set margin 0.10
set limit [expr {$slew_max * (1.0 - $margin)}]
set limit_text [format %.4f $limit]
set setup_file [file join $out setup.tcl]
set channel [open $setup_file w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup slew_max $slew_max"
puts $channel "dict set setup slew_margin $margin"
puts $channel "dict set setup trim_band {wns 0.0004 tns 0.0009}"
close $channel
puts "trim_slew: the trim step with slew_max $slew_max ns and slew_margin $margin"
set step_out [file join $out step]
set code [catch {nsukka_skew::trim -setup $setup_file -out $step_out} kept]
check trim_slew_runs [expr {$code == 0}] $kept
set log [slurp [file join $step_out nsukka_skew.log]]

# Menu of the trim step against the placement limit
set over {}
set options [tsv_records [file join $step_out menu.tsv] option]
foreach option $options {
  if {[lindex $option 7] > $limit + 5e-5} { lappend over "[lindex $option 1] [lindex $option 7]" }
}
check trim_slew_menu_within_limit [expr {[llength $options] > 0 && [llength $over] == 0}] \
  "[llength $options] options, past $limit_text ns: [lrange $over 0 3]"
set drops [regexp -all -inline -line {menu: (\S+) drops, typical clock slew (\S+) ns beyond (\S+) ns$} $log]
set wrong {}
set between {}
foreach {- id slew quoted} $drops {
  if {$quoted ne $limit_text || $slew <= $limit - 5e-5} { lappend wrong "$id $slew beyond $quoted" }
  if {$slew > $limit + 5e-5 && $slew <= $slew_max + 5e-5} { lappend between "$id $slew" }
}
puts "trim_slew: [expr {[llength $drops] / 4}] options drop for slew, [llength $between] of them within slew_max: [lrange $between 0 5]"
check trim_slew_drops_at_limit [expr {[llength $between] > 0 && [llength $wrong] == 0}] \
  "[llength $between] drops between $limit_text and $slew_max ns, wrong: [lrange $wrong 0 3]"

# Routed clock pins counted against slew_max itself
proc pins_over {file threshold} {
  set count 0
  foreach record [tsv_records $file arrival] {
    if {[lindex $record 5] > $threshold} { incr count }
  }
  return $count
}
set work [file join $step_out work]
set counted [regexp -line {trim: clock pins past the slew limit at the typical corner (\d+) -> (\d+)$} $log - before after]
set files [list [file join $work before.func.typical.tsv] [file join $work eco.func.typical.tsv]]
set present [expr {[file exists [lindex $files 0]] && [file exists [lindex $files 1]]}]
if {$counted && $present} {
  set expected [lmap file $files { pins_over $file $slew_max }]
  set within [lmap file $files { pins_over $file $limit }]
  puts "trim_slew: the step counts $before -> $after, the sessions give $expected past $slew_max ns and $within past $limit_text ns"
  check trim_slew_counts_slew_max [expr {[list $before $after] eq $expected && $within ne $expected}] \
    "counted $before -> $after, past slew_max $expected, past the placement limit $within"
} else {
  check trim_slew_counts_slew_max 0 "no slew count in the log or no typical session of the routed copies"
}
