# Confirm test block, test mode

create_clock -name test_clk -period 4.0 [get_ports test_clk]
set_case_analysis 1 [get_ports test_mode]
