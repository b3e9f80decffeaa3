# SRAM placement in edge rows and an island

# SKEW_MACRO_ROWS lists the rows as KIND:SLOT,SLOT,... and each slot holds an
# instance or '-'. Every SRAM has its pins on its bottom edge.
#   top     edge row at the core's top, placed R0, pins down
#   bottom  edge row at the core's bottom, placed MX, pins up
#   up      upper row of the island, placed MX, pins up
#   down    lower row of the island, placed R0, pins down
# The island's two rows stand back to back at the core's middle, so every pin
# edge faces a band of rows. An edge row packs its slots side by side and is
# centred. The island's rows share columns as wide as their widest SRAM and
# the island is centred, which leaves passages between the bands at its ends.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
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
foreach entry $::env(SKEW_MACRO_ROWS) {
  if {![regexp {^(top|bottom|up|down):(.+)$} $entry -> kind slots]} {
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
  }
  dict set rows $kind $slots
}
foreach name [dict keys $macros] {
  if {![dict exists $placed_names $name]} {
    error "sram_place.tcl: SRAM '$name' is in no row of SKEW_MACRO_ROWS"
  }
}

proc width_of {name} {
  global macros
  if {$name eq "-"} {
    return 0
  }
  return [[[dict get $macros $name] getMaster] getWidth]
}

proc height_of {name} {
  global macros
  if {$name eq "-"} {
    return 0
  }
  return [[[dict get $macros $name] getMaster] getHeight]
}

proc place_sram {name x y orient} {
  global macros dbu
  set inst [dict get $macros $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-45s %s %9.2f %9.2f" $name $orient [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# Place the edge rows
foreach kind {top bottom} {
  if {![dict exists $rows $kind]} {
    continue
  }
  set slots [dict get $rows $kind]
  set span [expr {-$gap}]
  foreach name $slots {
    if {$name eq "-"} {
      error "sram_place.tcl: the $kind row has an empty slot; leave it out instead"
    }
    set span [expr {$span + [width_of $name] + $gap}]
  }
  if {$span > [$core dx]} {
    error "sram_place.tcl: the $kind row needs [expr {$span / double($dbu)}] um, the core is [expr {[$core dx] / double($dbu)}] um wide"
  }
  set x [expr {[$core xMin] + ([$core dx] - $span) / 2}]
  foreach name $slots {
    set left [snap $x $site [$core xMin]]
    if {$kind eq "top"} {
      set y [snap [expr {[$core yMax] - [height_of $name]}] $row_height [$core yMin]]
      place_sram $name $left $y R0
    } else {
      place_sram $name $left [$core yMin] MX
    }
    set x [expr {$x + [width_of $name] + $gap}]
  }
}

# Size the island's columns
set up_slots [expr {[dict exists $rows up] ? [dict get $rows up] : {}}]
set down_slots [expr {[dict exists $rows down] ? [dict get $rows down] : {}}]
set columns [expr {max([llength $up_slots], [llength $down_slots])}]
set column_widths {}
set up_height 0
set down_height 0
for {set column 0} {$column < $columns} {incr column} {
  set up_name [expr {$column < [llength $up_slots] ? [lindex $up_slots $column] : "-"}]
  set down_name [expr {$column < [llength $down_slots] ? [lindex $down_slots $column] : "-"}]
  lappend column_widths [expr {max([width_of $up_name], [width_of $down_name])}]
  set up_height [expr {max($up_height, [height_of $up_name])}]
  set down_height [expr {max($down_height, [height_of $down_name])}]
}

# Place the island
# The back-to-back gap is a whole number of rows, so the island's centre line
# lies on a row boundary at the middle of the core.
if {$columns > 0} {
  set span [expr {-$gap}]
  foreach width $column_widths {
    set span [expr {$span + $width + $gap}]
  }
  if {$span > [$core dx]} {
    error "sram_place.tcl: the island needs [expr {$span / double($dbu)}] um, the core is [expr {[$core dx] / double($dbu)}] um wide"
  }
  set back_gap [expr {((($gap + $row_height - 1) / $row_height)) * $row_height}]
  set middle [snap [expr {[$core yMin] + [$core dy] / 2}] $row_height [$core yMin]]
  set up_y [expr {$middle + $back_gap / 2}]
  set up_y [snap [expr {$up_y + $row_height - 1}] $row_height [$core yMin]]
  set down_top [snap [expr {$middle - $back_gap / 2}] $row_height [$core yMin]]
  set x [expr {[$core xMin] + ([$core dx] - $span) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    set width [lindex $column_widths $column]
    foreach kind {up down} slots [list $up_slots $down_slots] {
      set name [expr {$column < [llength $slots] ? [lindex $slots $column] : "-"}]
      if {$name eq "-"} {
        continue
      }
      set left [snap [expr {$x + ($width - [width_of $name]) / 2}] $site [$core xMin]]
      if {$kind eq "up"} {
        place_sram $name $left $up_y MX
      } else {
        place_sram $name $left [snap [expr {$down_top - [height_of $name]}] $row_height [$core yMin]] R0
      }
    }
    set x [expr {$x + $width + $gap}]
  }
}

# Check the pin edges
source $::env(FLOW_COMMON)/sram_check.tcl
