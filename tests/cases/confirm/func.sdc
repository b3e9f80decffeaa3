# Confirm test block, functional mode

create_clock -name core_clk -period 2.0 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
