# sig_block with one spare main-tree net

# Hang the two enable registers on a new buffer below the root mux, so that the
# main tree offers free slots of its own signature.
read_db $::env(REALIZATION_INPUT)
set block [ord::get_db_block]
set root [$block findNet clk_root]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spare_clkbuf]
set spare [odb::dbNet_create $block clk_spare]
$spare setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $spare
lassign [[$block findInst en_q_0__sg13g2_dfrbpq_1_Q] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
foreach register {en_q_0__sg13g2_dfrbpq_1_Q en_q_1__sg13g2_dfrbpq_1_Q} {
  set clock_pin [[$block findInst $register] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $spare
}
detailed_placement
check_placement
write_db $::env(REALIZATION_OUTPUT)
