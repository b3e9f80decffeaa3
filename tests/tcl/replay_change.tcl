# Change list replay in a fresh session

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
estimate_parasitics -placement
source $::env(NSUKKA_SKEW_REPLAY_CHANGES)
set channel [open $::env(NSUKKA_SKEW_REPLAY_FINGERPRINT) w]
puts $channel [join [design_fingerprint] \n]
close $channel
