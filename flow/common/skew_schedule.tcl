# Schedule step hook

# Load the package
# ORFS sources hooks inside a procedure, so the search path is named globally.
lappend ::auto_path $::env(PROJECT_ROOT)/tcl
package require nsukka_skew

# Run the schedule step
set schedule_out $::env(WORK_HOME)/skew/schedule
file delete -force $schedule_out
if {$::env(SKEW_NO_EDITS)} {
  nsukka_skew::schedule -setup $::env(SKEW_SETUP) -out $schedule_out -no_edits
} else {
  nsukka_skew::schedule -setup $::env(SKEW_SETUP) -out $schedule_out
}
