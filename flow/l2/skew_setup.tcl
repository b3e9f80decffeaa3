# L2 slice skew setup

set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro RM_IHPSG13_1P_256x32_c2_bm_bist

# Modes
# The slice's SDC takes its mode from SIGNOFF_MODE and falls back to func,
# so both modes set it. Without it the test mode would silently time as func.
set sdc $::env(SKEW_SDC_FILE)
dict set setup modes func [dict create sdc [list $sdc] variables [list env(SIGNOFF_MODE) func]]
dict set setup modes test [dict create sdc [list $sdc] variables [list env(SIGNOFF_MODE) test]]

# Corners
dict set setup corners slow [dict create rc max liberty [list \
  $lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/${macro}_slow_1p08V_125C.lib]]
dict set setup corners fast [dict create rc min liberty [list \
  $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/${macro}_fast_1p32V_m55C.lib]]
dict set setup corners typical [dict create liberty [list \
  $lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/${macro}_typ_1p20V_25C.lib]]

# Protected clock nets
# Keep the bus clock root and the forwarded port untouched. The SDC defines
# bus_clk on u_clocks.u_bus_root_buf/X and stops when that cell is gone, and
# the upstream port is timed against the bus_clk pin. The names are exact
# because the tree builder's nets below the root end in bus_clock too.
dict set setup dont_touch [list bus_clock bus_clk]

# Timing sessions
# A full-size block runs as many sessions as the flow gives the run cores.
if {[info exists ::env(NUM_CORES)]} {
  dict set setup jobs $::env(NUM_CORES)
}
