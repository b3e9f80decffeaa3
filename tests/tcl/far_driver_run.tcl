# One schedule round for the far driver test

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
set out $::env(FAR_DRIVER_OUT)
file delete -force $out

# Run one round
if {[catch {nsukka_skew::schedule -setup $::env(FAR_DRIVER_SETUP) -out $out -rounds 1} message]} {
  puts "schedule failed: $message"
  exit 1
}
