# Dropped core skew setup

set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sdc [file normalize [file join [file dirname [info script]] core_drop.sdc]]
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Modes
# core_drop.sdc takes its mode from SIGNOFF_MODE, as signoff and the judge set it.
dict set setup modes func [dict create sdc [list $sdc] variables {env(SIGNOFF_MODE) func}]
dict set setup modes test [dict create sdc [list $sdc] variables {env(SIGNOFF_MODE) test}]

# Corners
dict set setup corners slow [dict create rc max liberty [concat \
  $lib/sg13g2_stdcell_slow_1p08V_125C.lib [lmap macro $macros { string cat $sram/$macro _slow_1p08V_125C.lib }]]]
dict set setup corners fast [dict create rc min liberty [concat \
  $lib/sg13g2_stdcell_fast_1p32V_m40C.lib [lmap macro $macros { string cat $sram/$macro _fast_1p32V_m55C.lib }]]]
dict set setup corners typical [dict create liberty [concat \
  $lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap macro $macros { string cat $sram/$macro _typ_1p20V_25C.lib }]]]

# Timing sessions
# Run as many sessions at once as the flow gives the run cores, up to twelve.
# Each export needs four (two modes at two corners), and the menu splits its
# trial batches into at most one share for every three jobs, each share timed
# at three corners.
if {[info exists ::env(NUM_CORES)]} {
  dict set setup jobs [expr {min(12, $::env(NUM_CORES))}]
}

# Keep rule band
# The ECO route without edits moved setup WNS by at most 0.0027 ns and TNS by
# at most 0.0731 ns in the skew and null runs recorded at commit 24cf2e8, so
# the trim step takes that band and routes no second copy to measure it.
# The null run still measures it on every rebuild (band.tsv of its trim).
dict set setup trim_band {wns 0.0027 tns 0.0731}
