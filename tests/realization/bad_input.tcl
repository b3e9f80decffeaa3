# Bad input test

source [file join [file dirname [file normalize [info script]]] common.tcl]

set work [file join $scratch bad_input]
file delete -force $work
file mkdir $work
set database [file join $work input.odb]
file copy [file join $scratch skew_small skew_small.odb] $database
set case_setup [file join $cases_dir skew_small setup.tcl]
set case_dir [file join $cases_dir skew_small]

progress "bad_input: skew_small, one setup file for each kind of bad input"
load_hook_session $case_setup $database
set fingerprint_before [fingerprint]
set checksum_before [sha256 $database]

# A bad input must stop the command with the package's error and change nothing
proc bad_input_failures {command} {
  set failures {}
  set code [catch {uplevel #0 $command} message]
  if {!$code} {
    lappend failures "the command returned normally"
  } elseif {![string match "nsukka_skew:*" $message]} {
    lappend failures "the error does not begin with 'nsukka_skew:': [string range $message 0 120]"
  }
  lassign [fingerprint_difference $::fingerprint_before [fingerprint]] lost gained
  if {[llength $lost] || [llength $gained]} {
    lappend failures "the design changed: [lindex $lost 0] / [lindex $gained 0]"
  }
  if {[sha256 $::database] ne $::checksum_before} {
    lappend failures "the input database file changed"
  }
  if {$code} { puts "  error: [string range $message 0 160]" }
  return $failures
}

set cases [list \
  missing_corner {} {corners fast} \
  missing_sdc [list {modes func} [dict create sdc [list [file join $work missing.sdc]]]] {} \
  unknown_mode_setting [list {modes func} [dict create sdc [list [file join $case_dir func.sdc]] case_analysis 1]] {} \
  mode_name_not_a_word [list {modes {func mode}} [dict create sdc [list [file join $case_dir func.sdc]]]] {} \
  mode_without_sdc [list {modes test} [dict create]] {} \
  unknown_key [list windows 0.3] {} \
  unknown_corner [list {corners nominal} [dict create liberty [list [file join $work missing.lib]]]] {} \
  unreadable_liberty [list {corners slow} [dict create rc max liberty [list [file join $work missing.lib]]]] {} \
]
foreach {name changes removals} $cases {
  set setup_file [write_setup [file join $work $name.tcl] $case_setup $changes $removals]
  progress "bad_input: $name"
  set failures [bad_input_failures [list nsukka_skew::schedule -setup $setup_file -out [file join $work out_$name]]]
  check "bad_input: $name stops with an nsukka_skew: error and leaves the design as it was" \
    {[llength $failures] == 0} [join $failures "; "]
}

# An engine that rejects its input stops the step before any edit
set engine [stub_engine [file join $work engine] fail]
set setup_file [write_setup [file join $work engine_fails.tcl] $case_setup [list engine $engine]]
progress "bad_input: engine_fails"
set failures [bad_input_failures [list nsukka_skew::schedule -setup $setup_file -out [file join $work out_engine_fails] -rounds 1]]
check "bad_input: engine_fails stops with an nsukka_skew: error and leaves the design as it was" \
  {[llength $failures] == 0} [join $failures "; "]

# Plant commands that break each part of the rule
progress "bad_input: planted faults"
proc edits_then_fails {} {
  replace_cell clkbuf_3_0__f_clk_root_regs sg13g2_buf_4
  error "nsukka_skew: planted failure after an edit"
}
check_caught "a command that edits and then fails" [bad_input_failures edits_then_fails]
replace_cell clkbuf_3_0__f_clk_root_regs sg13g2_buf_8
check_caught "a command whose error lacks the prefix" [bad_input_failures {error "cannot read the setup"}]
check_caught "a command that returns normally" [bad_input_failures {list ok}]

finish
