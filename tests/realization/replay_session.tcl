# Replay of a change list on the input database

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Load the input as the hook holds it, without the package
set setup [read_setup $::env(REPLAY_SETUP)]
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty [dict get $setup corners $corner liberty] { read_liberty -corner $corner $liberty }
}
read_db $::env(REPLAY_DB)
set ::clock_tree_built 1
set first_mode [lindex [dict keys [dict get $setup modes]] 0]
foreach sdc [dict get $setup modes $first_mode sdc] { read_sdc $sdc }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Source the change list and write what it gave
source $::env(REPLAY_CHANGES)
set prefix $::env(REPLAY_OUT)
write_verilog $prefix.v
write_def $prefix.def
spit $prefix.fingerprint "[join [fingerprint] \n]\n"
