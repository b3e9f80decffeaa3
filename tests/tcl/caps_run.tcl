# One step of the caps test

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out $::env(CAPS_OUT)
file delete -force $out
file mkdir $out
set step $::env(CAPS_STEP)

# Keep the caps in the block as a schedule step would
set block [ord::get_db_block]
foreach {name value} $::env(CAPS_PROPERTIES) {
  odb::dbDoubleProperty_create $block $name $value
}

# Run the step and keep the netlist before and after
if {$step eq "schedule"} { add_supplies }
set channel [open [file join $out input.fingerprint] w]
puts $channel [join [design_fingerprint] \n]
close $channel
if {$step eq "schedule"} {
  set code [catch {nsukka_skew::schedule -setup $::env(CAPS_SETUP) -out $out -rounds 1} message]
} else {
  set code [catch {nsukka_skew::trim -setup $::env(CAPS_SETUP) -out $out} message]
}
if {$code} {
  puts "$step failed: $message"
  exit 1
}
set channel [open [file join $out step.fingerprint] w]
puts $channel [join [design_fingerprint] \n]
close $channel
