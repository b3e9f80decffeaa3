# Promoted registers leave R and the round is solved again

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch promote]
file delete -force $out

set ::env(NSUKKA_SKEW_STUB_PROMOTE) en_q_1__sg13g2_dfrbpq_1_Q
set code [catch {nsukka_skew::schedule -setup [file join $tests_dir stub_setup.tcl] -out $out -no_edits} message]
unset ::env(NSUKKA_SKEW_STUB_PROMOTE)
check promote_runs [expr {$code == 0}] $message
check promote_logged [string match "*promotes en_q_1__sg13g2_dfrbpq_1_Q*" [slurp [file join $out nsukka_skew.log]]]
set own 0
foreach node [tsv_records [file join $out graph.tsv] node] {
  if {[string match *:en_q_1__sg13g2_dfrbpq_1_Q [lindex $node 3]]} { set own 1 }
}
check promoted_register_is_a_node $own
