# Wire repair stage

utl::set_metrics_stage "wires__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set wire_part $::env(WIRE_PART)
load_design [dict get {electrical 5_3_fillcell.odb deck 5_4_wires_electrical.odb} $wire_part] 5_route.sdc
source $::env(WIRE_REPAIR_TCL)
