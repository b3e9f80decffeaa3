# Dropped core constraints

# Core clock period
# The dropped core holds the core as u_core, as core_small does, so the
# core's constraints would give it core_small's period. The period is
# chosen by the band rule on the repaired RTL, frozen at the first of three
# attempts (routed WNS 9.4% of it); the dropped core's run records give
# every attempt.
set ::env(CORE_CLOCK_PERIOD) 11.45

# Read the core's constraints
# The flow reads a copy of this file from its results folder, so the core's
# file is found from PROJECT_ROOT there, and beside this file elsewhere.
if {[info exists ::env(PROJECT_ROOT)]} {
  source [file join $::env(PROJECT_ROOT) flow core core.sdc]
} else {
  source [file join [file dirname [info script]] .. core core.sdc]
}
