# Trim stage

utl::set_metrics_stage "trim__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
source $::env(SKEW_TRIM_TCL)
