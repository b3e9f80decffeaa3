# Trim result

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route

if {[file exists $::env(RESULTS_DIR)/5_4_trim.odb]} {

  # Fill the trimmed block again
  load_design 5_4_trim.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area

  # Add density fill where the final stage would
  if {[env_var_equals USE_FILL 1]} {
    density_fill -rules $::env(FILL_CONFIG)
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {

  # Take the routed block, since the trim was rolled back or suppressed
  log_cmd exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
}
