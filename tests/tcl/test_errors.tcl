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

# Trim bands that the setup reader refuses
# The trim step reads its setup before it looks for routed wires, so a
# band that the reader passes stops at the unrouted block instead.
proc expect_trim_error {name pattern arguments} {
  global out
  set code [catch {nsukka_skew::trim {*}$arguments -out [file join $out $name]} message]
  check error_$name [expr {$code == 1 && [string match $pattern $message]}] "got: $message"
}

foreach {name band} {
  band_one_figure {wns 0.01}
  band_extra_figure {wns 0.01 tns 0.02 hold 0.01}
  band_negative {wns -0.01 tns 0.02}
  band_word {wns 0.01 tns small}
  band_odd_list {wns 0.01 tns}
  band_not_a_number {wns NaN tns 0.02}
} {
  expect_trim_error $name "*trim_band*" [list -setup [bad_setup $name [list dict set setup trim_band $band]]]
}
expect_error band_schedule "*trim_band*" [list -setup [bad_setup band_schedule {dict set setup trim_band {wns 0.01 tns -1}}]]
foreach {name band} {band_accepted {wns 0.01 tns 0.02} band_zero {wns 0 tns 0} band_empty {}} {
  expect_trim_error $name "*holds no routed wire*" [list -setup [bad_setup $name [list dict set setup trim_band $band]]]
}

# Slew margins that the setup reader refuses
# They go to the trim step, so a margin that the reader passes stops at the
# unrouted block and edits nothing.
foreach {name margin} {
  margin_negative -0.05
  margin_one 1
  margin_above_one 1.5
  margin_word wide
  margin_empty {}
  margin_not_a_number NaN
  margin_infinite Inf
  margin_negative_infinite -Inf
} {
  expect_trim_error $name "*setup file*slew_margin*" [list -setup [bad_setup $name [list dict set setup slew_margin $margin]]]
}
expect_error margin_schedule "*setup file*slew_margin*" [list -setup [bad_setup margin_schedule {dict set setup slew_margin 1}]]
foreach {name margin} {margin_zero 0 margin_half 0.5 margin_below_one 0.999} {
  expect_trim_error $name "*holds no routed wire*" [list -setup [bad_setup $name [list dict set setup slew_margin $margin]]]
}

# Cap guard bands and slew limits that the setup reader refuses, and good
# guard bands that stop only at the unrouted block
foreach {name settings pattern} {
  cap_guard_negative {cap_guard -0.01} *cap_guard*
  cap_guard_word {cap_guard wide} *cap_guard*
  cap_guard_empty {cap_guard {}} *cap_guard*
  cap_guard_not_a_number {cap_guard NaN} *cap_guard*
  cap_guard_at_latency_max {latency_max 0.5 cap_guard 0.5} *cap_guard*latency_max*
  cap_guard_above_spread_max {spread_max 0.1 cap_guard 0.14} *cap_guard*spread_max*
  slew_max_zero {slew_max 0} *slew_max*
  slew_max_negative {slew_max -0.15} *slew_max*
} {
  set script [join [lmap {key value} $settings { list dict set setup $key $value }] \n]
  expect_trim_error $name "*setup file*$pattern" [list -setup [bad_setup $name $script]]
}
expect_error cap_guard_schedule "*setup file*cap_guard*" [list -setup [bad_setup cap_guard_schedule {dict set setup cap_guard -1}]]
foreach {name settings} {
  cap_guard_zero {cap_guard 0}
  cap_guard_below_caps {latency_max 0.5 spread_max 0.2 cap_guard 0.2}
} {
  set script [join [lmap {key value} $settings { list dict set setup $key $value }] \n]
  expect_trim_error $name "*holds no routed wire*" [list -setup [bad_setup $name $script]]
}

# A slow or fast corner without the SRAM's Liberty view
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
proc expect_view_error {name corner step arguments} {
  global out sram_master
  set code [catch {nsukka_skew::$step {*}$arguments -out [file join $out $name]} message]
  set text [string map [list [lindex $arguments 1] setup.tcl] $message]
  check error_$name [expr {$code == 1 && [string first $sram_master $text] >= 0 && [regexp "\\m$corner\\M" $text]}] \
    "got: $message"
}
expect_view_error sram_view_slow slow schedule [list -setup [bad_setup sram_view_slow \
  [list dict set setup corners slow liberty [list $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib]]]]
expect_view_error sram_view_fast fast trim [list -setup [bad_setup sram_view_fast \
  [list dict set setup corners fast liberty [list $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]]]

lassign [fingerprint_difference [design_fingerprint] $before] extra missing
check errors_leave_design [expr {[llength $extra] == 0 && [llength $missing] == 0}] "[lrange $extra 0 2]"
