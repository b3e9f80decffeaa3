# Bad input stops before any edit

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch errors]
file delete -force $out
file mkdir $out
set before [design_fingerprint]
set good [file join $tests_dir stub_setup.tcl]

proc bad_setup {name script} {
  global out good
  set file [file join $out $name.setup.tcl]
  set channel [open $file w]
  puts $channel "source [list $good]"
  puts $channel $script
  close $channel
  return $file
}

proc expect_error {name pattern arguments} {
  global out
  set code [catch {nsukka_skew::schedule {*}$arguments -out [file join $out $name]} message]
  check error_$name [expr {$code == 1 && [string match $pattern $message]}] "got: $message"
}

expect_error missing_key "*the key corners is missing*" \
  [list -setup [bad_setup missing_key {dict unset setup corners}]]
expect_error unknown_key "*unknown key latency_limit*" \
  [list -setup [bad_setup unknown_key {dict set setup latency_limit 2.0}]]
expect_error missing_sdc "*cannot be read*" \
  [list -setup [bad_setup missing_sdc {dict set setup modes func sdc /nonexistent/func.sdc}]]
expect_error bad_mode "*is not a plain word*" \
  [list -setup [bad_setup bad_mode {dict set setup modes {scan shift} [dict get $setup modes func]}]]
expect_error missing_corner "*corner typical is missing*" \
  [list -setup [bad_setup missing_corner {dict unset setup corners typical}]]
expect_error bad_engine "*is not an executable file*" \
  [list -setup [bad_setup bad_engine {dict set setup engine /nonexistent/skew_engine}]]
expect_error missing_file "*cannot be read*" [list -setup [file join $out none.tcl]]
expect_error bad_rounds "*-rounds must be a positive integer*" [list -setup $good -rounds 0]
expect_error unknown_argument "*unknown argument -corner*" [list -setup $good -corner slow]

# A mode whose constraints define no clock
set sdc [file join $out noclock.sdc]
set channel [open $sdc w]
puts $channel "set_input_delay 0.1 \[all_inputs\]"
close $channel
expect_error no_clock "*defines no clock*" \
  [list -setup [bad_setup no_clock [list dict set setup modes func sdc [list $sdc]]]]

# An engine that rejects its input
set ::env(NSUKKA_SKEW_STUB_REJECT) 1
expect_error engine_rejects "*engine rejected its input*" [list -setup $good]
unset ::env(NSUKKA_SKEW_STUB_REJECT)

lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check errors_leave_design [expr {[llength $extra] == 0 && [llength $missing] == 0}] "[lrange $extra 0 2]"
