# Post-CTS hook trace

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_1_cts.odb 4_1_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Record every command the hook runs
# Commands inside the schedule step and the elapsed-time lines of ORFS's
# log_cmd are left out, and object handles are masked, so a baseline and a
# tool run must leave the same trace.
set ::trace_channel [open $::env(SKEW_TRACE_FILE) w]
set ::schedule_depth 0
proc schedule_source {command} {
  return [expr {[lindex $command 0] eq "source" && [info exists ::env(SKEW_SCHEDULE_TCL)]
    && $::env(SKEW_SCHEDULE_TCL) ne "" && [lindex $command end] eq $::env(SKEW_SCHEDULE_TCL)}]
}
proc trace_enter {command operation} {
  if {[schedule_source $command]} {
    incr ::schedule_depth
  } elseif {!$::schedule_depth && ![regexp {clock seconds|^set (start|time) |^if \{ \$time|Took \d+ seconds} $command]} {
    regsub -all {_[0-9a-f]+_p_[A-Za-z_]+} [string map {\n " "} $command] {<object>} text
    puts $::trace_channel [string range $text 0 200]
  }
}
proc trace_leave {command code result operation} {
  if {[schedule_source $command]} {
    incr ::schedule_depth -1
  }
}
trace add execution source enterstep trace_enter
trace add execution source leavestep trace_leave
source $::env(POST_CTS_TCL)
trace remove execution source enterstep trace_enter
trace remove execution source leavestep trace_leave
close $::trace_channel

write_def $::env(RESULTS_DIR)/4_cts_trace.def
