# Global routing setup

# Set layer adjustments
# Crowding Metal2 slows detailed routing, so it gets the largest reduction.
# With 0.65 on Metal2 and 0.5 on Metal3 the hold buffers at the bus port
# logic overflowed global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Let incremental routes overflow
# ORFS passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to the first
# route only. The incremental route after a repair then stops with GRT-0232
# on a few cells over capacity at the bus port logic, which detailed routing
# clears, so every incremental route and the antenna repair's own routes get
# the flag and the same iteration count.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 30
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# Protect SRAM pins
# check_antennas sees only what the SRAM abstracts state, and nets across a
# macro's edge can still break the rule in the GDS. Put a diode beside every
# SRAM input and beside every gate that an SRAM drives.
proc guard_location {pin} {
  set inst [$pin getInst]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    return [list [$box xMin] [$box yMin]]
  }
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }

  # Step out of the macro and its halo on the side of the pin.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {int(40.0 * $dbu)}]
  set height [expr {int(3.78 * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $halo - $height}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  return [list $x $y]
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set guarded [list $iterm]
    } else {
      set guarded {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend guarded $sink
        }
      }
    }
    foreach pin $guarded {
      lassign [guard_location $pin] x y
      set diode [odb::dbInst_create $block $diode_master "antenna_guard_$diode_count"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_count
    }
  }
}
puts "Placed $diode_count antenna diodes at SRAM nets"

# Legalize diodes
# Diodes of the SRAMs that face a channel between two SRAM rows find their
# nearest row at the channel's end, up to 450 um away, beyond the placer's
# default reach.
global_connect
detailed_placement -max_displacement {1000 500}
check_placement
