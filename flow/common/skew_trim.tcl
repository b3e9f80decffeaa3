# Trim step hook

lappend ::auto_path $::env(PROJECT_ROOT)/tcl
package require nsukka_skew

set trim_out $::env(WORK_HOME)/skew/trim
set trimmed $::env(RESULTS_DIR)/5_4_trim.odb
file delete -force $trim_out $trimmed

# Free the sites of the filler cells for new cells
remove_fillers

# Run the trim step
# The caps of the schedule step travel in the block, where the trim step
# reads them.
if {$::env(SKEW_NO_EDITS)} {
  set kept [nsukka_skew::trim -setup $::env(SKEW_SETUP) -out $trim_out -no_edits]
} else {
  set kept [nsukka_skew::trim -setup $::env(SKEW_SETUP) -out $trim_out]
}
if {$kept} {
  file copy $trim_out/trim.odb $trimmed
}
