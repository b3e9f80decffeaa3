# SRAM placement

# SKEW_MACRO_ROWS lists the rows as ROW:SLOT,SLOT,... where ROW is top1 or
# bottom1 (at the core's edge) or top2 or bottom2 (inside the edge row, across
# a channel of two halos), and each slot holds an instance or '-'. Slots form
# columns as wide as the widest SRAM, centered in the core. Every SRAM has its
# pins on its bottom edge, so top rows are placed R0 and bottom rows MX, with
# the pins facing the logic.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set gap [expr {round($::env(SKEW_MACRO_GAP) * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc snap {value grid origin} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# Check the row plan against the design
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set rows {}
set columns 0
set pitch 0
foreach entry $::env(SKEW_MACRO_ROWS) {
  if {![regexp {^(top|bottom)([12]):(.+)$} $entry -> edge level slots]} {
    error "macro_place.tcl: bad row '$entry' in SKEW_MACRO_ROWS"
  }
  set slots [split $slots ,]
  foreach name $slots {
    if {$name eq "-"} {
      continue
    }
    if {![dict exists $macros $name]} {
      error "macro_place.tcl: no SRAM instance '$name'"
    }
    set width [[[dict get $macros $name] getMaster] getWidth]
    set pitch [expr {max($pitch, $width + $gap)}]
    dict set placed_names $name 1
  }
  set columns [expr {max($columns, [llength $slots])}]
  lappend rows [list $edge $level $slots]
}
foreach name [dict keys $macros] {
  if {![dict exists $placed_names $name]} {
    error "macro_place.tcl: SRAM '$name' is in no row of SKEW_MACRO_ROWS"
  }
}
set span [expr {$columns * $pitch - $gap}]
if {$span > [$core dx]} {
  error "macro_place.tcl: $columns columns of SRAMs need [expr {$span / double($dbu)}] um, the core is [expr {[$core dx] / double($dbu)}] um wide"
}
set left [expr {[$core xMin] + ([$core dx] - $span) / 2}]

# Place the rows
foreach row $rows {
  lassign $row edge level slots
  set column 0
  foreach name $slots {
    set slot_left [expr {$left + $column * $pitch}]
    incr column
    if {$name eq "-"} {
      continue
    }
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set x [expr {$slot_left + ($pitch - $gap - [$master getWidth]) / 2}]
    set x [snap $x $site [$core xMin]]
    set depth [expr {($level - 1) * ([$master getHeight] + 2 * $halo)}]
    if {$edge eq "top"} {
      set y [expr {[$core yMax] - [$master getHeight] - $depth}]
      set y [snap $y $row_height [$core yMin]]
      set orient R0
    } else {
      set y [expr {[$core yMin] + $depth}]
      set y [snap [expr {$y + $row_height - 1}] $row_height [$core yMin]]
      set orient MX
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-45s %s %9.2f %9.2f" $name $orient [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}
