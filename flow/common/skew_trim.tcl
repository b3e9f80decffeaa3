# Trim step hook

lappend ::auto_path $::env(PROJECT_ROOT)/tcl
package require nsukka_skew

set skew_dir $::env(WORK_HOME)/skew
set trim_out $skew_dir/trim
set trimmed $::env(RESULTS_DIR)/5_4_trim.odb
file delete -force $trim_out $trimmed
file mkdir $trim_out

# Keep the schedule step's caps
# The trim step takes the caps of the schedule step's first graph, so that
# they never grow from one step to the next.
set graph $skew_dir/schedule/work/r1.graph.tsv
if {![file readable $graph]} {
  error "skew_trim.tcl: the schedule step left no first graph ($graph)"
}
set caps {}
set channel [open $graph]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] record name value
  if {$record eq "param" && $name in {latency_max spread_max}} {
    dict set caps $name $value
  }
}
close $channel
if {[dict size $caps] != 2} {
  error "skew_trim.tcl: $graph gives no latency_max and spread_max"
}
set setup_file $skew_dir/trim_setup.tcl
set channel [open $setup_file w]
puts $channel "# Trim setup, written by flow/common/skew_trim.tcl\n"
puts $channel [list source $::env(SKEW_SETUP)]
dict for {name value} $caps {
  puts $channel [list dict set setup $name $value]
}
close $channel

# Free the sites of the filler cells for new cells
remove_fillers

# Run the trim step
if {$::env(SKEW_NO_EDITS)} {
  set kept [nsukka_skew::trim -setup $setup_file -out $trim_out -no_edits]
} else {
  set kept [nsukka_skew::trim -setup $setup_file -out $trim_out]
}
if {$kept} {
  file copy $trim_out/trim.odb $trimmed
}
