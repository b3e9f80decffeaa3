# skew_small with one full leaf of read data registers

# Move the clock pins of rd_q[0], rd_q[1], rd_q[3] and rd_q[7] onto the leaf
# that holds rd_q[2], rd_q[4], rd_q[5] and rd_q[6]. The eight registers sit
# within 35 um of each other, and all of them capture failing SRAM read paths.
read_db $::env(REALIZATION_INPUT)
set block [ord::get_db_block]
set leaf [$block findNet clknet_3_0__leaf_gclk_rd]
foreach bit {0 1 3 7} {
  set clock_pin [[$block findInst rd_q_${bit}__sg13g2_dfrbpq_1_Q] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
}
write_db $::env(REALIZATION_OUTPUT)
