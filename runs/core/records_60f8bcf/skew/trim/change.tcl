# nsukka-skew trim change list
# Replay in an openroad session that holds the input database and its Liberty.

# add sg13g2_buf_4 ahead of u_icache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_icache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_t_G11_1 -net_name nss_t_G11_1_n
[[[[ord::get_db_block] findInst u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_t_G11_1_n
[[[[ord::get_db_block] findNet nss_t_G11_1_n] getFirstOutput] getInst] rename nss_t_G11_1
# add sg13g2_buf_4 ahead of u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_icache.u_gate_miss/CLK]] -buffer_name nss_t_G12_1 -net_name nss_t_G12_1_n
[[[[ord::get_db_block] findInst u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_t_G12_1_n
[[[[ord::get_db_block] findNet nss_t_G12_1_n] getFirstOutput] getInst] rename nss_t_G12_1
# add sg13g2_buf_4 ahead of u_pipeline.u_gate_memory/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_pipeline.u_gate_memory/CLK]] -buffer_name nss_t_G16_1 -net_name nss_t_G16_1_n
[[[[ord::get_db_block] findInst u_pipeline.u_gate_memory] findITerm CLK] getNet] rename nss_t_G16_1_n
[[[[ord::get_db_block] findNet nss_t_G16_1_n] getFirstOutput] getInst] rename nss_t_G16_1
# add sg13g2_buf_4 ahead of u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[16\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K12_1 -net_name nss_t_K12_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[13\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K12_1_n
[[[[ord::get_db_block] findNet nss_t_K12_1_n] getFirstOutput] getInst] rename nss_t_K12_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K13_1 -net_name nss_t_K13_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[17\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K13_1_n
[[[[ord::get_db_block] findNet nss_t_K13_1_n] getFirstOutput] getInst] rename nss_t_K13_1
# add sg13g2_buf_1 ahead of u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K14_1 -net_name nss_t_K14_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K14_1_n
[[[[ord::get_db_block] findNet nss_t_K14_1_n] getFirstOutput] getInst] rename nss_t_K14_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[5\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[8\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K16_1 -net_name nss_t_K16_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[2\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K16_1_n
[[[[ord::get_db_block] findNet nss_t_K16_1_n] getFirstOutput] getInst] rename nss_t_K16_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK}] [sta::find_pin {u_pipeline.execute_operand_b\[3\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K17_1 -net_name nss_t_K17_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K17_1_n
[[[[ord::get_db_block] findNet nss_t_K17_1_n] getFirstOutput] getInst] rename nss_t_K17_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[12\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K18_1 -net_name nss_t_K18_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[12\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K18_1_n
[[[[ord::get_db_block] findNet nss_t_K18_1_n] getFirstOutput] getInst] rename nss_t_K18_1
# add sg13g2_buf_2 ahead of u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K19_1 -net_name nss_t_K19_1_n
[[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[16\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K19_1_n
[[[[ord::get_db_block] findNet nss_t_K19_1_n] getFirstOutput] getInst] rename nss_t_K19_1
# add sg13g2_buf_1 ahead of u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K25_1 -net_name nss_t_K25_1_n
[[[[ord::get_db_block] findInst {u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K25_1_n
[[[[ord::get_db_block] findNet nss_t_K25_1_n] getFirstOutput] getInst] rename nss_t_K25_1
# add sg13g2_buf_2 ahead of u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin {u_pipeline.writeback_result\[29\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K32_1 -net_name nss_t_K32_1_n
[[[[ord::get_db_block] findInst {u_pipeline.writeback_result\[29\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K32_1_n
[[[[ord::get_db_block] findNet nss_t_K32_1_n] getFirstOutput] getInst] rename nss_t_K32_1
# resize clkbuf_1_1_0_bus_clock to sg13g2_buf_16
replace_cell clkbuf_1_1_0_bus_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s2_K57_2 to sg13g2_buf_8
replace_cell nss_s2_K57_2 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s3_K66_1 to sg13g2_buf_4
replace_cell nss_s3_K66_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_pipeline.execute\[18\]$_DFF_PN0_/CLK u_pipeline.execute\[19\]$_DFF_PN0_/CLK u_pipeline.execute\[25\]$_DFF_PN0_/CLK to clknet_5_3__leaf_u_pipeline.execute_clock
if {[[ord::get_db_block] findNet clknet_5_3__leaf_u_pipeline.execute_clock] eq "NULL"} { error {net clknet_5_3__leaf_u_pipeline.execute_clock is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3__leaf_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3__leaf_u_pipeline.execute_clock]
[[[ord::get_db_block] findInst {u_pipeline.execute\[25\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute\[25\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_3__leaf_u_pipeline.execute_clock]
# move u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK to nss_s2_K62_2_n
if {[[ord::get_db_block] findNet nss_s2_K62_2_n] eq "NULL"} { error {net nss_s2_K62_2_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K62_2_n]
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K62_2_n]
# move u_pipeline.execute_operand_b\[18\]$_DFF_PN0_/CLK to nss_s3_K66_1_n
if {[[ord::get_db_block] findNet nss_s3_K66_1_n] eq "NULL"} { error {net nss_s3_K66_1_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.execute_operand_b\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K66_1_n]
# move u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK to nss_s3_K74_1_n
if {[[ord::get_db_block] findNet nss_s3_K74_1_n] eq "NULL"} { error {net nss_s3_K74_1_n is missing} }
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K74_1_n]
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K74_1_n]
# legal places
[[ord::get_db_block] findInst nss_t_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G11_1] setLocation 754080 820260
[[ord::get_db_block] findInst nss_t_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G12_1] setLocation 516960 729540
[[ord::get_db_block] findInst nss_t_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G16_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G16_1] setLocation 593280 434700
[[ord::get_db_block] findInst nss_t_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K12_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K12_1] setLocation 669120 480060
[[ord::get_db_block] findInst nss_t_K12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K13_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K13_1] setLocation 689280 502740
[[ord::get_db_block] findInst nss_t_K13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K14_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K14_1] setLocation 726240 555660
[[ord::get_db_block] findInst nss_t_K14_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K16_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K16_1] setLocation 682080 506520
[[ord::get_db_block] findInst nss_t_K16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K17_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K17_1] setLocation 720480 548100
[[ord::get_db_block] findInst nss_t_K17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K18_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K18_1] setLocation 670560 464940
[[ord::get_db_block] findInst nss_t_K18_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K19_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K19_1] setLocation 753120 472500
[[ord::get_db_block] findInst nss_t_K19_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K25_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K25_1] setLocation 686400 291060
[[ord::get_db_block] findInst nss_t_K25_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K32_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K32_1] setLocation 752160 226800
[[ord::get_db_block] findInst nss_t_K32_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_1_1_0_bus_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_1_1_0_bus_clock] setLocation 147360 608580
[[ord::get_db_block] findInst clkbuf_1_1_0_bus_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K57_2] setOrient MX
[[ord::get_db_block] findInst nss_s2_K57_2] setLocation 633120 461160
[[ord::get_db_block] findInst nss_s2_K57_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K66_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_K66_1] setLocation 734400 472500
[[ord::get_db_block] findInst nss_s3_K66_1] setPlacementStatus PLACED
global_connect
