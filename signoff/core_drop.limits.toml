kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 11.45

[[timing.clock]]
name = "*"
period_ns = 11.45
uncertainty_ns = [0.05, 0.1]

[[timing.clock]]
name = "bus_clk"
period_ns = 22.9

[[timing.clock]]
name = "bus_clk_out"
period_ns = 22.9

[[timing.port]]
name = "*"
input_pct = [10, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n"]
reason = "outside pins, asserted asynchronously and released through a synchronizer on each clock"
