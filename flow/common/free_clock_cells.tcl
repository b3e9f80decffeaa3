# Clock cell release

foreach path {u_clocks.u_root_mux u_clocks.u_bus_root_buf u_clocks.u_bus_port_buf} {
  unset_dont_touch [get_cells [list $path *.$path]]
}
