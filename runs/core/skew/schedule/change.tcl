# nsukka-skew schedule change list
# Replay in an openroad session that holds the input database and its Liberty.

# round 1
# add sg13g2_dlygate4sd2_1 ahead of u_dcache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_dcache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_s1_G4_1 -net_name nss_s1_G4_1_n
[[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_s1_G4_1_n
[[[[ord::get_db_block] findNet nss_s1_G4_1_n] getFirstOutput] getInst] rename nss_s1_G4_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_dcache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_dcache.u_gate_miss/CLK]] -buffer_name nss_s1_G5_2 -net_name nss_s1_G5_2_n
[[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] getNet] rename nss_s1_G5_2_n
[[[[ord::get_db_block] findNet nss_s1_G5_2_n] getFirstOutput] getInst] rename nss_s1_G5_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G5_2/A]] -buffer_name nss_s1_G5_1 -net_name nss_s1_G5_1_n
[[[[ord::get_db_block] findInst nss_s1_G5_2] findITerm A] getNet] rename nss_s1_G5_1_n
[[[[ord::get_db_block] findNet nss_s1_G5_1_n] getFirstOutput] getInst] rename nss_s1_G5_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_s1_G8_2 -net_name nss_s1_G8_2_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_s1_G8_2_n
[[[[ord::get_db_block] findNet nss_s1_G8_2_n] getFirstOutput] getInst] rename nss_s1_G8_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G8_2/A]] -buffer_name nss_s1_G8_1 -net_name nss_s1_G8_1_n
[[[[ord::get_db_block] findInst nss_s1_G8_2] findITerm A] getNet] rename nss_s1_G8_1_n
[[[[ord::get_db_block] findNet nss_s1_G8_1_n] getFirstOutput] getInst] rename nss_s1_G8_1
# add sg13g2_buf_2 ahead of u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s1_G11_1 -net_name nss_s1_G11_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s1_G11_1_n
[[[[ord::get_db_block] findNet nss_s1_G11_1_n] getFirstOutput] getInst] rename nss_s1_G11_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.decode_valid$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin {u_pipeline.decode_valid$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K47_1 -net_name nss_s1_K47_1_n
[[[[ord::get_db_block] findInst {u_pipeline.decode_valid$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K47_1_n
[[[[ord::get_db_block] findNet nss_s1_K47_1_n] getFirstOutput] getInst] rename nss_s1_K47_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K51_2 -net_name nss_s1_K51_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K51_2_n
[[[[ord::get_db_block] findNet nss_s1_K51_2_n] getFirstOutput] getInst] rename nss_s1_K51_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K51_2/A]] -buffer_name nss_s1_K51_1 -net_name nss_s1_K51_1_n
[[[[ord::get_db_block] findInst nss_s1_K51_2] findITerm A] getNet] rename nss_s1_K51_1_n
[[[[ord::get_db_block] findNet nss_s1_K51_1_n] getFirstOutput] getInst] rename nss_s1_K51_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K52_2 -net_name nss_s1_K52_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K52_2_n
[[[[ord::get_db_block] findNet nss_s1_K52_2_n] getFirstOutput] getInst] rename nss_s1_K52_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K52_2/A]] -buffer_name nss_s1_K52_1 -net_name nss_s1_K52_1_n
[[[[ord::get_db_block] findInst nss_s1_K52_2] findITerm A] getNet] rename nss_s1_K52_1_n
[[[[ord::get_db_block] findNet nss_s1_K52_1_n] getFirstOutput] getInst] rename nss_s1_K52_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K53_2 -net_name nss_s1_K53_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K53_2_n
[[[[ord::get_db_block] findNet nss_s1_K53_2_n] getFirstOutput] getInst] rename nss_s1_K53_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K53_2/A]] -buffer_name nss_s1_K53_1 -net_name nss_s1_K53_1_n
[[[[ord::get_db_block] findInst nss_s1_K53_2] findITerm A] getNet] rename nss_s1_K53_1_n
[[[[ord::get_db_block] findNet nss_s1_K53_1_n] getFirstOutput] getInst] rename nss_s1_K53_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K54_2 -net_name nss_s1_K54_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K54_2_n
[[[[ord::get_db_block] findNet nss_s1_K54_2_n] getFirstOutput] getInst] rename nss_s1_K54_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K54_2/A]] -buffer_name nss_s1_K54_1 -net_name nss_s1_K54_1_n
[[[[ord::get_db_block] findInst nss_s1_K54_2] findITerm A] getNet] rename nss_s1_K54_1_n
[[[[ord::get_db_block] findNet nss_s1_K54_1_n] getFirstOutput] getInst] rename nss_s1_K54_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K55_2 -net_name nss_s1_K55_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K55_2_n
[[[[ord::get_db_block] findNet nss_s1_K55_2_n] getFirstOutput] getInst] rename nss_s1_K55_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K55_2/A]] -buffer_name nss_s1_K55_1 -net_name nss_s1_K55_1_n
[[[[ord::get_db_block] findInst nss_s1_K55_2] findITerm A] getNet] rename nss_s1_K55_1_n
[[[[ord::get_db_block] findNet nss_s1_K55_1_n] getFirstOutput] getInst] rename nss_s1_K55_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K56_2 -net_name nss_s1_K56_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[15\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K56_2_n
[[[[ord::get_db_block] findNet nss_s1_K56_2_n] getFirstOutput] getInst] rename nss_s1_K56_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K56_2/A]] -buffer_name nss_s1_K56_1 -net_name nss_s1_K56_1_n
[[[[ord::get_db_block] findInst nss_s1_K56_2] findITerm A] getNet] rename nss_s1_K56_1_n
[[[[ord::get_db_block] findNet nss_s1_K56_1_n] getFirstOutput] getInst] rename nss_s1_K56_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K57_2 -net_name nss_s1_K57_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K57_2_n
[[[[ord::get_db_block] findNet nss_s1_K57_2_n] getFirstOutput] getInst] rename nss_s1_K57_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K57_2/A]] -buffer_name nss_s1_K57_1 -net_name nss_s1_K57_1_n
[[[[ord::get_db_block] findInst nss_s1_K57_2] findITerm A] getNet] rename nss_s1_K57_1_n
[[[[ord::get_db_block] findNet nss_s1_K57_1_n] getFirstOutput] getInst] rename nss_s1_K57_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K58_2 -net_name nss_s1_K58_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K58_2_n
[[[[ord::get_db_block] findNet nss_s1_K58_2_n] getFirstOutput] getInst] rename nss_s1_K58_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K58_2/A]] -buffer_name nss_s1_K58_1 -net_name nss_s1_K58_1_n
[[[[ord::get_db_block] findInst nss_s1_K58_2] findITerm A] getNet] rename nss_s1_K58_1_n
[[[[ord::get_db_block] findNet nss_s1_K58_1_n] getFirstOutput] getInst] rename nss_s1_K58_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K59_2 -net_name nss_s1_K59_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K59_2_n
[[[[ord::get_db_block] findNet nss_s1_K59_2_n] getFirstOutput] getInst] rename nss_s1_K59_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K59_2/A]] -buffer_name nss_s1_K59_1 -net_name nss_s1_K59_1_n
[[[[ord::get_db_block] findInst nss_s1_K59_2] findITerm A] getNet] rename nss_s1_K59_1_n
[[[[ord::get_db_block] findNet nss_s1_K59_1_n] getFirstOutput] getInst] rename nss_s1_K59_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K60_2 -net_name nss_s1_K60_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K60_2_n
[[[[ord::get_db_block] findNet nss_s1_K60_2_n] getFirstOutput] getInst] rename nss_s1_K60_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K60_2/A]] -buffer_name nss_s1_K60_1 -net_name nss_s1_K60_1_n
[[[[ord::get_db_block] findInst nss_s1_K60_2] findITerm A] getNet] rename nss_s1_K60_1_n
[[[[ord::get_db_block] findNet nss_s1_K60_1_n] getFirstOutput] getInst] rename nss_s1_K60_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K61_2 -net_name nss_s1_K61_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K61_2_n
[[[[ord::get_db_block] findNet nss_s1_K61_2_n] getFirstOutput] getInst] rename nss_s1_K61_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K61_2/A]] -buffer_name nss_s1_K61_1 -net_name nss_s1_K61_1_n
[[[[ord::get_db_block] findInst nss_s1_K61_2] findITerm A] getNet] rename nss_s1_K61_1_n
[[[[ord::get_db_block] findNet nss_s1_K61_1_n] getFirstOutput] getInst] rename nss_s1_K61_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K62_2 -net_name nss_s1_K62_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K62_2_n
[[[[ord::get_db_block] findNet nss_s1_K62_2_n] getFirstOutput] getInst] rename nss_s1_K62_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K62_2/A]] -buffer_name nss_s1_K62_1 -net_name nss_s1_K62_1_n
[[[[ord::get_db_block] findInst nss_s1_K62_2] findITerm A] getNet] rename nss_s1_K62_1_n
[[[[ord::get_db_block] findNet nss_s1_K62_1_n] getFirstOutput] getInst] rename nss_s1_K62_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K63_2 -net_name nss_s1_K63_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[31\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K63_2_n
[[[[ord::get_db_block] findNet nss_s1_K63_2_n] getFirstOutput] getInst] rename nss_s1_K63_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K63_2/A]] -buffer_name nss_s1_K63_1 -net_name nss_s1_K63_1_n
[[[[ord::get_db_block] findInst nss_s1_K63_2] findITerm A] getNet] rename nss_s1_K63_1_n
[[[[ord::get_db_block] findNet nss_s1_K63_1_n] getFirstOutput] getInst] rename nss_s1_K63_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K64_2 -net_name nss_s1_K64_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K64_2_n
[[[[ord::get_db_block] findNet nss_s1_K64_2_n] getFirstOutput] getInst] rename nss_s1_K64_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K64_2/A]] -buffer_name nss_s1_K64_1 -net_name nss_s1_K64_1_n
[[[[ord::get_db_block] findInst nss_s1_K64_2] findITerm A] getNet] rename nss_s1_K64_1_n
[[[[ord::get_db_block] findNet nss_s1_K64_1_n] getFirstOutput] getInst] rename nss_s1_K64_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[31\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K65_2 -net_name nss_s1_K65_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[5\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K65_2_n
[[[[ord::get_db_block] findNet nss_s1_K65_2_n] getFirstOutput] getInst] rename nss_s1_K65_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K65_2/A]] -buffer_name nss_s1_K65_1 -net_name nss_s1_K65_1_n
[[[[ord::get_db_block] findInst nss_s1_K65_2] findITerm A] getNet] rename nss_s1_K65_1_n
[[[[ord::get_db_block] findNet nss_s1_K65_1_n] getFirstOutput] getInst] rename nss_s1_K65_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K66_2 -net_name nss_s1_K66_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K66_2_n
[[[[ord::get_db_block] findNet nss_s1_K66_2_n] getFirstOutput] getInst] rename nss_s1_K66_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K66_2/A]] -buffer_name nss_s1_K66_1 -net_name nss_s1_K66_1_n
[[[[ord::get_db_block] findInst nss_s1_K66_2] findITerm A] getNet] rename nss_s1_K66_1_n
[[[[ord::get_db_block] findNet nss_s1_K66_1_n] getFirstOutput] getInst] rename nss_s1_K66_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K67_2 -net_name nss_s1_K67_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K67_2_n
[[[[ord::get_db_block] findNet nss_s1_K67_2_n] getFirstOutput] getInst] rename nss_s1_K67_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K67_2/A]] -buffer_name nss_s1_K67_1 -net_name nss_s1_K67_1_n
[[[[ord::get_db_block] findInst nss_s1_K67_2] findITerm A] getNet] rename nss_s1_K67_1_n
[[[[ord::get_db_block] findNet nss_s1_K67_1_n] getFirstOutput] getInst] rename nss_s1_K67_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K68_2 -net_name nss_s1_K68_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K68_2_n
[[[[ord::get_db_block] findNet nss_s1_K68_2_n] getFirstOutput] getInst] rename nss_s1_K68_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K68_2/A]] -buffer_name nss_s1_K68_1 -net_name nss_s1_K68_1_n
[[[[ord::get_db_block] findInst nss_s1_K68_2] findITerm A] getNet] rename nss_s1_K68_1_n
[[[[ord::get_db_block] findNet nss_s1_K68_1_n] getFirstOutput] getInst] rename nss_s1_K68_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K69_2 -net_name nss_s1_K69_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K69_2_n
[[[[ord::get_db_block] findNet nss_s1_K69_2_n] getFirstOutput] getInst] rename nss_s1_K69_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K69_2/A]] -buffer_name nss_s1_K69_1 -net_name nss_s1_K69_1_n
[[[[ord::get_db_block] findInst nss_s1_K69_2] findITerm A] getNet] rename nss_s1_K69_1_n
[[[[ord::get_db_block] findNet nss_s1_K69_1_n] getFirstOutput] getInst] rename nss_s1_K69_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK}]] -buffer_name nss_s1_K70_2 -net_name nss_s1_K70_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K70_2_n
[[[[ord::get_db_block] findNet nss_s1_K70_2_n] getFirstOutput] getInst] rename nss_s1_K70_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K70_2/A]] -buffer_name nss_s1_K70_1 -net_name nss_s1_K70_1_n
[[[[ord::get_db_block] findInst nss_s1_K70_2] findITerm A] getNet] rename nss_s1_K70_1_n
[[[[ord::get_db_block] findNet nss_s1_K70_1_n] getFirstOutput] getInst] rename nss_s1_K70_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K71_2 -net_name nss_s1_K71_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K71_2_n
[[[[ord::get_db_block] findNet nss_s1_K71_2_n] getFirstOutput] getInst] rename nss_s1_K71_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K71_2/A]] -buffer_name nss_s1_K71_1 -net_name nss_s1_K71_1_n
[[[[ord::get_db_block] findInst nss_s1_K71_2] findITerm A] getNet] rename nss_s1_K71_1_n
[[[[ord::get_db_block] findNet nss_s1_K71_1_n] getFirstOutput] getInst] rename nss_s1_K71_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K72_2 -net_name nss_s1_K72_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K72_2_n
[[[[ord::get_db_block] findNet nss_s1_K72_2_n] getFirstOutput] getInst] rename nss_s1_K72_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K72_2/A]] -buffer_name nss_s1_K72_1 -net_name nss_s1_K72_1_n
[[[[ord::get_db_block] findInst nss_s1_K72_2] findITerm A] getNet] rename nss_s1_K72_1_n
[[[[ord::get_db_block] findNet nss_s1_K72_1_n] getFirstOutput] getInst] rename nss_s1_K72_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K73_2 -net_name nss_s1_K73_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K73_2_n
[[[[ord::get_db_block] findNet nss_s1_K73_2_n] getFirstOutput] getInst] rename nss_s1_K73_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K73_2/A]] -buffer_name nss_s1_K73_1 -net_name nss_s1_K73_1_n
[[[[ord::get_db_block] findInst nss_s1_K73_2] findITerm A] getNet] rename nss_s1_K73_1_n
[[[[ord::get_db_block] findNet nss_s1_K73_1_n] getFirstOutput] getInst] rename nss_s1_K73_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K74_2 -net_name nss_s1_K74_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K74_2_n
[[[[ord::get_db_block] findNet nss_s1_K74_2_n] getFirstOutput] getInst] rename nss_s1_K74_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K74_2/A]] -buffer_name nss_s1_K74_1 -net_name nss_s1_K74_1_n
[[[[ord::get_db_block] findInst nss_s1_K74_2] findITerm A] getNet] rename nss_s1_K74_1_n
[[[[ord::get_db_block] findNet nss_s1_K74_1_n] getFirstOutput] getInst] rename nss_s1_K74_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K79_2 -net_name nss_s1_K79_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K79_2_n
[[[[ord::get_db_block] findNet nss_s1_K79_2_n] getFirstOutput] getInst] rename nss_s1_K79_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K79_2/A]] -buffer_name nss_s1_K79_1 -net_name nss_s1_K79_1_n
[[[[ord::get_db_block] findInst nss_s1_K79_2] findITerm A] getNet] rename nss_s1_K79_1_n
[[[[ord::get_db_block] findNet nss_s1_K79_1_n] getFirstOutput] getInst] rename nss_s1_K79_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K80_2 -net_name nss_s1_K80_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K80_2_n
[[[[ord::get_db_block] findNet nss_s1_K80_2_n] getFirstOutput] getInst] rename nss_s1_K80_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K80_2/A]] -buffer_name nss_s1_K80_1 -net_name nss_s1_K80_1_n
[[[[ord::get_db_block] findInst nss_s1_K80_2] findITerm A] getNet] rename nss_s1_K80_1_n
[[[[ord::get_db_block] findNet nss_s1_K80_1_n] getFirstOutput] getInst] rename nss_s1_K80_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[114\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[115\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[63\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[114\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[115\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[63\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K83_2 -net_name nss_s1_K83_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[114\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K83_2_n
[[[[ord::get_db_block] findNet nss_s1_K83_2_n] getFirstOutput] getInst] rename nss_s1_K83_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K83_2/A]] -buffer_name nss_s1_K83_1 -net_name nss_s1_K83_1_n
[[[[ord::get_db_block] findInst nss_s1_K83_2] findITerm A] getNet] rename nss_s1_K83_1_n
[[[[ord::get_db_block] findNet nss_s1_K83_1_n] getFirstOutput] getInst] rename nss_s1_K83_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K84_2 -net_name nss_s1_K84_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K84_2_n
[[[[ord::get_db_block] findNet nss_s1_K84_2_n] getFirstOutput] getInst] rename nss_s1_K84_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K84_2/A]] -buffer_name nss_s1_K84_1 -net_name nss_s1_K84_1_n
[[[[ord::get_db_block] findInst nss_s1_K84_2] findITerm A] getNet] rename nss_s1_K84_1_n
[[[[ord::get_db_block] findNet nss_s1_K84_1_n] getFirstOutput] getInst] rename nss_s1_K84_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K85_1 -net_name nss_s1_K85_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K85_1_n
[[[[ord::get_db_block] findNet nss_s1_K85_1_n] getFirstOutput] getInst] rename nss_s1_K85_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[118\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[20\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[22\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[118\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K86_2 -net_name nss_s1_K86_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[118\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K86_2_n
[[[[ord::get_db_block] findNet nss_s1_K86_2_n] getFirstOutput] getInst] rename nss_s1_K86_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K86_2/A]] -buffer_name nss_s1_K86_1 -net_name nss_s1_K86_1_n
[[[[ord::get_db_block] findInst nss_s1_K86_2] findITerm A] getNet] rename nss_s1_K86_1_n
[[[[ord::get_db_block] findNet nss_s1_K86_1_n] getFirstOutput] getInst] rename nss_s1_K86_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K87_3 -net_name nss_s1_K87_3_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K87_3_n
[[[[ord::get_db_block] findNet nss_s1_K87_3_n] getFirstOutput] getInst] rename nss_s1_K87_3
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K87_3/A]] -buffer_name nss_s1_K87_2 -net_name nss_s1_K87_2_n
[[[[ord::get_db_block] findInst nss_s1_K87_3] findITerm A] getNet] rename nss_s1_K87_2_n
[[[[ord::get_db_block] findNet nss_s1_K87_2_n] getFirstOutput] getInst] rename nss_s1_K87_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K87_2/A]] -buffer_name nss_s1_K87_1 -net_name nss_s1_K87_1_n
[[[[ord::get_db_block] findInst nss_s1_K87_2] findITerm A] getNet] rename nss_s1_K87_1_n
[[[[ord::get_db_block] findNet nss_s1_K87_1_n] getFirstOutput] getInst] rename nss_s1_K87_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[21\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[21\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K88_2 -net_name nss_s1_K88_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K88_2_n
[[[[ord::get_db_block] findNet nss_s1_K88_2_n] getFirstOutput] getInst] rename nss_s1_K88_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K88_2/A]] -buffer_name nss_s1_K88_1 -net_name nss_s1_K88_1_n
[[[[ord::get_db_block] findInst nss_s1_K88_2] findITerm A] getNet] rename nss_s1_K88_1_n
[[[[ord::get_db_block] findNet nss_s1_K88_1_n] getFirstOutput] getInst] rename nss_s1_K88_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K92_2 -net_name nss_s1_K92_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K92_2_n
[[[[ord::get_db_block] findNet nss_s1_K92_2_n] getFirstOutput] getInst] rename nss_s1_K92_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K92_2/A]] -buffer_name nss_s1_K92_1 -net_name nss_s1_K92_1_n
[[[[ord::get_db_block] findInst nss_s1_K92_2] findITerm A] getNet] rename nss_s1_K92_1_n
[[[[ord::get_db_block] findNet nss_s1_K92_1_n] getFirstOutput] getInst] rename nss_s1_K92_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K93_2 -net_name nss_s1_K93_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K93_2_n
[[[[ord::get_db_block] findNet nss_s1_K93_2_n] getFirstOutput] getInst] rename nss_s1_K93_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K93_2/A]] -buffer_name nss_s1_K93_1 -net_name nss_s1_K93_1_n
[[[[ord::get_db_block] findInst nss_s1_K93_2] findITerm A] getNet] rename nss_s1_K93_1_n
[[[[ord::get_db_block] findNet nss_s1_K93_1_n] getFirstOutput] getInst] rename nss_s1_K93_1
# add sg13g2_dlygate4sd3_1 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K94_1 -net_name nss_s1_K94_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K94_1_n
[[[[ord::get_db_block] findNet nss_s1_K94_1_n] getFirstOutput] getInst] rename nss_s1_K94_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[73\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K96_2 -net_name nss_s1_K96_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K96_2_n
[[[[ord::get_db_block] findNet nss_s1_K96_2_n] getFirstOutput] getInst] rename nss_s1_K96_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K96_2/A]] -buffer_name nss_s1_K96_1 -net_name nss_s1_K96_1_n
[[[[ord::get_db_block] findInst nss_s1_K96_2] findITerm A] getNet] rename nss_s1_K96_1_n
[[[[ord::get_db_block] findNet nss_s1_K96_1_n] getFirstOutput] getInst] rename nss_s1_K96_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K97_2 -net_name nss_s1_K97_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K97_2_n
[[[[ord::get_db_block] findNet nss_s1_K97_2_n] getFirstOutput] getInst] rename nss_s1_K97_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K97_2/A]] -buffer_name nss_s1_K97_1 -net_name nss_s1_K97_1_n
[[[[ord::get_db_block] findInst nss_s1_K97_2] findITerm A] getNet] rename nss_s1_K97_1_n
[[[[ord::get_db_block] findNet nss_s1_K97_1_n] getFirstOutput] getInst] rename nss_s1_K97_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[74\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K98_3 -net_name nss_s1_K98_3_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K98_3_n
[[[[ord::get_db_block] findNet nss_s1_K98_3_n] getFirstOutput] getInst] rename nss_s1_K98_3
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K98_3/A]] -buffer_name nss_s1_K98_2 -net_name nss_s1_K98_2_n
[[[[ord::get_db_block] findInst nss_s1_K98_3] findITerm A] getNet] rename nss_s1_K98_2_n
[[[[ord::get_db_block] findNet nss_s1_K98_2_n] getFirstOutput] getInst] rename nss_s1_K98_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K98_2/A]] -buffer_name nss_s1_K98_1 -net_name nss_s1_K98_1_n
[[[[ord::get_db_block] findInst nss_s1_K98_2] findITerm A] getNet] rename nss_s1_K98_1_n
[[[[ord::get_db_block] findNet nss_s1_K98_1_n] getFirstOutput] getInst] rename nss_s1_K98_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K99_3 -net_name nss_s1_K99_3_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K99_3_n
[[[[ord::get_db_block] findNet nss_s1_K99_3_n] getFirstOutput] getInst] rename nss_s1_K99_3
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K99_3/A]] -buffer_name nss_s1_K99_2 -net_name nss_s1_K99_2_n
[[[[ord::get_db_block] findInst nss_s1_K99_3] findITerm A] getNet] rename nss_s1_K99_2_n
[[[[ord::get_db_block] findNet nss_s1_K99_2_n] getFirstOutput] getInst] rename nss_s1_K99_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K99_2/A]] -buffer_name nss_s1_K99_1 -net_name nss_s1_K99_1_n
[[[[ord::get_db_block] findInst nss_s1_K99_2] findITerm A] getNet] rename nss_s1_K99_1_n
[[[[ord::get_db_block] findNet nss_s1_K99_1_n] getFirstOutput] getInst] rename nss_s1_K99_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[33\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[33\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K100_3 -net_name nss_s1_K100_3_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[32\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K100_3_n
[[[[ord::get_db_block] findNet nss_s1_K100_3_n] getFirstOutput] getInst] rename nss_s1_K100_3
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K100_3/A]] -buffer_name nss_s1_K100_2 -net_name nss_s1_K100_2_n
[[[[ord::get_db_block] findInst nss_s1_K100_3] findITerm A] getNet] rename nss_s1_K100_2_n
[[[[ord::get_db_block] findNet nss_s1_K100_2_n] getFirstOutput] getInst] rename nss_s1_K100_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K100_2/A]] -buffer_name nss_s1_K100_1 -net_name nss_s1_K100_1_n
[[[[ord::get_db_block] findInst nss_s1_K100_2] findITerm A] getNet] rename nss_s1_K100_1_n
[[[[ord::get_db_block] findNet nss_s1_K100_1_n] getFirstOutput] getInst] rename nss_s1_K100_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K103_1 -net_name nss_s1_K103_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K103_1_n
[[[[ord::get_db_block] findNet nss_s1_K103_1_n] getFirstOutput] getInst] rename nss_s1_K103_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K104_2 -net_name nss_s1_K104_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K104_2_n
[[[[ord::get_db_block] findNet nss_s1_K104_2_n] getFirstOutput] getInst] rename nss_s1_K104_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K104_2/A]] -buffer_name nss_s1_K104_1 -net_name nss_s1_K104_1_n
[[[[ord::get_db_block] findInst nss_s1_K104_2] findITerm A] getNet] rename nss_s1_K104_1_n
[[[[ord::get_db_block] findNet nss_s1_K104_1_n] getFirstOutput] getInst] rename nss_s1_K104_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K105_1 -net_name nss_s1_K105_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[12\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K105_1_n
[[[[ord::get_db_block] findNet nss_s1_K105_1_n] getFirstOutput] getInst] rename nss_s1_K105_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K106_1 -net_name nss_s1_K106_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K106_1_n
[[[[ord::get_db_block] findNet nss_s1_K106_1_n] getFirstOutput] getInst] rename nss_s1_K106_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K107_1 -net_name nss_s1_K107_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[14\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K107_1_n
[[[[ord::get_db_block] findNet nss_s1_K107_1_n] getFirstOutput] getInst] rename nss_s1_K107_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K108_2 -net_name nss_s1_K108_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K108_2_n
[[[[ord::get_db_block] findNet nss_s1_K108_2_n] getFirstOutput] getInst] rename nss_s1_K108_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K108_2/A]] -buffer_name nss_s1_K108_1 -net_name nss_s1_K108_1_n
[[[[ord::get_db_block] findInst nss_s1_K108_2] findITerm A] getNet] rename nss_s1_K108_1_n
[[[[ord::get_db_block] findNet nss_s1_K108_1_n] getFirstOutput] getInst] rename nss_s1_K108_1
# resize delaybuf_41_core_clk to sg13g2_buf_4
replace_cell delaybuf_41_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_4_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_4_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_6_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_6_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_5_0_clock_regs to sg13g2_buf_4
replace_cell clkbuf_3_5_0_clock_regs sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_2__f_u_dcache.u_array.g_way1.lru_clock to sg13g2_buf_4
replace_cell clkbuf_4_2__f_u_dcache.u_array.g_way1.lru_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_4_0_clock_regs to sg13g2_buf_4
replace_cell clkbuf_3_4_0_clock_regs sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_0_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_0_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_8_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_8_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_9_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_9_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_10_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_10_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_12_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_12_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_11_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_11_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_13_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_4_13_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_0_0_u_pipeline.execute_clock to sg13g2_buf_4
replace_cell clkbuf_5_0_0_u_pipeline.execute_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_3_0_u_pipeline.execute_clock to sg13g2_buf_4
replace_cell clkbuf_5_3_0_u_pipeline.execute_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_1_0_u_pipeline.execute_clock to sg13g2_buf_16
replace_cell clkbuf_5_1_0_u_pipeline.execute_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_6_0_clock_regs to sg13g2_buf_16
replace_cell clkbuf_3_6_0_clock_regs sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_20_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_20_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_29_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_29_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_1_0_u_pipeline.decode_clock
if {[[ord::get_db_block] findInst clkbuf_4_1_0_u_pipeline.decode_clock] eq "NULL"} { error {buffer clkbuf_4_1_0_u_pipeline.decode_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_1_0_u_pipeline.decode_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_1_0_u_pipeline.decode_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_dcache.u_array.g_way1.u_gate_lru for u_dcache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_/CLK u_dcache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_/CLK u_dcache.u_array.g_way1.victim_bits\[5\]$_DFFE_PN0P_/CLK u_dcache.u_array.g_way1.victim_bits\[7\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K6_c
[[[ord::get_db_block] findInst nss_s1_K6_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K6_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K6_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K6_c_n
[[[ord::get_db_block] findInst nss_s1_K6_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K6_c_n]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K6_c_n]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K6_c_n]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[5\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[5\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K6_c_n]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[7\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[7\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K6_c_n]
[[ord::get_db_block] findInst nss_s1_K6_c] setLocation 1180800 567000
[[ord::get_db_block] findInst nss_s1_K6_c] setPlacementStatus PLACED
# delete clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] eq "NULL"} { error {cell clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
# move u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK to delaynet_44_core_clk
if {[[ord::get_db_block] findNet delaynet_44_core_clk] eq "NULL"} { error {net delaynet_44_core_clk is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[4\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[4\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_44_core_clk]
# move u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK to delaynet_44_core_clk
if {[[ord::get_db_block] findNet delaynet_44_core_clk] eq "NULL"} { error {net delaynet_44_core_clk is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[7\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[7\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_44_core_clk]
# move u_dcache.state\[1\]$_DFF_PN0_/CLK to clknet_3_2_0_clock_regs
if {[[ord::get_db_block] findNet clknet_3_2_0_clock_regs] eq "NULL"} { error {net clknet_3_2_0_clock_regs is missing} }
[[[ord::get_db_block] findInst {u_dcache.state\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.state\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_clock_regs]
# move u_pipeline.memory_rd\[1\]$_DFF_PN0_/CLK u_pipeline.memory_rd\[3\]$_DFF_PN0_/CLK u_pipeline.memory_rd\[4\]$_DFF_PN0_/CLK to clknet_4_12_0_u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_12_0_u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_12_0_u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_pipeline.memory_clock]
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_pipeline.memory_clock]
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_pipeline.memory_clock]
# move u_pipeline.writeback_rd\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_rd\[2\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK to clknet_3_2_0_u_pipeline.writeback_clock
if {[[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock] eq "NULL"} { error {net clknet_3_2_0_u_pipeline.writeback_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
# move u_pipeline.writeback_rd\[1\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK to clknet_3_6_0_u_pipeline.writeback_clock
if {[[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock] eq "NULL"} { error {net clknet_3_6_0_u_pipeline.writeback_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
# legal places
[[ord::get_db_block] findInst nss_s1_G4_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G4_1] setLocation 1191840 570780
[[ord::get_db_block] findInst nss_s1_G4_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G5_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_G5_2] setLocation 774240 253260
[[ord::get_db_block] findInst nss_s1_G5_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G5_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G5_1] setLocation 781440 260820
[[ord::get_db_block] findInst nss_s1_G5_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G8_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_G8_2] setLocation 625920 744660
[[ord::get_db_block] findInst nss_s1_G8_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G8_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G8_1] setLocation 621600 744660
[[ord::get_db_block] findInst nss_s1_G8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G11_1] setLocation 952320 691740
[[ord::get_db_block] findInst nss_s1_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K47_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K47_1] setLocation 867840 657720
[[ord::get_db_block] findInst nss_s1_K47_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K51_2] setLocation 626400 551880
[[ord::get_db_block] findInst nss_s1_K51_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K51_1] setLocation 629280 555660
[[ord::get_db_block] findInst nss_s1_K51_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K52_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K52_2] setLocation 654240 510300
[[ord::get_db_block] findInst nss_s1_K52_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K52_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K52_1] setLocation 653280 502740
[[ord::get_db_block] findInst nss_s1_K52_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_2] setLocation 702720 540540
[[ord::get_db_block] findInst nss_s1_K53_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_1] setLocation 692640 532980
[[ord::get_db_block] findInst nss_s1_K53_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K54_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K54_2] setLocation 607200 536760
[[ord::get_db_block] findInst nss_s1_K54_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K54_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K54_1] setLocation 612480 532980
[[ord::get_db_block] findInst nss_s1_K54_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K55_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K55_2] setLocation 648000 529200
[[ord::get_db_block] findInst nss_s1_K55_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K55_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K55_1] setLocation 649920 532980
[[ord::get_db_block] findInst nss_s1_K55_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K56_2] setLocation 623520 495180
[[ord::get_db_block] findInst nss_s1_K56_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K56_1] setLocation 624000 491400
[[ord::get_db_block] findInst nss_s1_K56_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K57_2] setLocation 646080 487620
[[ord::get_db_block] findInst nss_s1_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K57_1] setLocation 660480 483840
[[ord::get_db_block] findInst nss_s1_K57_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K58_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K58_2] setLocation 650880 529200
[[ord::get_db_block] findInst nss_s1_K58_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K58_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K58_1] setLocation 653280 529200
[[ord::get_db_block] findInst nss_s1_K58_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K59_2] setLocation 606720 495180
[[ord::get_db_block] findInst nss_s1_K59_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K59_1] setLocation 611520 483840
[[ord::get_db_block] findInst nss_s1_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K60_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K60_2] setLocation 640320 495180
[[ord::get_db_block] findInst nss_s1_K60_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K60_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K60_1] setLocation 641280 498960
[[ord::get_db_block] findInst nss_s1_K60_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K61_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K61_2] setLocation 604800 521640
[[ord::get_db_block] findInst nss_s1_K61_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K61_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K61_1] setLocation 602880 525420
[[ord::get_db_block] findInst nss_s1_K61_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K62_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K62_2] setLocation 610560 525420
[[ord::get_db_block] findInst nss_s1_K62_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K62_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K62_1] setLocation 617280 529200
[[ord::get_db_block] findInst nss_s1_K62_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K63_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K63_2] setLocation 670080 532980
[[ord::get_db_block] findInst nss_s1_K63_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K63_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K63_1] setLocation 667200 548100
[[ord::get_db_block] findInst nss_s1_K63_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_2] setLocation 700320 567000
[[ord::get_db_block] findInst nss_s1_K64_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_1] setLocation 708960 567000
[[ord::get_db_block] findInst nss_s1_K64_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K65_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K65_2] setLocation 692160 563220
[[ord::get_db_block] findInst nss_s1_K65_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K65_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K65_1] setLocation 712800 567000
[[ord::get_db_block] findInst nss_s1_K65_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K66_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K66_2] setLocation 672000 563220
[[ord::get_db_block] findInst nss_s1_K66_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K66_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K66_1] setLocation 674400 563220
[[ord::get_db_block] findInst nss_s1_K66_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 1039200 669060
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K67_1] setLocation 1046400 669060
[[ord::get_db_block] findInst nss_s1_K67_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K68_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K68_2] setLocation 1001760 684180
[[ord::get_db_block] findInst nss_s1_K68_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K68_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K68_1] setLocation 1018560 680400
[[ord::get_db_block] findInst nss_s1_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K69_2] setLocation 1026240 676620
[[ord::get_db_block] findInst nss_s1_K69_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K69_1] setLocation 1028160 672840
[[ord::get_db_block] findInst nss_s1_K69_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K70_2] setLocation 988800 669060
[[ord::get_db_block] findInst nss_s1_K70_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K70_1] setLocation 989760 665280
[[ord::get_db_block] findInst nss_s1_K70_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K71_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K71_2] setLocation 960480 676620
[[ord::get_db_block] findInst nss_s1_K71_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K71_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K71_1] setLocation 963840 684180
[[ord::get_db_block] findInst nss_s1_K71_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K72_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K72_2] setLocation 918720 680400
[[ord::get_db_block] findInst nss_s1_K72_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K72_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K72_1] setLocation 921120 680400
[[ord::get_db_block] findInst nss_s1_K72_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K73_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K73_2] setLocation 843360 703080
[[ord::get_db_block] findInst nss_s1_K73_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K73_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K73_1] setLocation 852960 695520
[[ord::get_db_block] findInst nss_s1_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K74_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K74_2] setLocation 843360 706860
[[ord::get_db_block] findInst nss_s1_K74_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K74_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K74_1] setLocation 841440 718200
[[ord::get_db_block] findInst nss_s1_K74_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K79_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K79_2] setLocation 798240 241920
[[ord::get_db_block] findInst nss_s1_K79_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K79_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K79_1] setLocation 793920 241920
[[ord::get_db_block] findInst nss_s1_K79_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K80_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K80_2] setLocation 825600 253260
[[ord::get_db_block] findInst nss_s1_K80_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K80_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K80_1] setLocation 824640 257040
[[ord::get_db_block] findInst nss_s1_K80_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K83_2] setLocation 877920 294840
[[ord::get_db_block] findInst nss_s1_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K83_1] setLocation 880320 294840
[[ord::get_db_block] findInst nss_s1_K83_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K84_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K84_2] setLocation 904800 306180
[[ord::get_db_block] findInst nss_s1_K84_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K84_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K84_1] setLocation 900960 309960
[[ord::get_db_block] findInst nss_s1_K84_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K85_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K85_1] setLocation 900960 306180
[[ord::get_db_block] findInst nss_s1_K85_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K86_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K86_2] setLocation 918240 343980
[[ord::get_db_block] findInst nss_s1_K86_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K86_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K86_1] setLocation 920160 355320
[[ord::get_db_block] findInst nss_s1_K86_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K87_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K87_3] setLocation 921120 313740
[[ord::get_db_block] findInst nss_s1_K87_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K87_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K87_2] setLocation 927840 313740
[[ord::get_db_block] findInst nss_s1_K87_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K87_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K87_1] setLocation 923520 313740
[[ord::get_db_block] findInst nss_s1_K87_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K88_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K88_2] setLocation 931680 415800
[[ord::get_db_block] findInst nss_s1_K88_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K88_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K88_1] setLocation 940320 415800
[[ord::get_db_block] findInst nss_s1_K88_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K92_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K92_2] setLocation 713280 253260
[[ord::get_db_block] findInst nss_s1_K92_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K92_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K92_1] setLocation 709440 253260
[[ord::get_db_block] findInst nss_s1_K92_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K93_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K93_2] setLocation 828000 275940
[[ord::get_db_block] findInst nss_s1_K93_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K93_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K93_1] setLocation 838080 279720
[[ord::get_db_block] findInst nss_s1_K93_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K94_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K94_1] setLocation 671520 275940
[[ord::get_db_block] findInst nss_s1_K94_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K96_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K96_2] setLocation 1067520 423360
[[ord::get_db_block] findInst nss_s1_K96_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K96_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K96_1] setLocation 1072320 427140
[[ord::get_db_block] findInst nss_s1_K96_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K97_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K97_2] setLocation 1164480 396900
[[ord::get_db_block] findInst nss_s1_K97_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K97_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K97_1] setLocation 1176480 396900
[[ord::get_db_block] findInst nss_s1_K97_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_3] setLocation 916800 291060
[[ord::get_db_block] findInst nss_s1_K98_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_2] setLocation 928320 306180
[[ord::get_db_block] findInst nss_s1_K98_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K98_1] setLocation 930240 302400
[[ord::get_db_block] findInst nss_s1_K98_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K99_3] setOrient MX
[[ord::get_db_block] findInst nss_s1_K99_3] setLocation 1097280 483840
[[ord::get_db_block] findInst nss_s1_K99_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K99_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K99_2] setLocation 1104000 487620
[[ord::get_db_block] findInst nss_s1_K99_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K99_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K99_1] setLocation 1101120 495180
[[ord::get_db_block] findInst nss_s1_K99_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K100_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K100_3] setLocation 1173600 457380
[[ord::get_db_block] findInst nss_s1_K100_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K100_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K100_2] setLocation 1171200 468720
[[ord::get_db_block] findInst nss_s1_K100_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K100_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K100_1] setLocation 1174080 464940
[[ord::get_db_block] findInst nss_s1_K100_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K103_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K103_1] setLocation 759360 257040
[[ord::get_db_block] findInst nss_s1_K103_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K104_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K104_2] setLocation 684000 241920
[[ord::get_db_block] findInst nss_s1_K104_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K104_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K104_1] setLocation 686400 245700
[[ord::get_db_block] findInst nss_s1_K104_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K105_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K105_1] setLocation 725280 253260
[[ord::get_db_block] findInst nss_s1_K105_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K106_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K106_1] setLocation 664800 234360
[[ord::get_db_block] findInst nss_s1_K106_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K107_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K107_1] setLocation 703680 241920
[[ord::get_db_block] findInst nss_s1_K107_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K108_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K108_2] setLocation 658080 234360
[[ord::get_db_block] findInst nss_s1_K108_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K108_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K108_1] setLocation 660000 238140
[[ord::get_db_block] findInst nss_s1_K108_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_41_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_41_core_clk] setLocation 612480 551880
[[ord::get_db_block] findInst delaybuf_41_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setLocation 424800 612360
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setLocation 430560 589680
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_clock_regs] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_5_0_clock_regs] setLocation 959040 669060
[[ord::get_db_block] findInst clkbuf_3_5_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_2__f_u_dcache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_2__f_u_dcache.u_array.g_way1.lru_clock] setLocation 1160160 548100
[[ord::get_db_block] findInst clkbuf_4_2__f_u_dcache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4_0_clock_regs] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_4_0_clock_regs] setLocation 959040 665280
[[ord::get_db_block] findInst clkbuf_3_4_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setLocation 776640 710640
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setLocation 1063680 623700
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setLocation 1081440 665280
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_10_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_10_0_u_pipeline.decode_clock] setLocation 1080000 638820
[[ord::get_db_block] findInst clkbuf_4_10_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setLocation 925920 646380
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setLocation 1035360 680400
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_13_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_13_0_u_pipeline.decode_clock] setLocation 921120 638820
[[ord::get_db_block] findInst clkbuf_4_13_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_0_0_u_pipeline.execute_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_0_0_u_pipeline.execute_clock] setLocation 743520 616140
[[ord::get_db_block] findInst clkbuf_5_0_0_u_pipeline.execute_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.execute_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.execute_clock] setLocation 781920 612360
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.execute_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setLocation 747360 616140
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setLocation 772800 703080
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setLocation 782880 313740
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setLocation 815040 291060
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_20_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_20_0_u_pipeline.u_multiplier.product_clock] setLocation 824640 283500
[[ord::get_db_block] findInst clkbuf_5_20_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setLocation 625920 272160
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setLocation 589920 249480
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setLocation 652800 253260
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_29_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_29_0_u_pipeline.u_multiplier.product_clock] setLocation 1117440 404460
[[ord::get_db_block] findInst clkbuf_5_29_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K6_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K6_c] setLocation 1170240 563220
[[ord::get_db_block] findInst nss_s1_K6_c] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 1
# undo O565 at K6
odb::dbNet_create [ord::get_db_block] clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] setLocation 1194720 585900
[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G4_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G4_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G4_1] setLocation 1186537 569000
[[ord::get_db_block] findInst nss_s1_G4_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K6_c]
[[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_6_0_u_dcache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_13__f_u_dcache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[5\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[5\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[7\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.u_array.g_way1.victim_bits\[7\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13__leaf_u_dcache.u_array.g_way1.lru_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K6_c_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 2
# undo O1918 at K102
[[ord::get_db_block] findInst nss_s1_K103_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K103_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K103_1] setLocation 759286 249496
[[ord::get_db_block] findInst nss_s1_K103_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_pipeline.writeback_clock]
# undo O1904 at K101
[[ord::get_db_block] findInst nss_s1_K107_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K107_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K107_1] setLocation 704166 238156
[[ord::get_db_block] findInst nss_s1_K107_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.writeback_clock]
# undo O1971 at K107
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K107_1]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[14\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[14\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[23\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[23\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K107_1_n]
# undo O1927 at K103
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K103_1]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[31\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[31\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_pipeline.writeback_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K103_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 2
# add sg13g2_buf_2 ahead of u_dcache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_dcache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_s2_G4_1 -net_name nss_s2_G4_1_n
[[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_s2_G4_1_n
[[[[ord::get_db_block] findNet nss_s2_G4_1_n] getFirstOutput] getInst] rename nss_s2_G4_1
# add sg13g2_dlygate4sd2_1 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_s2_G8_1 -net_name nss_s2_G8_1_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_s2_G8_1_n
[[[[ord::get_db_block] findNet nss_s2_G8_1_n] getFirstOutput] getInst] rename nss_s2_G8_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_pipeline.u_gate_decode/CLK]] -buffer_name nss_s2_G9_2 -net_name nss_s2_G9_2_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_s2_G9_2_n
[[[[ord::get_db_block] findNet nss_s2_G9_2_n] getFirstOutput] getInst] rename nss_s2_G9_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_G9_2/A]] -buffer_name nss_s2_G9_1 -net_name nss_s2_G9_1_n
[[[[ord::get_db_block] findInst nss_s2_G9_2] findITerm A] getNet] rename nss_s2_G9_1_n
[[[[ord::get_db_block] findNet nss_s2_G9_1_n] getFirstOutput] getInst] rename nss_s2_G9_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s2_G15_1 -net_name nss_s2_G15_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s2_G15_1_n
[[[[ord::get_db_block] findNet nss_s2_G15_1_n] getFirstOutput] getInst] rename nss_s2_G15_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK}]] -buffer_name nss_s2_G34_1 -net_name nss_s2_G34_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G34_1_n
[[[[ord::get_db_block] findNet nss_s2_G34_1_n] getFirstOutput] getInst] rename nss_s2_G34_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK}]] -buffer_name nss_s2_G41_1 -net_name nss_s2_G41_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[4\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G41_1_n
[[[[ord::get_db_block] findNet nss_s2_G41_1_n] getFirstOutput] getInst] rename nss_s2_G41_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK}]] -buffer_name nss_s2_G44_1 -net_name nss_s2_G44_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[7\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G44_1_n
[[[[ord::get_db_block] findNet nss_s2_G44_1_n] getFirstOutput] getInst] rename nss_s2_G44_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K51_1 -net_name nss_s2_K51_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K51_1_n
[[[[ord::get_db_block] findNet nss_s2_K51_1_n] getFirstOutput] getInst] rename nss_s2_K51_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K53_1 -net_name nss_s2_K53_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K53_1_n
[[[[ord::get_db_block] findNet nss_s2_K53_1_n] getFirstOutput] getInst] rename nss_s2_K53_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K57_1 -net_name nss_s2_K57_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K57_1_n
[[[[ord::get_db_block] findNet nss_s2_K57_1_n] getFirstOutput] getInst] rename nss_s2_K57_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K58_1 -net_name nss_s2_K58_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K58_1_n
[[[[ord::get_db_block] findNet nss_s2_K58_1_n] getFirstOutput] getInst] rename nss_s2_K58_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K60_1 -net_name nss_s2_K60_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K60_1_n
[[[[ord::get_db_block] findNet nss_s2_K60_1_n] getFirstOutput] getInst] rename nss_s2_K60_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K61_1 -net_name nss_s2_K61_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K61_1_n
[[[[ord::get_db_block] findNet nss_s2_K61_1_n] getFirstOutput] getInst] rename nss_s2_K61_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s2_K67_1 -net_name nss_s2_K67_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s2_K67_1_n
[[[[ord::get_db_block] findNet nss_s2_K67_1_n] getFirstOutput] getInst] rename nss_s2_K67_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s2_K68_1 -net_name nss_s2_K68_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s2_K68_1_n
[[[[ord::get_db_block] findNet nss_s2_K68_1_n] getFirstOutput] getInst] rename nss_s2_K68_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K72_1 -net_name nss_s2_K72_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K72_1_n
[[[[ord::get_db_block] findNet nss_s2_K72_1_n] getFirstOutput] getInst] rename nss_s2_K72_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K73_1 -net_name nss_s2_K73_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K73_1_n
[[[[ord::get_db_block] findNet nss_s2_K73_1_n] getFirstOutput] getInst] rename nss_s2_K73_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K99_1 -net_name nss_s2_K99_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K99_1_n
[[[[ord::get_db_block] findNet nss_s2_K99_1_n] getFirstOutput] getInst] rename nss_s2_K99_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K100_1 -net_name nss_s2_K100_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K100_1_n
[[[[ord::get_db_block] findNet nss_s2_K100_1_n] getFirstOutput] getInst] rename nss_s2_K100_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K101_2 -net_name nss_s2_K101_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K101_2_n
[[[[ord::get_db_block] findNet nss_s2_K101_2_n] getFirstOutput] getInst] rename nss_s2_K101_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K101_2/A]] -buffer_name nss_s2_K101_1 -net_name nss_s2_K101_1_n
[[[[ord::get_db_block] findInst nss_s2_K101_2] findITerm A] getNet] rename nss_s2_K101_1_n
[[[[ord::get_db_block] findNet nss_s2_K101_1_n] getFirstOutput] getInst] rename nss_s2_K101_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K104_2 -net_name nss_s2_K104_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[14\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K104_2_n
[[[[ord::get_db_block] findNet nss_s2_K104_2_n] getFirstOutput] getInst] rename nss_s2_K104_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K104_2/A]] -buffer_name nss_s2_K104_1 -net_name nss_s2_K104_1_n
[[[[ord::get_db_block] findInst nss_s2_K104_2] findITerm A] getNet] rename nss_s2_K104_1_n
[[[[ord::get_db_block] findNet nss_s2_K104_1_n] getFirstOutput] getInst] rename nss_s2_K104_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K105_1 -net_name nss_s2_K105_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K105_1_n
[[[[ord::get_db_block] findNet nss_s2_K105_1_n] getFirstOutput] getInst] rename nss_s2_K105_1
# resize clkbuf_leaf_4_clock to sg13g2_buf_2
replace_cell clkbuf_leaf_4_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_3_0_clock_regs to sg13g2_buf_16
replace_cell clkbuf_3_3_0_clock_regs sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_pipeline.decode_clock to sg13g2_buf_4
replace_cell clkbuf_3_0_0_u_pipeline.decode_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_0_0_u_pipeline.decode_clock to sg13g2_buf_2
replace_cell clkbuf_4_0_0_u_pipeline.decode_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_8_0_u_pipeline.decode_clock to sg13g2_buf_2
replace_cell clkbuf_4_8_0_u_pipeline.decode_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_12_0_u_pipeline.decode_clock to sg13g2_buf_2
replace_cell clkbuf_4_12_0_u_pipeline.decode_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_1_0_u_pipeline.execute_clock to sg13g2_buf_8
replace_cell clkbuf_5_1_0_u_pipeline.execute_clock sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K51_2 to sg13g2_buf_4
replace_cell nss_s1_K51_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K53_2 to sg13g2_buf_1
replace_cell nss_s1_K53_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K55_2 to sg13g2_buf_1
replace_cell nss_s1_K55_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K56_2 to sg13g2_buf_4
replace_cell nss_s1_K56_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K57_2 to sg13g2_buf_4
replace_cell nss_s1_K57_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K60_2 to sg13g2_buf_1
replace_cell nss_s1_K60_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K63_2 to sg13g2_buf_1
replace_cell nss_s1_K63_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K64_2 to sg13g2_buf_1
replace_cell nss_s1_K64_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K65_2 to sg13g2_buf_1
replace_cell nss_s1_K65_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K66_2 to sg13g2_buf_1
replace_cell nss_s1_K66_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K70_2 to sg13g2_buf_4
replace_cell nss_s1_K70_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K71_2 to sg13g2_buf_4
replace_cell nss_s1_K71_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K72_2 to sg13g2_buf_4
replace_cell nss_s1_K72_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K80_2 to sg13g2_buf_1
replace_cell nss_s1_K80_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K83_2 to sg13g2_buf_4
replace_cell nss_s1_K83_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K86_2 to sg13g2_buf_1
replace_cell nss_s1_K86_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K79_2 to sg13g2_buf_1
replace_cell nss_s1_K79_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K98_3 to sg13g2_buf_1
replace_cell nss_s1_K98_3 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K105_1 to sg13g2_buf_1
replace_cell nss_s1_K105_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove nss_s1_K92_2 nss_s1_K92_1
if {[[ord::get_db_block] findInst nss_s1_K92_2] eq "NULL"} { error {buffer nss_s1_K92_2 is missing} }
if {[[ord::get_db_block] findInst nss_s1_K92_1] eq "NULL"} { error {buffer nss_s1_K92_1 is missing} }
set removal [list [sta::find_instance nss_s1_K92_2] [sta::find_instance nss_s1_K92_1]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers nss_s1_K92_2 nss_s1_K92_1 are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_pipeline.u_multiplier.u_gate_product for u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K78_c
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K78_c_n
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K78_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K78_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K78_c_n]
[[ord::get_db_block] findInst nss_s2_K78_c] setLocation 857760 393120
[[ord::get_db_block] findInst nss_s2_K78_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s2_K78_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K78_d1_n
[[[ord::get_db_block] findInst nss_s2_K78_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K78_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K78_d1_n]
[[ord::get_db_block] findInst nss_s2_K78_d1] setLocation 857760 393120
[[ord::get_db_block] findInst nss_s2_K78_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K78_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K78_d1_n]
# move u_pipeline.decode_predicted\[19\]$_DFF_PN0_/CLK u_pipeline.decode_predicted\[25\]$_DFF_PN0_/CLK to clknet_4_11_0_u_pipeline.decode_clock
if {[[ord::get_db_block] findNet clknet_4_11_0_u_pipeline.decode_clock] eq "NULL"} { error {net clknet_4_11_0_u_pipeline.decode_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_11_0_u_pipeline.decode_clock]
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[25\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[25\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_11_0_u_pipeline.decode_clock]
# move u_pipeline.decode_predicted\[24\]$_DFF_PN0_/CLK u_pipeline.decode_predicted\[26\]$_DFF_PN0_/CLK to clknet_4_9_0_u_pipeline.decode_clock
if {[[ord::get_db_block] findNet clknet_4_9_0_u_pipeline.decode_clock] eq "NULL"} { error {net clknet_4_9_0_u_pipeline.decode_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[24\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[24\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_9_0_u_pipeline.decode_clock]
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_9_0_u_pipeline.decode_clock]
# move u_pipeline.decode_predicted\[30\]$_DFF_PN0_/CLK to clknet_4_8_0_u_pipeline.decode_clock
if {[[ord::get_db_block] findNet clknet_4_8_0_u_pipeline.decode_clock] eq "NULL"} { error {net clknet_4_8_0_u_pipeline.decode_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_8_0_u_pipeline.decode_clock]
# move u_pipeline.execute\[17\]$_DFF_PN0_/CLK u_pipeline.execute\[18\]$_DFF_PN0_/CLK u_pipeline.execute\[20\]$_DFF_PN0_/CLK u_pipeline.execute\[23\]$_DFF_PN0_/CLK to clknet_5_4_0_u_pipeline.execute_clock
if {[[ord::get_db_block] findNet clknet_5_4_0_u_pipeline.execute_clock] eq "NULL"} { error {net clknet_5_4_0_u_pipeline.execute_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute\[17\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[17\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_4_0_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_4_0_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_4_0_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[23\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[23\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_4_0_u_pipeline.execute_clock]
# delete clkbuf_5_0_0_u_pipeline.execute_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_5_0_0_u_pipeline.execute_clock] eq "NULL"} { error {cell clkbuf_5_0_0_u_pipeline.execute_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_5_0_0_u_pipeline.execute_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_5_0_0_u_pipeline.execute_clock]
# move u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK to nss_s1_K69_2_n
if {[[ord::get_db_block] findNet nss_s1_K69_2_n] eq "NULL"} { error {net nss_s1_K69_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
# delete nss_s1_K67_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K67_2] eq "NULL"} { error {cell nss_s1_K67_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K67_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K67_2_n]
# delete nss_s1_K67_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K67_1] eq "NULL"} { error {cell nss_s1_K67_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K67_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K67_1_n]
# delete clkbuf_3_7_0_u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload18] eq "NULL"} { error {cell clkload18 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload18]
if {[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_7_0_u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.fetch_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK to nss_s1_K80_2_n
if {[[ord::get_db_block] findNet nss_s1_K80_2_n] eq "NULL"} { error {net nss_s1_K80_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K80_2_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK to nss_s1_K83_2_n
if {[[ord::get_db_block] findNet nss_s1_K83_2_n] eq "NULL"} { error {net nss_s1_K83_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
# delete nss_s1_K84_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K84_2] eq "NULL"} { error {cell nss_s1_K84_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K84_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K84_2_n]
# delete nss_s1_K84_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K84_1] eq "NULL"} { error {cell nss_s1_K84_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K84_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K84_1_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK to nss_s1_K83_2_n
if {[[ord::get_db_block] findNet nss_s1_K83_2_n] eq "NULL"} { error {net nss_s1_K83_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
# delete nss_s1_K85_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K85_1] eq "NULL"} { error {cell nss_s1_K85_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K85_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K85_1_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK to nss_s1_K98_3_n
if {[[ord::get_db_block] findNet nss_s1_K98_3_n] eq "NULL"} { error {net nss_s1_K98_3_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K98_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K98_3_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK to nss_s1_K87_3_n
if {[[ord::get_db_block] findNet nss_s1_K87_3_n] eq "NULL"} { error {net nss_s1_K87_3_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_/CLK to clknet_5_9_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_9_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_9_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_9_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK to nss_s1_K80_2_n
if {[[ord::get_db_block] findNet nss_s1_K80_2_n] eq "NULL"} { error {net nss_s1_K80_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K80_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K80_2_n]
# delete nss_s1_K93_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K93_2] eq "NULL"} { error {cell nss_s1_K93_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K93_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K93_2_n]
# delete nss_s1_K93_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K93_1] eq "NULL"} { error {cell nss_s1_K93_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K93_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K93_1_n]
# move u_pipeline.writeback_rd\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_rd\[2\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK to clknet_3_2_0_u_pipeline.writeback_clock
if {[[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock] eq "NULL"} { error {net clknet_3_2_0_u_pipeline.writeback_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_rd\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.writeback_clock]
# legal places
[[ord::get_db_block] findInst nss_s2_G4_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G4_1] setLocation 1191840 570780
[[ord::get_db_block] findInst nss_s2_G4_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G8_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G8_1] setLocation 624480 740880
[[ord::get_db_block] findInst nss_s2_G8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G9_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_G9_2] setLocation 907680 695520
[[ord::get_db_block] findInst nss_s2_G9_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G9_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G9_1] setLocation 920160 695520
[[ord::get_db_block] findInst nss_s2_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G15_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G15_1] setLocation 874080 400680
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G34_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G34_1] setLocation 438240 665280
[[ord::get_db_block] findInst nss_s2_G34_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G41_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G41_1] setLocation 484800 548100
[[ord::get_db_block] findInst nss_s2_G41_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G44_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G44_1] setLocation 459360 548100
[[ord::get_db_block] findInst nss_s2_G44_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K51_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K51_1] setLocation 656640 510300
[[ord::get_db_block] findInst nss_s2_K51_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K53_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K53_1] setLocation 609600 532980
[[ord::get_db_block] findInst nss_s2_K53_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K57_1] setLocation 648480 529200
[[ord::get_db_block] findInst nss_s2_K57_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K58_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K58_1] setLocation 608160 483840
[[ord::get_db_block] findInst nss_s2_K58_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K60_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K60_1] setLocation 606720 525420
[[ord::get_db_block] findInst nss_s2_K60_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K61_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K61_1] setLocation 612000 529200
[[ord::get_db_block] findInst nss_s2_K61_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K67_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K67_1] setLocation 1003680 687960
[[ord::get_db_block] findInst nss_s2_K67_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K68_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K68_1] setLocation 1032480 672840
[[ord::get_db_block] findInst nss_s2_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K72_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K72_1] setLocation 840960 706860
[[ord::get_db_block] findInst nss_s2_K72_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K73_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K73_1] setLocation 837120 718200
[[ord::get_db_block] findInst nss_s2_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K99_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K99_1] setLocation 759360 257040
[[ord::get_db_block] findInst nss_s2_K99_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K100_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K100_1] setLocation 684480 238140
[[ord::get_db_block] findInst nss_s2_K100_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K101_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K101_2] setLocation 726720 370440
[[ord::get_db_block] findInst nss_s2_K101_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K101_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K101_1] setLocation 736800 374220
[[ord::get_db_block] findInst nss_s2_K101_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K104_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K104_2] setLocation 703680 241920
[[ord::get_db_block] findInst nss_s2_K104_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K104_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K104_1] setLocation 708480 241920
[[ord::get_db_block] findInst nss_s2_K104_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K105_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K105_1] setLocation 649440 226800
[[ord::get_db_block] findInst nss_s2_K105_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setLocation 424800 612360
[[ord::get_db_block] findInst clkbuf_leaf_4_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_clock_regs] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_3_0_clock_regs] setLocation 970560 495180
[[ord::get_db_block] findInst clkbuf_3_3_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setLocation 779520 752220
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setLocation 776640 710640
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setLocation 1063680 623700
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setLocation 925920 646380
[[ord::get_db_block] findInst clkbuf_4_12_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setLocation 747360 616140
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.execute_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K51_2] setLocation 624960 551880
[[ord::get_db_block] findInst nss_s1_K51_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_2] setLocation 702720 540540
[[ord::get_db_block] findInst nss_s1_K53_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K55_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K55_2] setLocation 649920 525420
[[ord::get_db_block] findInst nss_s1_K55_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K56_2] setLocation 623520 480060
[[ord::get_db_block] findInst nss_s1_K56_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K57_2] setLocation 646080 495180
[[ord::get_db_block] findInst nss_s1_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K60_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K60_2] setLocation 640320 495180
[[ord::get_db_block] findInst nss_s1_K60_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K63_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K63_2] setLocation 670080 532980
[[ord::get_db_block] findInst nss_s1_K63_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_2] setLocation 700320 567000
[[ord::get_db_block] findInst nss_s1_K64_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K65_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K65_2] setLocation 692160 563220
[[ord::get_db_block] findInst nss_s1_K65_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K66_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K66_2] setLocation 672000 563220
[[ord::get_db_block] findInst nss_s1_K66_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K70_2] setLocation 987360 669060
[[ord::get_db_block] findInst nss_s1_K70_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K71_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K71_2] setLocation 960480 687960
[[ord::get_db_block] findInst nss_s1_K71_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K72_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K72_2] setLocation 917280 680400
[[ord::get_db_block] findInst nss_s1_K72_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setLocation 782880 313740
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K80_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K80_2] setLocation 825600 253260
[[ord::get_db_block] findInst nss_s1_K80_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K83_2] setLocation 877920 298620
[[ord::get_db_block] findInst nss_s1_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K86_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K86_2] setLocation 918240 343980
[[ord::get_db_block] findInst nss_s1_K86_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setLocation 652800 253260
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K79_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K79_2] setLocation 798240 241920
[[ord::get_db_block] findInst nss_s1_K79_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_3] setLocation 916800 291060
[[ord::get_db_block] findInst nss_s1_K98_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K105_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K105_1] setLocation 725280 253260
[[ord::get_db_block] findInst nss_s1_K105_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K78_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K78_c] setLocation 857760 374220
[[ord::get_db_block] findInst nss_s2_K78_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K78_d1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K78_d1] setLocation 847680 389340
[[ord::get_db_block] findInst nss_s2_K78_d1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 1
# undo O1804 at K90
odb::dbNet_create [ord::get_db_block] nss_s1_K93_1_n
[[ord::get_db_block] findNet nss_s1_K93_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K93_2_n
[[ord::get_db_block] findNet nss_s1_K93_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K93_1
[[ord::get_db_block] findInst nss_s1_K93_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K93_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K93_1] setLocation 838080 279720
[[ord::get_db_block] findInst nss_s1_K93_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K93_2
[[ord::get_db_block] findInst nss_s1_K93_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K93_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K93_2] setLocation 828000 275940
[[ord::get_db_block] findInst nss_s1_K93_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K93_1] findITerm A] connect [[ord::get_db_block] findNet clknet_5_17_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst nss_s1_K93_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K93_1_n]
[[[ord::get_db_block] findInst nss_s1_K93_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K93_1_n]
[[[ord::get_db_block] findInst nss_s1_K93_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K93_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K93_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K93_2_n]
# undo O1740 at K86
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_6_0_u_pipeline.u_multiplier.product_clock]
# undo O1725 at K85
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
# undo O1709 at K84
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
# undo O1675 at K82
odb::dbNet_create [ord::get_db_block] nss_s1_K85_1_n
[[ord::get_db_block] findNet nss_s1_K85_1_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K85_1
[[ord::get_db_block] findInst nss_s1_K85_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K85_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K85_1] setLocation 900960 306180
[[ord::get_db_block] findInst nss_s1_K85_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K83_2] setLocation 877920 294840
[[ord::get_db_block] findInst nss_s1_K83_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K85_1] findITerm A] connect [[ord::get_db_block] findNet clknet_5_18_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst nss_s1_K85_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K85_1_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K85_1_n]
# undo O1662 at K81
odb::dbNet_create [ord::get_db_block] nss_s1_K84_1_n
[[ord::get_db_block] findNet nss_s1_K84_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K84_2_n
[[ord::get_db_block] findNet nss_s1_K84_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K84_1
[[ord::get_db_block] findInst nss_s1_K84_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K84_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K84_1] setLocation 900960 309960
[[ord::get_db_block] findInst nss_s1_K84_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K84_2
[[ord::get_db_block] findInst nss_s1_K84_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K84_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K84_2] setLocation 904800 306180
[[ord::get_db_block] findInst nss_s1_K84_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K84_1] findITerm A] connect [[ord::get_db_block] findNet clknet_5_23_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst nss_s1_K84_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K84_1_n]
[[[ord::get_db_block] findInst nss_s1_K84_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K84_1_n]
[[[ord::get_db_block] findInst nss_s1_K84_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K84_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K84_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K84_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K84_2_n]
# undo O1630 at K79
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_20_0_u_pipeline.u_multiplier.product_clock]
# undo O1618 at K78
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G15_1] setLocation 863497 395120
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K78_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K78_d1]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_21_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_21_0_u_pipeline.u_multiplier.product_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K78_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K78_d1_n]
# undo O1767 at K88
odb::dbNet_create [ord::get_db_block] nss_s1_K92_1_n
[[ord::get_db_block] findNet nss_s1_K92_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K92_2_n
[[ord::get_db_block] findNet nss_s1_K92_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K92_1
[[ord::get_db_block] findInst nss_s1_K92_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K92_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K92_1] setLocation 709440 253260
[[ord::get_db_block] findInst nss_s1_K92_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K92_2
[[ord::get_db_block] findInst nss_s1_K92_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K92_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K92_2] setLocation 713280 253260
[[ord::get_db_block] findInst nss_s1_K92_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K92_1] findITerm A] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst nss_s1_K92_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K92_1_n]
[[[ord::get_db_block] findInst nss_s1_K92_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K92_1_n]
[[[ord::get_db_block] findInst nss_s1_K92_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K92_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K92_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K92_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K92_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K92_2_n]
# undo O1874 at K95
replace_cell nss_s1_K98_3 sg13g2_buf_2
# undo O1749 at K87
replace_cell clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
# undo O1593 at K77
replace_cell nss_s1_K80_2 sg13g2_buf_2
# undo O166 at G15
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G15_1]
[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_11_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G15_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1593 at K77
# resize nss_s1_K80_2 to sg13g2_buf_4
replace_cell nss_s1_K80_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1749 at K87
# move u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK to clknet_5_7_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_7_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_7_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_7_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_7_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_7_0_u_pipeline.u_multiplier.product_clock]
# replace O1874 at K95
# resize nss_s1_K98_3 to sg13g2_buf_4
replace_cell nss_s1_K98_3 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1767 at K88
# move u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK to clknet_5_12_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_12_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
# delete nss_s1_K92_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K92_2] eq "NULL"} { error {cell nss_s1_K92_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K92_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K92_2_n]
# delete nss_s1_K92_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K92_1] eq "NULL"} { error {cell nss_s1_K92_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K92_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K92_1_n]
# replace O1740 at K86
# resize clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# legal places
[[ord::get_db_block] findInst nss_s1_K80_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K80_2] setLocation 825600 245700
[[ord::get_db_block] findInst nss_s1_K80_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_3] setLocation 915360 291060
[[ord::get_db_block] findInst nss_s1_K98_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setLocation 625920 272160
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 2
# undo O1418 at K66
odb::dbNet_create [ord::get_db_block] clknet_3_7_0_u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K67_1_n
[[ord::get_db_block] findNet nss_s1_K67_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K67_2_n
[[ord::get_db_block] findNet nss_s1_K67_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_7_0_u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] setLocation 1003680 669060
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K67_1
[[ord::get_db_block] findInst nss_s1_K67_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K67_1] setLocation 1046400 669060
[[ord::get_db_block] findInst nss_s1_K67_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload18
[[ord::get_db_block] findInst clkload18] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload18] setOrient R0
[[ord::get_db_block] findInst clkload18] setLocation 1009920 669060
[[ord::get_db_block] findInst clkload18] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K67_2
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 1039200 669060
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K68_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K68_1] setLocation 1030093 669376
[[ord::get_db_block] findInst nss_s2_K68_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_1_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K67_1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K67_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K67_1_n]
[[[ord::get_db_block] findInst clkload18] findITerm A] connect [[ord::get_db_block] findNet clknet_3_7_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K67_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K67_1_n]
[[[ord::get_db_block] findInst nss_s1_K67_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K67_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K67_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K67_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K67_2_n]
# undo O94 at G9
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G9_2]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G9_1]
[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_9_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G9_1_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G9_2_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1418 at K66
# resize nss_s1_K67_2 to sg13g2_buf_1
replace_cell nss_s1_K67_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# legal places
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 1039200 669060
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 3
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K51_1 -net_name nss_s3_K51_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K51_1_n
[[[[ord::get_db_block] findNet nss_s3_K51_1_n] getFirstOutput] getInst] rename nss_s3_K51_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K59_1 -net_name nss_s3_K59_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K59_1_n
[[[[ord::get_db_block] findNet nss_s3_K59_1_n] getFirstOutput] getInst] rename nss_s3_K59_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K87_2 -net_name nss_s3_K87_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K87_2_n
[[[[ord::get_db_block] findNet nss_s3_K87_2_n] getFirstOutput] getInst] rename nss_s3_K87_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s3_K87_2/A]] -buffer_name nss_s3_K87_1 -net_name nss_s3_K87_1_n
[[[[ord::get_db_block] findInst nss_s3_K87_2] findITerm A] getNet] rename nss_s3_K87_1_n
[[[[ord::get_db_block] findNet nss_s3_K87_1_n] getFirstOutput] getInst] rename nss_s3_K87_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K98_1 -net_name nss_s3_K98_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K98_1_n
[[[[ord::get_db_block] findNet nss_s3_K98_1_n] getFirstOutput] getInst] rename nss_s3_K98_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K99_1 -net_name nss_s3_K99_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K99_1_n
[[[[ord::get_db_block] findNet nss_s3_K99_1_n] getFirstOutput] getInst] rename nss_s3_K99_1
# resize nss_s1_G11_1 to sg13g2_buf_4
replace_cell nss_s1_G11_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_3_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_3_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_2_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_2_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_1_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_1_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_pipeline.decode_clock to sg13g2_buf_2
replace_cell clkbuf_3_0_0_u_pipeline.decode_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_11_0_u_pipeline.decode_clock to sg13g2_buf_2
replace_cell clkbuf_4_11_0_u_pipeline.decode_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K51_2 to sg13g2_buf_8
replace_cell nss_s1_K51_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K51_1 to sg13g2_buf_1
replace_cell nss_s2_K51_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K56_2 to sg13g2_buf_8
replace_cell nss_s1_K56_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K57_2 to sg13g2_buf_8
replace_cell nss_s1_K57_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K57_1 to sg13g2_buf_1
replace_cell nss_s2_K57_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K58_1 to sg13g2_buf_4
replace_cell nss_s2_K58_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K60_1 to sg13g2_buf_1
replace_cell nss_s2_K60_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K67_1 to sg13g2_buf_4
replace_cell nss_s2_K67_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K70_2 to sg13g2_buf_2
replace_cell nss_s1_K70_2 sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K71_2 to sg13g2_buf_8
replace_cell nss_s1_K71_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K72_2 to sg13g2_buf_2
replace_cell nss_s1_K72_2 sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K73_1 to sg13g2_buf_1
replace_cell nss_s2_K73_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K80_2 to sg13g2_buf_8
replace_cell nss_s1_K80_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K83_2 to sg13g2_buf_8
replace_cell nss_s1_K83_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K87_3 to sg13g2_buf_1
replace_cell nss_s1_K87_3 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_1
replace_cell clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K98_3 to sg13g2_buf_8
replace_cell nss_s1_K98_3 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K104_2 to sg13g2_buf_4
replace_cell nss_s2_K104_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K105_1 to sg13g2_buf_1
replace_cell nss_s2_K105_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_pipeline.decode_predicted\[24\]$_DFF_PN0_/CLK u_pipeline.decode_predicted\[26\]$_DFF_PN0_/CLK to clknet_4_13_0_u_pipeline.decode_clock
if {[[ord::get_db_block] findNet clknet_4_13_0_u_pipeline.decode_clock] eq "NULL"} { error {net clknet_4_13_0_u_pipeline.decode_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[24\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[24\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_pipeline.decode_clock]
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_pipeline.decode_clock]
# move u_pipeline.execute\[18\]$_DFF_PN0_/CLK u_pipeline.execute\[20\]$_DFF_PN0_/CLK u_pipeline.execute\[23\]$_DFF_PN0_/CLK to clknet_5_5_0_u_pipeline.execute_clock
if {[[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.execute_clock] eq "NULL"} { error {net clknet_5_5_0_u_pipeline.execute_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[23\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[23\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.execute_clock]
# move u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK to nss_s2_K73_1_n
if {[[ord::get_db_block] findNet nss_s2_K73_1_n] eq "NULL"} { error {net nss_s2_K73_1_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K73_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K73_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K73_1_n]
# delete nss_s2_K72_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s2_K72_1] eq "NULL"} { error {cell nss_s2_K72_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K72_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K72_1_n]
# delete nss_s1_K73_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K73_2] eq "NULL"} { error {cell nss_s1_K73_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K73_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K73_2_n]
# delete nss_s1_K73_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K73_1] eq "NULL"} { error {cell nss_s1_K73_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K73_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K73_1_n]
# delete clkbuf_3_3_0_u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload17] eq "NULL"} { error {cell clkload17 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload17]
if {[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3_0_u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3_0_u_pipeline.fetch_clock]
# move u_pipeline.memory_rd\[1\]$_DFF_PN0_/CLK u_pipeline.memory_rd\[3\]$_DFF_PN0_/CLK to clknet_4_2_0_u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_2_0_u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_2_0_u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_pipeline.memory_clock]
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_rd\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_pipeline.memory_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_/CLK to nss_s1_K79_2_n
if {[[ord::get_db_block] findNet nss_s1_K79_2_n] eq "NULL"} { error {net nss_s1_K79_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K79_2_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK to clknet_5_16_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_16_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK to nss_s1_K83_2_n
if {[[ord::get_db_block] findNet nss_s1_K83_2_n] eq "NULL"} { error {net nss_s1_K83_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
# delete nss_s1_K84_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K84_2] eq "NULL"} { error {cell nss_s1_K84_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K84_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K84_2_n]
# delete nss_s1_K84_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K84_1] eq "NULL"} { error {cell nss_s1_K84_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K84_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K84_1_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK to nss_s1_K83_2_n
if {[[ord::get_db_block] findNet nss_s1_K83_2_n] eq "NULL"} { error {net nss_s1_K83_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K83_2_n]
# delete nss_s1_K85_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K85_1] eq "NULL"} { error {cell nss_s1_K85_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K85_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K85_1_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK to nss_s1_K87_3_n
if {[[ord::get_db_block] findNet nss_s1_K87_3_n] eq "NULL"} { error {net nss_s1_K87_3_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K87_3_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK to nss_s1_K80_2_n
if {[[ord::get_db_block] findNet nss_s1_K80_2_n] eq "NULL"} { error {net nss_s1_K80_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K80_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K80_2_n]
# delete nss_s1_K93_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K93_2] eq "NULL"} { error {cell nss_s1_K93_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K93_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K93_2_n]
# delete nss_s1_K93_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K93_1] eq "NULL"} { error {cell nss_s1_K93_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K93_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K93_1_n]
# legal places
[[ord::get_db_block] findInst nss_s3_K51_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K51_1] setLocation 607200 532980
[[ord::get_db_block] findInst nss_s3_K51_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K59_1] setLocation 608160 525420
[[ord::get_db_block] findInst nss_s3_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K87_2] setOrient R0
[[ord::get_db_block] findInst nss_s3_K87_2] setLocation 713280 253260
[[ord::get_db_block] findInst nss_s3_K87_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K87_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K87_1] setLocation 709440 253260
[[ord::get_db_block] findInst nss_s3_K87_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K98_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K98_1] setLocation 758880 238140
[[ord::get_db_block] findInst nss_s3_K98_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K99_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_K99_1] setLocation 681600 241920
[[ord::get_db_block] findInst nss_s3_K99_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G11_1] setLocation 952320 691740
[[ord::get_db_block] findInst nss_s1_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setLocation 414240 616140
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setLocation 412320 631260
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_1_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_1_clock] setLocation 426240 638820
[[ord::get_db_block] findInst clkbuf_leaf_1_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setLocation 779520 752220
[[ord::get_db_block] findInst clkbuf_3_0_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setLocation 1035360 680400
[[ord::get_db_block] findInst clkbuf_4_11_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K51_2] setLocation 622560 551880
[[ord::get_db_block] findInst nss_s1_K51_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K51_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K51_1] setLocation 656640 510300
[[ord::get_db_block] findInst nss_s2_K51_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K56_2] setLocation 623520 480060
[[ord::get_db_block] findInst nss_s1_K56_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K57_2] setLocation 646080 495180
[[ord::get_db_block] findInst nss_s1_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K57_1] setLocation 648480 529200
[[ord::get_db_block] findInst nss_s2_K57_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K58_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K58_1] setLocation 607680 483840
[[ord::get_db_block] findInst nss_s2_K58_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K60_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K60_1] setLocation 606720 529200
[[ord::get_db_block] findInst nss_s2_K60_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K67_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K67_1] setLocation 1003200 691740
[[ord::get_db_block] findInst nss_s2_K67_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K70_2] setLocation 987360 669060
[[ord::get_db_block] findInst nss_s1_K70_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K71_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K71_2] setLocation 960480 687960
[[ord::get_db_block] findInst nss_s1_K71_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K72_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K72_2] setLocation 917280 680400
[[ord::get_db_block] findInst nss_s1_K72_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K73_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K73_1] setLocation 837120 718200
[[ord::get_db_block] findInst nss_s2_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K80_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K80_2] setLocation 825600 245700
[[ord::get_db_block] findInst nss_s1_K80_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setLocation 815040 291060
[[ord::get_db_block] findInst clkbuf_5_21_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K83_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K83_2] setLocation 876000 298620
[[ord::get_db_block] findInst nss_s1_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K87_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K87_3] setLocation 921120 313740
[[ord::get_db_block] findInst nss_s1_K87_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setLocation 625920 272160
[[ord::get_db_block] findInst clkbuf_5_6_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setLocation 589920 249480
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setLocation 666720 306180
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_3] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_3] setLocation 912960 291060
[[ord::get_db_block] findInst nss_s1_K98_3] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K104_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K104_2] setLocation 702240 241920
[[ord::get_db_block] findInst nss_s2_K104_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K105_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K105_1] setLocation 649440 226800
[[ord::get_db_block] findInst nss_s2_K105_1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 1
# undo O1694 at K83
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K88_2_n]
# undo O1490 at K70
odb::dbNet_create [ord::get_db_block] clknet_3_3_0_u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3_0_u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K73_1_n
[[ord::get_db_block] findNet nss_s1_K73_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K73_2_n
[[ord::get_db_block] findNet nss_s1_K73_2_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s2_K72_1_n
[[ord::get_db_block] findNet nss_s2_K72_1_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3_0_u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] setLocation 879360 695520
[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K73_1
[[ord::get_db_block] findInst nss_s1_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K73_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K73_1] setLocation 852960 695520
[[ord::get_db_block] findInst nss_s1_K73_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload17
[[ord::get_db_block] findInst clkload17] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload17] setOrient MX
[[ord::get_db_block] findInst clkload17] setLocation 877920 695520
[[ord::get_db_block] findInst clkload17] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K73_2
[[ord::get_db_block] findInst nss_s1_K73_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K73_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K73_2] setLocation 843360 703080
[[ord::get_db_block] findInst nss_s1_K73_2] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s2_K72_1
[[ord::get_db_block] findInst nss_s2_K72_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K72_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K72_1] setLocation 840960 706860
[[ord::get_db_block] findInst nss_s2_K72_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_1_0_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3_0_u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K73_1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K73_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K73_1_n]
[[[ord::get_db_block] findInst clkload17] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K73_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K73_1_n]
[[[ord::get_db_block] findInst nss_s1_K73_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K73_2_n]
[[[ord::get_db_block] findInst nss_s2_K72_1] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K73_2_n]
[[[ord::get_db_block] findInst nss_s2_K72_1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K72_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K72_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K72_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K72_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# insertion-delay caps for the trim step
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_latency_max 4.5770 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] setValue 4.5770 }
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_spread_max 2.7375 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] setValue 2.7375 }
