# Replay of the schedule change list on the input database

source [file join [file dirname [info script]] common.tcl]
set out [file join $scratch schedule]
source [file join $tests_dir load_small.tcl]

# Source the change list on the database that the step started from
set code [catch {source [file join $out change.tcl]} message]
check replay_runs [expr {$code == 0}] $message
set expected [split [string trim [slurp [file join $out scheduled.fingerprint]]] \n]
lassign [fingerprint_difference [design_fingerprint] $expected] extra missing
check replay_same_netlist_and_placement [expr {[llength $extra] == 0 && [llength $missing] == 0}] \
  "[llength $extra] lines only in the replay, [llength $missing] only in the step's result: [lrange $extra 0 2] / [lrange $missing 0 2]"
