# Clock cells

set cells {}
foreach path {u_clocks.u_root_mux u_clocks.u_bus_root_buf u_clocks.u_bus_port_buf} {
  set found [get_cells -quiet [list $path *.$path]]
  if {[llength $found] != 1} {
    error "keep_clock_cells.tcl: expected one cell named $path, found [llength $found]"
  }
  lappend cells [get_full_name [lindex $found 0]]
}
lassign $cells root_mux root_buffer port_buffer

# Tap the forwarded clock at the divider
# Drive the bus_clk port buffer from the divider, ahead of the bus clock root
# buffer. As a sink of the bus clock tree the port buffer gets delay buffers
# that balance it against the gated registers, up to 1.5 ns past them, and
# the port's output hold then fails by that much. Taken from the divider, the
# forwarded clock leaves the block just ahead of the bus registers, so only
# the input paths need hold padding.
set divider_net [get_nets -of_objects [get_pins $root_buffer/A]]
set tap_net [get_nets -of_objects [get_pins $port_buffer/A]]
if {[get_full_name $tap_net] ne [get_full_name $divider_net]} {
  disconnect_pin $tap_net [get_pins $port_buffer/A]
  connect_pin $divider_net [get_pins $port_buffer/A]
  puts "Moved $port_buffer/A from [get_full_name $tap_net] to [get_full_name $divider_net]"
}

# Keep the clock cells through buffer removal
# Without them the generated clocks lose their pins. free_clock_cells.tcl
# releases them right after, because global_connect skips the supply pins of
# dont-touch cells.
set_dont_touch [get_cells [list $root_mux $root_buffer $port_buffer]]

# Keep the forwarded clock's port net
# A port buffer that the flow adds to it makes the tree builder skip the
# whole bus clock net, so the net stays as the RTL drives it, for the whole
# flow.
set_dont_touch [get_nets bus_clk]
