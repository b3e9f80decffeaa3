# SRAM placement with rows at every pin edge

# SKEW_MACRO_ROWS lists the rows as KIND:SLOT,SLOT,... and each slot holds an
# instance or '-'. Every SRAM has its pins on its bottom edge.
#   top      edge row at the core's top, placed R0, pins down
#   bottom   edge row at the core's bottom, placed MX, pins up
#   top2     second row under the top row, placed R0, pins down
#   bottom2  second row over the bottom row, placed MX, pins up
# Slots form columns as wide as the widest SRAM, centred in the core, and an
# SRAM is centred in its column. A second row stands a channel inside its
# edge row: the edge row's halo, 40 um of rows (as the pin edge check asks)
# and the second row's own halo. The edge row's pins then face those rows,
# which reach the logic through the columns that the second row leaves free.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) sram_halo_x sram_halo_y
set channel [expr {round((2 * $sram_halo_y + 40.0) * $dbu)}]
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
set placed_names {}
set columns 0
set pitch 0
foreach entry $::env(SKEW_MACRO_ROWS) {
  if {![regexp {^(top|bottom|top2|bottom2):(.+)$} $entry -> kind slots]} {
    error "sram_place.tcl: bad row '$entry' in SKEW_MACRO_ROWS"
  }
  if {[dict exists $rows $kind]} {
    error "sram_place.tcl: row '$kind' is given twice"
  }
  set slots [split $slots ,]
  foreach name $slots {
    if {$name eq "-"} {
      continue
    }
    if {![dict exists $macros $name]} {
      error "sram_place.tcl: no SRAM instance '$name'"
    }
    if {[dict exists $placed_names $name]} {
      error "sram_place.tcl: SRAM '$name' is in two slots"
    }
    dict set placed_names $name 1
    set pitch [expr {max($pitch, [[[dict get $macros $name] getMaster] getWidth] + $gap)}]
  }
  set columns [expr {max($columns, [llength $slots])}]
  dict set rows $kind $slots
}
foreach name [dict keys $macros] {
  if {![dict exists $placed_names $name]} {
    error "sram_place.tcl: SRAM '$name' is in no row of SKEW_MACRO_ROWS"
  }
}
# Keep a way out of each channel
# The channel behind a second row reaches the central band only through the
# columns that the row leaves free, so a full second row would close it.
foreach kind {top2 bottom2} {
  set edge [string range $kind 0 end-1]
  if {![dict exists $rows $kind]} {
    continue
  }
  if {![dict exists $rows $edge]} {
    error "sram_place.tcl: row '$kind' needs a '$edge' row"
  }
  set free 0
  for {set column 0} {$column < $columns} {incr column} {
    set name [lindex [dict get $rows $kind] $column]
    if {$name eq "" || $name eq "-"} {
      incr free
    }
  }
  if {$free == 0} {
    error "sram_place.tcl: row '$kind' fills every column, so the channel behind it has no way to the logic"
  }
}
set span [expr {$columns * $pitch - $gap}]
if {$span > [$core dx]} {
  error "sram_place.tcl: $columns columns of SRAMs need [expr {$span / double($dbu)}] um, the core is [expr {[$core dx] / double($dbu)}] um wide"
}
set left [expr {[$core xMin] + ([$core dx] - $span) / 2}]

# Find each row's height
set heights {}
dict for {kind slots} $rows {
  set height 0
  foreach name $slots {
    if {$name ne "-"} {
      set height [expr {max($height, [[[dict get $macros $name] getMaster] getHeight])}]
    }
  }
  dict set heights $kind $height
}

# Place the rows
dict for {kind slots} $rows {
  set column 0
  foreach name $slots {
    set slot_left [expr {$left + $column * $pitch}]
    incr column
    if {$name eq "-"} {
      continue
    }
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set x [snap [expr {$slot_left + ($pitch - $gap - [$master getWidth]) / 2}] $site [$core xMin]]
    switch $kind {
      top {
        set y [snap [expr {[$core yMax] - [$master getHeight]}] $row_height [$core yMin]]
        set orient R0
      }
      bottom {
        set y [$core yMin]
        set orient MX
      }
      top2 {
        set edge_bottom [snap [expr {[$core yMax] - [dict get $heights top]}] $row_height [$core yMin]]
        set y [snap [expr {$edge_bottom - $channel - [$master getHeight]}] $row_height [$core yMin]]
        set orient R0
      }
      bottom2 {
        set edge_top [expr {[$core yMin] + [dict get $heights bottom]}]
        set y [snap [expr {$edge_top + $channel + $row_height - 1}] $row_height [$core yMin]]
        set orient MX
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-45s %s %9.2f %9.2f" $name $orient [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}

# Check the pin edges
source $::env(FLOW_COMMON)/sram_check.tcl
