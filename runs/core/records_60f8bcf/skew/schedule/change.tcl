# nsukka-skew schedule change list
# Replay in an openroad session that holds the input database and its Liberty.

# round 1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of g_btb.u_btb.u_gate_update/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin g_btb.u_btb.u_gate_update/CLK]] -buffer_name nss_s1_G1_2 -net_name nss_s1_G1_2_n
[[[[ord::get_db_block] findInst g_btb.u_btb.u_gate_update] findITerm CLK] getNet] rename nss_s1_G1_2_n
[[[[ord::get_db_block] findNet nss_s1_G1_2_n] getFirstOutput] getInst] rename nss_s1_G1_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G1_2/A]] -buffer_name nss_s1_G1_1 -net_name nss_s1_G1_1_n
[[[[ord::get_db_block] findInst nss_s1_G1_2] findITerm A] getNet] rename nss_s1_G1_1_n
[[[[ord::get_db_block] findNet nss_s1_G1_1_n] getFirstOutput] getInst] rename nss_s1_G1_1
# add sg13g2_dlygate4sd1_1 ahead of u_dcache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_dcache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_s1_G5_1 -net_name nss_s1_G5_1_n
[[[[ord::get_db_block] findInst u_dcache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_s1_G5_1_n
[[[[ord::get_db_block] findNet nss_s1_G5_1_n] getFirstOutput] getInst] rename nss_s1_G5_1
# add sg13g2_buf_2 ahead of u_icache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_icache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_s1_G8_1 -net_name nss_s1_G8_1_n
[[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_s1_G8_1_n
[[[[ord::get_db_block] findNet nss_s1_G8_1_n] getFirstOutput] getInst] rename nss_s1_G8_1
# add sg13g2_dlygate4sd3_1 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_s1_G9_1 -net_name nss_s1_G9_1_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_s1_G9_1_n
[[[[ord::get_db_block] findNet nss_s1_G9_1_n] getFirstOutput] getInst] rename nss_s1_G9_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_pipeline.u_gate_decode/CLK]] -buffer_name nss_s1_G10_2 -net_name nss_s1_G10_2_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_s1_G10_2_n
[[[[ord::get_db_block] findNet nss_s1_G10_2_n] getFirstOutput] getInst] rename nss_s1_G10_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G10_2/A]] -buffer_name nss_s1_G10_1 -net_name nss_s1_G10_1_n
[[[[ord::get_db_block] findInst nss_s1_G10_2] findITerm A] getNet] rename nss_s1_G10_1_n
[[[[ord::get_db_block] findNet nss_s1_G10_1_n] getFirstOutput] getInst] rename nss_s1_G10_1
# add sg13g2_dlygate4sd3_1 ahead of u_pipeline.u_gate_execute/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_pipeline.u_gate_execute/CLK]] -buffer_name nss_s1_G11_1 -net_name nss_s1_G11_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_execute] findITerm CLK] getNet] rename nss_s1_G11_1_n
[[[[ord::get_db_block] findNet nss_s1_G11_1_n] getFirstOutput] getInst] rename nss_s1_G11_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s1_G12_1 -net_name nss_s1_G12_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s1_G12_1_n
[[[[ord::get_db_block] findNet nss_s1_G12_1_n] getFirstOutput] getInst] rename nss_s1_G12_1
# add sg13g2_dlygate4sd3_1 ahead of u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s1_G16_1 -net_name nss_s1_G16_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s1_G16_1_n
[[[[ord::get_db_block] findNet nss_s1_G16_1_n] getFirstOutput] getInst] rename nss_s1_G16_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K47_2 -net_name nss_s1_K47_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K47_2_n
[[[[ord::get_db_block] findNet nss_s1_K47_2_n] getFirstOutput] getInst] rename nss_s1_K47_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K47_2/A]] -buffer_name nss_s1_K47_1 -net_name nss_s1_K47_1_n
[[[[ord::get_db_block] findInst nss_s1_K47_2] findITerm A] getNet] rename nss_s1_K47_1_n
[[[[ord::get_db_block] findNet nss_s1_K47_1_n] getFirstOutput] getInst] rename nss_s1_K47_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K48_2 -net_name nss_s1_K48_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K48_2_n
[[[[ord::get_db_block] findNet nss_s1_K48_2_n] getFirstOutput] getInst] rename nss_s1_K48_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K48_2/A]] -buffer_name nss_s1_K48_1 -net_name nss_s1_K48_1_n
[[[[ord::get_db_block] findInst nss_s1_K48_2] findITerm A] getNet] rename nss_s1_K48_1_n
[[[[ord::get_db_block] findNet nss_s1_K48_1_n] getFirstOutput] getInst] rename nss_s1_K48_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K49_2 -net_name nss_s1_K49_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K49_2_n
[[[[ord::get_db_block] findNet nss_s1_K49_2_n] getFirstOutput] getInst] rename nss_s1_K49_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K49_2/A]] -buffer_name nss_s1_K49_1 -net_name nss_s1_K49_1_n
[[[[ord::get_db_block] findInst nss_s1_K49_2] findITerm A] getNet] rename nss_s1_K49_1_n
[[[[ord::get_db_block] findNet nss_s1_K49_1_n] getFirstOutput] getInst] rename nss_s1_K49_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K50_2 -net_name nss_s1_K50_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K50_2_n
[[[[ord::get_db_block] findNet nss_s1_K50_2_n] getFirstOutput] getInst] rename nss_s1_K50_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K50_2/A]] -buffer_name nss_s1_K50_1 -net_name nss_s1_K50_1_n
[[[[ord::get_db_block] findInst nss_s1_K50_2] findITerm A] getNet] rename nss_s1_K50_1_n
[[[[ord::get_db_block] findNet nss_s1_K50_1_n] getFirstOutput] getInst] rename nss_s1_K50_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K51_2 -net_name nss_s1_K51_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K51_2_n
[[[[ord::get_db_block] findNet nss_s1_K51_2_n] getFirstOutput] getInst] rename nss_s1_K51_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K51_2/A]] -buffer_name nss_s1_K51_1 -net_name nss_s1_K51_1_n
[[[[ord::get_db_block] findInst nss_s1_K51_2] findITerm A] getNet] rename nss_s1_K51_1_n
[[[[ord::get_db_block] findNet nss_s1_K51_1_n] getFirstOutput] getInst] rename nss_s1_K51_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K52_2 -net_name nss_s1_K52_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K52_2_n
[[[[ord::get_db_block] findNet nss_s1_K52_2_n] getFirstOutput] getInst] rename nss_s1_K52_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K52_2/A]] -buffer_name nss_s1_K52_1 -net_name nss_s1_K52_1_n
[[[[ord::get_db_block] findInst nss_s1_K52_2] findITerm A] getNet] rename nss_s1_K52_1_n
[[[[ord::get_db_block] findNet nss_s1_K52_1_n] getFirstOutput] getInst] rename nss_s1_K52_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K53_2 -net_name nss_s1_K53_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K53_2_n
[[[[ord::get_db_block] findNet nss_s1_K53_2_n] getFirstOutput] getInst] rename nss_s1_K53_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K53_2/A]] -buffer_name nss_s1_K53_1 -net_name nss_s1_K53_1_n
[[[[ord::get_db_block] findInst nss_s1_K53_2] findITerm A] getNet] rename nss_s1_K53_1_n
[[[[ord::get_db_block] findNet nss_s1_K53_1_n] getFirstOutput] getInst] rename nss_s1_K53_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K54_2 -net_name nss_s1_K54_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K54_2_n
[[[[ord::get_db_block] findNet nss_s1_K54_2_n] getFirstOutput] getInst] rename nss_s1_K54_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K54_2/A]] -buffer_name nss_s1_K54_1 -net_name nss_s1_K54_1_n
[[[[ord::get_db_block] findInst nss_s1_K54_2] findITerm A] getNet] rename nss_s1_K54_1_n
[[[[ord::get_db_block] findNet nss_s1_K54_1_n] getFirstOutput] getInst] rename nss_s1_K54_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[20\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K55_2 -net_name nss_s1_K55_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K55_2_n
[[[[ord::get_db_block] findNet nss_s1_K55_2_n] getFirstOutput] getInst] rename nss_s1_K55_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K55_2/A]] -buffer_name nss_s1_K55_1 -net_name nss_s1_K55_1_n
[[[[ord::get_db_block] findInst nss_s1_K55_2] findITerm A] getNet] rename nss_s1_K55_1_n
[[[[ord::get_db_block] findNet nss_s1_K55_1_n] getFirstOutput] getInst] rename nss_s1_K55_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K56_2 -net_name nss_s1_K56_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K56_2_n
[[[[ord::get_db_block] findNet nss_s1_K56_2_n] getFirstOutput] getInst] rename nss_s1_K56_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K56_2/A]] -buffer_name nss_s1_K56_1 -net_name nss_s1_K56_1_n
[[[[ord::get_db_block] findInst nss_s1_K56_2] findITerm A] getNet] rename nss_s1_K56_1_n
[[[[ord::get_db_block] findNet nss_s1_K56_1_n] getFirstOutput] getInst] rename nss_s1_K56_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K57_2 -net_name nss_s1_K57_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K57_2_n
[[[[ord::get_db_block] findNet nss_s1_K57_2_n] getFirstOutput] getInst] rename nss_s1_K57_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K57_2/A]] -buffer_name nss_s1_K57_1 -net_name nss_s1_K57_1_n
[[[[ord::get_db_block] findInst nss_s1_K57_2] findITerm A] getNet] rename nss_s1_K57_1_n
[[[[ord::get_db_block] findNet nss_s1_K57_1_n] getFirstOutput] getInst] rename nss_s1_K57_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K58_2 -net_name nss_s1_K58_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K58_2_n
[[[[ord::get_db_block] findNet nss_s1_K58_2_n] getFirstOutput] getInst] rename nss_s1_K58_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K58_2/A]] -buffer_name nss_s1_K58_1 -net_name nss_s1_K58_1_n
[[[[ord::get_db_block] findInst nss_s1_K58_2] findITerm A] getNet] rename nss_s1_K58_1_n
[[[[ord::get_db_block] findNet nss_s1_K58_1_n] getFirstOutput] getInst] rename nss_s1_K58_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K59_2 -net_name nss_s1_K59_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K59_2_n
[[[[ord::get_db_block] findNet nss_s1_K59_2_n] getFirstOutput] getInst] rename nss_s1_K59_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K59_2/A]] -buffer_name nss_s1_K59_1 -net_name nss_s1_K59_1_n
[[[[ord::get_db_block] findInst nss_s1_K59_2] findITerm A] getNet] rename nss_s1_K59_1_n
[[[[ord::get_db_block] findNet nss_s1_K59_1_n] getFirstOutput] getInst] rename nss_s1_K59_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K60_2 -net_name nss_s1_K60_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K60_2_n
[[[[ord::get_db_block] findNet nss_s1_K60_2_n] getFirstOutput] getInst] rename nss_s1_K60_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K60_2/A]] -buffer_name nss_s1_K60_1 -net_name nss_s1_K60_1_n
[[[[ord::get_db_block] findInst nss_s1_K60_2] findITerm A] getNet] rename nss_s1_K60_1_n
[[[[ord::get_db_block] findNet nss_s1_K60_1_n] getFirstOutput] getInst] rename nss_s1_K60_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K61_2 -net_name nss_s1_K61_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K61_2_n
[[[[ord::get_db_block] findNet nss_s1_K61_2_n] getFirstOutput] getInst] rename nss_s1_K61_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K61_2/A]] -buffer_name nss_s1_K61_1 -net_name nss_s1_K61_1_n
[[[[ord::get_db_block] findInst nss_s1_K61_2] findITerm A] getNet] rename nss_s1_K61_1_n
[[[[ord::get_db_block] findNet nss_s1_K61_1_n] getFirstOutput] getInst] rename nss_s1_K61_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[31\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[31\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K62_2 -net_name nss_s1_K62_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K62_2_n
[[[[ord::get_db_block] findNet nss_s1_K62_2_n] getFirstOutput] getInst] rename nss_s1_K62_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K62_2/A]] -buffer_name nss_s1_K62_1 -net_name nss_s1_K62_1_n
[[[[ord::get_db_block] findInst nss_s1_K62_2] findITerm A] getNet] rename nss_s1_K62_1_n
[[[[ord::get_db_block] findNet nss_s1_K62_1_n] getFirstOutput] getInst] rename nss_s1_K62_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K63_2 -net_name nss_s1_K63_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K63_2_n
[[[[ord::get_db_block] findNet nss_s1_K63_2_n] getFirstOutput] getInst] rename nss_s1_K63_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K63_2/A]] -buffer_name nss_s1_K63_1 -net_name nss_s1_K63_1_n
[[[[ord::get_db_block] findInst nss_s1_K63_2] findITerm A] getNet] rename nss_s1_K63_1_n
[[[[ord::get_db_block] findNet nss_s1_K63_1_n] getFirstOutput] getInst] rename nss_s1_K63_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K64_2 -net_name nss_s1_K64_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K64_2_n
[[[[ord::get_db_block] findNet nss_s1_K64_2_n] getFirstOutput] getInst] rename nss_s1_K64_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K64_2/A]] -buffer_name nss_s1_K64_1 -net_name nss_s1_K64_1_n
[[[[ord::get_db_block] findInst nss_s1_K64_2] findITerm A] getNet] rename nss_s1_K64_1_n
[[[[ord::get_db_block] findNet nss_s1_K64_1_n] getFirstOutput] getInst] rename nss_s1_K64_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K65_2 -net_name nss_s1_K65_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K65_2_n
[[[[ord::get_db_block] findNet nss_s1_K65_2_n] getFirstOutput] getInst] rename nss_s1_K65_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K65_2/A]] -buffer_name nss_s1_K65_1 -net_name nss_s1_K65_1_n
[[[[ord::get_db_block] findInst nss_s1_K65_2] findITerm A] getNet] rename nss_s1_K65_1_n
[[[[ord::get_db_block] findNet nss_s1_K65_1_n] getFirstOutput] getInst] rename nss_s1_K65_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K66_2 -net_name nss_s1_K66_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K66_2_n
[[[[ord::get_db_block] findNet nss_s1_K66_2_n] getFirstOutput] getInst] rename nss_s1_K66_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K66_2/A]] -buffer_name nss_s1_K66_1 -net_name nss_s1_K66_1_n
[[[[ord::get_db_block] findInst nss_s1_K66_2] findITerm A] getNet] rename nss_s1_K66_1_n
[[[[ord::get_db_block] findNet nss_s1_K66_1_n] getFirstOutput] getInst] rename nss_s1_K66_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K67_2 -net_name nss_s1_K67_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] getNet] rename nss_s1_K67_2_n
[[[[ord::get_db_block] findNet nss_s1_K67_2_n] getFirstOutput] getInst] rename nss_s1_K67_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K67_2/A]] -buffer_name nss_s1_K67_1 -net_name nss_s1_K67_1_n
[[[[ord::get_db_block] findInst nss_s1_K67_2] findITerm A] getNet] rename nss_s1_K67_1_n
[[[[ord::get_db_block] findNet nss_s1_K67_1_n] getFirstOutput] getInst] rename nss_s1_K67_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s1_K68_2 -net_name nss_s1_K68_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s1_K68_2_n
[[[[ord::get_db_block] findNet nss_s1_K68_2_n] getFirstOutput] getInst] rename nss_s1_K68_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K68_2/A]] -buffer_name nss_s1_K68_1 -net_name nss_s1_K68_1_n
[[[[ord::get_db_block] findInst nss_s1_K68_2] findITerm A] getNet] rename nss_s1_K68_1_n
[[[[ord::get_db_block] findNet nss_s1_K68_1_n] getFirstOutput] getInst] rename nss_s1_K68_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K69_2 -net_name nss_s1_K69_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K69_2_n
[[[[ord::get_db_block] findNet nss_s1_K69_2_n] getFirstOutput] getInst] rename nss_s1_K69_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K69_2/A]] -buffer_name nss_s1_K69_1 -net_name nss_s1_K69_1_n
[[[[ord::get_db_block] findInst nss_s1_K69_2] findITerm A] getNet] rename nss_s1_K69_1_n
[[[[ord::get_db_block] findNet nss_s1_K69_1_n] getFirstOutput] getInst] rename nss_s1_K69_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K70_2 -net_name nss_s1_K70_2_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K70_2_n
[[[[ord::get_db_block] findNet nss_s1_K70_2_n] getFirstOutput] getInst] rename nss_s1_K70_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K70_2/A]] -buffer_name nss_s1_K70_1 -net_name nss_s1_K70_1_n
[[[[ord::get_db_block] findInst nss_s1_K70_2] findITerm A] getNet] rename nss_s1_K70_1_n
[[[[ord::get_db_block] findNet nss_s1_K70_1_n] getFirstOutput] getInst] rename nss_s1_K70_1
# add sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K72_1 -net_name nss_s1_K72_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K72_1_n
[[[[ord::get_db_block] findNet nss_s1_K72_1_n] getFirstOutput] getInst] rename nss_s1_K72_1
# add sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[38\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[38\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K87_1 -net_name nss_s1_K87_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K87_1_n
[[[[ord::get_db_block] findNet nss_s1_K87_1_n] getFirstOutput] getInst] rename nss_s1_K87_1
# add sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K88_1 -net_name nss_s1_K88_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K88_1_n
[[[[ord::get_db_block] findNet nss_s1_K88_1_n] getFirstOutput] getInst] rename nss_s1_K88_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K89_2 -net_name nss_s1_K89_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K89_2_n
[[[[ord::get_db_block] findNet nss_s1_K89_2_n] getFirstOutput] getInst] rename nss_s1_K89_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s1_K89_2/A]] -buffer_name nss_s1_K89_1 -net_name nss_s1_K89_1_n
[[[[ord::get_db_block] findInst nss_s1_K89_2] findITerm A] getNet] rename nss_s1_K89_1_n
[[[[ord::get_db_block] findNet nss_s1_K89_1_n] getFirstOutput] getInst] rename nss_s1_K89_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K90_2 -net_name nss_s1_K90_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K90_2_n
[[[[ord::get_db_block] findNet nss_s1_K90_2_n] getFirstOutput] getInst] rename nss_s1_K90_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K90_2/A]] -buffer_name nss_s1_K90_1 -net_name nss_s1_K90_1_n
[[[[ord::get_db_block] findInst nss_s1_K90_2] findITerm A] getNet] rename nss_s1_K90_1_n
[[[[ord::get_db_block] findNet nss_s1_K90_1_n] getFirstOutput] getInst] rename nss_s1_K90_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K97_1 -net_name nss_s1_K97_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K97_1_n
[[[[ord::get_db_block] findNet nss_s1_K97_1_n] getFirstOutput] getInst] rename nss_s1_K97_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K98_1 -net_name nss_s1_K98_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K98_1_n
[[[[ord::get_db_block] findNet nss_s1_K98_1_n] getFirstOutput] getInst] rename nss_s1_K98_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K99_2 -net_name nss_s1_K99_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K99_2_n
[[[[ord::get_db_block] findNet nss_s1_K99_2_n] getFirstOutput] getInst] rename nss_s1_K99_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K99_2/A]] -buffer_name nss_s1_K99_1 -net_name nss_s1_K99_1_n
[[[[ord::get_db_block] findInst nss_s1_K99_2] findITerm A] getNet] rename nss_s1_K99_1_n
[[[[ord::get_db_block] findNet nss_s1_K99_1_n] getFirstOutput] getInst] rename nss_s1_K99_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K100_2 -net_name nss_s1_K100_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K100_2_n
[[[[ord::get_db_block] findNet nss_s1_K100_2_n] getFirstOutput] getInst] rename nss_s1_K100_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K100_2/A]] -buffer_name nss_s1_K100_1 -net_name nss_s1_K100_1_n
[[[[ord::get_db_block] findInst nss_s1_K100_2] findITerm A] getNet] rename nss_s1_K100_1_n
[[[[ord::get_db_block] findNet nss_s1_K100_1_n] getFirstOutput] getInst] rename nss_s1_K100_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K101_2 -net_name nss_s1_K101_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[19\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K101_2_n
[[[[ord::get_db_block] findNet nss_s1_K101_2_n] getFirstOutput] getInst] rename nss_s1_K101_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s1_K101_2/A]] -buffer_name nss_s1_K101_1 -net_name nss_s1_K101_1_n
[[[[ord::get_db_block] findInst nss_s1_K101_2] findITerm A] getNet] rename nss_s1_K101_1_n
[[[[ord::get_db_block] findNet nss_s1_K101_1_n] getFirstOutput] getInst] rename nss_s1_K101_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s1_K102_1 -net_name nss_s1_K102_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[1\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s1_K102_1_n
[[[[ord::get_db_block] findNet nss_s1_K102_1_n] getFirstOutput] getInst] rename nss_s1_K102_1
# resize clkbuf_leaf_0_clock to sg13g2_buf_16
replace_cell clkbuf_leaf_0_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_7_clock to sg13g2_buf_16
replace_cell clkbuf_leaf_7_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_3_clock to sg13g2_buf_16
replace_cell clkbuf_leaf_3_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_5_clock to sg13g2_buf_4
replace_cell clkbuf_leaf_5_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_1_0_clock_regs to sg13g2_buf_4
replace_cell clkbuf_3_1_0_clock_regs sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_7_0_clock_regs to sg13g2_buf_4
replace_cell clkbuf_3_7_0_clock_regs sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_0_0_u_pipeline.decode_clock to sg13g2_buf_16
replace_cell clkbuf_4_0_0_u_pipeline.decode_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_9_0_u_pipeline.decode_clock to sg13g2_buf_16
replace_cell clkbuf_4_9_0_u_pipeline.decode_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_8_0_u_pipeline.decode_clock to sg13g2_buf_16
replace_cell clkbuf_4_8_0_u_pipeline.decode_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_13_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_13_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_16_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_16_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_17_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_17_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_1_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_1_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_10_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_10_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_31_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_31_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_23_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_23_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_28_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_28_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_24_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_24_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_7_0_u_pipeline.writeback_clock to sg13g2_buf_16
replace_cell clkbuf_3_7_0_u_pipeline.writeback_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_6_0_u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_6_0_u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_leaf_13_clock
if {[[ord::get_db_block] findInst clkbuf_leaf_13_clock] eq "NULL"} { error {buffer clkbuf_leaf_13_clock is missing} }
set removal [list [sta::find_instance clkbuf_leaf_13_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_leaf_13_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_icache.u_array.g_way1.u_gate_lru for u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[51\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[61\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K32_c
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K32_c_n
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K32_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K32_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K32_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[51\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[51\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K32_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[61\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[61\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K32_c_n]
[[ord::get_db_block] findInst nss_s1_K32_c] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K32_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K32_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K32_d1_n
[[[ord::get_db_block] findInst nss_s1_K32_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K32_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K32_d1_n]
[[ord::get_db_block] findInst nss_s1_K32_d1] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K32_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K32_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K32_d1_n]
# delete clkbuf_4_9__f_u_icache.u_array.g_way1.lru_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_9__f_u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {cell clkbuf_4_9__f_u_icache.u_array.g_way1.lru_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_9__f_u_icache.u_array.g_way1.lru_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_9__leaf_u_icache.u_array.g_way1.lru_clock]
# clone u_icache.u_array.g_way1.u_gate_lru for u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[48\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[50\]$_DFFE_PN0P_/CLK u_icache.u_array.g_way1.victim_bits\[55\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K34_c
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K34_c_n
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[48\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[48\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[50\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[50\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[55\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.u_array.g_way1.victim_bits\[55\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_c_n]
[[ord::get_db_block] findInst nss_s1_K34_c] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K34_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K34_d1_n
[[[ord::get_db_block] findInst nss_s1_K34_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K34_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K34_d1_n]
[[ord::get_db_block] findInst nss_s1_K34_d1] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K34_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K34_d1_n]
# delete clkbuf_4_14__f_u_icache.u_array.g_way1.lru_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_14__f_u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {cell clkbuf_4_14__f_u_icache.u_array.g_way1.lru_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_14__f_u_icache.u_array.g_way1.lru_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_14__leaf_u_icache.u_array.g_way1.lru_clock]
# clone u_pipeline.u_gate_decode for u_pipeline.decode_predicted\[31\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K46_c
[[[ord::get_db_block] findInst nss_s1_K46_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K46_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K46_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K46_c_n
[[[ord::get_db_block] findInst nss_s1_K46_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K46_c_n]
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[31\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.decode_predicted\[31\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K46_c_n]
[[ord::get_db_block] findInst nss_s1_K46_c] setLocation 924480 695520
[[ord::get_db_block] findInst nss_s1_K46_c] setPlacementStatus PLACED
# clone u_pipeline.u_multiplier.u_gate_product for u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K94_c
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K94_c_n
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_c_n]
[[ord::get_db_block] findInst nss_s1_K94_c] setLocation 888000 317520
[[ord::get_db_block] findInst nss_s1_K94_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K94_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K94_d1_n
[[[ord::get_db_block] findInst nss_s1_K94_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K94_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K94_d1_n]
[[ord::get_db_block] findInst nss_s1_K94_d1] setLocation 888000 317520
[[ord::get_db_block] findInst nss_s1_K94_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K94_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K94_d1_n]
# delete clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload11] eq "NULL"} { error {cell clkload11 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload11]
if {[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {cell clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
# move u_dcache.u_gate_miss/CLK to clknet_leaf_12_clock
if {[[ord::get_db_block] findNet clknet_leaf_12_clock] eq "NULL"} { error {net clknet_leaf_12_clock is missing} }
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_clock]
# move u_pipeline.u_gate_memory/CLK to delaynet_8_core_clk
if {[[ord::get_db_block] findNet delaynet_8_core_clk] eq "NULL"} { error {net delaynet_8_core_clk is missing} }
[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_8_core_clk]
# move u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_dcache.state\[5\]$_DFF_PN0_/CLK to clknet_3_1_0_clock_regs
if {[[ord::get_db_block] findNet clknet_3_1_0_clock_regs] eq "NULL"} { error {net clknet_3_1_0_clock_regs is missing} }
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_clock_regs]
# move u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK to clknet_5_13_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_13_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_13_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_13_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_13_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_13_0_u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s1_G1_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_G1_2] setLocation 1003200 604800
[[ord::get_db_block] findInst nss_s1_G1_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G1_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G1_1] setLocation 1007520 604800
[[ord::get_db_block] findInst nss_s1_G1_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G5_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G5_1] setLocation 343200 419580
[[ord::get_db_block] findInst nss_s1_G5_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G8_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G8_1] setLocation 749280 820260
[[ord::get_db_block] findInst nss_s1_G8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G9_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G9_1] setLocation 516480 729540
[[ord::get_db_block] findInst nss_s1_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G10_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_G10_2] setLocation 920160 695520
[[ord::get_db_block] findInst nss_s1_G10_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G10_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G10_1] setLocation 933120 684180
[[ord::get_db_block] findInst nss_s1_G10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G11_1] setLocation 949920 646380
[[ord::get_db_block] findInst nss_s1_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G12_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G12_1] setLocation 949920 680400
[[ord::get_db_block] findInst nss_s1_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G16_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G16_1] setLocation 900480 325080
[[ord::get_db_block] findInst nss_s1_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K47_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K47_2] setLocation 708480 525420
[[ord::get_db_block] findInst nss_s1_K47_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K47_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K47_1] setLocation 703680 521640
[[ord::get_db_block] findInst nss_s1_K47_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K48_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K48_2] setLocation 641760 480060
[[ord::get_db_block] findInst nss_s1_K48_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K48_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K48_1] setLocation 644160 480060
[[ord::get_db_block] findInst nss_s1_K48_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K49_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K49_2] setLocation 636480 464940
[[ord::get_db_block] findInst nss_s1_K49_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K49_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K49_1] setLocation 644160 464940
[[ord::get_db_block] findInst nss_s1_K49_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K50_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K50_2] setLocation 618720 468720
[[ord::get_db_block] findInst nss_s1_K50_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K50_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K50_1] setLocation 621120 468720
[[ord::get_db_block] findInst nss_s1_K50_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K51_2] setLocation 671520 495180
[[ord::get_db_block] findInst nss_s1_K51_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K51_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K51_1] setLocation 676800 491400
[[ord::get_db_block] findInst nss_s1_K51_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K52_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K52_2] setLocation 704160 502740
[[ord::get_db_block] findInst nss_s1_K52_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K52_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K52_1] setLocation 706560 517860
[[ord::get_db_block] findInst nss_s1_K52_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_2] setLocation 745440 540540
[[ord::get_db_block] findInst nss_s1_K53_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_1] setLocation 747840 548100
[[ord::get_db_block] findInst nss_s1_K53_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K54_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K54_2] setLocation 664320 476280
[[ord::get_db_block] findInst nss_s1_K54_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K54_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K54_1] setLocation 666720 476280
[[ord::get_db_block] findInst nss_s1_K54_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K55_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K55_2] setLocation 702240 495180
[[ord::get_db_block] findInst nss_s1_K55_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K55_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K55_1] setLocation 697440 476280
[[ord::get_db_block] findInst nss_s1_K55_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K56_2] setLocation 731040 536760
[[ord::get_db_block] findInst nss_s1_K56_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K56_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K56_1] setLocation 728160 551880
[[ord::get_db_block] findInst nss_s1_K56_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K57_2] setLocation 685920 514080
[[ord::get_db_block] findInst nss_s1_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K57_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K57_1] setLocation 687360 525420
[[ord::get_db_block] findInst nss_s1_K57_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K58_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K58_2] setLocation 715200 521640
[[ord::get_db_block] findInst nss_s1_K58_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K58_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K58_1] setLocation 727680 514080
[[ord::get_db_block] findInst nss_s1_K58_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K59_2] setLocation 746880 514080
[[ord::get_db_block] findInst nss_s1_K59_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K59_1] setLocation 756960 525420
[[ord::get_db_block] findInst nss_s1_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K60_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K60_2] setLocation 733920 487620
[[ord::get_db_block] findInst nss_s1_K60_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K60_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K60_1] setLocation 746400 472500
[[ord::get_db_block] findInst nss_s1_K60_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K61_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K61_2] setLocation 738720 498960
[[ord::get_db_block] findInst nss_s1_K61_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K61_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K61_1] setLocation 748320 498960
[[ord::get_db_block] findInst nss_s1_K61_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K62_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K62_2] setLocation 758400 548100
[[ord::get_db_block] findInst nss_s1_K62_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K62_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K62_1] setLocation 761280 551880
[[ord::get_db_block] findInst nss_s1_K62_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K63_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K63_2] setLocation 1025280 653940
[[ord::get_db_block] findInst nss_s1_K63_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K63_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K63_1] setLocation 1027200 676620
[[ord::get_db_block] findInst nss_s1_K63_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_2] setLocation 986880 680400
[[ord::get_db_block] findInst nss_s1_K64_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_1] setLocation 989280 680400
[[ord::get_db_block] findInst nss_s1_K64_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K65_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K65_2] setLocation 1071360 669060
[[ord::get_db_block] findInst nss_s1_K65_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K65_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K65_1] setLocation 1062240 676620
[[ord::get_db_block] findInst nss_s1_K65_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K66_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K66_2] setLocation 1051200 680400
[[ord::get_db_block] findInst nss_s1_K66_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K66_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K66_1] setLocation 1050240 672840
[[ord::get_db_block] findInst nss_s1_K66_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 842400 687960
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K67_1] setLocation 852960 695520
[[ord::get_db_block] findInst nss_s1_K67_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K68_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K68_2] setLocation 879360 684180
[[ord::get_db_block] findInst nss_s1_K68_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K68_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K68_1] setLocation 895200 676620
[[ord::get_db_block] findInst nss_s1_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K69_2] setLocation 811680 740880
[[ord::get_db_block] findInst nss_s1_K69_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K69_1] setLocation 815040 733320
[[ord::get_db_block] findInst nss_s1_K69_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K70_2] setLocation 806400 737100
[[ord::get_db_block] findInst nss_s1_K70_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K70_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K70_1] setLocation 820800 740880
[[ord::get_db_block] findInst nss_s1_K70_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K72_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K72_1] setLocation 724800 313740
[[ord::get_db_block] findInst nss_s1_K72_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K87_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K87_1] setLocation 1252800 343980
[[ord::get_db_block] findInst nss_s1_K87_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K88_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K88_1] setLocation 922560 234360
[[ord::get_db_block] findInst nss_s1_K88_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K89_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K89_2] setLocation 897600 223020
[[ord::get_db_block] findInst nss_s1_K89_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K89_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K89_1] setLocation 899520 226800
[[ord::get_db_block] findInst nss_s1_K89_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K90_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K90_2] setLocation 900960 223020
[[ord::get_db_block] findInst nss_s1_K90_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K90_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K90_1] setLocation 916320 223020
[[ord::get_db_block] findInst nss_s1_K90_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K97_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K97_1] setLocation 667200 245700
[[ord::get_db_block] findInst nss_s1_K97_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K98_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K98_1] setLocation 656160 253260
[[ord::get_db_block] findInst nss_s1_K98_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K99_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K99_2] setLocation 726240 234360
[[ord::get_db_block] findInst nss_s1_K99_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K99_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K99_1] setLocation 728640 234360
[[ord::get_db_block] findInst nss_s1_K99_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K100_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K100_2] setLocation 740160 223020
[[ord::get_db_block] findInst nss_s1_K100_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K100_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K100_1] setLocation 742080 234360
[[ord::get_db_block] findInst nss_s1_K100_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K101_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K101_2] setLocation 703200 234360
[[ord::get_db_block] findInst nss_s1_K101_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K101_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K101_1] setLocation 710400 241920
[[ord::get_db_block] findInst nss_s1_K101_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K102_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K102_1] setLocation 688800 260820
[[ord::get_db_block] findInst nss_s1_K102_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_0_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_0_clock] setLocation 392160 544320
[[ord::get_db_block] findInst clkbuf_leaf_0_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setLocation 525120 695520
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setLocation 531360 680400
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_5_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_5_clock] setLocation 377280 695520
[[ord::get_db_block] findInst clkbuf_leaf_5_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_clock_regs] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1_0_clock_regs] setLocation 452160 453600
[[ord::get_db_block] findInst clkbuf_3_1_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7_0_clock_regs] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7_0_clock_regs] setLocation 647040 706860
[[ord::get_db_block] findInst clkbuf_3_7_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setLocation 826560 767340
[[ord::get_db_block] findInst clkbuf_4_0_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setLocation 1085760 631260
[[ord::get_db_block] findInst clkbuf_4_9_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setLocation 1084320 650160
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.decode_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_13_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_13_0_u_pipeline.u_multiplier.product_clock] setLocation 762240 321300
[[ord::get_db_block] findInst clkbuf_5_13_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_16_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_16_0_u_pipeline.u_multiplier.product_clock] setLocation 863040 275940
[[ord::get_db_block] findInst clkbuf_5_16_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_17_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_17_0_u_pipeline.u_multiplier.product_clock] setLocation 872640 268380
[[ord::get_db_block] findInst clkbuf_5_17_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setLocation 545760 260820
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setLocation 554880 253260
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.u_multiplier.product_clock] setLocation 565920 245700
[[ord::get_db_block] findInst clkbuf_5_1_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setLocation 623520 260820
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_10_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_10_0_u_pipeline.u_multiplier.product_clock] setLocation 662400 309960
[[ord::get_db_block] findInst clkbuf_5_10_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setLocation 692640 272160
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setLocation 677280 298620
[[ord::get_db_block] findInst clkbuf_5_8_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_31_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_31_0_u_pipeline.u_multiplier.product_clock] setLocation 1004160 381780
[[ord::get_db_block] findInst clkbuf_5_31_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_23_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_23_0_u_pipeline.u_multiplier.product_clock] setLocation 1252800 219240
[[ord::get_db_block] findInst clkbuf_5_23_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_28_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_28_0_u_pipeline.u_multiplier.product_clock] setLocation 1011840 381780
[[ord::get_db_block] findInst clkbuf_5_28_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_24_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_24_0_u_pipeline.u_multiplier.product_clock] setLocation 924480 370440
[[ord::get_db_block] findInst clkbuf_5_24_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setLocation 924480 374220
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.writeback_clock] setLocation 743040 389340
[[ord::get_db_block] findInst clkbuf_3_7_0_u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_6_0_u_pipeline.writeback_clock] setLocation 753600 321300
[[ord::get_db_block] findInst clkbuf_3_6_0_u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K32_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K32_c] setLocation 749760 812700
[[ord::get_db_block] findInst nss_s1_K32_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K32_d1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K32_d1] setLocation 752160 808920
[[ord::get_db_block] findInst nss_s1_K32_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K34_c] setLocation 746400 816480
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K34_d1] setLocation 744960 820260
[[ord::get_db_block] findInst nss_s1_K34_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K46_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K46_c] setLocation 911040 691740
[[ord::get_db_block] findInst nss_s1_K46_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K94_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K94_c] setLocation 877440 313740
[[ord::get_db_block] findInst nss_s1_K94_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K94_d1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K94_d1] setLocation 882720 309960
[[ord::get_db_block] findInst nss_s1_K94_d1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 1
# undo O1636 at K82
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_0_u_pipeline.u_multiplier.product_clock]
# undo O424 at G40
[[ord::get_db_block] findInst nss_s1_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G9_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G9_1] setLocation 520297 723760
[[ord::get_db_block] findInst nss_s1_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setLocation 527040 650160
[[ord::get_db_block] findInst clkbuf_leaf_7_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_7_clock]
# undo O415 at G39
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_7_clock]
# undo O375 at G35
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_7_clock]
# undo O1797 at K94
odb::dbNet_create [ord::get_db_block] clknet_5_25_0_u_pipeline.u_multiplier.product_clock
[[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock
[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] setLocation 929280 328860
[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload11
[[ord::get_db_block] findInst clkload11] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload11] setOrient MX
[[ord::get_db_block] findInst clkload11] setLocation 932160 332640
[[ord::get_db_block] findInst clkload11] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G16_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G16_1] setLocation 893737 319520
[[ord::get_db_block] findInst nss_s1_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K46_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K46_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K46_c] setLocation 924480 695520
[[ord::get_db_block] findInst nss_s1_K46_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K34_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K34_c] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K32_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K32_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K32_c] setLocation 741600 812700
[[ord::get_db_block] findInst nss_s1_K32_c] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K94_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K94_d1]
[[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_4_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst clkbuf_5_25_0_u_pipeline.u_multiplier.product_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst clkload11] findITerm A] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_25_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_12_clock]
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_6_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K94_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K94_d1_n]
# undo O181 at G16
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G16_1]
[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_11_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G16_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O375 at G35
# move u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK to clknet_leaf_3_clock
if {[[ord::get_db_block] findNet clknet_leaf_3_clock] eq "NULL"} { error {net clknet_leaf_3_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
# replace O415 at G39
# move u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK to clknet_leaf_3_clock
if {[[ord::get_db_block] findNet clknet_leaf_3_clock] eq "NULL"} { error {net clknet_leaf_3_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
# replace O424 at G40
# move u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK to clknet_leaf_3_clock
if {[[ord::get_db_block] findNet clknet_leaf_3_clock] eq "NULL"} { error {net clknet_leaf_3_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
# replace O1636 at K82
# move u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK to clknet_5_12_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_12_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_12_0_u_pipeline.u_multiplier.product_clock]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 2
# undo O509 at K2
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3_0_clock_regs]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O509 at K2
# move u_dcache.state\[5\]$_DFF_PN0_/CLK to clknet_3_2_0_clock_regs
if {[[ord::get_db_block] findNet clknet_3_2_0_clock_regs] eq "NULL"} { error {net clknet_3_2_0_clock_regs is missing} }
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_dcache.state\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_2_0_clock_regs]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 2
# add sg13g2_dlygate4sd3_1 ahead of nss_s1_K46_c/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_K46_c/CLK]] -buffer_name nss_s2_G4_1 -net_name nss_s2_G4_1_n
[[[[ord::get_db_block] findInst nss_s1_K46_c] findITerm CLK] getNet] rename nss_s2_G4_1_n
[[[[ord::get_db_block] findNet nss_s2_G4_1_n] getFirstOutput] getInst] rename nss_s2_G4_1
# add sg13g2_dlygate4sd2_1 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_s2_G12_1 -net_name nss_s2_G12_1_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_s2_G12_1_n
[[[[ord::get_db_block] findNet nss_s2_G12_1_n] getFirstOutput] getInst] rename nss_s2_G12_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK}]] -buffer_name nss_s2_G20_1 -net_name nss_s2_G20_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[10\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G20_1_n
[[[[ord::get_db_block] findNet nss_s2_G20_1_n] getFirstOutput] getInst] rename nss_s2_G20_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK}]] -buffer_name nss_s2_G21_1 -net_name nss_s2_G21_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G21_1_n
[[[[ord::get_db_block] findNet nss_s2_G21_1_n] getFirstOutput] getInst] rename nss_s2_G21_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK}]] -buffer_name nss_s2_G22_1 -net_name nss_s2_G22_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[12\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G22_1_n
[[[[ord::get_db_block] findNet nss_s2_G22_1_n] getFirstOutput] getInst] rename nss_s2_G22_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK}]] -buffer_name nss_s2_G23_1 -net_name nss_s2_G23_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[13\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G23_1_n
[[[[ord::get_db_block] findNet nss_s2_G23_1_n] getFirstOutput] getInst] rename nss_s2_G23_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK}]] -buffer_name nss_s2_G24_1 -net_name nss_s2_G24_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G24_1_n
[[[[ord::get_db_block] findNet nss_s2_G24_1_n] getFirstOutput] getInst] rename nss_s2_G24_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK}]] -buffer_name nss_s2_G25_1 -net_name nss_s2_G25_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[15\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G25_1_n
[[[[ord::get_db_block] findNet nss_s2_G25_1_n] getFirstOutput] getInst] rename nss_s2_G25_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK}]] -buffer_name nss_s2_G27_1 -net_name nss_s2_G27_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G27_1_n
[[[[ord::get_db_block] findNet nss_s2_G27_1_n] getFirstOutput] getInst] rename nss_s2_G27_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[19\].u_gate_write/CLK}]] -buffer_name nss_s2_G29_1 -net_name nss_s2_G29_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[19\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G29_1_n
[[[[ord::get_db_block] findNet nss_s2_G29_1_n] getFirstOutput] getInst] rename nss_s2_G29_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK}]] -buffer_name nss_s2_G30_1 -net_name nss_s2_G30_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[1\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G30_1_n
[[[[ord::get_db_block] findNet nss_s2_G30_1_n] getFirstOutput] getInst] rename nss_s2_G30_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[20\].u_gate_write/CLK}]] -buffer_name nss_s2_G31_1 -net_name nss_s2_G31_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[20\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G31_1_n
[[[[ord::get_db_block] findNet nss_s2_G31_1_n] getFirstOutput] getInst] rename nss_s2_G31_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[21\].u_gate_write/CLK}]] -buffer_name nss_s2_G32_1 -net_name nss_s2_G32_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[21\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G32_1_n
[[[[ord::get_db_block] findNet nss_s2_G32_1_n] getFirstOutput] getInst] rename nss_s2_G32_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK}]] -buffer_name nss_s2_G33_1 -net_name nss_s2_G33_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[22\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G33_1_n
[[[[ord::get_db_block] findNet nss_s2_G33_1_n] getFirstOutput] getInst] rename nss_s2_G33_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK}]] -buffer_name nss_s2_G41_1 -net_name nss_s2_G41_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[2\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G41_1_n
[[[[ord::get_db_block] findNet nss_s2_G41_1_n] getFirstOutput] getInst] rename nss_s2_G41_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK}]] -buffer_name nss_s2_G42_1 -net_name nss_s2_G42_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G42_1_n
[[[[ord::get_db_block] findNet nss_s2_G42_1_n] getFirstOutput] getInst] rename nss_s2_G42_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[31\].u_gate_write/CLK}]] -buffer_name nss_s2_G43_1 -net_name nss_s2_G43_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G43_1_n
[[[[ord::get_db_block] findNet nss_s2_G43_1_n] getFirstOutput] getInst] rename nss_s2_G43_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[3\].u_gate_write/CLK}]] -buffer_name nss_s2_G44_1 -net_name nss_s2_G44_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[3\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G44_1_n
[[[[ord::get_db_block] findNet nss_s2_G44_1_n] getFirstOutput] getInst] rename nss_s2_G44_1
# add sg13g2_dlygate4sd2_1 ahead of u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK}]] -buffer_name nss_s2_G45_1 -net_name nss_s2_G45_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[4\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G45_1_n
[[[[ord::get_db_block] findNet nss_s2_G45_1_n] getFirstOutput] getInst] rename nss_s2_G45_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK}]] -buffer_name nss_s2_G46_1 -net_name nss_s2_G46_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[5\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G46_1_n
[[[[ord::get_db_block] findNet nss_s2_G46_1_n] getFirstOutput] getInst] rename nss_s2_G46_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK}]] -buffer_name nss_s2_G47_1 -net_name nss_s2_G47_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[6\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G47_1_n
[[[[ord::get_db_block] findNet nss_s2_G47_1_n] getFirstOutput] getInst] rename nss_s2_G47_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[7\].u_gate_write/CLK}]] -buffer_name nss_s2_G48_1 -net_name nss_s2_G48_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[7\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G48_1_n
[[[[ord::get_db_block] findNet nss_s2_G48_1_n] getFirstOutput] getInst] rename nss_s2_G48_1
# add sg13g2_dlygate4sd1_1 ahead of u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK}]] -buffer_name nss_s2_G49_1 -net_name nss_s2_G49_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[8\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G49_1_n
[[[[ord::get_db_block] findNet nss_s2_G49_1_n] getFirstOutput] getInst] rename nss_s2_G49_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[9\].u_gate_write/CLK}]] -buffer_name nss_s2_G50_1 -net_name nss_s2_G50_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[9\].u_gate_write}] findITerm CLK] getNet] rename nss_s2_G50_1_n
[[[[ord::get_db_block] findNet nss_s2_G50_1_n] getFirstOutput] getInst] rename nss_s2_G50_1
# add sg13g2_dlygate4sd3_1 ahead of u_dcache.state\[2\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin {u_dcache.state\[2\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K3_1 -net_name nss_s2_K3_1_n
[[[[ord::get_db_block] findInst {u_dcache.state\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K3_1_n
[[[[ord::get_db_block] findNet nss_s2_K3_1_n] getFirstOutput] getInst] rename nss_s2_K3_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_bus.refill_locked$_DFFE_PN0P_/CLK u_dcache.counter\[2\]$_DFFE_PN0P_/CLK u_dcache.lookup_valid$_DFF_PN0_/CLK u_dcache.state\[3\]$_DFF_PN0_/CLK u_dcache.state\[4\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_bus.refill_locked$_DFFE_PN0P_/CLK}] [sta::find_pin {u_dcache.counter\[2\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_dcache.lookup_valid$_DFF_PN0_/CLK}] [sta::find_pin {u_dcache.state\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_dcache.state\[4\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K16_2 -net_name nss_s2_K16_2_n
[[[[ord::get_db_block] findInst {u_bus.refill_locked$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s2_K16_2_n
[[[[ord::get_db_block] findNet nss_s2_K16_2_n] getFirstOutput] getInst] rename nss_s2_K16_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K16_2/A]] -buffer_name nss_s2_K16_1 -net_name nss_s2_K16_1_n
[[[[ord::get_db_block] findInst nss_s2_K16_2] findITerm A] getNet] rename nss_s2_K16_1_n
[[[[ord::get_db_block] findNet nss_s2_K16_1_n] getFirstOutput] getInst] rename nss_s2_K16_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K56_2 -net_name nss_s2_K56_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K56_2_n
[[[[ord::get_db_block] findNet nss_s2_K56_2_n] getFirstOutput] getInst] rename nss_s2_K56_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K56_2/A]] -buffer_name nss_s2_K56_1 -net_name nss_s2_K56_1_n
[[[[ord::get_db_block] findInst nss_s2_K56_2] findITerm A] getNet] rename nss_s2_K56_1_n
[[[[ord::get_db_block] findNet nss_s2_K56_1_n] getFirstOutput] getInst] rename nss_s2_K56_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K57_2 -net_name nss_s2_K57_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K57_2_n
[[[[ord::get_db_block] findNet nss_s2_K57_2_n] getFirstOutput] getInst] rename nss_s2_K57_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K57_2/A]] -buffer_name nss_s2_K57_1 -net_name nss_s2_K57_1_n
[[[[ord::get_db_block] findInst nss_s2_K57_2] findITerm A] getNet] rename nss_s2_K57_1_n
[[[[ord::get_db_block] findNet nss_s2_K57_1_n] getFirstOutput] getInst] rename nss_s2_K57_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K58_2 -net_name nss_s2_K58_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[12\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K58_2_n
[[[[ord::get_db_block] findNet nss_s2_K58_2_n] getFirstOutput] getInst] rename nss_s2_K58_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K58_2/A]] -buffer_name nss_s2_K58_1 -net_name nss_s2_K58_1_n
[[[[ord::get_db_block] findInst nss_s2_K58_2] findITerm A] getNet] rename nss_s2_K58_1_n
[[[[ord::get_db_block] findNet nss_s2_K58_1_n] getFirstOutput] getInst] rename nss_s2_K58_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K59_1 -net_name nss_s2_K59_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K59_1_n
[[[[ord::get_db_block] findNet nss_s2_K59_1_n] getFirstOutput] getInst] rename nss_s2_K59_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K60_2 -net_name nss_s2_K60_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K60_2_n
[[[[ord::get_db_block] findNet nss_s2_K60_2_n] getFirstOutput] getInst] rename nss_s2_K60_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K60_2/A]] -buffer_name nss_s2_K60_1 -net_name nss_s2_K60_1_n
[[[[ord::get_db_block] findInst nss_s2_K60_2] findITerm A] getNet] rename nss_s2_K60_1_n
[[[[ord::get_db_block] findNet nss_s2_K60_1_n] getFirstOutput] getInst] rename nss_s2_K60_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K62_2 -net_name nss_s2_K62_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K62_2_n
[[[[ord::get_db_block] findNet nss_s2_K62_2_n] getFirstOutput] getInst] rename nss_s2_K62_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K62_2/A]] -buffer_name nss_s2_K62_1 -net_name nss_s2_K62_1_n
[[[[ord::get_db_block] findInst nss_s2_K62_2] findITerm A] getNet] rename nss_s2_K62_1_n
[[[[ord::get_db_block] findNet nss_s2_K62_1_n] getFirstOutput] getInst] rename nss_s2_K62_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K64_1 -net_name nss_s2_K64_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[25\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K64_1_n
[[[[ord::get_db_block] findNet nss_s2_K64_1_n] getFirstOutput] getInst] rename nss_s2_K64_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K65_1 -net_name nss_s2_K65_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K65_1_n
[[[[ord::get_db_block] findNet nss_s2_K65_1_n] getFirstOutput] getInst] rename nss_s2_K65_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K66_2 -net_name nss_s2_K66_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K66_2_n
[[[[ord::get_db_block] findNet nss_s2_K66_2_n] getFirstOutput] getInst] rename nss_s2_K66_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K66_2/A]] -buffer_name nss_s2_K66_1 -net_name nss_s2_K66_1_n
[[[[ord::get_db_block] findInst nss_s2_K66_2] findITerm A] getNet] rename nss_s2_K66_1_n
[[[[ord::get_db_block] findNet nss_s2_K66_1_n] getFirstOutput] getInst] rename nss_s2_K66_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K68_1 -net_name nss_s2_K68_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K68_1_n
[[[[ord::get_db_block] findNet nss_s2_K68_1_n] getFirstOutput] getInst] rename nss_s2_K68_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K69_2 -net_name nss_s2_K69_2_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K69_2_n
[[[[ord::get_db_block] findNet nss_s2_K69_2_n] getFirstOutput] getInst] rename nss_s2_K69_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K69_2/A]] -buffer_name nss_s2_K69_1 -net_name nss_s2_K69_1_n
[[[[ord::get_db_block] findInst nss_s2_K69_2] findITerm A] getNet] rename nss_s2_K69_1_n
[[[[ord::get_db_block] findNet nss_s2_K69_1_n] getFirstOutput] getInst] rename nss_s2_K69_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s2_K73_1 -net_name nss_s2_K73_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s2_K73_1_n
[[[[ord::get_db_block] findNet nss_s2_K73_1_n] getFirstOutput] getInst] rename nss_s2_K73_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[22\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_s2_K74_1 -net_name nss_s2_K74_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_s2_K74_1_n
[[[[ord::get_db_block] findNet nss_s2_K74_1_n] getFirstOutput] getInst] rename nss_s2_K74_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[162\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[163\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[164\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K82_2 -net_name nss_s2_K82_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[109\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K82_2_n
[[[[ord::get_db_block] findNet nss_s2_K82_2_n] getFirstOutput] getInst] rename nss_s2_K82_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K82_2/A]] -buffer_name nss_s2_K82_1 -net_name nss_s2_K82_1_n
[[[[ord::get_db_block] findInst nss_s2_K82_2] findITerm A] getNet] rename nss_s2_K82_1_n
[[[[ord::get_db_block] findNet nss_s2_K82_1_n] getFirstOutput] getInst] rename nss_s2_K82_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[160\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[161\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[165\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K83_2 -net_name nss_s2_K83_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[110\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K83_2_n
[[[[ord::get_db_block] findNet nss_s2_K83_2_n] getFirstOutput] getInst] rename nss_s2_K83_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K83_2/A]] -buffer_name nss_s2_K83_1 -net_name nss_s2_K83_1_n
[[[[ord::get_db_block] findInst nss_s2_K83_2] findITerm A] getNet] rename nss_s2_K83_1_n
[[[[ord::get_db_block] findNet nss_s2_K83_1_n] getFirstOutput] getInst] rename nss_s2_K83_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[114\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[118\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[112\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[113\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[114\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[118\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K84_2 -net_name nss_s2_K84_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[111\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K84_2_n
[[[[ord::get_db_block] findNet nss_s2_K84_2_n] getFirstOutput] getInst] rename nss_s2_K84_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K84_2/A]] -buffer_name nss_s2_K84_1 -net_name nss_s2_K84_1_n
[[[[ord::get_db_block] findInst nss_s2_K84_2] findITerm A] getNet] rename nss_s2_K84_1_n
[[[[ord::get_db_block] findNet nss_s2_K84_1_n] getFirstOutput] getInst] rename nss_s2_K84_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[115\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[115\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K85_2 -net_name nss_s2_K85_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[115\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K85_2_n
[[[[ord::get_db_block] findNet nss_s2_K85_2_n] getFirstOutput] getInst] rename nss_s2_K85_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K85_2/A]] -buffer_name nss_s2_K85_1 -net_name nss_s2_K85_1_n
[[[[ord::get_db_block] findInst nss_s2_K85_2] findITerm A] getNet] rename nss_s2_K85_1_n
[[[[ord::get_db_block] findNet nss_s2_K85_1_n] getFirstOutput] getInst] rename nss_s2_K85_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K86_2 -net_name nss_s2_K86_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K86_2_n
[[[[ord::get_db_block] findNet nss_s2_K86_2_n] getFirstOutput] getInst] rename nss_s2_K86_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K86_2/A]] -buffer_name nss_s2_K86_1 -net_name nss_s2_K86_1_n
[[[[ord::get_db_block] findInst nss_s2_K86_2] findITerm A] getNet] rename nss_s2_K86_1_n
[[[[ord::get_db_block] findNet nss_s2_K86_1_n] getFirstOutput] getInst] rename nss_s2_K86_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[71\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K87_2 -net_name nss_s2_K87_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[120\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K87_2_n
[[[[ord::get_db_block] findNet nss_s2_K87_2_n] getFirstOutput] getInst] rename nss_s2_K87_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K87_2/A]] -buffer_name nss_s2_K87_1 -net_name nss_s2_K87_1_n
[[[[ord::get_db_block] findInst nss_s2_K87_2] findITerm A] getNet] rename nss_s2_K87_1_n
[[[[ord::get_db_block] findNet nss_s2_K87_1_n] getFirstOutput] getInst] rename nss_s2_K87_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[158\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[159\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K93_2 -net_name nss_s2_K93_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K93_2_n
[[[[ord::get_db_block] findNet nss_s2_K93_2_n] getFirstOutput] getInst] rename nss_s2_K93_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K93_2/A]] -buffer_name nss_s2_K93_1 -net_name nss_s2_K93_1_n
[[[[ord::get_db_block] findInst nss_s2_K93_2] findITerm A] getNet] rename nss_s2_K93_1_n
[[[[ord::get_db_block] findNet nss_s2_K93_1_n] getFirstOutput] getInst] rename nss_s2_K93_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K94_2 -net_name nss_s2_K94_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K94_2_n
[[[[ord::get_db_block] findNet nss_s2_K94_2_n] getFirstOutput] getInst] rename nss_s2_K94_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K94_2/A]] -buffer_name nss_s2_K94_1 -net_name nss_s2_K94_1_n
[[[[ord::get_db_block] findInst nss_s2_K94_2] findITerm A] getNet] rename nss_s2_K94_1_n
[[[[ord::get_db_block] findNet nss_s2_K94_1_n] getFirstOutput] getInst] rename nss_s2_K94_1
# add sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K96_1 -net_name nss_s2_K96_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K96_1_n
[[[[ord::get_db_block] findNet nss_s2_K96_1_n] getFirstOutput] getInst] rename nss_s2_K96_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[20\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[33\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[34\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[35\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[33\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[34\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[35\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K98_2 -net_name nss_s2_K98_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K98_2_n
[[[[ord::get_db_block] findNet nss_s2_K98_2_n] getFirstOutput] getInst] rename nss_s2_K98_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K98_2/A]] -buffer_name nss_s2_K98_1 -net_name nss_s2_K98_1_n
[[[[ord::get_db_block] findInst nss_s2_K98_2] findITerm A] getNet] rename nss_s2_K98_1_n
[[[[ord::get_db_block] findNet nss_s2_K98_1_n] getFirstOutput] getInst] rename nss_s2_K98_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[38\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[36\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[38\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K100_2 -net_name nss_s2_K100_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[24\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K100_2_n
[[[[ord::get_db_block] findNet nss_s2_K100_2_n] getFirstOutput] getInst] rename nss_s2_K100_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K100_2/A]] -buffer_name nss_s2_K100_1 -net_name nss_s2_K100_1_n
[[[[ord::get_db_block] findInst nss_s2_K100_2] findITerm A] getNet] rename nss_s2_K100_1_n
[[[[ord::get_db_block] findNet nss_s2_K100_1_n] getFirstOutput] getInst] rename nss_s2_K100_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[75\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[76\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K101_2 -net_name nss_s2_K101_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[25\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K101_2_n
[[[[ord::get_db_block] findNet nss_s2_K101_2_n] getFirstOutput] getInst] rename nss_s2_K101_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K101_2/A]] -buffer_name nss_s2_K101_1 -net_name nss_s2_K101_1_n
[[[[ord::get_db_block] findInst nss_s2_K101_2] findITerm A] getNet] rename nss_s2_K101_1_n
[[[[ord::get_db_block] findNet nss_s2_K101_1_n] getFirstOutput] getInst] rename nss_s2_K101_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[79\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[80\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[81\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K102_2 -net_name nss_s2_K102_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[28\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K102_2_n
[[[[ord::get_db_block] findNet nss_s2_K102_2_n] getFirstOutput] getInst] rename nss_s2_K102_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K102_2/A]] -buffer_name nss_s2_K102_1 -net_name nss_s2_K102_1_n
[[[[ord::get_db_block] findInst nss_s2_K102_2] findITerm A] getNet] rename nss_s2_K102_1_n
[[[[ord::get_db_block] findNet nss_s2_K102_1_n] getFirstOutput] getInst] rename nss_s2_K102_1
# add sg13g2_dlygate4sd3_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[77\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[78\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K103_2 -net_name nss_s2_K103_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K103_2_n
[[[[ord::get_db_block] findNet nss_s2_K103_2_n] getFirstOutput] getInst] rename nss_s2_K103_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_K103_2/A]] -buffer_name nss_s2_K103_1 -net_name nss_s2_K103_1_n
[[[[ord::get_db_block] findInst nss_s2_K103_2] findITerm A] getNet] rename nss_s2_K103_1_n
[[[[ord::get_db_block] findNet nss_s2_K103_1_n] getFirstOutput] getInst] rename nss_s2_K103_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[65\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[66\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[67\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[68\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K106_2 -net_name nss_s2_K106_2_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[64\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K106_2_n
[[[[ord::get_db_block] findNet nss_s2_K106_2_n] getFirstOutput] getInst] rename nss_s2_K106_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K106_2/A]] -buffer_name nss_s2_K106_1 -net_name nss_s2_K106_1_n
[[[[ord::get_db_block] findInst nss_s2_K106_2] findITerm A] getNet] rename nss_s2_K106_1_n
[[[[ord::get_db_block] findNet nss_s2_K106_1_n] getFirstOutput] getInst] rename nss_s2_K106_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K107_1 -net_name nss_s2_K107_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K107_1_n
[[[[ord::get_db_block] findNet nss_s2_K107_1_n] getFirstOutput] getInst] rename nss_s2_K107_1
# add sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K108_2 -net_name nss_s2_K108_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K108_2_n
[[[[ord::get_db_block] findNet nss_s2_K108_2_n] getFirstOutput] getInst] rename nss_s2_K108_2
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin nss_s2_K108_2/A]] -buffer_name nss_s2_K108_1 -net_name nss_s2_K108_1_n
[[[[ord::get_db_block] findInst nss_s2_K108_2] findITerm A] getNet] rename nss_s2_K108_1_n
[[[[ord::get_db_block] findNet nss_s2_K108_1_n] getFirstOutput] getInst] rename nss_s2_K108_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K109_1 -net_name nss_s2_K109_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K109_1_n
[[[[ord::get_db_block] findNet nss_s2_K109_1_n] getFirstOutput] getInst] rename nss_s2_K109_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K110_1 -net_name nss_s2_K110_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K110_1_n
[[[[ord::get_db_block] findNet nss_s2_K110_1_n] getFirstOutput] getInst] rename nss_s2_K110_1
# add sg13g2_dlygate4sd2_1 and sg13g2_buf_2 ahead of u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_s2_K113_2 -net_name nss_s2_K113_2_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[21\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s2_K113_2_n
[[[[ord::get_db_block] findNet nss_s2_K113_2_n] getFirstOutput] getInst] rename nss_s2_K113_2
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin nss_s2_K113_2/A]] -buffer_name nss_s2_K113_1 -net_name nss_s2_K113_1_n
[[[[ord::get_db_block] findInst nss_s2_K113_2] findITerm A] getNet] rename nss_s2_K113_1_n
[[[[ord::get_db_block] findNet nss_s2_K113_1_n] getFirstOutput] getInst] rename nss_s2_K113_1
# resize clkbuf_3_6_0_clock_regs to sg13g2_buf_16
replace_cell clkbuf_3_6_0_clock_regs sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K53_2 to sg13g2_buf_1
replace_cell nss_s1_K53_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K62_2 to sg13g2_buf_1
replace_cell nss_s1_K62_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K67_2 to sg13g2_buf_4
replace_cell nss_s1_K67_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K68_2 to sg13g2_buf_1
replace_cell nss_s1_K68_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_4_8_0_u_pipeline.memory_clock to sg13g2_buf_4
replace_cell clkbuf_4_8_0_u_pipeline.memory_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_14_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_14_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K101_2 to sg13g2_buf_4
replace_cell nss_s1_K101_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K102_1 to sg13g2_buf_1
replace_cell nss_s1_K102_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_5_6__f_u_pipeline.execute_clock
if {[[ord::get_db_block] findInst clkbuf_5_6__f_u_pipeline.execute_clock] eq "NULL"} { error {buffer clkbuf_5_6__f_u_pipeline.execute_clock is missing} }
set removal [list [sta::find_instance clkbuf_5_6__f_u_pipeline.execute_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_5_6__f_u_pipeline.execute_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_dcache.u_gate_miss/CLK to clknet_3_1_0_clock_regs
if {[[ord::get_db_block] findNet clknet_3_1_0_clock_regs] eq "NULL"} { error {net clknet_3_1_0_clock_regs is missing} }
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_dcache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_clock_regs]
# move u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK to clknet_leaf_2_clock
if {[[ord::get_db_block] findNet clknet_leaf_2_clock] eq "NULL"} { error {net clknet_leaf_2_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_2_clock]
# move u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK to clknet_leaf_8_clock
if {[[ord::get_db_block] findNet clknet_leaf_8_clock] eq "NULL"} { error {net clknet_leaf_8_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
# move u_pipeline.u_regfile.g_register\[29\].u_gate_write/CLK to clknet_leaf_8_clock
if {[[ord::get_db_block] findNet clknet_leaf_8_clock] eq "NULL"} { error {net clknet_leaf_8_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[29\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[29\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
# move u_icache.counter\[0\]$_DFFE_PN0P_/CLK to nss_s1_G9_1_n
if {[[ord::get_db_block] findNet nss_s1_G9_1_n] eq "NULL"} { error {net nss_s1_G9_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.counter\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_G9_1_n]
# move u_icache.counter\[4\]$_DFFE_PN0P_/CLK to nss_s1_G9_1_n
if {[[ord::get_db_block] findNet nss_s1_G9_1_n] eq "NULL"} { error {net nss_s1_G9_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.counter\[4\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[4\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_G9_1_n]
# move u_icache.state\[3\]$_DFF_PN0_/CLK to nss_s1_G9_1_n
if {[[ord::get_db_block] findNet nss_s1_G9_1_n] eq "NULL"} { error {net nss_s1_G9_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.state\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.state\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_G9_1_n]
# move u_pipeline.execute_operand_a\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK to nss_s1_K55_2_n
if {[[ord::get_db_block] findNet nss_s1_K55_2_n] eq "NULL"} { error {net nss_s1_K55_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K55_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K55_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K55_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K55_2_n]
# delete nss_s1_K47_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K47_2] eq "NULL"} { error {cell nss_s1_K47_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K47_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K47_2_n]
# delete nss_s1_K47_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K47_1] eq "NULL"} { error {cell nss_s1_K47_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K47_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K47_1_n]
# delete clkbuf_4_12__f_u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_12__f_u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_12__f_u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_12__f_u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_12__leaf_u_pipeline.operand_clock]
# move u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK to nss_s1_K56_2_n
if {[[ord::get_db_block] findNet nss_s1_K56_2_n] eq "NULL"} { error {net nss_s1_K56_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K56_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K56_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K56_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K56_2_n]
# delete nss_s1_K59_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K59_2] eq "NULL"} { error {cell nss_s1_K59_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K59_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K59_2_n]
# delete nss_s1_K59_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K59_1] eq "NULL"} { error {cell nss_s1_K59_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K59_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K59_1_n]
# delete clkbuf_4_9__f_u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_9__f_u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_9__leaf_u_pipeline.operand_clock]
# move u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK to nss_s1_K64_2_n
if {[[ord::get_db_block] findNet nss_s1_K64_2_n] eq "NULL"} { error {net nss_s1_K64_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K64_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K64_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[14\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K64_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K64_2_n]
# delete nss_s1_K63_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K63_2] eq "NULL"} { error {cell nss_s1_K63_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K63_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K63_2_n]
# delete nss_s1_K63_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K63_1] eq "NULL"} { error {cell nss_s1_K63_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K63_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K63_1_n]
# delete clkbuf_3_4_0_u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4_0_u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4_0_u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4_0_u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4_0_u_pipeline.fetch_clock]
# move u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK to nss_s1_K68_2_n
if {[[ord::get_db_block] findNet nss_s1_K68_2_n] eq "NULL"} { error {net nss_s1_K68_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K68_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K68_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K68_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K68_2_n]
# delete nss_s1_K69_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K69_2] eq "NULL"} { error {cell nss_s1_K69_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K69_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K69_2_n]
# delete nss_s1_K69_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K69_1] eq "NULL"} { error {cell nss_s1_K69_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K69_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K69_1_n]
# delete clkbuf_3_2_0_u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_2_0_u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.fetch_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_/CLK to clknet_5_3_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_3_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_3_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[147\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[148\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[149\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK to clknet_5_1_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_1_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_1_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_1_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK to clknet_5_5_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_5_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[21\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[22\]$_DFF_PN0_/CLK to clknet_5_26_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_26_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_26_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_26_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[22\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[22\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_26_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_/CLK to clknet_5_15_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_15_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s2_G4_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G4_1] setLocation 919200 687960
[[ord::get_db_block] findInst nss_s2_G4_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G12_1] setLocation 516960 729540
[[ord::get_db_block] findInst nss_s2_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G20_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G20_1] setLocation 562560 653940
[[ord::get_db_block] findInst nss_s2_G20_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G21_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G21_1] setLocation 517920 687960
[[ord::get_db_block] findInst nss_s2_G21_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G22_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G22_1] setLocation 487200 574560
[[ord::get_db_block] findInst nss_s2_G22_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G23_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G23_1] setLocation 511680 570780
[[ord::get_db_block] findInst nss_s2_G23_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G24_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G24_1] setLocation 510720 567000
[[ord::get_db_block] findInst nss_s2_G24_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G25_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G25_1] setLocation 518400 574560
[[ord::get_db_block] findInst nss_s2_G25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G27_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G27_1] setLocation 515520 570780
[[ord::get_db_block] findInst nss_s2_G27_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G29_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G29_1] setLocation 519360 570780
[[ord::get_db_block] findInst nss_s2_G29_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G30_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G30_1] setLocation 536640 563220
[[ord::get_db_block] findInst nss_s2_G30_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G31_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G31_1] setLocation 528480 567000
[[ord::get_db_block] findInst nss_s2_G31_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G32_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G32_1] setLocation 521280 638820
[[ord::get_db_block] findInst nss_s2_G32_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G33_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G33_1] setLocation 518880 638820
[[ord::get_db_block] findInst nss_s2_G33_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G41_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G41_1] setLocation 530880 567000
[[ord::get_db_block] findInst nss_s2_G41_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G42_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G42_1] setLocation 525120 691740
[[ord::get_db_block] findInst nss_s2_G42_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G43_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G43_1] setLocation 549120 669060
[[ord::get_db_block] findInst nss_s2_G43_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G44_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G44_1] setLocation 548640 563220
[[ord::get_db_block] findInst nss_s2_G44_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G45_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G45_1] setLocation 562080 574560
[[ord::get_db_block] findInst nss_s2_G45_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G46_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G46_1] setLocation 552000 567000
[[ord::get_db_block] findInst nss_s2_G46_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G47_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G47_1] setLocation 555840 567000
[[ord::get_db_block] findInst nss_s2_G47_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G48_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G48_1] setLocation 547200 559440
[[ord::get_db_block] findInst nss_s2_G48_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G49_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G49_1] setLocation 525600 684180
[[ord::get_db_block] findInst nss_s2_G49_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G50_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G50_1] setLocation 490080 665280
[[ord::get_db_block] findInst nss_s2_G50_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K3_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K3_1] setLocation 443520 453600
[[ord::get_db_block] findInst nss_s2_K3_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K16_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K16_2] setLocation 452160 449820
[[ord::get_db_block] findInst nss_s2_K16_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K16_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K16_1] setLocation 447840 453600
[[ord::get_db_block] findInst nss_s2_K16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K56_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K56_2] setLocation 641280 476280
[[ord::get_db_block] findInst nss_s2_K56_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K56_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K56_1] setLocation 644640 491400
[[ord::get_db_block] findInst nss_s2_K56_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K57_2] setLocation 638400 468720
[[ord::get_db_block] findInst nss_s2_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K57_1] setLocation 648480 464940
[[ord::get_db_block] findInst nss_s2_K57_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K58_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K58_2] setLocation 618720 464940
[[ord::get_db_block] findInst nss_s2_K58_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K58_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K58_1] setLocation 620640 476280
[[ord::get_db_block] findInst nss_s2_K58_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K59_1] setLocation 673920 495180
[[ord::get_db_block] findInst nss_s2_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K60_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K60_2] setLocation 703200 514080
[[ord::get_db_block] findInst nss_s2_K60_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K60_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K60_1] setLocation 711840 506520
[[ord::get_db_block] findInst nss_s2_K60_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K62_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K62_2] setLocation 661920 476280
[[ord::get_db_block] findInst nss_s2_K62_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K62_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K62_1] setLocation 657600 472500
[[ord::get_db_block] findInst nss_s2_K62_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K64_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K64_1] setLocation 735840 540540
[[ord::get_db_block] findInst nss_s2_K64_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K65_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K65_1] setLocation 688320 514080
[[ord::get_db_block] findInst nss_s2_K65_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K66_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K66_2] setLocation 712800 521640
[[ord::get_db_block] findInst nss_s2_K66_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K66_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K66_1] setLocation 729120 529200
[[ord::get_db_block] findInst nss_s2_K66_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K68_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K68_1] setLocation 736800 483840
[[ord::get_db_block] findInst nss_s2_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K69_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K69_2] setLocation 736320 498960
[[ord::get_db_block] findInst nss_s2_K69_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K69_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K69_1] setLocation 739200 502740
[[ord::get_db_block] findInst nss_s2_K69_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K73_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K73_1] setLocation 1066560 676620
[[ord::get_db_block] findInst nss_s2_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K74_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K74_1] setLocation 1073760 669060
[[ord::get_db_block] findInst nss_s2_K74_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K82_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K82_2] setLocation 732960 309960
[[ord::get_db_block] findInst nss_s2_K82_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K82_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K82_1] setLocation 735360 313740
[[ord::get_db_block] findInst nss_s2_K82_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K83_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K83_2] setLocation 719520 321300
[[ord::get_db_block] findInst nss_s2_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K83_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K83_1] setLocation 721920 321300
[[ord::get_db_block] findInst nss_s2_K83_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K84_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K84_2] setLocation 808320 287280
[[ord::get_db_block] findInst nss_s2_K84_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K84_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K84_1] setLocation 816960 287280
[[ord::get_db_block] findInst nss_s2_K84_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K85_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K85_2] setLocation 832320 272160
[[ord::get_db_block] findInst nss_s2_K85_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K85_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K85_1] setLocation 834720 272160
[[ord::get_db_block] findInst nss_s2_K85_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K86_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K86_2] setLocation 866880 275940
[[ord::get_db_block] findInst nss_s2_K86_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K86_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K86_1] setLocation 867360 287280
[[ord::get_db_block] findInst nss_s2_K86_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K87_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K87_2] setLocation 883680 272160
[[ord::get_db_block] findInst nss_s2_K87_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K87_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K87_1] setLocation 886080 272160
[[ord::get_db_block] findInst nss_s2_K87_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K93_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K93_2] setLocation 681120 298620
[[ord::get_db_block] findInst nss_s2_K93_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K93_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K93_1] setLocation 684960 302400
[[ord::get_db_block] findInst nss_s2_K93_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K94_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K94_2] setLocation 705120 294840
[[ord::get_db_block] findInst nss_s2_K94_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K94_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K94_1] setLocation 709920 291060
[[ord::get_db_block] findInst nss_s2_K94_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K96_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K96_1] setLocation 686400 291060
[[ord::get_db_block] findInst nss_s2_K96_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K98_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K98_2] setLocation 1252800 321300
[[ord::get_db_block] findInst nss_s2_K98_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K98_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K98_1] setLocation 1252800 328860
[[ord::get_db_block] findInst nss_s2_K98_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K100_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K100_2] setLocation 1271040 332640
[[ord::get_db_block] findInst nss_s2_K100_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K100_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K100_1] setLocation 1265760 336420
[[ord::get_db_block] findInst nss_s2_K100_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K101_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K101_2] setLocation 917760 245700
[[ord::get_db_block] findInst nss_s2_K101_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K101_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K101_1] setLocation 924960 234360
[[ord::get_db_block] findInst nss_s2_K101_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K102_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K102_2] setLocation 885600 219240
[[ord::get_db_block] findInst nss_s2_K102_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K102_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K102_1] setLocation 896640 230580
[[ord::get_db_block] findInst nss_s2_K102_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K103_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K103_2] setLocation 901920 230580
[[ord::get_db_block] findInst nss_s2_K103_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K103_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K103_1] setLocation 904320 207900
[[ord::get_db_block] findInst nss_s2_K103_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K106_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K106_2] setLocation 923040 294840
[[ord::get_db_block] findInst nss_s2_K106_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K106_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K106_1] setLocation 924960 298620
[[ord::get_db_block] findInst nss_s2_K106_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K107_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K107_1] setLocation 669600 245700
[[ord::get_db_block] findInst nss_s2_K107_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K108_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K108_2] setLocation 653760 249480
[[ord::get_db_block] findInst nss_s2_K108_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K108_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K108_1] setLocation 656160 249480
[[ord::get_db_block] findInst nss_s2_K108_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K109_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K109_1] setLocation 723840 234360
[[ord::get_db_block] findInst nss_s2_K109_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K110_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K110_1] setLocation 737760 219240
[[ord::get_db_block] findInst nss_s2_K110_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K113_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K113_2] setLocation 754560 245700
[[ord::get_db_block] findInst nss_s2_K113_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K113_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K113_1] setLocation 750720 245700
[[ord::get_db_block] findInst nss_s2_K113_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setLocation 643200 733320
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K53_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K53_2] setLocation 745440 540540
[[ord::get_db_block] findInst nss_s1_K53_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K62_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K62_2] setLocation 758400 548100
[[ord::get_db_block] findInst nss_s1_K62_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 841440 687960
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K68_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K68_2] setLocation 879360 684180
[[ord::get_db_block] findInst nss_s1_K68_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.memory_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.memory_clock] setLocation 809280 514080
[[ord::get_db_block] findInst clkbuf_4_8_0_u_pipeline.memory_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setLocation 772800 378000
[[ord::get_db_block] findInst clkbuf_5_15_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_14_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_14_0_u_pipeline.u_multiplier.product_clock] setLocation 758400 332640
[[ord::get_db_block] findInst clkbuf_5_14_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setLocation 554880 253260
[[ord::get_db_block] findInst clkbuf_5_4_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setLocation 545760 260820
[[ord::get_db_block] findInst clkbuf_5_3_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setLocation 554400 257040
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setLocation 924480 374220
[[ord::get_db_block] findInst clkbuf_5_27_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K101_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_K101_2] setLocation 698400 238140
[[ord::get_db_block] findInst nss_s1_K101_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K102_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K102_1] setLocation 688800 260820
[[ord::get_db_block] findInst nss_s1_K102_1] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 1
# undo O1607 at K77
odb::dbNet_create [ord::get_db_block] clknet_3_2_0_u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K69_1_n
[[ord::get_db_block] findNet nss_s1_K69_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K69_2_n
[[ord::get_db_block] findNet nss_s1_K69_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_2_0_u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] setLocation 829920 725760
[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K69_1
[[ord::get_db_block] findInst nss_s1_K69_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_K69_1] setLocation 815040 733320
[[ord::get_db_block] findInst nss_s1_K69_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K69_2
[[ord::get_db_block] findInst nss_s1_K69_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K69_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K69_2] setLocation 811680 740880
[[ord::get_db_block] findInst nss_s1_K69_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_1_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_2_0_u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K69_1] findITerm A] connect [[ord::get_db_block] findNet clknet_3_2_0_u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst nss_s1_K69_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K69_1_n]
[[[ord::get_db_block] findInst nss_s1_K69_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K69_1_n]
[[[ord::get_db_block] findInst nss_s1_K69_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K69_2_n]
# undo O1437 at K67
odb::dbNet_create [ord::get_db_block] clknet_4_9__leaf_u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_9__leaf_u_pipeline.operand_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K59_1_n
[[ord::get_db_block] findNet nss_s1_K59_1_n] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] nss_s1_K59_2_n
[[ord::get_db_block] findNet nss_s1_K59_2_n] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_9__f_u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] setLocation 756480 514080
[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] nss_s1_K59_1
[[ord::get_db_block] findInst nss_s1_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K59_1] setLocation 756960 525420
[[ord::get_db_block] findInst nss_s1_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K64_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K64_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K64_1] setLocation 724237 541064
[[ord::get_db_block] findInst nss_s2_K64_1] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] nss_s1_K59_2
[[ord::get_db_block] findInst nss_s1_K59_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K59_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K59_2] setLocation 746880 514080
[[ord::get_db_block] findInst nss_s1_K59_2] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_4_0_u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_9__f_u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_9__leaf_u_pipeline.operand_clock]
[[[ord::get_db_block] findInst nss_s1_K59_1] findITerm A] connect [[ord::get_db_block] findNet clknet_4_9__leaf_u_pipeline.operand_clock]
[[[ord::get_db_block] findInst nss_s1_K59_1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K59_1_n]
[[[ord::get_db_block] findInst nss_s1_K59_2] findITerm A] connect [[ord::get_db_block] findNet nss_s1_K59_1_n]
[[[ord::get_db_block] findInst nss_s1_K59_2] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K59_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K59_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K59_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K59_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K59_2_n]
# undo O642 at K13
[[ord::get_db_block] findInst nss_s2_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G12_1] setLocation 520297 723760
[[ord::get_db_block] findInst nss_s2_G12_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_icache.state\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.state\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_clock_regs]
# undo O606 at K9
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setLocation 644640 703080
[[ord::get_db_block] findInst clkbuf_3_6_0_clock_regs] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_icache.counter\[4\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[4\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_clock_regs]
# undo O567 at K5
[[[ord::get_db_block] findInst {u_icache.counter\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_clock_regs]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 2
# undo O2021 at K105
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_0_u_pipeline.u_multiplier.product_clock]
# undo O1875 at K95
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_9_0_u_pipeline.u_multiplier.product_clock]
# undo O1827 at K92
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_5_0_u_pipeline.u_multiplier.product_clock]
# undo O419 at G40
[[ord::get_db_block] findInst nss_s2_G49_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G49_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G49_1] setLocation 525577 621920
[[ord::get_db_block] findInst nss_s2_G49_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G25_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G25_1] setLocation 518857 610360
[[ord::get_db_block] findInst nss_s2_G25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G20_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G20_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G20_1] setLocation 533737 621920
[[ord::get_db_block] findInst nss_s2_G20_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[29\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[29\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# undo O402 at G38
[[ord::get_db_block] findInst nss_s2_G43_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G43_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G43_1] setLocation 525097 655720
[[ord::get_db_block] findInst nss_s2_G43_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G42_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G42_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G42_1] setLocation 524617 652160
[[ord::get_db_block] findInst nss_s2_G42_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G32_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G32_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G32_1] setLocation 527497 617920
[[ord::get_db_block] findInst nss_s2_G32_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G27_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G27_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G27_1] setLocation 517417 621920
[[ord::get_db_block] findInst nss_s2_G27_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G24_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G24_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G24_1] setLocation 519337 617920
[[ord::get_db_block] findInst nss_s2_G24_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G23_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G23_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G23_1] setLocation 511177 614360
[[ord::get_db_block] findInst nss_s2_G23_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
# undo O284 at G26
[[ord::get_db_block] findInst nss_s2_G33_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G33_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G33_1] setLocation 529417 606800
[[ord::get_db_block] findInst nss_s2_G33_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G31_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G31_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G31_1] setLocation 527497 614360
[[ord::get_db_block] findInst nss_s2_G31_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G30_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G30_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G30_1] setLocation 539497 587680
[[ord::get_db_block] findInst nss_s2_G30_1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
# undo O509 at G50
[[ord::get_db_block] findInst nss_s2_G29_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G29_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G29_1] setLocation 519337 614360
[[ord::get_db_block] findInst nss_s2_G29_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G22_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G22_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G22_1] setLocation 511177 617920
[[ord::get_db_block] findInst nss_s2_G22_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G50_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[9\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[9\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G50_1_n]
# undo O496 at G49
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G49_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[8\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[8\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G49_1_n]
# undo O446 at G43
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G43_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[31\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G43_1_n]
# undo O437 at G42
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G42_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G42_1_n]
# undo O337 at G32
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G32_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[21\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[21\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G32_1_n]
# undo O306 at G29
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G29_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[19\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[19\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G29_1_n]
# undo O288 at G27
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G27_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G27_1_n]
# undo O274 at G25
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G25_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[15\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[15\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G25_1_n]
# undo O265 at G24
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G24_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G24_1_n]
# undo O251 at G23
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G23_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[13\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[13\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G23_1_n]
# undo O239 at G22
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G22_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[12\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[12\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G22_1_n]
# undo O232 at G21
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G21_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_7_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G21_1_n]
# undo O220 at G20
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G20_1]
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[10\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[10\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_8_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G20_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O220 at G20
# move u_pipeline.u_regfile.g_register\[10\].u_gate_write/CLK to clknet_leaf_4_clock
if {[[ord::get_db_block] findNet clknet_leaf_4_clock] eq "NULL"} { error {net clknet_leaf_4_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[10\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[10\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
# replace O232 at G21
# move u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK to clknet_leaf_4_clock
if {[[ord::get_db_block] findNet clknet_leaf_4_clock] eq "NULL"} { error {net clknet_leaf_4_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
# delete clkbuf_leaf_7_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_leaf_7_clock] eq "NULL"} { error {cell clkbuf_leaf_7_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_leaf_7_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_leaf_7_clock]
# replace O265 at G24
# move u_pipeline.u_regfile.g_register\[14\].u_gate_write/CLK to clknet_leaf_4_clock
if {[[ord::get_db_block] findNet clknet_leaf_4_clock] eq "NULL"} { error {net clknet_leaf_4_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
# replace O437 at G42
# move u_pipeline.u_regfile.g_register\[30\].u_gate_write/CLK to clknet_leaf_4_clock
if {[[ord::get_db_block] findNet clknet_leaf_4_clock] eq "NULL"} { error {net clknet_leaf_4_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_4_clock]
# replace O1827 at K92
# resize clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# legal places
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setLocation 623520 260820
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 3
# undo O439 at G42
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[30\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
# undo O267 at G24
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[14\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_3_clock]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 3
# add sg13g2_dlygate4sd1_1 ahead of u_dcache.u_gate_store/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_dcache.u_gate_store/CLK]] -buffer_name nss_s3_G10_1 -net_name nss_s3_G10_1_n
[[[[ord::get_db_block] findInst u_dcache.u_gate_store] findITerm CLK] getNet] rename nss_s3_G10_1_n
[[[[ord::get_db_block] findNet nss_s3_G10_1_n] getFirstOutput] getInst] rename nss_s3_G10_1
# add sg13g2_buf_2 ahead of u_pipeline.u_gate_memory/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_pipeline.u_gate_memory/CLK]] -buffer_name nss_s3_G16_1 -net_name nss_s3_G16_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] getNet] rename nss_s3_G16_1_n
[[[[ord::get_db_block] findNet nss_s3_G16_1_n] getFirstOutput] getInst] rename nss_s3_G16_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK}]] -buffer_name nss_s3_G26_1 -net_name nss_s3_G26_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] getNet] rename nss_s3_G26_1_n
[[[[ord::get_db_block] findNet nss_s3_G26_1_n] getFirstOutput] getInst] rename nss_s3_G26_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K65_1 -net_name nss_s3_K65_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K65_1_n
[[[[ord::get_db_block] findNet nss_s3_K65_1_n] getFirstOutput] getInst] rename nss_s3_K65_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K66_1 -net_name nss_s3_K66_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K66_1_n
[[[[ord::get_db_block] findNet nss_s3_K66_1_n] getFirstOutput] getInst] rename nss_s3_K66_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[6\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K74_1 -net_name nss_s3_K74_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K74_1_n
[[[[ord::get_db_block] findNet nss_s3_K74_1_n] getFirstOutput] getInst] rename nss_s3_K74_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}]] -buffer_name nss_s3_K104_1 -net_name nss_s3_K104_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_s3_K104_1_n
[[[[ord::get_db_block] findNet nss_s3_K104_1_n] getFirstOutput] getInst] rename nss_s3_K104_1
# resize clkbuf_leaf_6_clock to sg13g2_buf_16
replace_cell clkbuf_leaf_6_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K16_2 to sg13g2_buf_4
replace_cell nss_s2_K16_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K57_2 to sg13g2_buf_4
replace_cell nss_s2_K57_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K59_1 to sg13g2_buf_4
replace_cell nss_s2_K59_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K64_1 to sg13g2_buf_1
replace_cell nss_s2_K64_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K65_1 to sg13g2_buf_1
replace_cell nss_s2_K65_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K64_2 to sg13g2_buf_4
replace_cell nss_s1_K64_2 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K73_1 to sg13g2_buf_1
replace_cell nss_s2_K73_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K74_1 to sg13g2_buf_1
replace_cell nss_s2_K74_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_K67_2 to sg13g2_buf_8
replace_cell nss_s1_K67_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_1
replace_cell clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K93_2 to sg13g2_buf_1
replace_cell nss_s2_K93_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K96_1 to sg13g2_buf_4
replace_cell nss_s2_K96_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K83_2 to sg13g2_buf_1
replace_cell nss_s2_K83_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K82_2 to sg13g2_buf_1
replace_cell nss_s2_K82_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_26_0_u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_26_0_u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K98_2 to sg13g2_buf_1
replace_cell nss_s2_K98_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K100_2 to sg13g2_buf_1
replace_cell nss_s2_K100_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K107_1 to sg13g2_buf_1
replace_cell nss_s2_K107_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K108_2 to sg13g2_buf_1
replace_cell nss_s2_K108_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K110_1 to sg13g2_buf_1
replace_cell nss_s2_K110_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K113_2 to sg13g2_buf_1
replace_cell nss_s2_K113_2 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_pipeline.u_regfile.g_register\[27\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[27\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_icache.counter\[1\]$_DFFE_PN0P_/CLK to nss_s2_G12_1_n
if {[[ord::get_db_block] findNet nss_s2_G12_1_n] eq "NULL"} { error {net nss_s2_G12_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.counter\[1\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[1\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_G12_1_n]
# move u_icache.counter\[3\]$_DFFE_PN0P_/CLK to nss_s2_G12_1_n
if {[[ord::get_db_block] findNet nss_s2_G12_1_n] eq "NULL"} { error {net nss_s2_G12_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.counter\[3\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[3\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_G12_1_n]
# move u_icache.counter\[5\]$_DFFE_PN0P_/CLK to nss_s2_G12_1_n
if {[[ord::get_db_block] findNet nss_s2_G12_1_n] eq "NULL"} { error {net nss_s2_G12_1_n is missing} }
[[[ord::get_db_block] findInst {u_icache.counter\[5\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[5\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_G12_1_n]
# move u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK to nss_s1_K70_2_n
if {[[ord::get_db_block] findNet nss_s1_K70_2_n] eq "NULL"} { error {net nss_s1_K70_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K70_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K70_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K70_2_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K70_2_n]
# delete nss_s1_K68_2, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K68_2] eq "NULL"} { error {cell nss_s1_K68_2 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K68_2]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K68_2_n]
# delete nss_s1_K68_1, which drives no sink any more
if {[[ord::get_db_block] findInst nss_s1_K68_1] eq "NULL"} { error {cell nss_s1_K68_1 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K68_1]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K68_1_n]
# delete clkbuf_3_1_0_u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1_0_u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1_0_u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1_0_u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1_0_u_pipeline.fetch_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_/CLK to nss_s2_K82_2_n
if {[[ord::get_db_block] findNet nss_s2_K82_2_n] eq "NULL"} { error {net nss_s2_K82_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K82_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K82_2_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[58\]$_DFF_PN0_/CLK to nss_s2_K82_2_n
if {[[ord::get_db_block] findNet nss_s2_K82_2_n] eq "NULL"} { error {net nss_s2_K82_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K82_2_n]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[58\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[58\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K82_2_n]
# move u_pipeline.u_multiplier.g_pipelined.partial\[59\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[62\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[63\]$_DFF_PN0_/CLK to clknet_5_16_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_16_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[59\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[59\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[62\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[62\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[63\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[63\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_0_u_pipeline.u_multiplier.product_clock]
# move u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_/CLK u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_/CLK to clknet_5_15_0_u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_15_0_u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s3_G10_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G10_1] setLocation 177120 491400
[[ord::get_db_block] findInst nss_s3_G10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G16_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G16_1] setLocation 590880 434700
[[ord::get_db_block] findInst nss_s3_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G26_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G26_1] setLocation 522720 638820
[[ord::get_db_block] findInst nss_s3_G26_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K65_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K65_1] setLocation 747360 525420
[[ord::get_db_block] findInst nss_s3_K65_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K66_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_K66_1] setLocation 734400 483840
[[ord::get_db_block] findInst nss_s3_K66_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K74_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K74_1] setLocation 804000 737100
[[ord::get_db_block] findInst nss_s3_K74_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K104_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_K104_1] setLocation 721440 234360
[[ord::get_db_block] findInst nss_s3_K104_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setLocation 525120 695520
[[ord::get_db_block] findInst clkbuf_leaf_6_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K16_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K16_2] setLocation 448800 438480
[[ord::get_db_block] findInst nss_s2_K16_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K57_2] setLocation 636960 468720
[[ord::get_db_block] findInst nss_s2_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K59_1] setLocation 673920 495180
[[ord::get_db_block] findInst nss_s2_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K64_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K64_1] setLocation 735840 540540
[[ord::get_db_block] findInst nss_s2_K64_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K65_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K65_1] setLocation 688320 514080
[[ord::get_db_block] findInst nss_s2_K65_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K64_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K64_2] setLocation 971040 680400
[[ord::get_db_block] findInst nss_s1_K64_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K73_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K73_1] setLocation 1066560 676620
[[ord::get_db_block] findInst nss_s2_K73_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K74_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K74_1] setLocation 1073760 669060
[[ord::get_db_block] findInst nss_s2_K74_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K67_2] setOrient MX
[[ord::get_db_block] findInst nss_s1_K67_2] setLocation 839040 687960
[[ord::get_db_block] findInst nss_s1_K67_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setLocation 554400 257040
[[ord::get_db_block] findInst clkbuf_5_7_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setLocation 623520 260820
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K93_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K93_2] setLocation 681120 298620
[[ord::get_db_block] findInst nss_s2_K93_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setLocation 692640 272160
[[ord::get_db_block] findInst clkbuf_5_9_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K96_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K96_1] setLocation 685440 287280
[[ord::get_db_block] findInst nss_s2_K96_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K83_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K83_2] setLocation 719520 321300
[[ord::get_db_block] findInst nss_s2_K83_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K82_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K82_2] setLocation 732960 309960
[[ord::get_db_block] findInst nss_s2_K82_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_26_0_u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_26_0_u_pipeline.u_multiplier.product_clock] setLocation 925440 378000
[[ord::get_db_block] findInst clkbuf_5_26_0_u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K98_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K98_2] setLocation 1252800 321300
[[ord::get_db_block] findInst nss_s2_K98_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K100_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K100_2] setLocation 1271040 332640
[[ord::get_db_block] findInst nss_s2_K100_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K107_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_K107_1] setLocation 669600 245700
[[ord::get_db_block] findInst nss_s2_K107_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K108_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K108_2] setLocation 653760 249480
[[ord::get_db_block] findInst nss_s2_K108_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K110_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K110_1] setLocation 737760 219240
[[ord::get_db_block] findInst nss_s2_K110_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K113_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_K113_2] setLocation 754560 245700
[[ord::get_db_block] findInst nss_s2_K113_2] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 1
# undo O1972 at K100
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[61\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[60\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_0_u_pipeline.u_multiplier.product_clock]
# undo O1610 at K77
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[107\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[58\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[58\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_15_0_u_pipeline.u_multiplier.product_clock]
# undo O1593 at K76
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[106\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_14_0_u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[108\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_14_0_u_pipeline.u_multiplier.product_clock]
# undo O625 at K10
[[[ord::get_db_block] findInst {u_icache.counter\[5\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[5\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_clock_regs]
# undo O607 at K8
[[[ord::get_db_block] findInst {u_icache.counter\[3\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[3\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_clock_regs]
# undo O589 at K6
[[[ord::get_db_block] findInst {u_icache.counter\[1\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_icache.counter\[1\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_clock_regs]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# insertion-delay caps for the trim step
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_latency_max 3.5855 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] setValue 3.5855 }
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_spread_max 2.0333 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] setValue 2.0333 }
