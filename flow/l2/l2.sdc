# L2 slice constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func test}} {
  error "l2.sdc: unknown mode '$mode', expected func or test"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Find the clock cells
foreach {name path} {root_mux u_clocks.u_root_mux bus_root_buffer u_clocks.u_bus_root_buf} {
  set cells [get_cells -quiet $path]
  if {[llength $cells] != 1} {
    error "l2.sdc: expected one cell named $path, found [llength $cells]"
  }
  set $name [get_full_name [lindex $cells 0]]
}

# Root clock period
# The slice's specification gives the figures behind this choice.
set clk_period 9.35

# Mode selection
# Hold test_mode at its value in each mode. The root mux then passes exactly
# one clock, and in test mode every clock gate is open.
set_case_analysis [expr {$mode eq "test" ? 1 : 0}] [get_ports test_mode]

# Root clock
if {$mode eq "func"} {
  set root_clock l2_clk
} else {
  set root_clock test_clk
}
create_clock -name $root_clock -period $clk_period [get_ports $root_clock]

# Bus clock
# Define the divided clock on the buffer after the divider flop, because the
# tree builder crashes on a generated clock at a register's own output.
create_generated_clock -name bus_clk -divide_by 2 -master_clock $root_clock \
  -source [get_pins $root_mux/X] [get_pins $bus_root_buffer/X]

# Forwarded bus clock
create_generated_clock -name bus_clk_out -divide_by 2 -master_clock $root_clock \
  -source [get_pins $root_mux/X] [get_ports bus_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Upstream port
# The device outside launches and samples on the forwarded clock at the
# bus_clk pin. It takes 30% of the bus period for setup on both sides and
# holds its outputs for 10% of it.
set bus_period [expr {2.0 * $clk_period}]
set bus_inputs [get_ports {bus_req_valid bus_req_write bus_req_burst bus_req_addr[*] \
  bus_req_wdata[*] bus_req_wstrb[*]}]
set bus_outputs [get_ports {bus_req_ready bus_rsp_valid bus_rsp_rdata[*]}]
set_input_delay -clock bus_clk_out -max [expr {0.3 * $bus_period}] $bus_inputs
set_input_delay -clock bus_clk_out -min [expr {0.1 * $bus_period}] $bus_inputs
set_output_delay -clock bus_clk_out -max [expr {0.3 * $bus_period}] $bus_outputs
set_output_delay -clock bus_clk_out -min 0.0 $bus_outputs

# Memory port
# The same shares of the root period, against the root clock at its port.
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_rdata[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_burst mem_req_addr[*] \
  mem_req_wdata[*] mem_req_wstrb[*]}]
set_input_delay -clock $root_clock -max [expr {0.3 * $clk_period}] $memory_inputs
set_input_delay -clock $root_clock -min [expr {0.1 * $clk_period}] $memory_inputs
set_output_delay -clock $root_clock -max [expr {0.3 * $clk_period}] $memory_outputs
set_output_delay -clock $root_clock -min 0.0 $memory_outputs

# Asynchronous resets
# Both resets are asserted asynchronously, and their paths end at the reset
# pins of both stages of the two reset synchronizers. Bound each path by one
# root period and drop its removal check, because a release near a clock edge
# can only delay the synchronizer's output by one cycle.
set reset_inputs [get_ports {l2_rst_n bus_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
