# One schedule round for the slew margin test

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
set out $::env(SLEW_MARGIN_OUT)
file delete -force $out

# Run one round and keep the netlist it leaves
set code [catch {nsukka_skew::schedule -setup $::env(SLEW_MARGIN_SETUP) -out $out -rounds 1} message]
if {$code} {
  puts "schedule failed: $message"
  exit 1
}
set channel [open [file join $out scheduled.fingerprint] w]
puts $channel [join [design_fingerprint] \n]
close $channel
