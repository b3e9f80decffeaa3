# Trim step on the routed skew_small

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir trim_checks.tcl]
set routed $::env(SKEW_SMALL_DB)
set checksum_before [lindex [exec md5sum $routed] 0]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch trim]
file delete -force $out $out.check

# Keep caps in the block as a schedule step would
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block nsukka_skew_latency_max 9.5
odb::dbDoubleProperty_create $block nsukka_skew_spread_max 8.5

set before [design_fingerprint]
set wires_before [wire_fingerprint]
set engine [file join $tests_dir stub_engine.tcl]
puts "trim: the step without a band in the setup"
set code [catch {nsukka_skew::trim -setup [file join $tests_dir stub_setup.tcl] -out $out} kept]
check trim_runs [expr {$code == 0}] $kept
foreach name {change.tcl arrivals.csv reasons.rpt graph.tsv menu.tsv schedule.tsv nsukka_skew.log} {
  check trim_output_$name [file exists [file join $out $name]]
}
set log [slurp [file join $out nsukka_skew.log]]
check trim_decides [regexp {trim: (kept|rolled back)} $log]
if {$code == 0 && $kept == 1} {
  foreach name {trim.odb slow.spef fast.spef} {
    check trim_result_$name [file exists [file join $out $name]]
  }
} elseif {$code == 0} {
  check trim_rejected_list [file exists [file join $out change.rejected.tcl]]
  check trim_rolled_back_schedule_unedited [expr {[llength [tsv_records [file join $out schedule.tsv] choice]] == 0}]
}
set wide 0
foreach option [tsv_records [file join $out menu.tsv] option] {
  if {abs([lindex $option 4]) > 0.15} { incr wide }
}
check trim_shift_bound [expr {$wide == 0}] "$wide options past 0.15 ns"

# Defaults of the trim step: the kept caps, a window of 1.05 times the bound, hold above setup
set params [graph_params [file join $out graph.tsv]]
check trim_reuses_caps [expr {[dict get $params latency_max] == 9.5 && [dict get $params spread_max] == 8.5}] \
  "latency_max [dict get $params latency_max], spread_max [dict get $params spread_max]"
