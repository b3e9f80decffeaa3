# nsukka-skew trim change list
# Replay in an openroad session that holds the input database and its Liberty.
# add sg13g2_buf_2 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_t_G8_1 -net_name nss_t_G8_1_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_t_G8_1_n
[[[[ord::get_db_block] findNet nss_t_G8_1_n] getFirstOutput] getInst] rename nss_t_G8_1
# add sg13g2_buf_1 ahead of u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin u_pipeline.u_gate_decode/CLK]] -buffer_name nss_t_G9_1 -net_name nss_t_G9_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_t_G9_1_n
[[[[ord::get_db_block] findNet nss_t_G9_1_n] getFirstOutput] getInst] rename nss_t_G9_1
# add sg13g2_buf_2 ahead of u_pipeline.u_gate_execute/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_pipeline.u_gate_execute/CLK]] -buffer_name nss_t_G10_1 -net_name nss_t_G10_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_execute] findITerm CLK] getNet] rename nss_t_G10_1_n
[[[[ord::get_db_block] findNet nss_t_G10_1_n] getFirstOutput] getInst] rename nss_t_G10_1
# add sg13g2_buf_4 ahead of u_pipeline.u_gate_memory/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_pipeline.u_gate_memory/CLK]] -buffer_name nss_t_G12_1 -net_name nss_t_G12_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] getNet] rename nss_t_G12_1_n
[[[[ord::get_db_block] findNet nss_t_G12_1_n] getFirstOutput] getInst] rename nss_t_G12_1
# add sg13g2_buf_4 ahead of u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_t_G15_1 -net_name nss_t_G15_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_t_G15_1_n
[[[[ord::get_db_block] findNet nss_t_G15_1_n] getFirstOutput] getInst] rename nss_t_G15_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[16\].u_gate_write/CLK}]] -buffer_name nss_t_G22_1 -net_name nss_t_G22_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[16\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G22_1_n
[[[[ord::get_db_block] findNet nss_t_G22_1_n] getFirstOutput] getInst] rename nss_t_G22_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[17\].u_gate_write/CLK}]] -buffer_name nss_t_G23_1 -net_name nss_t_G23_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[17\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G23_1_n
[[[[ord::get_db_block] findNet nss_t_G23_1_n] getFirstOutput] getInst] rename nss_t_G23_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[4\].u_gate_write/CLK}]] -buffer_name nss_t_G41_1 -net_name nss_t_G41_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[4\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G41_1_n
[[[[ord::get_db_block] findNet nss_t_G41_1_n] getFirstOutput] getInst] rename nss_t_G41_1
# add sg13g2_buf_2 ahead of u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK}]] -buffer_name nss_t_G43_1 -net_name nss_t_G43_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[6\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G43_1_n
[[[[ord::get_db_block] findNet nss_t_G43_1_n] getFirstOutput] getInst] rename nss_t_G43_1
# add sg13g2_buf_4 ahead of u_pipeline.decode_valid$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.decode_valid$_DFFE_PN0P_/CLK}]] -buffer_name nss_t_K5_1 -net_name nss_t_K5_1_n
[[[[ord::get_db_block] findInst {u_pipeline.decode_valid$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_t_K5_1_n
[[[[ord::get_db_block] findNet nss_t_K5_1_n] getFirstOutput] getInst] rename nss_t_K5_1
# add sg13g2_buf_4 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K9_1 -net_name nss_t_K9_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K9_1_n
[[[[ord::get_db_block] findNet nss_t_K9_1_n] getFirstOutput] getInst] rename nss_t_K9_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K10_1 -net_name nss_t_K10_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[14\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K10_1_n
[[[[ord::get_db_block] findNet nss_t_K10_1_n] getFirstOutput] getInst] rename nss_t_K10_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[17\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K11_1 -net_name nss_t_K11_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K11_1_n
[[[[ord::get_db_block] findNet nss_t_K11_1_n] getFirstOutput] getInst] rename nss_t_K11_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[30\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K13_1 -net_name nss_t_K13_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K13_1_n
[[[[ord::get_db_block] findNet nss_t_K13_1_n] getFirstOutput] getInst] rename nss_t_K13_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[24\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K14_1 -net_name nss_t_K14_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K14_1_n
[[[[ord::get_db_block] findNet nss_t_K14_1_n] getFirstOutput] getInst] rename nss_t_K14_1
# add sg13g2_buf_4 ahead of u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K15_1 -net_name nss_t_K15_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[22\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K15_1_n
[[[[ord::get_db_block] findNet nss_t_K15_1_n] getFirstOutput] getInst] rename nss_t_K15_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K16_1 -net_name nss_t_K16_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K16_1_n
[[[[ord::get_db_block] findNet nss_t_K16_1_n] getFirstOutput] getInst] rename nss_t_K16_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[9\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K18_1 -net_name nss_t_K18_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K18_1_n
[[[[ord::get_db_block] findNet nss_t_K18_1_n] getFirstOutput] getInst] rename nss_t_K18_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K19_1 -net_name nss_t_K19_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[7\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K19_1_n
[[[[ord::get_db_block] findNet nss_t_K19_1_n] getFirstOutput] getInst] rename nss_t_K19_1
# add sg13g2_buf_4 ahead of u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[16\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_t_K23_1 -net_name nss_t_K23_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_t_K23_1_n
[[[[ord::get_db_block] findNet nss_t_K23_1_n] getFirstOutput] getInst] rename nss_t_K23_1
# add sg13g2_buf_1 ahead of u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[20\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK}]] -buffer_name nss_t_K26_1 -net_name nss_t_K26_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[15\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_t_K26_1_n
[[[[ord::get_db_block] findNet nss_t_K26_1_n] getFirstOutput] getInst] rename nss_t_K26_1
# add sg13g2_buf_4 ahead of u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK}]] -buffer_name nss_t_K27_1 -net_name nss_t_K27_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[23\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_t_K27_1_n
[[[[ord::get_db_block] findNet nss_t_K27_1_n] getFirstOutput] getInst] rename nss_t_K27_1
# add sg13g2_buf_2 ahead of u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[29\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK}] [sta::find_pin {u_pipeline.fetch_pc\[5\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K28_1 -net_name nss_t_K28_1_n
[[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] getNet] rename nss_t_K28_1_n
[[[[ord::get_db_block] findNet nss_t_K28_1_n] getFirstOutput] getInst] rename nss_t_K28_1
# add sg13g2_buf_1 ahead of u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[0\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[31\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[7\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[9\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K34_1 -net_name nss_t_K34_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[0\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K34_1_n
[[[[ord::get_db_block] findNet nss_t_K34_1_n] getFirstOutput] getInst] rename nss_t_K34_1
# add sg13g2_buf_4 ahead of u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[10\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[15\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K35_1 -net_name nss_t_K35_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[10\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K35_1_n
[[[[ord::get_db_block] findNet nss_t_K35_1_n] getFirstOutput] getInst] rename nss_t_K35_1
# add sg13g2_buf_4 ahead of u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[11\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K36_1 -net_name nss_t_K36_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[11\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K36_1_n
[[[[ord::get_db_block] findNet nss_t_K36_1_n] getFirstOutput] getInst] rename nss_t_K36_1
# add sg13g2_buf_1 ahead of u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[12\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[4\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[6\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K37_1 -net_name nss_t_K37_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[12\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K37_1_n
[[[[ord::get_db_block] findNet nss_t_K37_1_n] getFirstOutput] getInst] rename nss_t_K37_1
# add sg13g2_buf_1 ahead of u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[17\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[20\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[21\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[27\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K38_1 -net_name nss_t_K38_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K38_1_n
[[[[ord::get_db_block] findNet nss_t_K38_1_n] getFirstOutput] getInst] rename nss_t_K38_1
# add sg13g2_buf_4 ahead of u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[14\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[23\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[26\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[30\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K39_1 -net_name nss_t_K39_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[14\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K39_1_n
[[[[ord::get_db_block] findNet nss_t_K39_1_n] getFirstOutput] getInst] rename nss_t_K39_1
# add sg13g2_buf_1 ahead of u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[18\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[19\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[22\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[24\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.writeback_result\[25\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K40_1 -net_name nss_t_K40_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[18\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K40_1_n
[[[[ord::get_db_block] findNet nss_t_K40_1_n] getFirstOutput] getInst] rename nss_t_K40_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K41_1 -net_name nss_t_K41_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[8\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K41_1_n
[[[[ord::get_db_block] findNet nss_t_K41_1_n] getFirstOutput] getInst] rename nss_t_K41_1
# resize clkbuf_1_0_0_bus_clock to sg13g2_buf_4
replace_cell clkbuf_1_0_0_bus_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_3_clock to sg13g2_buf_2
replace_cell clkbuf_leaf_3_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_2_clock to sg13g2_buf_2
replace_cell clkbuf_leaf_2_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_G34_1 to sg13g2_buf_4
replace_cell nss_s2_G34_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_G44_1 to sg13g2_buf_4
replace_cell nss_s2_G44_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_5_0_u_pipeline.execute_clock to sg13g2_buf_4
replace_cell clkbuf_5_5_0_u_pipeline.execute_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s3_K59_1 to sg13g2_buf_1
replace_cell nss_s3_K59_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K68_1 to sg13g2_buf_1
replace_cell nss_s2_K68_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_5_0_u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_5_0_u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_28_core_clk to sg13g2_buf_4
replace_cell delaybuf_28_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_pipeline.u_regfile.g_register\[18\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[18\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[18\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_pipeline.u_regfile.g_register\[22\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[22\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[22\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK to clknet_leaf_6_clock
if {[[ord::get_db_block] findNet clknet_leaf_6_clock] eq "NULL"} { error {net clknet_leaf_6_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[2\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.u_regfile.g_register\[2\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_6_clock]
# move u_pipeline.execute_operand_b\[19\]$_DFF_PN0_/CLK to nss_s3_K59_1_n
if {[[ord::get_db_block] findNet nss_s3_K59_1_n] eq "NULL"} { error {net nss_s3_K59_1_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K59_1_n]
# move u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK to nss_s2_K68_1_n
if {[[ord::get_db_block] findNet nss_s2_K68_1_n] eq "NULL"} { error {net nss_s2_K68_1_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K68_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[13\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K68_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K68_1_n]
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
# move u_pipeline.memory_valid$_DFFE_PN0N_/CLK u_pipeline.writeback_write$_DFF_PN0_/CLK to clknet_3_1_0_clock_regs
if {[[ord::get_db_block] findNet clknet_3_1_0_clock_regs] eq "NULL"} { error {net clknet_3_1_0_clock_regs is missing} }
[[[ord::get_db_block] findInst {u_pipeline.memory_valid$_DFFE_PN0N_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.memory_valid$_DFFE_PN0N_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_clock_regs]
[[[ord::get_db_block] findInst {u_pipeline.writeback_write$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.writeback_write$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1_0_clock_regs]
[[ord::get_db_block] findInst nss_t_G8_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G8_1] setLocation 628800 752220
[[ord::get_db_block] findInst nss_t_G8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G9_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G9_1] setLocation 883680 695520
[[ord::get_db_block] findInst nss_t_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G10_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G10_1] setLocation 913440 631260
[[ord::get_db_block] findInst nss_t_G10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G12_1] setLocation 694560 525420
[[ord::get_db_block] findInst nss_t_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G15_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G15_1] setLocation 874080 400680
[[ord::get_db_block] findInst nss_t_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G22_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G22_1] setLocation 434400 589680
[[ord::get_db_block] findInst nss_t_G22_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G23_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G23_1] setLocation 460320 623700
[[ord::get_db_block] findInst nss_t_G23_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G41_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G41_1] setLocation 487200 548100
[[ord::get_db_block] findInst nss_t_G41_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G43_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G43_1] setLocation 455520 548100
[[ord::get_db_block] findInst nss_t_G43_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K5_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K5_1] setLocation 851520 650160
[[ord::get_db_block] findInst nss_t_K5_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K9_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K9_1] setLocation 609600 548100
[[ord::get_db_block] findInst nss_t_K9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K10_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K10_1] setLocation 653760 532980
[[ord::get_db_block] findInst nss_t_K10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K11_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K11_1] setLocation 652320 495180
[[ord::get_db_block] findInst nss_t_K11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K13_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K13_1] setLocation 604320 487620
[[ord::get_db_block] findInst nss_t_K13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K14_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K14_1] setLocation 642240 495180
[[ord::get_db_block] findInst nss_t_K14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K15_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K15_1] setLocation 606720 525420
[[ord::get_db_block] findInst nss_t_K15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K16_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K16_1] setLocation 633120 559440
[[ord::get_db_block] findInst nss_t_K16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K18_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K18_1] setLocation 694080 567000
[[ord::get_db_block] findInst nss_t_K18_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K19_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K19_1] setLocation 673920 567000
[[ord::get_db_block] findInst nss_t_K19_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K23_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K23_1] setLocation 1014720 657720
[[ord::get_db_block] findInst nss_t_K23_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K26_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K26_1] setLocation 979200 669060
[[ord::get_db_block] findInst nss_t_K26_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K27_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K27_1] setLocation 963840 665280
[[ord::get_db_block] findInst nss_t_K27_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K28_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K28_1] setLocation 925440 676620
[[ord::get_db_block] findInst nss_t_K28_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K34_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K34_1] setLocation 758880 234360
[[ord::get_db_block] findInst nss_t_K34_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K35_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K35_1] setLocation 686400 241920
[[ord::get_db_block] findInst nss_t_K35_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K36_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K36_1] setLocation 722880 370440
[[ord::get_db_block] findInst nss_t_K36_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K37_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K37_1] setLocation 727200 234360
[[ord::get_db_block] findInst nss_t_K37_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K38_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K38_1] setLocation 661920 223020
[[ord::get_db_block] findInst nss_t_K38_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K39_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K39_1] setLocation 704160 226800
[[ord::get_db_block] findInst nss_t_K39_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K40_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K40_1] setLocation 647520 226800
[[ord::get_db_block] findInst nss_t_K40_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K41_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K41_1] setLocation 751680 257040
[[ord::get_db_block] findInst nss_t_K41_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_1_0_0_bus_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_1_0_0_bus_clock] setLocation 495360 548100
[[ord::get_db_block] findInst clkbuf_1_0_0_bus_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setLocation 414240 616140
[[ord::get_db_block] findInst clkbuf_leaf_3_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setLocation 412320 631260
[[ord::get_db_block] findInst clkbuf_leaf_2_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G34_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G34_1] setLocation 443520 676620
[[ord::get_db_block] findInst nss_s2_G34_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G44_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G44_1] setLocation 457920 548100
[[ord::get_db_block] findInst nss_s2_G44_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.execute_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.execute_clock] setLocation 814080 597240
[[ord::get_db_block] findInst clkbuf_5_5_0_u_pipeline.execute_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K59_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K59_1] setLocation 603360 532980
[[ord::get_db_block] findInst nss_s3_K59_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K68_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K68_1] setLocation 1032480 672840
[[ord::get_db_block] findInst nss_s2_K68_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5_0_u_pipeline.writeback_clock] setLocation 734400 378000
[[ord::get_db_block] findInst clkbuf_3_5_0_u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_28_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_28_core_clk] setLocation 1080960 695520
[[ord::get_db_block] findInst delaybuf_28_core_clk] setPlacementStatus PLACED
global_connect
