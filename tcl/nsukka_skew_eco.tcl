# nsukka-skew ECO session

set request_channel [open $::env(NSUKKA_SKEW_REQUEST)]
set request [read $request_channel]
close $request_channel

lappend auto_path [dict get $request package]
package require nsukka_skew

# Load the routed copy
foreach library [dict get $request liberty] { read_liberty $library }
read_db [dict get $request odb]
lassign [dict get $request routing_layers] bottom top
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top [dict get $request routing_adjustment]
source [dict get $request rc_script]

# Apply the edits under incremental global routing
# A routed block can hold a few global-route cells over capacity that its
# detailed routing cleared, so the incremental routes allow them.
global_route -start_incremental -allow_congestion
source [dict get $request edits]
set placement {}
if {[llength [dict get $request cells]] > 0} {
  set placement [nsukka_skew::legalize [dict get $request cells]]
}

# Connect the supply pins of the new cells
if {[llength [dict get $request cells]] > 0 && [llength [[ord::get_db_block] getGlobalConnects]] > 0} {
  global_connect
  append placement \nglobal_connect
}
set channel [open [dict get $request placement] w]
puts $channel $placement
close $channel

# Destroy the wires of every net whose pins changed or moved
set block [ord::get_db_block]
set touched [dict get $request nets]
foreach name [dict get $request cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter [dict get $request droute_iterations] -verbose 0 -output_drc [dict get $request output].drc
write_db [dict get $request output]

# Count what the router left
set violations 0
if {[file exists [dict get $request output].drc]} {
  set channel [open [dict get $request output].drc]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr violations }
  }
  close $channel
}
set channel [open [dict get $request output].violations w]
puts $channel $violations
close $channel

# Extract at the signoff RC corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $request rules]
write_spef [dict get $request spef].raw
set channel [open [dict get $request spef].raw]
set text [read $channel]
close $channel
dict for {corner scale} [dict get $request scales] {
  set channel [open [dict get $request spef].$corner w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
file delete [dict get $request spef].raw
puts "nsukka_skew eco done"
