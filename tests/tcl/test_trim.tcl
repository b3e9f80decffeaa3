# Trim step on the routed skew_small

source [file join [file dirname [info script]] common.tcl]
set routed $::env(SKEW_SMALL_DB)
set checksum_before [lindex [exec md5sum $routed] 0]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch trim]
file delete -force $out

set before [design_fingerprint]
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
}
set wide 0
foreach option [tsv_records [file join $out menu.tsv] option] {
  if {abs([lindex $option 4]) > 0.05} { incr wide }
}
check trim_shift_bound [expr {$wide == 0}] "$wide options past 0.05 ns"
lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check trim_leaves_session [expr {[llength $extra] == 0 && [llength $missing] == 0}]
check trim_leaves_input_file [expr {[lindex [exec md5sum $routed] 0] eq $checksum_before}]
