# Routing repair setup

# Place a diode beside an SRAM pin
# A diode at a pin inside an SRAM steps out of the macro and its halo on the
# side of the pin, since the rows next to the macro are blocked.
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

# Let incremental routes overflow
# ORFS passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to the first
# route only. The incremental route after a repair then stops with GRT-0232
# on a few cells over capacity at the bus port logic, which detailed routing
# clears, so every incremental route and the antenna repair get the flag.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# Legalize diodes stranded at SRAM pins
# repair_antennas puts each diode at the pin it protects and legalizes it
# within the placer's default reach. A diode at an SRAM pin then lies in the
# macro's halo, whose nearest free row can be farther away, and the repair
# stops with DPL-0036. Such a diode is moved out of the halo beside the pin
# and legalized with a wider reach, and the nets of every repair diode are
# routed again.
proc stranded_diodes {} {
  set block [ord::get_db_block]
  set halo [expr {int(40.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set stranded {}
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $halos {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend stranded $inst
        break
      }
    }
  }
  return $stranded
}

proc move_stranded_diodes {} {
  set moved {}
  foreach diode [stranded_diodes] {
    set net [[$diode findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$diode getLocation] x y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$found && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $iterm $distance]
      }
    }
    if {$nearest ne ""} {
      $diode setLocation {*}[guard_location [lindex $nearest 0]]
      lappend moved $net
    }
  }
  puts "Moved [llength $moved] repair diodes out of SRAM halos"
  return $moved
}

# Keep the placement status of every cell, and the names of the diodes
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [$inst getPlacementStatus]
  }
  return $states
}

if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    set before [cell_states]
    if {![catch {uplevel 1 [list ::repair_antennas_stock {*}$args]} result options]} {
      return $result
    }
    if {![string match *DPL-0036* $result] || [llength [stranded_diodes]] == 0} {
      return -options $options $result
    }
    puts "repair_antennas stopped with DPL-0036; legalizing its diodes with a wider reach"
    set block [ord::get_db_block]

    # Find the diodes of the stopped round
    set fresh {}
    foreach inst [$block getInsts] {
      if {[string match ANTENNA_* [$inst getName]] && ![dict exists $before [$inst getName]]} {
        lappend fresh $inst
      }
    }

    if {[grt::have_detailed_routes]} {
      # Legalize the stranded diode while the repair's locks still hold, so
      # that no routed cell moves, then route every net of the round again.
      move_stranded_diodes
      detailed_placement -max_displacement {1000 500}
      foreach diode $fresh {
        set net [[$diode findITerm A] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    } else {
      global_route_stock -start_incremental
      foreach diode $fresh {
        set iterm [$diode findITerm A]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      move_stranded_diodes
      detailed_placement -max_displacement {1000 500}
      global_route_stock -end_incremental -allow_congestion
    }

    # Release the repair's locks
    # The stopped repair never unlocks the cells that it made FIRM.
    set released 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq "PLACED"
          && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
    puts "Rerouted [llength $fresh] diode nets and released $released locked cells"
    check_placement
    return 1
  }
}
