# nsukka-skew schedule change list
# Replay in an openroad session that holds the input database and its Liberty.

# round 1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_decode/CLK]] -buffer_name nss_s1_G11_2 -net_name nss_s1_G11_2_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_s1_G11_2_n
[[[[ord::get_db_block] findNet nss_s1_G11_2_n] getFirstOutput] getInst] rename nss_s1_G11_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G11_2/A]] -buffer_name nss_s1_G11_1 -net_name nss_s1_G11_1_n
[[[[ord::get_db_block] findInst nss_s1_G11_2] findITerm A] getNet] rename nss_s1_G11_1_n
[[[[ord::get_db_block] findNet nss_s1_G11_1_n] getFirstOutput] getInst] rename nss_s1_G11_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_pipeline.u_gate_execute/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_execute/CLK]] -buffer_name nss_s1_G12_1 -net_name nss_s1_G12_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_execute] findITerm CLK] getNet] rename nss_s1_G12_1_n
[[[[ord::get_db_block] findNet nss_s1_G12_1_n] getFirstOutput] getInst] rename nss_s1_G12_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s1_G13_1 -net_name nss_s1_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s1_G13_1_n
[[[[ord::get_db_block] findNet nss_s1_G13_1_n] getFirstOutput] getInst] rename nss_s1_G13_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s1_G17_1 -net_name nss_s1_G17_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s1_G17_1_n
[[[[ord::get_db_block] findNet nss_s1_G17_1_n] getFirstOutput] getInst] rename nss_s1_G17_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K22_2 -net_name nss_s1_K22_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K22_2_n
[[[[ord::get_db_block] findNet nss_s1_K22_2_n] getFirstOutput] getInst] rename nss_s1_K22_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K22_2/A]] -buffer_name nss_s1_K22_1 -net_name nss_s1_K22_1_n
[[[[ord::get_db_block] findInst nss_s1_K22_2] findITerm A] getNet] rename nss_s1_K22_1_n
[[[[ord::get_db_block] findNet nss_s1_K22_1_n] getFirstOutput] getInst] rename nss_s1_K22_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K23_2 -net_name nss_s1_K23_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K23_2_n
[[[[ord::get_db_block] findNet nss_s1_K23_2_n] getFirstOutput] getInst] rename nss_s1_K23_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K23_2/A]] -buffer_name nss_s1_K23_1 -net_name nss_s1_K23_1_n
[[[[ord::get_db_block] findInst nss_s1_K23_2] findITerm A] getNet] rename nss_s1_K23_1_n
[[[[ord::get_db_block] findNet nss_s1_K23_1_n] getFirstOutput] getInst] rename nss_s1_K23_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K25_2 -net_name nss_s1_K25_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K25_2_n
[[[[ord::get_db_block] findNet nss_s1_K25_2_n] getFirstOutput] getInst] rename nss_s1_K25_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K25_2/A]] -buffer_name nss_s1_K25_1 -net_name nss_s1_K25_1_n
[[[[ord::get_db_block] findInst nss_s1_K25_2] findITerm A] getNet] rename nss_s1_K25_1_n
[[[[ord::get_db_block] findNet nss_s1_K25_1_n] getFirstOutput] getInst] rename nss_s1_K25_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K27_1 -net_name nss_s1_K27_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[15\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K27_1_n
[[[[ord::get_db_block] findNet nss_s1_K27_1_n] getFirstOutput] getInst] rename nss_s1_K27_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K28_2 -net_name nss_s1_K28_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K28_2_n
[[[[ord::get_db_block] findNet nss_s1_K28_2_n] getFirstOutput] getInst] rename nss_s1_K28_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K28_2/A]] -buffer_name nss_s1_K28_1 -net_name nss_s1_K28_1_n
[[[[ord::get_db_block] findInst nss_s1_K28_2] findITerm A] getNet] rename nss_s1_K28_1_n
[[[[ord::get_db_block] findNet nss_s1_K28_1_n] getFirstOutput] getInst] rename nss_s1_K28_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K29_2 -net_name nss_s1_K29_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[17\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K29_2_n
[[[[ord::get_db_block] findNet nss_s1_K29_2_n] getFirstOutput] getInst] rename nss_s1_K29_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K29_2/A]] -buffer_name nss_s1_K29_1 -net_name nss_s1_K29_1_n
[[[[ord::get_db_block] findInst nss_s1_K29_2] findITerm A] getNet] rename nss_s1_K29_1_n
[[[[ord::get_db_block] findNet nss_s1_K29_1_n] getFirstOutput] getInst] rename nss_s1_K29_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K35_1 -net_name nss_s1_K35_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[19\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K35_1_n
[[[[ord::get_db_block] findNet nss_s1_K35_1_n] getFirstOutput] getInst] rename nss_s1_K35_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K36_2 -net_name nss_s1_K36_2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K36_2_n
[[[[ord::get_db_block] findNet nss_s1_K36_2_n] getFirstOutput] getInst] rename nss_s1_K36_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K36_2/A]] -buffer_name nss_s1_K36_1 -net_name nss_s1_K36_1_n
[[[[ord::get_db_block] findInst nss_s1_K36_2] findITerm A] getNet] rename nss_s1_K36_1_n
[[[[ord::get_db_block] findNet nss_s1_K36_1_n] getFirstOutput] getInst] rename nss_s1_K36_1
# add sg13g2_buf_2 ahead of u_core.g_btb.u_btb.u_tag_ram/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.g_btb.u_btb.u_tag_ram/A_CLK]] -buffer_name nss_s1_S1_1 -net_name nss_s1_S1_1_n
[[[[ord::get_db_block] findInst u_core.g_btb.u_btb.u_tag_ram] findITerm A_CLK] getNet] rename nss_s1_S1_1_n
[[[[ord::get_db_block] findNet nss_s1_S1_1_n] getFirstOutput] getInst] rename nss_s1_S1_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK]] -buffer_name nss_s1_S8_1 -net_name nss_s1_S8_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_data] findITerm A_CLK] getNet] rename nss_s1_S8_1_n
[[[[ord::get_db_block] findNet nss_s1_S8_1_n] getFirstOutput] getInst] rename nss_s1_S8_1
# add sg13g2_buf_2 ahead of u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK]] -buffer_name nss_s1_S9_1 -net_name nss_s1_S9_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_tag] findITerm A_CLK] getNet] rename nss_s1_S9_1_n
[[[[ord::get_db_block] findNet nss_s1_S9_1_n] getFirstOutput] getInst] rename nss_s1_S9_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_icache.u_array.u_way0_data/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_data/A_CLK]] -buffer_name nss_s1_S10_1 -net_name nss_s1_S10_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_data] findITerm A_CLK] getNet] rename nss_s1_S10_1_n
[[[[ord::get_db_block] findNet nss_s1_S10_1_n] getFirstOutput] getInst] rename nss_s1_S10_1
# add sg13g2_buf_2 ahead of u_core.u_icache.u_array.u_way0_tag/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_tag/A_CLK]] -buffer_name nss_s1_S11_1 -net_name nss_s1_S11_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_tag] findITerm A_CLK] getNet] rename nss_s1_S11_1_n
[[[[ord::get_db_block] findNet nss_s1_S11_1_n] getFirstOutput] getInst] rename nss_s1_S11_1
# resize delaybuf_79_core_clk to sg13g2_buf_4
replace_cell delaybuf_79_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_6_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_leaf_6_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_5_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_leaf_5_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_3_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_leaf_3_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_core.u_icache.miss_clock to sg13g2_buf_4
replace_cell clkbuf_3_0_0_u_core.u_icache.miss_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_10_0_u_core.u_pipeline.operand_clock to sg13g2_buf_4
replace_cell clkbuf_4_10_0_u_core.u_pipeline.operand_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_core.u_pipeline.fetch_clock to sg13g2_buf_4
replace_cell clkbuf_3_0_0_u_core.u_pipeline.fetch_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_7_0_u_core.u_pipeline.memory_clock to sg13g2_buf_16
replace_cell clkbuf_4_7_0_u_core.u_pipeline.memory_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_3_0_u_core.u_pipeline.memory_clock to sg13g2_buf_4
replace_cell clkbuf_4_3_0_u_core.u_pipeline.memory_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_24_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_24_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_27_core_clk
if {[[ord::get_db_block] findInst delaybuf_27_core_clk] eq "NULL"} { error {buffer delaybuf_27_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_27_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers delaybuf_27_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_29_core_clk
if {[[ord::get_db_block] findInst delaybuf_29_core_clk] eq "NULL"} { error {buffer delaybuf_29_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_29_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers delaybuf_29_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_61_core_clk delaybuf_60_core_clk
if {[[ord::get_db_block] findInst delaybuf_61_core_clk] eq "NULL"} { error {buffer delaybuf_61_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_60_core_clk] eq "NULL"} { error {buffer delaybuf_60_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_61_core_clk] [sta::find_instance delaybuf_60_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers delaybuf_61_core_clk delaybuf_60_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_leaf_4_u_core.clock
if {[[ord::get_db_block] findInst clkbuf_leaf_4_u_core.clock] eq "NULL"} { error {buffer clkbuf_leaf_4_u_core.clock is missing} }
set removal [list [sta::find_instance clkbuf_leaf_4_u_core.clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_leaf_4_u_core.clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_leaf_9_u_core.clock
if {[[ord::get_db_block] findInst clkbuf_leaf_9_u_core.clock] eq "NULL"} { error {buffer clkbuf_leaf_9_u_core.clock is missing} }
set removal [list [sta::find_instance clkbuf_leaf_9_u_core.clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_leaf_9_u_core.clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_3_3_0_u_core.u_pipeline.writeback_clock
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] eq "NULL"} { error {buffer clkbuf_3_3_0_u_core.u_pipeline.writeback_clock is missing} }
set removal [list [sta::find_instance clkbuf_3_3_0_u_core.u_pipeline.writeback_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_3_3_0_u_core.u_pipeline.writeback_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_26_core_clk delaybuf_25_core_clk delaybuf_24_core_clk
if {[[ord::get_db_block] findInst delaybuf_26_core_clk] eq "NULL"} { error {buffer delaybuf_26_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_25_core_clk] eq "NULL"} { error {buffer delaybuf_25_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_24_core_clk] eq "NULL"} { error {buffer delaybuf_24_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_26_core_clk] [sta::find_instance delaybuf_25_core_clk] [sta::find_instance delaybuf_24_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 3} { error {buffers delaybuf_26_core_clk delaybuf_25_core_clk delaybuf_24_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[31\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K30_c
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K30_c_n
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[31\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[31\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[ord::get_db_block] findInst nss_s1_K30_c] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K30_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K30_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K30_d1_n
[[[ord::get_db_block] findInst nss_s1_K30_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K30_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K30_d1_n]
[[ord::get_db_block] findInst nss_s1_K30_d1] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K30_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_d1_n]
# delete clkbuf_4_6_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_6_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K34_c
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K34_c_n
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[ord::get_db_block] findInst nss_s1_K34_c] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K34_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K34_d1_n
[[[ord::get_db_block] findInst nss_s1_K34_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K34_d1_n]
[[ord::get_db_block] findInst nss_s1_K34_d1] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_d1_n]
# delete clkbuf_4_7_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_7_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
# delete clkbuf_3_3_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_3_3_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K37_c
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K37_c_n
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_c_n]
[[ord::get_db_block] findInst nss_s1_K37_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K37_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K37_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K37_d1_n
[[[ord::get_db_block] findInst nss_s1_K37_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K37_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K37_d1_n]
[[ord::get_db_block] findInst nss_s1_K37_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K37_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K37_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_d1_n]
# delete clkbuf_3_3_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K40_c
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K40_c_n
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_c_n]
[[ord::get_db_block] findInst nss_s1_K40_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K40_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K40_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K40_d1_n
[[[ord::get_db_block] findInst nss_s1_K40_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K40_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K40_d1_n]
[[ord::get_db_block] findInst nss_s1_K40_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K40_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K40_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_d1_n]
# delete clkbuf_3_4_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K41_c
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K41_c_n
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_c_n]
[[ord::get_db_block] findInst nss_s1_K41_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K41_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K41_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K41_d1_n
[[[ord::get_db_block] findInst nss_s1_K41_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K41_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K41_d1_n]
[[ord::get_db_block] findInst nss_s1_K41_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K41_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K41_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_d1_n]
# delete clkbuf_3_2_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_2_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K42_c
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K42_c_n
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K42_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_c_n]
[[ord::get_db_block] findInst nss_s1_K42_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K42_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K42_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K42_d1_n
[[[ord::get_db_block] findInst nss_s1_K42_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K42_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K42_d1_n]
[[ord::get_db_block] findInst nss_s1_K42_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K42_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K42_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_d1_n]
# delete clkbuf_3_5_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload22] eq "NULL"} { error {cell clkload22 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload22]
if {[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
# move u_core.u_pipeline.u_gate_operand/CLK to delaynet_79_core_clk
if {[[ord::get_db_block] findNet delaynet_79_core_clk] eq "NULL"} { error {net delaynet_79_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_79_core_clk]
# move u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK to clknet_3_7_0_u_core.u_pipeline.fetch_clock
if {[[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {net clknet_3_7_0_u_core.u_pipeline.fetch_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.fetch_clock]
# delete clkbuf_3_1_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK to clknet_5_1_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_1_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_1_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_1_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK to clknet_5_7_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_7_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_7_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_7_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_/CLK to clknet_5_31_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_31_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_31_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_31_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_/CLK to clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK to clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s1_G11_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_G11_2] setLocation 335520 461160
[[ord::get_db_block] findInst nss_s1_G11_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G11_1] setLocation 339360 464940
[[ord::get_db_block] findInst nss_s1_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G12_1] setLocation 326400 457380
[[ord::get_db_block] findInst nss_s1_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G13_1] setLocation 219840 408240
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G17_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G17_1] setLocation 831840 325080
[[ord::get_db_block] findInst nss_s1_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K22_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K22_2] setLocation 599040 495180
[[ord::get_db_block] findInst nss_s1_K22_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K22_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K22_1] setLocation 604320 498960
[[ord::get_db_block] findInst nss_s1_K22_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K23_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K23_2] setLocation 657120 487620
[[ord::get_db_block] findInst nss_s1_K23_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K23_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K23_1] setLocation 659520 487620
[[ord::get_db_block] findInst nss_s1_K23_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K25_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K25_2] setLocation 662880 476280
[[ord::get_db_block] findInst nss_s1_K25_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K25_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K25_1] setLocation 667680 476280
[[ord::get_db_block] findInst nss_s1_K25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K27_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K27_1] setLocation 749760 449820
[[ord::get_db_block] findInst nss_s1_K27_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K28_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K28_2] setLocation 719040 480060
[[ord::get_db_block] findInst nss_s1_K28_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K28_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K28_1] setLocation 721440 480060
[[ord::get_db_block] findInst nss_s1_K28_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K29_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K29_2] setLocation 574560 487620
[[ord::get_db_block] findInst nss_s1_K29_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K29_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K29_1] setLocation 576960 487620
[[ord::get_db_block] findInst nss_s1_K29_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K35_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K35_1] setLocation 589440 461160
[[ord::get_db_block] findInst nss_s1_K35_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K36_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K36_2] setLocation 781440 472500
[[ord::get_db_block] findInst nss_s1_K36_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K36_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K36_1] setLocation 782880 476280
[[ord::get_db_block] findInst nss_s1_K36_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S1_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_S1_1] setLocation 651360 427140
[[ord::get_db_block] findInst nss_s1_S1_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S8_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_S8_1] setLocation 1514880 703080
[[ord::get_db_block] findInst nss_s1_S8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S9_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_S9_1] setLocation 1086240 706860
[[ord::get_db_block] findInst nss_s1_S9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S10_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_S10_1] setLocation 235200 703080
[[ord::get_db_block] findInst nss_s1_S10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_S11_1] setLocation 661920 706860
[[ord::get_db_block] findInst nss_s1_S11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_79_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_79_core_clk] setLocation 681600 453600
[[ord::get_db_block] findInst delaybuf_79_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_6_u_core.clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_6_u_core.clock] setLocation 897600 574560
[[ord::get_db_block] findInst clkbuf_leaf_6_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_5_u_core.clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_5_u_core.clock] setLocation 830400 653940
[[ord::get_db_block] findInst clkbuf_leaf_5_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_3_u_core.clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_3_u_core.clock] setLocation 902880 650160
[[ord::get_db_block] findInst clkbuf_leaf_3_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setLocation 343200 434700
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_10_0_u_core.u_pipeline.operand_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_10_0_u_core.u_pipeline.operand_clock] setLocation 779040 461160
[[ord::get_db_block] findInst clkbuf_4_10_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.fetch_clock] setLocation 155520 370440
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.memory_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.memory_clock] setLocation 601440 495180
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.memory_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.memory_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.memory_clock] setLocation 322560 313740
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.memory_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1048320 268380
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_24_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_24_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1014720 204120
[[ord::get_db_block] findInst clkbuf_5_24_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 952800 283500
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 919680 321300
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 934080 306180
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K30_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K30_c] setLocation 638880 464940
[[ord::get_db_block] findInst nss_s1_K30_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K30_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K30_d1] setLocation 642720 472500
[[ord::get_db_block] findInst nss_s1_K30_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K34_c] setLocation 661440 453600
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K34_d1] setLocation 633600 457380
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K37_c] setLocation 203040 393120
[[ord::get_db_block] findInst nss_s1_K37_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_d1] setLocation 192000 412020
[[ord::get_db_block] findInst nss_s1_K37_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K40_c] setLocation 216960 404460
[[ord::get_db_block] findInst nss_s1_K40_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_d1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_d1] setLocation 195360 415800
[[ord::get_db_block] findInst nss_s1_K40_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_c] setLocation 199200 389340
[[ord::get_db_block] findInst nss_s1_K41_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_d1] setLocation 217440 412020
[[ord::get_db_block] findInst nss_s1_K41_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K42_c] setLocation 212640 415800
[[ord::get_db_block] findInst nss_s1_K42_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_d1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K42_d1] setLocation 206880 423360
[[ord::get_db_block] findInst nss_s1_K42_d1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 1
# undo O1060 at K38
odb::dbNet_create [ord::get_db_block] clknet_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setLocation 143040 385560
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
# undo O188 at G15
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K34_d1] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K30_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K30_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K30_d1] setLocation 647040 464940
[[ord::get_db_block] findInst nss_s1_K30_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_80_core_clk]
# undo O1123 at K42
odb::dbNet_create [ord::get_db_block] clknet_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setLocation 202080 446040
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload22
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload22] setOrient R0
[[ord::get_db_block] findInst clkload22] setLocation 202080 449820
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K41_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K40_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K40_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s1_K37_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G13_1] setLocation 208777 406240
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_d1]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload22] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_d1_n]
# undo O1108 at K41
odb::dbNet_create [ord::get_db_block] clknet_3_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setLocation 149280 415800
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K41_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K41_d1]
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K41_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K41_d1_n]
# undo O1093 at K40
odb::dbNet_create [ord::get_db_block] clknet_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setLocation 181440 427140
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K40_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K40_d1]
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K40_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K40_d1_n]
# undo O1048 at K37
odb::dbNet_create [ord::get_db_block] clknet_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setLocation 141120 400680
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient R0
[[ord::get_db_block] findInst clkload21] setLocation 145920 396900
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_d1]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_d1_n]
# undo O1003 at K34
odb::dbNet_create [ord::get_db_block] clknet_3_3_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] clknet_4_7_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] setLocation 635040 483840
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_7_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] setLocation 657600 487620
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K34_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K34_d1]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_1_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K34_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K34_d1_n]
# undo O943 at K30
odb::dbNet_create [ord::get_db_block] clknet_4_6_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_6_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setLocation 620640 480060
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K30_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K30_d1]
[[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[31\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[31\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K30_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K30_d1_n]
# undo O1069 at K39
replace_cell clkbuf_3_0_0_u_core.u_pipeline.fetch_clock sg13g2_buf_8
# undo O155 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_83_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1048 at K37
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K37_r2 -net_name nss_s1_K37_r2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K37_r2_n
[[[[ord::get_db_block] findNet nss_s1_K37_r2_n] getFirstOutput] getInst] rename nss_s1_K37_r2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K37_r2/A]] -buffer_name nss_s1_K37_r1 -net_name nss_s1_K37_r1_n
[[[[ord::get_db_block] findInst nss_s1_K37_r2] findITerm A] getNet] rename nss_s1_K37_r1_n
[[[[ord::get_db_block] findNet nss_s1_K37_r1_n] getFirstOutput] getInst] rename nss_s1_K37_r1
# replace O1093 at K40
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K40_r2 -net_name nss_s1_K40_r2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K40_r2_n
[[[[ord::get_db_block] findNet nss_s1_K40_r2_n] getFirstOutput] getInst] rename nss_s1_K40_r2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K40_r2/A]] -buffer_name nss_s1_K40_r1 -net_name nss_s1_K40_r1_n
[[[[ord::get_db_block] findInst nss_s1_K40_r2] findITerm A] getNet] rename nss_s1_K40_r1_n
[[[[ord::get_db_block] findNet nss_s1_K40_r1_n] getFirstOutput] getInst] rename nss_s1_K40_r1
# replace O1108 at K41
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K41_r2 -net_name nss_s1_K41_r2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K41_r2_n
[[[[ord::get_db_block] findNet nss_s1_K41_r2_n] getFirstOutput] getInst] rename nss_s1_K41_r2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K41_r2/A]] -buffer_name nss_s1_K41_r1 -net_name nss_s1_K41_r1_n
[[[[ord::get_db_block] findInst nss_s1_K41_r2] findITerm A] getNet] rename nss_s1_K41_r1_n
[[[[ord::get_db_block] findNet nss_s1_K41_r1_n] getFirstOutput] getInst] rename nss_s1_K41_r1
# replace O1123 at K42
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K42_r2 -net_name nss_s1_K42_r2_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K42_r2_n
[[[[ord::get_db_block] findNet nss_s1_K42_r2_n] getFirstOutput] getInst] rename nss_s1_K42_r2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K42_r2/A]] -buffer_name nss_s1_K42_r1 -net_name nss_s1_K42_r1_n
[[[[ord::get_db_block] findInst nss_s1_K42_r2] findITerm A] getNet] rename nss_s1_K42_r1_n
[[[[ord::get_db_block] findNet nss_s1_K42_r1_n] getFirstOutput] getInst] rename nss_s1_K42_r1
# replace O188 at G15
# add sg13g2_buf_2 ahead of u_core.u_pipeline.u_gate_operand/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_operand/CLK]] -buffer_name nss_s1_G15_r1 -net_name nss_s1_G15_r1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet] rename nss_s1_G15_r1_n
[[[[ord::get_db_block] findNet nss_s1_G15_r1_n] getFirstOutput] getInst] rename nss_s1_G15_r1
# legal places
[[ord::get_db_block] findInst nss_s1_K37_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r2] setLocation 134880 419580
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r1] setLocation 137280 419580
[[ord::get_db_block] findInst nss_s1_K37_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r2] setLocation 172800 430920
[[ord::get_db_block] findInst nss_s1_K40_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r1] setLocation 178560 430920
[[ord::get_db_block] findInst nss_s1_K40_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_r2] setLocation 158400 412020
[[ord::get_db_block] findInst nss_s1_K41_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_r1] setLocation 165120 412020
[[ord::get_db_block] findInst nss_s1_K41_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K42_r2] setLocation 193440 446040
[[ord::get_db_block] findInst nss_s1_K42_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K42_r1] setLocation 203520 457380
[[ord::get_db_block] findInst nss_s1_K42_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G15_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G15_r1] setLocation 644640 464940
[[ord::get_db_block] findInst nss_s1_G15_r1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 2
# undo O205 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G17_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 2
# add sg13g2_buf_2 ahead of u_core.u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_decode/CLK]] -buffer_name nss_s2_G11_1 -net_name nss_s2_G11_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_s2_G11_1_n
[[[[ord::get_db_block] findNet nss_s2_G11_1_n] getFirstOutput] getInst] rename nss_s2_G11_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s2_G13_1 -net_name nss_s2_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s2_G13_1_n
[[[[ord::get_db_block] findNet nss_s2_G13_1_n] getFirstOutput] getInst] rename nss_s2_G13_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.u_gate_memory/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_memory/CLK]] -buffer_name nss_s2_G14_1 -net_name nss_s2_G14_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] getNet] rename nss_s2_G14_1_n
[[[[ord::get_db_block] findNet nss_s2_G14_1_n] getFirstOutput] getInst] rename nss_s2_G14_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s2_G17_1 -net_name nss_s2_G17_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s2_G17_1_n
[[[[ord::get_db_block] findNet nss_s2_G17_1_n] getFirstOutput] getInst] rename nss_s2_G17_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_core.u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K86_1 -net_name nss_s2_K86_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K86_1_n
[[[[ord::get_db_block] findNet nss_s2_K86_1_n] getFirstOutput] getInst] rename nss_s2_K86_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.g_btb.u_btb.u_tag_ram/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.g_btb.u_btb.u_tag_ram/A_CLK]] -buffer_name nss_s2_S1_1 -net_name nss_s2_S1_1_n
[[[[ord::get_db_block] findInst u_core.g_btb.u_btb.u_tag_ram] findITerm A_CLK] getNet] rename nss_s2_S1_1_n
[[[[ord::get_db_block] findNet nss_s2_S1_1_n] getFirstOutput] getInst] rename nss_s2_S1_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.g_btb.u_btb.u_target_ram/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.g_btb.u_btb.u_target_ram/A_CLK]] -buffer_name nss_s2_S2_1 -net_name nss_s2_S2_1_n
[[[[ord::get_db_block] findInst u_core.g_btb.u_btb.u_target_ram] findITerm A_CLK] getNet] rename nss_s2_S2_1_n
[[[[ord::get_db_block] findNet nss_s2_S2_1_n] getFirstOutput] getInst] rename nss_s2_S2_1
# add sg13g2_buf_2 ahead of u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK]] -buffer_name nss_s2_S8_1 -net_name nss_s2_S8_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_data] findITerm A_CLK] getNet] rename nss_s2_S8_1_n
[[[[ord::get_db_block] findNet nss_s2_S8_1_n] getFirstOutput] getInst] rename nss_s2_S8_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK]] -buffer_name nss_s2_S9_1 -net_name nss_s2_S9_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_tag] findITerm A_CLK] getNet] rename nss_s2_S9_1_n
[[[[ord::get_db_block] findNet nss_s2_S9_1_n] getFirstOutput] getInst] rename nss_s2_S9_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_icache.u_array.u_way0_data/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_data/A_CLK]] -buffer_name nss_s2_S10_1 -net_name nss_s2_S10_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_data] findITerm A_CLK] getNet] rename nss_s2_S10_1_n
[[[[ord::get_db_block] findNet nss_s2_S10_1_n] getFirstOutput] getInst] rename nss_s2_S10_1
# resize clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_22_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_22_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_23_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_16
replace_cell clkbuf_5_23_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_2_1_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_16
replace_cell clkbuf_2_1_0_u_core.u_pipeline.writeback_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_16
replace_cell clkbuf_3_0_0_u_core.u_pipeline.writeback_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_S11_1 to sg13g2_buf_4
replace_cell nss_s1_S11_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_leaf_6_u_core.clock
if {[[ord::get_db_block] findInst clkbuf_leaf_6_u_core.clock] eq "NULL"} { error {buffer clkbuf_leaf_6_u_core.clock is missing} }
set removal [list [sta::find_instance clkbuf_leaf_6_u_core.clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_leaf_6_u_core.clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_leaf_5_u_core.clock
if {[[ord::get_db_block] findInst clkbuf_leaf_5_u_core.clock] eq "NULL"} { error {buffer clkbuf_leaf_5_u_core.clock is missing} }
set removal [list [sta::find_instance clkbuf_leaf_5_u_core.clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_leaf_5_u_core.clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_5_26_1_u_core.u_pipeline.u_multiplier.product_clock clkbuf_5_26_0_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findInst clkbuf_5_26_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {buffer clkbuf_5_26_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
if {[[ord::get_db_block] findInst clkbuf_5_26_0_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {buffer clkbuf_5_26_0_u_core.u_pipeline.u_multiplier.product_clock is missing} }
set removal [list [sta::find_instance clkbuf_5_26_1_u_core.u_pipeline.u_multiplier.product_clock] [sta::find_instance clkbuf_5_26_0_u_core.u_pipeline.u_multiplier.product_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers clkbuf_5_26_1_u_core.u_pipeline.u_multiplier.product_clock clkbuf_5_26_0_u_core.u_pipeline.u_multiplier.product_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K47_c
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K47_c_n
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K47_c_n]
[[ord::get_db_block] findInst nss_s2_K47_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K47_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s2_K47_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K47_d1_n
[[[ord::get_db_block] findInst nss_s2_K47_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K47_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K47_d1_n]
[[ord::get_db_block] findInst nss_s2_K47_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K47_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K47_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K47_d1_n]
# delete nss_s1_K37_r2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K37_r2] eq "NULL"} { error {cell nss_s1_K37_r2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_r2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_r2_n]
# delete nss_s1_K37_r1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K37_r1] eq "NULL"} { error {cell nss_s1_K37_r1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_r1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_r1_n]
# delete clkbuf_3_3_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K48_c
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K48_c_n
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K48_c_n]
[[ord::get_db_block] findInst nss_s2_K48_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K48_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s2_K48_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K48_d1_n
[[[ord::get_db_block] findInst nss_s2_K48_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K48_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K48_d1_n]
[[ord::get_db_block] findInst nss_s2_K48_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K48_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K48_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K48_d1_n]
# delete clkbuf_3_1_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K50_c
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K50_c_n
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K50_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K50_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K50_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K50_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K50_c_n]
[[ord::get_db_block] findInst nss_s2_K50_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K50_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s2_K50_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K50_d1_n
[[[ord::get_db_block] findInst nss_s2_K50_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K50_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K50_d1_n]
[[ord::get_db_block] findInst nss_s2_K50_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K50_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K50_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K50_d1_n]
# delete nss_s1_K40_r2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K40_r2] eq "NULL"} { error {cell nss_s1_K40_r2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K40_r2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K40_r2_n]
# delete nss_s1_K40_r1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K40_r1] eq "NULL"} { error {cell nss_s1_K40_r1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K40_r1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K40_r1_n]
# delete clkbuf_3_4_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K52_c
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K52_c_n
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K52_c_n]
[[ord::get_db_block] findInst nss_s2_K52_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K52_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s2_K52_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K52_d1_n
[[[ord::get_db_block] findInst nss_s2_K52_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K52_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K52_d1_n]
[[ord::get_db_block] findInst nss_s2_K52_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K52_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K52_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K52_d1_n]
# delete nss_s1_K42_r2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K42_r2] eq "NULL"} { error {cell nss_s1_K42_r2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_r2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_r2_n]
# delete nss_s1_K42_r1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K42_r1] eq "NULL"} { error {cell nss_s1_K42_r1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_r1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_r1_n]
# delete clkbuf_3_5_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload22] eq "NULL"} { error {cell clkload22 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload22]
if {[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
# move u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK to clknet_leaf_12_u_core.clock
if {[[ord::get_db_block] findNet clknet_leaf_12_u_core.clock] eq "NULL"} { error {net clknet_leaf_12_u_core.clock is missing} }
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
# move u_core.u_dcache.u_gate_miss/CLK to clknet_leaf_12_u_core.clock
if {[[ord::get_db_block] findNet clknet_leaf_12_u_core.clock] eq "NULL"} { error {net clknet_leaf_12_u_core.clock is missing} }
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
# move u_core.u_icache.u_array.g_way1.u_gate_lru/CLK to delaynet_83_core_clk
if {[[ord::get_db_block] findNet delaynet_83_core_clk] eq "NULL"} { error {net delaynet_83_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_83_core_clk]
# move u_core.u_pipeline.memory_result\[11\]$_DFF_PN0_/CLK u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_/CLK to clknet_4_4_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_4_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_4_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_4_0_u_core.u_pipeline.memory_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_4_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_/CLK to clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK to clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_17_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK to clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_22_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK to clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_2_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_/CLK to clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_20_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK to clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_27_1_u_core.u_pipeline.u_multiplier.product_clock]
# delete clkbuf_5_9_1_u_core.u_pipeline.u_multiplier.product_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_5_9_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {cell clkbuf_5_9_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_5_9_1_u_core.u_pipeline.u_multiplier.product_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_5_9_1_u_core.u_pipeline.u_multiplier.product_clock]
# delete clkbuf_5_9_0_u_core.u_pipeline.u_multiplier.product_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_5_9_0_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {cell clkbuf_5_9_0_u_core.u_pipeline.u_multiplier.product_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_5_9_0_u_core.u_pipeline.u_multiplier.product_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_5_9_0_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s2_G11_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G11_1] setLocation 339840 461160
[[ord::get_db_block] findInst nss_s2_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G13_1] setLocation 214560 400680
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G14_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G14_1] setLocation 843840 343980
[[ord::get_db_block] findInst nss_s2_G14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G17_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G17_1] setLocation 831840 325080
[[ord::get_db_block] findInst nss_s2_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K86_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K86_1] setLocation 769440 438480
[[ord::get_db_block] findInst nss_s2_K86_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_S1_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_S1_1] setLocation 660000 438480
[[ord::get_db_block] findInst nss_s2_S1_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_S2_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_S2_1] setLocation 235200 464940
[[ord::get_db_block] findInst nss_s2_S2_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_S8_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_S8_1] setLocation 1510560 706860
[[ord::get_db_block] findInst nss_s2_S8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_S9_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_S9_1] setLocation 1082400 706860
[[ord::get_db_block] findInst nss_s2_S9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_S10_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_S10_1] setLocation 235200 699300
[[ord::get_db_block] findInst nss_s2_S10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1048320 268380
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 993120 287280
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 858240 328860
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_22_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_22_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1136640 253260
[[ord::get_db_block] findInst clkbuf_5_22_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1223520 260820
[[ord::get_db_block] findInst clkbuf_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_pipeline.writeback_clock] setLocation 612960 453600
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setLocation 695040 457380
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_S11_1] setLocation 661920 706860
[[ord::get_db_block] findInst nss_s1_S11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K47_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K47_c] setLocation 203040 393120
[[ord::get_db_block] findInst nss_s2_K47_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K47_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K47_d1] setLocation 192000 412020
[[ord::get_db_block] findInst nss_s2_K47_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K48_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K48_c] setLocation 216960 404460
[[ord::get_db_block] findInst nss_s2_K48_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K48_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K48_d1] setLocation 217440 412020
[[ord::get_db_block] findInst nss_s2_K48_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K50_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K50_c] setLocation 199200 389340
[[ord::get_db_block] findInst nss_s2_K50_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K50_d1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K50_d1] setLocation 195360 415800
[[ord::get_db_block] findInst nss_s2_K50_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K52_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K52_c] setLocation 212640 415800
[[ord::get_db_block] findInst nss_s2_K52_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K52_d1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K52_d1] setLocation 219840 408240
[[ord::get_db_block] findInst nss_s2_K52_d1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 1
# undo O108 at G9
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G13_1] setLocation 208777 406240
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_59_core_clk]
# undo O1281 at K52
odb::dbNet_create [ord::get_db_block] clknet_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K42_r1_n
[[ord::get_db_block] findNet nss_s1_K42_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K42_r2_n
[[ord::get_db_block] findNet nss_s1_K42_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setLocation 202080 446040
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K42_r1
[[ord::get_db_block] findInst nss_s1_K42_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K42_r1] setLocation 203520 457380
[[ord::get_db_block] findInst nss_s1_K42_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload22
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload22] setOrient R0
[[ord::get_db_block] findInst clkload22] setLocation 202080 449820
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K42_r2
[[ord::get_db_block] findInst nss_s1_K42_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K42_r2] setLocation 193440 446040
[[ord::get_db_block] findInst nss_s1_K42_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K50_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K50_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K50_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K50_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K48_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K48_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K48_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K48_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K47_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K47_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K47_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s2_K47_d1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K52_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K52_d1]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K42_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K42_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K42_r1_n]
[[[ord::get_db_block] findInst clkload22] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K42_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K42_r1_n]
[[[ord::get_db_block] findInst nss_s1_K42_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K52_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K52_d1_n]
# undo O1247 at K50
odb::dbNet_create [ord::get_db_block] clknet_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K40_r1_n
[[ord::get_db_block] findNet nss_s1_K40_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K40_r2_n
[[ord::get_db_block] findNet nss_s1_K40_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setLocation 181440 427140
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K40_r1
[[ord::get_db_block] findInst nss_s1_K40_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r1] setLocation 178560 430920
[[ord::get_db_block] findInst nss_s1_K40_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K40_r2
[[ord::get_db_block] findInst nss_s1_K40_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r2] setLocation 172800 430920
[[ord::get_db_block] findInst nss_s1_K40_r2] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K50_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K50_d1]
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K40_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K40_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K40_r1_n]
[[[ord::get_db_block] findInst nss_s1_K40_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K40_r1_n]
[[[ord::get_db_block] findInst nss_s1_K40_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K50_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K50_d1_n]
# undo O1214 at K48
odb::dbNet_create [ord::get_db_block] clknet_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setLocation 143040 385560
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K48_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K48_d1]
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K48_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K48_d1_n]
# undo O1200 at K47
odb::dbNet_create [ord::get_db_block] clknet_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K37_r1_n
[[ord::get_db_block] findNet nss_s1_K37_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K37_r2_n
[[ord::get_db_block] findNet nss_s1_K37_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setLocation 141120 400680
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K37_r1
[[ord::get_db_block] findInst nss_s1_K37_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r1] setLocation 137280 419580
[[ord::get_db_block] findInst nss_s1_K37_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient R0
[[ord::get_db_block] findInst clkload21] setLocation 145920 396900
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K37_r2
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r2] setLocation 134880 419580
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K47_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K47_d1]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K37_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K37_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K37_r1_n]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K37_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K37_r1_n]
[[[ord::get_db_block] findInst nss_s1_K37_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K47_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K47_d1_n]
# undo O146 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_83_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1200 at K47
# resize nss_s1_K37_r2 to sg13g2_buf_4
replace_cell nss_s1_K37_r2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# legal places
[[ord::get_db_block] findInst nss_s1_K37_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r2] setLocation 133440 419580
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 2
# undo O63 at G5
[[ord::get_db_block] findInst nss_s2_G14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G14_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G14_1] setLocation 841417 345760
[[ord::get_db_block] findInst nss_s2_G14_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_15_core_clk]
# undo O48 at G4
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_18_core_clk]
# undo O197 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G17_1_n]
# undo O163 at G14
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G14_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G14_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 3
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s3_G13_1 -net_name nss_s3_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s3_G13_1_n
[[[[ord::get_db_block] findNet nss_s3_G13_1_n] getFirstOutput] getInst] rename nss_s3_G13_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.u_gate_memory/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_memory/CLK]] -buffer_name nss_s3_G14_1 -net_name nss_s3_G14_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] getNet] rename nss_s3_G14_1_n
[[[[ord::get_db_block] findNet nss_s3_G14_1_n] getFirstOutput] getInst] rename nss_s3_G14_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s3_G17_1 -net_name nss_s3_G17_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s3_G17_1_n
[[[[ord::get_db_block] findNet nss_s3_G17_1_n] getFirstOutput] getInst] rename nss_s3_G17_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK}]] -buffer_name nss_s3_G25_1 -net_name nss_s3_G25_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] getNet] rename nss_s3_G25_1_n
[[[[ord::get_db_block] findNet nss_s3_G25_1_n] getFirstOutput] getInst] rename nss_s3_G25_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write/CLK}]] -buffer_name nss_s3_G35_1 -net_name nss_s3_G35_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write}] findITerm CLK] getNet] rename nss_s3_G35_1_n
[[[[ord::get_db_block] findNet nss_s3_G35_1_n] getFirstOutput] getInst] rename nss_s3_G35_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK}]] -buffer_name nss_s3_G36_1 -net_name nss_s3_G36_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] getNet] rename nss_s3_G36_1_n
[[[[ord::get_db_block] findNet nss_s3_G36_1_n] getFirstOutput] getInst] rename nss_s3_G36_1
# add sg13g2_buf_2 ahead of u_core.g_btb.u_btb.u_target_ram/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.g_btb.u_btb.u_target_ram/A_CLK]] -buffer_name nss_s3_S2_1 -net_name nss_s3_S2_1_n
[[[[ord::get_db_block] findInst u_core.g_btb.u_btb.u_target_ram] findITerm A_CLK] getNet] rename nss_s3_S2_1_n
[[[[ord::get_db_block] findNet nss_s3_S2_1_n] getFirstOutput] getInst] rename nss_s3_S2_1
# add sg13g2_buf_2 ahead of u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_data/A_CLK]] -buffer_name nss_s3_S8_1 -net_name nss_s3_S8_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_data] findITerm A_CLK] getNet] rename nss_s3_S8_1_n
[[[[ord::get_db_block] findNet nss_s3_S8_1_n] getFirstOutput] getInst] rename nss_s3_S8_1
# add sg13g2_buf_2 ahead of u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_way1_tag/A_CLK]] -buffer_name nss_s3_S9_1 -net_name nss_s3_S9_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_way1_tag] findITerm A_CLK] getNet] rename nss_s3_S9_1_n
[[[[ord::get_db_block] findNet nss_s3_S9_1_n] getFirstOutput] getInst] rename nss_s3_S9_1
# resize clkbuf_leaf_11_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_leaf_11_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_7_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_16
replace_cell clkbuf_4_7_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_4
replace_cell clkbuf_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_5_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_16
replace_cell clkbuf_4_5_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_15_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_4
replace_cell clkbuf_4_15_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_16
replace_cell clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_13_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_4
replace_cell clkbuf_4_13_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_20_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_20_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_17_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_17_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_13_0_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_4_13_0_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_12_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_12_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_28_core_clk
if {[[ord::get_db_block] findInst delaybuf_28_core_clk] eq "NULL"} { error {buffer delaybuf_28_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_28_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers delaybuf_28_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_59_core_clk delaybuf_58_core_clk
if {[[ord::get_db_block] findInst delaybuf_59_core_clk] eq "NULL"} { error {buffer delaybuf_59_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_58_core_clk] eq "NULL"} { error {buffer delaybuf_58_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_59_core_clk] [sta::find_instance delaybuf_58_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers delaybuf_59_core_clk delaybuf_58_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_4_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findInst clkbuf_4_4_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {buffer clkbuf_4_4_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_4_0_u_core.u_icache.u_array.g_way1.lru_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_4_0_u_core.u_icache.u_array.g_way1.lru_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove nss_s1_K40_r2 nss_s1_K40_r1 clkbuf_3_4_0_u_core.u_pipeline.fetch_clock
if {[[ord::get_db_block] findInst nss_s1_K40_r2] eq "NULL"} { error {buffer nss_s1_K40_r2 is missing} }
if {[[ord::get_db_block] findInst nss_s1_K40_r1] eq "NULL"} { error {buffer nss_s1_K40_r1 is missing} }
if {[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {buffer clkbuf_3_4_0_u_core.u_pipeline.fetch_clock is missing} }
set removal [list [sta::find_instance nss_s1_K40_r2] [sta::find_instance nss_s1_K40_r1] [sta::find_instance clkbuf_3_4_0_u_core.u_pipeline.fetch_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 3} { error {buffers nss_s1_K40_r2 nss_s1_K40_r1 clkbuf_3_4_0_u_core.u_pipeline.fetch_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove nss_s1_K41_r2 nss_s1_K41_r1 clkbuf_3_2_0_u_core.u_pipeline.fetch_clock
if {[[ord::get_db_block] findInst nss_s1_K41_r2] eq "NULL"} { error {buffer nss_s1_K41_r2 is missing} }
if {[[ord::get_db_block] findInst nss_s1_K41_r1] eq "NULL"} { error {buffer nss_s1_K41_r1 is missing} }
if {[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {buffer clkbuf_3_2_0_u_core.u_pipeline.fetch_clock is missing} }
set removal [list [sta::find_instance nss_s1_K41_r2] [sta::find_instance nss_s1_K41_r1] [sta::find_instance clkbuf_3_2_0_u_core.u_pipeline.fetch_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 3} { error {buffers nss_s1_K41_r2 nss_s1_K41_r1 clkbuf_3_2_0_u_core.u_pipeline.fetch_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K47_c
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K47_c_n
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K47_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K47_c_n]
[[ord::get_db_block] findInst nss_s3_K47_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K47_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s3_K47_d1
odb::dbNet_create [ord::get_db_block] nss_s3_K47_d1_n
[[[ord::get_db_block] findInst nss_s3_K47_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s3_K47_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s3_K47_d1_n]
[[ord::get_db_block] findInst nss_s3_K47_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K47_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s3_K47_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K47_d1_n]
# delete nss_s1_K37_r2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K37_r2] eq "NULL"} { error {cell nss_s1_K37_r2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_r2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_r2_n]
# delete nss_s1_K37_r1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K37_r1] eq "NULL"} { error {cell nss_s1_K37_r1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K37_r1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K37_r1_n]
# delete clkbuf_3_3_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K48_c
[[[ord::get_db_block] findInst nss_s3_K48_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K48_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K48_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K48_c_n
[[[ord::get_db_block] findInst nss_s3_K48_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K48_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K48_c_n]
[[ord::get_db_block] findInst nss_s3_K48_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K48_c] setPlacementStatus PLACED
# delete clkbuf_3_1_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K52_c
[[[ord::get_db_block] findInst nss_s3_K52_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K52_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K52_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K52_c_n
[[[ord::get_db_block] findInst nss_s3_K52_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K52_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K52_c_n]
[[ord::get_db_block] findInst nss_s3_K52_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K52_c] setPlacementStatus PLACED
# delete nss_s1_K42_r2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K42_r2] eq "NULL"} { error {cell nss_s1_K42_r2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_r2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_r2_n]
# delete nss_s1_K42_r1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K42_r1] eq "NULL"} { error {cell nss_s1_K42_r1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K42_r1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K42_r1_n]
# delete clkbuf_3_5_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload22] eq "NULL"} { error {cell clkload22 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload22]
if {[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
# move u_core.u_dcache.u_array.g_way1.u_gate_lru/CLK to clknet_leaf_12_u_core.clock
if {[[ord::get_db_block] findNet clknet_leaf_12_u_core.clock] eq "NULL"} { error {net clknet_leaf_12_u_core.clock is missing} }
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
# move u_core.u_dcache.u_gate_miss/CLK to clknet_leaf_12_u_core.clock
if {[[ord::get_db_block] findNet clknet_leaf_12_u_core.clock] eq "NULL"} { error {net clknet_leaf_12_u_core.clock is missing} }
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
# move u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK to clknet_4_10_0_u_core.clock_regs
if {[[ord::get_db_block] findNet clknet_4_10_0_u_core.clock_regs] eq "NULL"} { error {net clknet_4_10_0_u_core.clock_regs is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_10_0_u_core.clock_regs]
# move u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag/CLK to clknet_4_10_0_u_core.clock_regs
if {[[ord::get_db_block] findNet clknet_4_10_0_u_core.clock_regs] eq "NULL"} { error {net clknet_4_10_0_u_core.clock_regs is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_10_0_u_core.clock_regs]
# move u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK to delaynet_47_core_clk
if {[[ord::get_db_block] findNet delaynet_47_core_clk] eq "NULL"} { error {net delaynet_47_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_47_core_clk]
# move u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK to clknet_leaf_2_u_core.clock
if {[[ord::get_db_block] findNet clknet_leaf_2_u_core.clock] eq "NULL"} { error {net clknet_leaf_2_u_core.clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_2_u_core.clock]
# move u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK to delaynet_39_core_clk
if {[[ord::get_db_block] findNet delaynet_39_core_clk] eq "NULL"} { error {net delaynet_39_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_39_core_clk]
# move u_core.u_icache.u_array.g_way1.victim_bits\[17\]$_DFFE_PN0P_/CLK u_core.u_icache.u_array.g_way1.victim_bits\[19\]$_DFFE_PN0P_/CLK u_core.u_icache.u_array.g_way1.victim_bits\[23\]$_DFFE_PN0P_/CLK u_core.u_icache.u_array.g_way1.victim_bits\[26\]$_DFFE_PN0P_/CLK to clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findNet clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {net clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock]
# delete clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {cell clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
# move u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_/CLK to clknet_4_3_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_3_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_rd\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_/CLK to clknet_4_3_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_3_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_rd\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_/CLK to clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK to clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_1_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s3_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G13_1] setLocation 219840 408240
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G14_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G14_1] setLocation 843840 343980
[[ord::get_db_block] findInst nss_s3_G14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G17_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G17_1] setLocation 831840 325080
[[ord::get_db_block] findInst nss_s3_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G25_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G25_1] setLocation 919680 642600
[[ord::get_db_block] findInst nss_s3_G25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G35_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G35_1] setLocation 893760 619920
[[ord::get_db_block] findInst nss_s3_G35_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G36_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G36_1] setLocation 916800 619920
[[ord::get_db_block] findInst nss_s3_G36_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_S2_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_S2_1] setLocation 232800 464940
[[ord::get_db_block] findInst nss_s3_S2_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_S8_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_S8_1] setLocation 1512480 703080
[[ord::get_db_block] findInst nss_s3_S8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_S9_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_S9_1] setLocation 1085280 703080
[[ord::get_db_block] findInst nss_s3_S9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setLocation 1467360 257040
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 72960 362880
[[ord::get_db_block] findInst clkbuf_4_7_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 96000 343980
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_5_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_5_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 36960 336420
[[ord::get_db_block] findInst clkbuf_4_5_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_15_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_15_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 146400 325080
[[ord::get_db_block] findInst clkbuf_4_15_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 148800 306180
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 109440 336420
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1113120 257040
[[ord::get_db_block] findInst clkbuf_5_20_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_17_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_17_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1144800 207900
[[ord::get_db_block] findInst clkbuf_5_17_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_pipeline.u_multiplier.product_clock] setLocation 962880 219240
[[ord::get_db_block] findInst clkbuf_4_13_0_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 919680 321300
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_12_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_12_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 785760 211680
[[ord::get_db_block] findInst clkbuf_5_12_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K47_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K47_c] setLocation 203040 393120
[[ord::get_db_block] findInst nss_s3_K47_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K47_d1] setOrient MX
[[ord::get_db_block] findInst nss_s3_K47_d1] setLocation 214560 400680
[[ord::get_db_block] findInst nss_s3_K47_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K48_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K48_c] setLocation 216960 404460
[[ord::get_db_block] findInst nss_s3_K48_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K52_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K52_c] setLocation 199200 389340
[[ord::get_db_block] findInst nss_s3_K52_c] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 1
# undo O760 at K19
odb::dbNet_create [ord::get_db_block] clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 106080 298620
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock]
# undo O440 at G40
[[ord::get_db_block] findInst nss_s3_G36_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G36_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G36_1] setLocation 914857 617920
[[ord::get_db_block] findInst nss_s3_G36_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G35_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G35_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G35_1] setLocation 896137 610360
[[ord::get_db_block] findInst nss_s3_G35_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G25_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G25_1] setLocation 919657 614360
[[ord::get_db_block] findInst nss_s3_G25_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.clock]
# undo O97 at G8
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setLocation 1488960 268380
[[ord::get_db_block] findInst clkbuf_leaf_11_u_core.clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_11_u_core.clock]
# undo O1278 at K52
odb::dbNet_create [ord::get_db_block] clknet_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K42_r1_n
[[ord::get_db_block] findNet nss_s1_K42_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K42_r2_n
[[ord::get_db_block] findNet nss_s1_K42_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setLocation 202080 446040
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload22
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload22] setOrient R0
[[ord::get_db_block] findInst clkload22] setLocation 202080 449820
[[ord::get_db_block] findInst clkload22] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K42_r1
[[ord::get_db_block] findInst nss_s1_K42_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K42_r1] setLocation 203520 457380
[[ord::get_db_block] findInst nss_s1_K42_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K42_r2
[[ord::get_db_block] findInst nss_s1_K42_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K42_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K42_r2] setLocation 193440 446040
[[ord::get_db_block] findInst nss_s1_K42_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K48_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K48_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K48_c] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K48_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K47_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K47_d1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K47_d1] setLocation 203040 404460
[[ord::get_db_block] findInst nss_s3_K47_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G13_1] setLocation 208777 406240
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K52_c]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload22] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K42_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K42_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K42_r1_n]
[[[ord::get_db_block] findInst nss_s1_K42_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K42_r1_n]
[[[ord::get_db_block] findInst nss_s1_K42_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K42_r2_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K52_c_n]
# undo O1212 at K48
odb::dbNet_create [ord::get_db_block] clknet_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setLocation 143040 385560
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K48_c]
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K48_c_n]
# undo O1198 at K47
odb::dbNet_create [ord::get_db_block] clknet_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K37_r1_n
[[ord::get_db_block] findNet nss_s1_K37_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K37_r2_n
[[ord::get_db_block] findNet nss_s1_K37_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setLocation 141120 400680
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient R0
[[ord::get_db_block] findInst clkload21] setLocation 145920 396900
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K37_r1
[[ord::get_db_block] findInst nss_s1_K37_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r1] setLocation 137280 419580
[[ord::get_db_block] findInst nss_s1_K37_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] nss_s1_K37_r2
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K37_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K37_r2] setLocation 133440 419580
[[ord::get_db_block] findInst nss_s1_K37_r2] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K47_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K47_d1]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K37_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K37_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K37_r1_n]
[[[ord::get_db_block] findInst nss_s1_K37_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst nss_s1_K37_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K37_r1_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K37_r2_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K47_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K47_d1_n]
# undo O1256 at K51
odb::dbNet_create [ord::get_db_block] clknet_3_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K41_r1_n
[[ord::get_db_block] findNet nss_s1_K41_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K41_r2_n
[[ord::get_db_block] findNet nss_s1_K41_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setLocation 149280 415800
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K41_r1
[[ord::get_db_block] findInst nss_s1_K41_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_r1] setLocation 165120 412020
[[ord::get_db_block] findInst nss_s1_K41_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K41_r2
[[ord::get_db_block] findInst nss_s1_K41_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K41_r2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K41_r2] setLocation 158400 412020
[[ord::get_db_block] findInst nss_s1_K41_r2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K41_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K41_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K41_r1_n]
[[[ord::get_db_block] findInst nss_s1_K41_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K41_r1_n]
[[[ord::get_db_block] findInst nss_s1_K41_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K41_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K41_r2_n]
# undo O1239 at K50
odb::dbNet_create [ord::get_db_block] clknet_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K40_r1_n
[[ord::get_db_block] findNet nss_s1_K40_r1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K40_r2_n
[[ord::get_db_block] findNet nss_s1_K40_r2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setLocation 181440 427140
[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K40_r1
[[ord::get_db_block] findInst nss_s1_K40_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r1] setLocation 178560 430920
[[ord::get_db_block] findInst nss_s1_K40_r1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K40_r2
[[ord::get_db_block] findInst nss_s1_K40_r2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K40_r2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K40_r2] setLocation 172800 430920
[[ord::get_db_block] findInst nss_s1_K40_r2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K40_r1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K40_r1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K40_r1_n]
[[[ord::get_db_block] findInst nss_s1_K40_r2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K40_r1_n]
[[[ord::get_db_block] findInst nss_s1_K40_r2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K40_r2_n]
# undo O106 at G9
odb::dbNet_create [ord::get_db_block] delaynet_58_core_clk
[[ord::get_db_block] findNet delaynet_58_core_clk] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] delaynet_59_core_clk
[[ord::get_db_block] findNet delaynet_59_core_clk] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] delaybuf_58_core_clk
[[ord::get_db_block] findInst delaybuf_58_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_58_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_58_core_clk] setLocation 363840 241920
[[ord::get_db_block] findInst delaybuf_58_core_clk] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] delaybuf_59_core_clk
[[ord::get_db_block] findInst delaybuf_59_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_59_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_59_core_clk] setLocation 340320 249480
[[ord::get_db_block] findInst delaybuf_59_core_clk] setPlacementStatus PLACED
[[[ord::get_db_block] findInst delaybuf_58_core_clk] findITerm A] connect [[ord::get_db_block] findNet delaynet_57_core_clk]
[[[ord::get_db_block] findInst delaybuf_58_core_clk] findITerm X] connect [[ord::get_db_block] findNet delaynet_58_core_clk]
[[[ord::get_db_block] findInst delaybuf_59_core_clk] findITerm A] connect [[ord::get_db_block] findNet delaynet_58_core_clk]
[[[ord::get_db_block] findInst delaybuf_59_core_clk] findITerm X] connect [[ord::get_db_block] findNet delaynet_59_core_clk]
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_59_core_clk]
[[[ord::get_db_block] findInst delaybuf_49_core_clk] findITerm A] disconnect
[[[ord::get_db_block] findInst delaybuf_49_core_clk] findITerm A] connect [[ord::get_db_block] findNet delaynet_59_core_clk]
# undo O8 at G1
odb::dbNet_create [ord::get_db_block] delaynet_28_core_clk
[[ord::get_db_block] findNet delaynet_28_core_clk] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] delaybuf_28_core_clk
[[ord::get_db_block] findInst delaybuf_28_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_28_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_28_core_clk] setLocation 1467840 283500
[[ord::get_db_block] findInst delaybuf_28_core_clk] setPlacementStatus PLACED
[[[ord::get_db_block] findInst delaybuf_28_core_clk] findITerm A] connect [[ord::get_db_block] findNet clknet_leaf_11_u_core.clock]
[[[ord::get_db_block] findInst delaybuf_28_core_clk] findITerm X] connect [[ord::get_db_block] findNet delaynet_28_core_clk]
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_28_core_clk]
[[[ord::get_db_block] findInst delaybuf_19_core_clk] findITerm A] disconnect
[[[ord::get_db_block] findInst delaybuf_19_core_clk] findITerm A] connect [[ord::get_db_block] findNet delaynet_28_core_clk]
[[[ord::get_db_block] findInst u_core.u_bus.u_gate_command] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_bus.u_gate_command] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_28_core_clk]
# undo O71 at G6
replace_cell clkbuf_leaf_11_u_core.clock sg13g2_buf_8
# undo O393 at G36
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G36_1]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G36_1_n]
# undo O384 at G35
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G35_1]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[26\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G35_1_n]
# undo O283 at G25
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G25_1]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G25_1_n]
# undo O150 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_83_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O760 at K19
# resize clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_16
replace_cell clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# legal places
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 112320 294840
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 2
# undo O63 at G5
[[ord::get_db_block] findInst nss_s3_G14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G14_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G14_1] setLocation 841417 345760
[[ord::get_db_block] findInst nss_s3_G14_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_15_core_clk]
# undo O48 at G4
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_18_core_clk]
# undo O200 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G17_1_n]
# undo O166 at G14
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G14_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_memory] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G14_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# insertion-delay caps for the trim step
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_latency_max 4.2422 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] setValue 4.2422 }
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_spread_max 2.0041 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] setValue 2.0041 }
