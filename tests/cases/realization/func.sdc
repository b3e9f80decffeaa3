# sig_block functional mode

set core_period 7.0
set aux_period 5.0

# Core clock through the root mux
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]

# Bus clock, divided by two behind the divider register
create_generated_clock -name bus_clk -source [get_pins u_clkmux/X] -divide_by 2 [get_pins u_divbuf/X]

# Second clock port, asynchronous to the core
create_clock -name aux_clk -period $aux_period [get_ports aux_clk]
set_clock_groups -asynchronous -group {core_clk bus_clk} -group {aux_clk}

set_clock_uncertainty 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Block interface
set core_inputs [get_ports {req_addr* req_data req_write req_valid stage_en* rst_n}]
set_input_delay [expr 0.3 * $core_period] -clock core_clk $core_inputs
set_output_delay [expr 0.3 * $core_period] -clock core_clk [get_ports {rsp_data*}]
set_output_delay [expr 0.1 * $core_period] -clock core_clk [get_ports {neg_data*}]
set_output_delay [expr 0.6 * $core_period] -clock bus_clk [get_ports {bus_data*}]

# Second clock interface
set_input_delay [expr 0.3 * $aux_period] -clock aux_clk [get_ports {aux_in*}]
set_output_delay [expr 0.3 * $aux_period] -clock aux_clk [get_ports {aux_out*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
