# SRAM pin edge check

# Every pin edge of a placed SRAM must face standard-cell rows: a band as
# wide as the edge and one halo plus 40 um deep that lies inside the core and
# clear of every other SRAM. Its rows, past the edge's own halo, must also be
# clear of the other SRAMs' halos and of every other pin edge's rows. The
# floorplan guide derives the 40 um from the cells at an SRAM's pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
# The flow's macro step reads halo_x and halo_y after this script, so the
# names here differ.
lassign $::env(MACRO_PLACE_HALO) sram_halo_x sram_halo_y
set sram_halo_x [expr {round($sram_halo_x * $dbu)}]
set sram_halo_y [expr {round($sram_halo_y * $dbu)}]
set pin_row_depth [expr {round(40.0 * $dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc microns {box} {
  global dbu
  set values {}
  foreach value $box {
    lappend values [format %.2f [expr {$value / double($dbu)}]]
  }
  return "([join $values {, }])"
}

# Find each SRAM's pin edges
set srams {}
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  dict set bodies [$inst getName] [list $x0 $y0 $x1 $y1]
  dict set srams [$inst getName] [list [expr {$x0 - $sram_halo_x}] [expr {$y0 - $sram_halo_y}] \
    [expr {$x1 + $sram_halo_x}] [expr {$y1 + $sram_halo_y}]]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distances [list [expr {$y - $y0}] bottom [expr {$y1 - $y}] top \
      [expr {$x - $x0}] left [expr {$x1 - $x}] right]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    dict set edges $nearest 1
  }
  if {[dict size $edges] == 0} {
    error "sram_check.tcl: SRAM '[$inst getName]' has no placed signal pin"
  }
  foreach edge [dict keys $edges] {
    switch $edge {
      bottom {
        set band [list $x0 [expr {$y0 - $sram_halo_y - $pin_row_depth}] $x1 $y0]
        set rows [list $x0 [expr {$y0 - $sram_halo_y - $pin_row_depth}] $x1 [expr {$y0 - $sram_halo_y}]]
      }
      top {
        set band [list $x0 $y1 $x1 [expr {$y1 + $sram_halo_y + $pin_row_depth}]]
        set rows [list $x0 [expr {$y1 + $sram_halo_y}] $x1 [expr {$y1 + $sram_halo_y + $pin_row_depth}]]
      }
      left {
        set band [list [expr {$x0 - $sram_halo_x - $pin_row_depth}] $y0 $x0 $y1]
        set rows [list [expr {$x0 - $sram_halo_x - $pin_row_depth}] $y0 [expr {$x0 - $sram_halo_x}] $y1]
      }
      right {
        set band [list $x1 $y0 [expr {$x1 + $sram_halo_x + $pin_row_depth}] $y1]
        set rows [list [expr {$x1 + $sram_halo_x}] $y0 [expr {$x1 + $sram_halo_x + $pin_row_depth}] $y1]
      }
    }
    lappend bands [list [$inst getName] $edge $band $rows]
  }
}

# Check each band
set failures 0
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach entry $bands {
  lassign $entry name edge band rows
  lassign $band bx0 by0 bx1 by1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$bx0 < $cx0 || $by0 < $cy0 || $bx1 > $cx1 || $by1 > $cy1} {
    puts "sram_check.tcl: the $edge pin edge of '$name' faces the core's edge: band [microns $band], core [microns $core_box]"
    incr failures
  }
  dict for {other box} $srams {
    if {$other eq $name} {
      continue
    }
    if {[overlaps $band [dict get $bodies $other]] || [overlaps $rows $box]} {
      puts "sram_check.tcl: the $edge pin edge of '$name' faces SRAM '$other' or its halo: band [microns $band]"
      incr failures
    }
  }
  foreach other_entry $bands {
    lassign $other_entry other other_edge other_band other_rows
    if {$other ne $name && [string compare $name $other] < 0 && [overlaps $rows $other_rows]} {
      puts "sram_check.tcl: the $edge pin edge of '$name' shares its rows with the $other_edge pin edge of '$other'"
      incr failures
    }
  }
}
if {$failures > 0} {
  error "sram_check.tcl: $failures faults against the floorplan rule, so macro placement stops"
}
puts "sram_check.tcl: [llength $bands] pin edges of [dict size $srams] SRAMs face rows at least [expr {($sram_halo_y + $pin_row_depth) / double($dbu)}] um deep"
