# Replay of the schedule change list on the input database

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch schedule]
source [file join $tests_dir load_small.tcl]
add_supplies

# Source the change list on the database that the step started from, with
# parasitics estimated as the post-CTS hook has them
estimate_parasitics -placement
set code [catch {source [file join $out change.tcl]} message]
check replay_runs [expr {$code == 0}] $message
set expected [split [string trim [slurp [file join $out scheduled.fingerprint]]] \n]
lassign [fingerprint_difference [design_fingerprint] $expected] extra missing
check replay_same_netlist_and_placement [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
  "[llength $extra] lines only in the replay, [llength $missing] only in the step's result: [lrange $extra 0 2] / [lrange $missing 0 2]"
set kept [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max]
check replay_keeps_caps [expr {$kept ne "NULL"}]