check trim_window [expr {abs([dict get $params window] - 1.05 * 0.15) < 1e-4}] "window [dict get $params window]"
set setup_pins [dict create]
foreach term [tsv_records [file join $out graph.tsv] term] {
  if {[lindex $term 2] in {setup gating_setup}} { dict set setup_pins [lindex $term 3],[lindex $term 4] 1 }
}
check trim_hold_weight [expr {abs([dict get $params hold_weight] - 2.5 * max(1, [dict size $setup_pins])) < 1e-3}] \
  "hold_weight [dict get $params hold_weight] for [dict size $setup_pins] setup pins"
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}]
check trim_leaves_input_file [expr {[lindex [exec md5sum $routed] 0] eq $checksum_before}]
lassign [fingerprint_difference [wire_fingerprint] $wires_before] extra missing
check trim_leaves_session_wires [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
  "[llength $missing] nets lost or changed their wires: [lrange $missing 0 3]"

# Hold guard of the default setup in the exported graph
check_hold_guard trim $out 0.065

# Plant faults in copies of that graph, each of which the guard check must find
planted_guard_fault passing_hold_unguarded $out 0.065 {replant hold {$slack > 0} {$slack + $guard}}
planted_guard_fault failing_hold_guarded $out 0.065 {replant hold {$slack < 0} {$slack - $guard}}
planted_guard_fault setup_guarded $out 0.065 {replant setup {$slack > $guard} {$slack - $guard}}
planted_guard_fault param_missing $out 0.065 drop_guard

# Route report of the edited copy, a band of zero, the hold total that
# decides at the default tolerance of 0.005 ns, and the path that the
# engine's edits took
set fault [route_report_fault $out]
check trim_route_report_parses [expr {$fault eq ""}] $fault
check_routes trim_routes_edits_only $out edits
set routed_row [route_row $out]
check trim_route_bounded [expr {[dict exists $routed_row rewired] && [dict get $routed_row rewired] > 0
  && [dict get $routed_row rewired] <= [dict get $routed_row dirty] + 10}] "routes.tsv $routed_row"
check trim_band_zero [regexp {trim: the setup gives no band, so the keep rule takes a band of zero} [trim_log $out]]
check_verdict_hold_total trim $out [expr {$code == 0 && $kept == 1}] 0.005
if {$code == 0 && $kept == 1} {
  puts "trim: the edits were kept, so the kept path is checked"
  check_kept trim $out $kept $engine
} else {
  puts "trim: the edits were rolled back, so the rolled-back path is checked"
  check_explained_t1 trim $out $engine
}

# Trim bound over the whole step: the t1 round within it, the t2 solve within
# what the routed trim left each node's pins, and planted copies past that
puts "trim: the trim bound in the t1 round and in the t2 solve"
check_t1_bound trim $out 0.15
check_t2_bound trim $out 0.15 [expr {$code == 0 && $kept == 1}]
planted_bound_fault menu $out 0.15
planted_bound_fault graph $out 0.15

# No second edit at a node that the trim edited, seen to fail on planted
# copies and on a folder whose reasons.rpt lists no edit
puts "trim: nodes that the trim edited in the t2 solve"
planted_edited_fault menu $out
planted_edited_fault graph $out
set bare [file join $scratch trim_bare_realization]
file delete -force $bare
file mkdir $bare
foreach name {graph.tsv menu.tsv arrivals.csv} {
  if {[file exists [file join $out $name]]} { file copy [file join $out $name] $bare }
}
set channel [open [file join $bare reasons.rpt] w]
puts $channel "Realization\n"
close $channel
set missing [lindex [edited_closed_fault [file join $scratch trim_absent] graph.tsv menu.tsv] 0]
set empty [lindex [edited_closed_fault $bare [file join $bare graph.tsv] [file join $bare menu.tsv]] 0]
check trim_t2_edited_needs_input [expr {$missing ne "" && $empty ne ""}] "missing folder: [list $missing], no edit: [list $empty]"

# Buffers alone in the t1 round: the first of drive 2 and one size either side
puts "trim: lone buffers in the t1 menu and trials"
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set lone {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4}
set t1_menu [file join $out work t1.menu.tsv]
set t1_trials [glob -nocomplain -directory [file join $out work] t1.menu.b*.tcl]
check_lone_buffers trim $t1_menu $t1_trials $buffers $lone
planted_lone_buffer trim menu sg13g2_buf_8 $t1_menu $t1_trials $buffers $lone
planted_lone_buffer trim trial_drop sg13g2_buf_4 $t1_menu $t1_trials $buffers $lone

# A null trim routes nothing
# Its setup raises the hold guard to 0.1 ns, which passing hold terms of
# skew_small fall within, so the guard stops at zero on some of them.
set null_setup [file join $scratch trim_null_setup.tcl]
set channel [open $null_setup w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup trim_hold_guard 0.1"
close $channel
set null_out [file join $scratch trim_null]
file delete -force $null_out $null_out.check
puts "trim: a null trim"
set code [catch {nsukka_skew::trim -setup $null_setup -out $null_out -no_edits} kept]
check trim_null_runs [expr {$code == 0}] $kept
set log [slurp [file join $null_out nsukka_skew.log]]
set fault [no_route_report_fault $null_out]
check trim_null_routes_nothing [expr {$fault eq ""}] $fault
check trim_null_without_edits [expr {![regexp -line {^(insert_buffer|replace_cell|remove_buffers|odb::dbInst_create)|\] (dis)?connect} \
  [slurp [file join $null_out change.tcl]]]}]
check trim_null_schedule_unedited [expr {[llength [tsv_records [file join $null_out schedule.tsv] choice]] == 0}] \
  "[llength [tsv_records [file join $null_out work t1.schedule.tsv] choice]] chosen in work/t1.schedule.tsv"
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_null_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}]
set counts [check_hold_guard trim_null $null_out 0.1]
check trim_null_hold_guard_floor [expr {[dict get $counts floor] > 0 && [dict get $counts above] > 0}] \
  "[dict get $counts floor] passing hold terms within the guard, [dict get $counts above] above it"
check_explained_t1 trim_null $null_out $engine

# A failed ECO session rolls the trim back
# The routing layers reach only the ECO session, so a layer that the
# technology lacks stops that session and nothing before it.
set broken_setup [file join $scratch trim_broken_setup.tcl]
set channel [open $broken_setup w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup routing_layers {Metal2 Metal99}"
close $channel
set broken_out [file join $scratch trim_broken]
file delete -force $broken_out $broken_out.check
puts "trim: a rolled-back trim, whose ECO session fails"
set code [catch {nsukka_skew::trim -setup $broken_setup -out $broken_out} kept]
check trim_eco_failure_runs [expr {$code == 0}] $kept
check trim_eco_failure_rolls_back [expr {$code == 0 && $kept == 0}] $kept
set log [slurp [file join $broken_out nsukka_skew.log]]
check trim_eco_failure_logged [regexp {trim: the ECO session failed, rolling back} $log]
check trim_eco_failure_change_list [regexp -line {^# The ECO session failed and the trim was rolled back} \
  [slurp [file join $broken_out change.tcl]]]
foreach name {reasons.rpt arrivals.csv} {
  check trim_eco_failure_output_$name [file exists [file join $broken_out $name]]
}
check trim_eco_failure_no_result [expr {![file exists [file join $broken_out trim.odb]]}]
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_eco_failure_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}]
check trim_eco_failure_leaves_input_file [expr {[lindex [exec md5sum $routed] 0] eq $checksum_before}]
check_explained_t1 trim_eco_failure $broken_out $engine

