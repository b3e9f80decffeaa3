# Trim step hook

lappend ::auto_path $::env(PROJECT_ROOT)/tcl
package require nsukka_skew

set trim_out $::env(WORK_HOME)/skew/trim
set trimmed $::env(RESULTS_DIR)/5_4_trim.odb
file delete -force $trim_out $trimmed

# Free the sites of the filler cells for new cells
remove_fillers

# Unlock cells left FIRM
# An antenna repair that stops with DPL-0036 in detailed routing leaves
# every cell that it locked for its own legalization FIRM, and the trim
# step's edits and legalization cannot move a FIRM cell.
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
puts "Unlocked $unlocked FIRM cells"

# Give the trim step every core of the run
# Its ECO session routes the changed nets on as many threads as the setup's
# jobs, which the block setups cap at twelve for the schedule step. The
# figures do not depend on the count.
set trim_setup $::env(WORK_HOME)/skew/trim_setup.tcl
set channel [open $trim_setup w]
puts $channel "# Trim setup, written by flow/common/skew_trim.tcl\n"
puts $channel [list source $::env(SKEW_SETUP)]
puts $channel [list dict set setup jobs $::env(NUM_CORES)]
close $channel

# Run the trim step
# The caps of the schedule step travel in the block, where the trim step
# reads them.
# A trim step that stops leaves the routed block unchanged. The stop is
# written to trim/failed, which the run record reports.
set options [list -setup $trim_setup -out $trim_out]
if {$::env(SKEW_NO_EDITS)} {
  lappend options -no_edits
}
if {[catch {nsukka_skew::trim {*}$options} kept]} {
  puts "Trim step stopped, the routed block goes on unchanged: $kept"
  set channel [open $trim_out/failed w]
  puts $channel $kept
  close $channel
  set kept 0
}
if {$kept} {
  file copy $trim_out/trim.odb $trimmed
}
