# Dropped core constraints

# Core clock period
# The dropped core holds the core as u_core, as core_small does, so the
# core's constraints would give it core_small's period. The period is the
# first attempt of the band rule, which the floorplan guide derives.
set ::env(CORE_CLOCK_PERIOD) 10.1
source [file join [file dirname [info script]] .. core core.sdc]