# A band from the setup
# The band is small, so any gain beyond it keeps the trim and the kept path
# runs whatever the engine chose. A trim that is rolled back anyway fails
# the kept checks. The tolerance lies far above any change of the hold
# total, so the totals tie and the band decides. At the trim step it also
# sets how far a register of R must move to leave R in the t2 solve, so
# none leaves R here, as the default trim still shows.
puts "trim: the band from the setup"
set band {wns 0.0004 tns 0.0009}
set band_setup [file join $scratch trim_given_band_setup.tcl]
set channel [open $band_setup w]
puts $channel "source [list [file join $tests_dir stub_setup.tcl]]"
puts $channel "dict set setup trim_band [list $band]"
puts $channel "dict set setup jobs 3"
puts $channel "dict set setup tolerance 1000.0"
close $channel
set band_out [file join $scratch trim_given_band]
file delete -force $band_out $band_out.check
set code [catch {nsukka_skew::trim -setup $band_setup -out $band_out} kept]
check trim_given_band_runs [expr {$code == 0}] $kept
set kept [expr {$code == 0 ? $kept : 0}]
check_band_given trim_given_band $band_out $band 3
check_verdict_band trim_given_band $band_out $kept $band " (from the setup)" 1000.0
check_kept trim_given_band $band_out $kept $engine
check_t2_bound trim_given_band $band_out 0.15 $kept
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_given_band_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}] "[lrange $extra 0 2] [lrange $missing 0 2]"
lassign [fingerprint_difference [wire_fingerprint] $wires_before] extra missing
check trim_given_band_leaves_session_wires [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
  "[llength $missing] nets lost or changed their wires: [lrange $missing 0 3]"
check trim_given_band_leaves_input_file [expr {[lindex [exec md5sum $routed] 0] eq $checksum_before}]

# A null trim routes nothing when the setup gives a band too
puts "trim: a null trim with the band from the setup"
set null_band_out [file join $scratch trim_null_given_band]
file delete -force $null_band_out $null_band_out.check
set code [catch {nsukka_skew::trim -setup $band_setup -out $null_band_out -no_edits} kept]
check trim_null_given_band_runs [expr {$code == 0}] $kept
set fault [no_route_report_fault $null_band_out]
check trim_null_given_band_routes_nothing [expr {$fault eq ""}] $fault
check_explained_t1 trim_null_given_band $null_band_out $engine
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_null_given_band_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}]

# Plant faults in copies of the route reports, which the checks must find
# A log line with a word for a count, a routes.tsv row that disagrees with
# the log, a null trim with an ECO session in its work folder, and a trim
# that routed, each taken as a trim that routes nothing, must fail.
puts "trim: planted faults in the route reports"
proc report_copy {name from} {
  global scratch
  set copy [file join $scratch trim_planted_$name]
  file delete -force $copy
  file mkdir [file join $copy work]
  foreach file {nsukka_skew.log routes.tsv} {
    if {[file exists [file join $from $file]]} { file copy [file join $from $file] $copy }
  }
  return $copy
}
proc rewrite {file pattern replacement} {
  set text [slurp $file]
  set channel [open $file w]
  puts -nonewline $channel [regsub -line $pattern $text $replacement]
  close $channel
}
set planted [dict create]
set copy [report_copy word_count $out]
rewrite [file join $copy nsukka_skew.log] {(ECO route with edits: \d+ dirty nets, )\d+} {\1many}
dict set planted word_count [route_report_fault $copy]
set copy [report_copy row_disagrees $out]
rewrite [file join $copy routes.tsv] {^(edits\t\d+\t)(\d+)} {\1999}
dict set planted row_disagrees [route_report_fault $copy]
set copy [report_copy session_files $null_out]
close [open [file join $copy work eco.log] w]
dict set planted session_files [no_route_report_fault $copy]
dict set planted routed_as_none [no_route_report_fault [report_copy routed_as_none $out]]
dict for {name fault} $planted {
  check trim_planted_${name}_fails [expr {$fault ne ""}] "the check passed a planted $name"
}
