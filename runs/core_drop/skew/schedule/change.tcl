# nsukka-skew schedule change list
# Replay in an openroad session that holds the input database and its Liberty.

# round 1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_decode/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_decode/CLK]] -buffer_name nss_s1_G11_1 -net_name nss_s1_G11_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_decode] findITerm CLK] getNet] rename nss_s1_G11_1_n
[[[[ord::get_db_block] findNet nss_s1_G11_1_n] getFirstOutput] getInst] rename nss_s1_G11_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_pipeline.u_gate_execute/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_execute/CLK]] -buffer_name nss_s1_G12_1 -net_name nss_s1_G12_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_execute] findITerm CLK] getNet] rename nss_s1_G12_1_n
[[[[ord::get_db_block] findNet nss_s1_G12_1_n] getFirstOutput] getInst] rename nss_s1_G12_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s1_G13_1 -net_name nss_s1_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s1_G13_1_n
[[[[ord::get_db_block] findNet nss_s1_G13_1_n] getFirstOutput] getInst] rename nss_s1_G13_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_operand/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_operand/CLK]] -buffer_name nss_s1_G15_1 -net_name nss_s1_G15_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet] rename nss_s1_G15_1_n
[[[[ord::get_db_block] findNet nss_s1_G15_1_n] getFirstOutput] getInst] rename nss_s1_G15_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_pipeline.u_gate_writeback/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_writeback/CLK]] -buffer_name nss_s1_G16_1 -net_name nss_s1_G16_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] getNet] rename nss_s1_G16_1_n
[[[[ord::get_db_block] findNet nss_s1_G16_1_n] getFirstOutput] getInst] rename nss_s1_G16_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s1_G17_2 -net_name nss_s1_G17_2_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s1_G17_2_n
[[[[ord::get_db_block] findNet nss_s1_G17_2_n] getFirstOutput] getInst] rename nss_s1_G17_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s1_G17_2/A]] -buffer_name nss_s1_G17_1 -net_name nss_s1_G17_1_n
[[[[ord::get_db_block] findInst nss_s1_G17_2] findITerm A] getNet] rename nss_s1_G17_1_n
[[[[ord::get_db_block] findNet nss_s1_G17_1_n] getFirstOutput] getInst] rename nss_s1_G17_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_dcache.u_array.u_way0_data/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_dcache.u_array.u_way0_data/A_CLK]] -buffer_name nss_s1_S5_1 -net_name nss_s1_S5_1_n
[[[[ord::get_db_block] findInst u_core.u_dcache.u_array.u_way0_data] findITerm A_CLK] getNet] rename nss_s1_S5_1_n
[[[[ord::get_db_block] findNet nss_s1_S5_1_n] getFirstOutput] getInst] rename nss_s1_S5_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_icache.u_array.u_way0_data/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_data/A_CLK]] -buffer_name nss_s1_S10_1 -net_name nss_s1_S10_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_data] findITerm A_CLK] getNet] rename nss_s1_S10_1_n
[[[[ord::get_db_block] findNet nss_s1_S10_1_n] getFirstOutput] getInst] rename nss_s1_S10_1
# add sg13g2_dlygate4sd1_1 ahead of u_core.u_icache.u_array.u_way0_tag/A_CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_tag/A_CLK]] -buffer_name nss_s1_S11_1 -net_name nss_s1_S11_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_tag] findITerm A_CLK] getNet] rename nss_s1_S11_1_n
[[[[ord::get_db_block] findNet nss_s1_S11_1_n] getFirstOutput] getInst] rename nss_s1_S11_1
# resize clkbuf_3_0_0_u_core.u_icache.miss_clock to sg13g2_buf_4
replace_cell clkbuf_3_0_0_u_core.u_icache.miss_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_11_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_11_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_31_core_clk
if {[[ord::get_db_block] findInst delaybuf_31_core_clk] eq "NULL"} { error {buffer delaybuf_31_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_31_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers delaybuf_31_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_66_core_clk delaybuf_65_core_clk delaybuf_64_core_clk
if {[[ord::get_db_block] findInst delaybuf_66_core_clk] eq "NULL"} { error {buffer delaybuf_66_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_65_core_clk] eq "NULL"} { error {buffer delaybuf_65_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_64_core_clk] eq "NULL"} { error {buffer delaybuf_64_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_66_core_clk] [sta::find_instance delaybuf_65_core_clk] [sta::find_instance delaybuf_64_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 3} { error {buffers delaybuf_66_core_clk delaybuf_65_core_clk delaybuf_64_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock clkbuf_5_2_0_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {buffer clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
if {[[ord::get_db_block] findInst clkbuf_5_2_0_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {buffer clkbuf_5_2_0_u_core.u_pipeline.u_multiplier.product_clock is missing} }
set removal [list [sta::find_instance clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] [sta::find_instance clkbuf_5_2_0_u_core.u_pipeline.u_multiplier.product_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock clkbuf_5_2_0_u_core.u_pipeline.u_multiplier.product_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_3_5_0_u_core.u_pipeline.writeback_clock
if {[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] eq "NULL"} { error {buffer clkbuf_3_5_0_u_core.u_pipeline.writeback_clock is missing} }
set removal [list [sta::find_instance clkbuf_3_5_0_u_core.u_pipeline.writeback_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_3_5_0_u_core.u_pipeline.writeback_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_28_core_clk delaybuf_27_core_clk
if {[[ord::get_db_block] findInst delaybuf_28_core_clk] eq "NULL"} { error {buffer delaybuf_28_core_clk is missing} }
if {[[ord::get_db_block] findInst delaybuf_27_core_clk] eq "NULL"} { error {buffer delaybuf_27_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_28_core_clk] [sta::find_instance delaybuf_27_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 2} { error {buffers delaybuf_28_core_clk delaybuf_27_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[15\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K8_c
[[[ord::get_db_block] findInst nss_s1_K8_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K8_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K8_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K8_c_n
[[[ord::get_db_block] findInst nss_s1_K8_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K8_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K8_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[15\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[15\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K8_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K8_c_n]
[[ord::get_db_block] findInst nss_s1_K8_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K8_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K9_c
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K9_c_n
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K9_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K9_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K9_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K9_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K9_c_n]
[[ord::get_db_block] findInst nss_s1_K9_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K9_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s1_K9_d1
odb::dbNet_create [ord::get_db_block] nss_s1_K9_d1_n
[[[ord::get_db_block] findInst nss_s1_K9_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s1_K9_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s1_K9_d1_n]
[[ord::get_db_block] findInst nss_s1_K9_d1] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K9_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s1_K9_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K9_d1_n]
# delete clkbuf_4_3_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_3_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K19_c
[[[ord::get_db_block] findInst nss_s1_K19_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K19_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K19_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K19_c_n
[[[ord::get_db_block] findInst nss_s1_K19_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K19_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K19_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K19_c_n]
[[ord::get_db_block] findInst nss_s1_K19_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K19_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[8\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[14\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K20_c
[[[ord::get_db_block] findInst nss_s1_K20_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K20_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K20_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K20_c_n
[[[ord::get_db_block] findInst nss_s1_K20_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K20_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[8\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[8\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K20_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[14\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[14\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K20_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K20_c_n]
[[ord::get_db_block] findInst nss_s1_K20_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K20_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_b\[28\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[2\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K22_c
[[[ord::get_db_block] findInst nss_s1_K22_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K22_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K22_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K22_c_n
[[[ord::get_db_block] findInst nss_s1_K22_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K22_c_n]
[[ord::get_db_block] findInst nss_s1_K22_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K22_c] setPlacementStatus PLACED
# delete clkbuf_4_12_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_12_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K23_c
[[[ord::get_db_block] findInst nss_s1_K23_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K23_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K23_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K23_c_n
[[[ord::get_db_block] findInst nss_s1_K23_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K23_c_n]
[[ord::get_db_block] findInst nss_s1_K23_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K23_c] setPlacementStatus PLACED
# delete clkbuf_3_3__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload19] eq "NULL"} { error {cell clkload19 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload19]
if {[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K24_c
[[[ord::get_db_block] findInst nss_s1_K24_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K24_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K24_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K24_c_n
[[[ord::get_db_block] findInst nss_s1_K24_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K24_c_n]
[[ord::get_db_block] findInst nss_s1_K24_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K24_c] setPlacementStatus PLACED
# delete clkbuf_3_1__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K27_c
[[[ord::get_db_block] findInst nss_s1_K27_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K27_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K27_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K27_c_n
[[[ord::get_db_block] findInst nss_s1_K27_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K27_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K27_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K27_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K27_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K27_c_n]
[[ord::get_db_block] findInst nss_s1_K27_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K27_c] setPlacementStatus PLACED
# delete clkbuf_3_5__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload20] eq "NULL"} { error {cell clkload20 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload20]
if {[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K28_c
[[[ord::get_db_block] findInst nss_s1_K28_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K28_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K28_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K28_c_n
[[[ord::get_db_block] findInst nss_s1_K28_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K28_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K28_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K28_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K28_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K28_c_n]
[[ord::get_db_block] findInst nss_s1_K28_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K28_c] setPlacementStatus PLACED
# delete clkbuf_3_4__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
# delete clkbuf_2_2_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_2_2_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s1_K30_c
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s1_K30_c_n
[[[ord::get_db_block] findInst nss_s1_K30_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s1_K30_c_n]
[[ord::get_db_block] findInst nss_s1_K30_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K30_c] setPlacementStatus PLACED
# delete clkbuf_3_7__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_7__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
# move u_core.u_dcache.u_gate_store/CLK to delaynet_29_core_clk
if {[[ord::get_db_block] findNet delaynet_29_core_clk] eq "NULL"} { error {net delaynet_29_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_store] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_store] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_29_core_clk]
# move u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK to clknet_4_12_0_u_core.clock_regs
if {[[ord::get_db_block] findNet clknet_4_12_0_u_core.clock_regs] eq "NULL"} { error {net clknet_4_12_0_u_core.clock_regs is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.clock_regs]
# move u_core.u_icache.u_gate_miss/CLK to delaynet_84_core_clk
if {[[ord::get_db_block] findNet delaynet_84_core_clk] eq "NULL"} { error {net delaynet_84_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.u_gate_miss] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_gate_miss] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_84_core_clk]
# move u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_/CLK to clknet_4_4_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_4_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_4_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_4_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_/CLK to clknet_5_6_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_6_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_6_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[122\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_6_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[123\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_6_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK to clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK to clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s1_G11_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G11_1] setLocation 310560 457380
[[ord::get_db_block] findInst nss_s1_G11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G12_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G12_1] setLocation 358560 464940
[[ord::get_db_block] findInst nss_s1_G12_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_G13_1] setLocation 232320 408240
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G15_1] setLocation 666720 472500
[[ord::get_db_block] findInst nss_s1_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G16_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G16_1] setLocation 714720 449820
[[ord::get_db_block] findInst nss_s1_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G17_2] setOrient R0
[[ord::get_db_block] findInst nss_s1_G17_2] setLocation 838080 313740
[[ord::get_db_block] findInst nss_s1_G17_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G17_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G17_1] setLocation 833760 313740
[[ord::get_db_block] findInst nss_s1_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S5_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_S5_1] setLocation 661440 181440
[[ord::get_db_block] findInst nss_s1_S5_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S10_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_S10_1] setLocation 235200 706860
[[ord::get_db_block] findInst nss_s1_S10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S11_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_S11_1] setLocation 662400 703080
[[ord::get_db_block] findInst nss_s1_S11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setLocation 392160 442260
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_icache.miss_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 927360 343980
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_11_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_11_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 908640 268380
[[ord::get_db_block] findInst clkbuf_5_11_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 871200 325080
[[ord::get_db_block] findInst clkbuf_5_7_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K8_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K8_c] setLocation 676800 464940
[[ord::get_db_block] findInst nss_s1_K8_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K9_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K9_c] setLocation 666240 453600
[[ord::get_db_block] findInst nss_s1_K9_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K9_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K9_d1] setLocation 647520 457380
[[ord::get_db_block] findInst nss_s1_K9_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K19_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K19_c] setLocation 657600 476280
[[ord::get_db_block] findInst nss_s1_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K20_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K20_c] setLocation 658080 453600
[[ord::get_db_block] findInst nss_s1_K20_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K22_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K22_c] setLocation 665760 476280
[[ord::get_db_block] findInst nss_s1_K22_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K23_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K23_c] setLocation 228480 404460
[[ord::get_db_block] findInst nss_s1_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K24_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K24_c] setLocation 219840 400680
[[ord::get_db_block] findInst nss_s1_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K27_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K27_c] setLocation 215040 396900
[[ord::get_db_block] findInst nss_s1_K27_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K28_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K28_c] setLocation 242880 396900
[[ord::get_db_block] findInst nss_s1_K28_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K30_c] setOrient MX
[[ord::get_db_block] findInst nss_s1_K30_c] setLocation 225120 415800
[[ord::get_db_block] findInst nss_s1_K30_c] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 1
# undo O86 at G7
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_29_core_clk]
# undo O75 at G6
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_store] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_gate_store] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_11_u_core.clock]
# undo O970 at K30
odb::dbNet_create [ord::get_db_block] clknet_3_7__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_7__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setLocation 253440 427140
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient MX
[[ord::get_db_block] findInst clkload21] setLocation 254400 423360
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K28_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K28_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K28_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K28_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K27_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K27_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K27_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K27_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K24_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K24_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K23_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K23_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s1_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G13_1] setLocation 233737 398680
[[ord::get_db_block] findInst nss_s1_G13_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K30_c]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K30_c_n]
# undo O940 at K28
odb::dbNet_create [ord::get_db_block] clknet_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] clknet_3_4__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setLocation 225120 415800
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setLocation 232320 404460
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K28_c]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K28_c_n]
# undo O925 at K27
odb::dbNet_create [ord::get_db_block] clknet_3_5__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setLocation 218400 430920
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload20
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload20] setOrient MX
[[ord::get_db_block] findInst clkload20] setLocation 216000 430920
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K27_c]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload20] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K27_c_n]
# undo O880 at K24
odb::dbNet_create [ord::get_db_block] clknet_3_1__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setLocation 200640 362880
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K24_c]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K24_c_n]
# undo O865 at K23
odb::dbNet_create [ord::get_db_block] clknet_3_3__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setLocation 195360 389340
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload19
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload19] setOrient MX
[[ord::get_db_block] findInst clkload19] setLocation 199680 393120
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K23_c]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload19] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K23_c_n]
# undo O850 at K22
odb::dbNet_create [ord::get_db_block] clknet_4_12_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_12_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] setLocation 716640 472500
[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K20_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K20_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K20_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K20_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K19_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K19_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K9_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K9_d1] setOrient R0
[[ord::get_db_block] findInst nss_s1_K9_d1] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K9_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K8_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_K8_c] setOrient R0
[[ord::get_db_block] findInst nss_s1_K8_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s1_K8_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G15_1] setLocation 659497 470720
[[ord::get_db_block] findInst nss_s1_G15_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K22_c]
[[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_12_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[2\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[6\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K22_c_n]
# undo O820 at K20
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K20_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[8\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[8\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_15_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[14\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[14\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_15_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[23\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_15_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K20_c_n]
# undo O805 at K19
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K19_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_9_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_9_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K19_c_n]
# undo O656 at K9
odb::dbNet_create [ord::get_db_block] clknet_4_3_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_3_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] setLocation 644160 457380
[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K9_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K9_d1]
[[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_3_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K9_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K9_d1_n]
# undo O640 at K8
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_K8_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[15\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[15\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_K8_c_n]
# undo O1343 at K57
odb::dbNet_create [ord::get_db_block] clknet_3_5_0_u_core.u_pipeline.writeback_clock
[[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5_0_u_core.u_pipeline.writeback_clock
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] setLocation 839520 412020
[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst clkbuf_3_5_0_u_core.u_pipeline.writeback_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst clkload16] findITerm A] disconnect
[[[ord::get_db_block] findInst clkload16] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[24\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[24\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[30\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[30\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5_0_u_core.u_pipeline.writeback_clock]
# undo O205 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G17_2]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G17_1_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G17_2_n]
# undo O191 at G16
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G16_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_85_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G16_1_n]
# undo O180 at G15
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G15_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_86_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G15_1_n]
# undo O154 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_90_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 1, pass 2
# undo O1402 at S5
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s1_S5_1]
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.u_way0_data] findITerm A_CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_dcache.u_array.u_way0_data] findITerm A_CLK] connect [[ord::get_db_block] findNet delaynet_61_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s1_S5_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 2
# add sg13g2_buf_2 ahead of u_core.u_icache.u_gate_miss/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.u_gate_miss/CLK]] -buffer_name nss_s2_G10_1 -net_name nss_s2_G10_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_gate_miss] findITerm CLK] getNet] rename nss_s2_G10_1_n
[[[[ord::get_db_block] findNet nss_s2_G10_1_n] getFirstOutput] getInst] rename nss_s2_G10_1
# add sg13g2_dlygate4sd2_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s2_G13_1 -net_name nss_s2_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s2_G13_1_n
[[[[ord::get_db_block] findNet nss_s2_G13_1_n] getFirstOutput] getInst] rename nss_s2_G13_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_operand/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_operand/CLK]] -buffer_name nss_s2_G15_1 -net_name nss_s2_G15_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet] rename nss_s2_G15_1_n
[[[[ord::get_db_block] findNet nss_s2_G15_1_n] getFirstOutput] getInst] rename nss_s2_G15_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s2_G17_2 -net_name nss_s2_G17_2_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s2_G17_2_n
[[[[ord::get_db_block] findNet nss_s2_G17_2_n] getFirstOutput] getInst] rename nss_s2_G17_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s2_G17_2/A]] -buffer_name nss_s2_G17_1 -net_name nss_s2_G17_1_n
[[[[ord::get_db_block] findInst nss_s2_G17_2] findITerm A] getNet] rename nss_s2_G17_1_n
[[[[ord::get_db_block] findNet nss_s2_G17_1_n] getFirstOutput] getInst] rename nss_s2_G17_1
# resize clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock to sg13g2_buf_4
replace_cell clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock to sg13g2_buf_4
replace_cell clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_2
replace_cell clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_2
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_6_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_6_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_29_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_16
replace_cell clkbuf_5_29_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_2_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_2_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_3_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_3_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_7_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_7_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_1_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_1_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_6_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_6_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_0_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_0_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove delaybuf_30_core_clk
if {[[ord::get_db_block] findInst delaybuf_30_core_clk] eq "NULL"} { error {buffer delaybuf_30_core_clk is missing} }
set removal [list [sta::find_instance delaybuf_30_core_clk]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers delaybuf_30_core_clk are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {buffer clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {buffer clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K19_c
[[[ord::get_db_block] findInst nss_s2_K19_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K19_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K19_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K19_c_n
[[[ord::get_db_block] findInst nss_s2_K19_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K19_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K19_c_n]
[[ord::get_db_block] findInst nss_s2_K19_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K19_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[27\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K22_c
[[[ord::get_db_block] findInst nss_s2_K22_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K22_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K22_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K22_c_n
[[[ord::get_db_block] findInst nss_s2_K22_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[27\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[27\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K22_c_n]
[[ord::get_db_block] findInst nss_s2_K22_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K22_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K23_c
[[[ord::get_db_block] findInst nss_s2_K23_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K23_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K23_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K23_c_n
[[[ord::get_db_block] findInst nss_s2_K23_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K23_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K23_c_n]
[[ord::get_db_block] findInst nss_s2_K23_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K23_c] setPlacementStatus PLACED
# delete clkbuf_4_2_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_2_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K24_c
[[[ord::get_db_block] findInst nss_s2_K24_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K24_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K24_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K24_c_n
[[[ord::get_db_block] findInst nss_s2_K24_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K24_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K24_c_n]
[[ord::get_db_block] findInst nss_s2_K24_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K24_c] setPlacementStatus PLACED
# delete clkbuf_4_6_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_6_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K25_c
[[[ord::get_db_block] findInst nss_s2_K25_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K25_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K25_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K25_c_n
[[[ord::get_db_block] findInst nss_s2_K25_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K25_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K25_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K25_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K25_c_n]
[[ord::get_db_block] findInst nss_s2_K25_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K25_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K29_c
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K29_c_n
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K29_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K29_c_n]
[[ord::get_db_block] findInst nss_s2_K29_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K29_c] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] nss_s2_K29_d1
odb::dbNet_create [ord::get_db_block] nss_s2_K29_d1_n
[[[ord::get_db_block] findInst nss_s2_K29_d1] findITerm A] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
[[[ord::get_db_block] findInst nss_s2_K29_d1] findITerm X] connect [[ord::get_db_block] findNet nss_s2_K29_d1_n]
[[ord::get_db_block] findInst nss_s2_K29_d1] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K29_d1] setPlacementStatus PLACED
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm CLK] disconnect
[[[ord::get_db_block] findInst nss_s2_K29_c] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K29_d1_n]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K34_c
[[[ord::get_db_block] findInst nss_s2_K34_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K34_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K34_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K34_c_n
[[[ord::get_db_block] findInst nss_s2_K34_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K34_c_n]
[[ord::get_db_block] findInst nss_s2_K34_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K34_c] setPlacementStatus PLACED
# delete clkbuf_3_3__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload19] eq "NULL"} { error {cell clkload19 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload19]
if {[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K35_c
[[[ord::get_db_block] findInst nss_s2_K35_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K35_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K35_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K35_c_n
[[[ord::get_db_block] findInst nss_s2_K35_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K35_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K35_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K35_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K35_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K35_c_n]
[[ord::get_db_block] findInst nss_s2_K35_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K35_c] setPlacementStatus PLACED
# delete clkbuf_3_1__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K38_c
[[[ord::get_db_block] findInst nss_s2_K38_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K38_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K38_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K38_c_n
[[[ord::get_db_block] findInst nss_s2_K38_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K38_c_n]
[[ord::get_db_block] findInst nss_s2_K38_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K38_c] setPlacementStatus PLACED
# delete clkbuf_3_5__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload20] eq "NULL"} { error {cell clkload20 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload20]
if {[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K39_c
[[[ord::get_db_block] findInst nss_s2_K39_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K39_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K39_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K39_c_n
[[[ord::get_db_block] findInst nss_s2_K39_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K39_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K39_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K39_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K39_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K39_c_n]
[[ord::get_db_block] findInst nss_s2_K39_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K39_c] setPlacementStatus PLACED
# delete clkbuf_3_4__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
# delete clkbuf_2_2_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_2_2_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s2_K41_c
[[[ord::get_db_block] findInst nss_s2_K41_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s2_K41_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s2_K41_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s2_K41_c_n
[[[ord::get_db_block] findInst nss_s2_K41_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s2_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K41_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s2_K41_c_n]
[[ord::get_db_block] findInst nss_s2_K41_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K41_c] setPlacementStatus PLACED
# delete clkbuf_3_7__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_7__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
# move u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK to clknet_4_12_0_u_core.clock_regs
if {[[ord::get_db_block] findNet clknet_4_12_0_u_core.clock_regs] eq "NULL"} { error {net clknet_4_12_0_u_core.clock_regs is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_12_0_u_core.clock_regs]
# move u_core.u_icache.u_array.g_way1.u_gate_lru/CLK to delaynet_67_core_clk
if {[[ord::get_db_block] findNet delaynet_67_core_clk] eq "NULL"} { error {net delaynet_67_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_67_core_clk]
# move u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_/CLK to clknet_4_5_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_5_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_5_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[15\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_5_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_/CLK to clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[116\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[117\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[69\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_14_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_/CLK to clknet_5_10_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_10_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[119\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_10_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[121\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_10_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK to clknet_5_29_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_29_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_29_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_29_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_29_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK to clknet_5_24_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_24_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_24_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_24_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK to clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_16_1_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_s2_G10_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G10_1] setLocation 718560 502740
[[ord::get_db_block] findInst nss_s2_G10_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s2_G13_1] setLocation 232800 408240
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G15_1] setLocation 666720 472500
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G17_2] setOrient R0
[[ord::get_db_block] findInst nss_s2_G17_2] setLocation 838080 313740
[[ord::get_db_block] findInst nss_s2_G17_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G17_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G17_1] setLocation 833760 313740
[[ord::get_db_block] findInst nss_s2_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setLocation 1294560 412020
[[ord::get_db_block] findInst clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setLocation 1320480 404460
[[ord::get_db_block] findInst clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 927360 343980
[[ord::get_db_block] findInst clkbuf_5_10_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_6_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_6_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 856800 226800
[[ord::get_db_block] findInst clkbuf_5_6_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_29_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_29_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 1049280 279720
[[ord::get_db_block] findInst clkbuf_5_29_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setLocation 555840 468720
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setLocation 601440 438480
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7_0_u_core.u_pipeline.writeback_clock] setLocation 823680 464940
[[ord::get_db_block] findInst clkbuf_3_7_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setLocation 643200 449820
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setLocation 836160 423360
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setLocation 644640 446040
[[ord::get_db_block] findInst clkbuf_3_0_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K19_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K19_c] setLocation 657600 476280
[[ord::get_db_block] findInst nss_s2_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K22_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K22_c] setLocation 645600 464940
[[ord::get_db_block] findInst nss_s2_K22_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K23_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K23_c] setLocation 658080 453600
[[ord::get_db_block] findInst nss_s2_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K24_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K24_c] setLocation 665760 476280
[[ord::get_db_block] findInst nss_s2_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K25_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K25_c] setLocation 676800 464940
[[ord::get_db_block] findInst nss_s2_K25_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K29_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K29_c] setLocation 666240 453600
[[ord::get_db_block] findInst nss_s2_K29_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K29_d1] setOrient MX
[[ord::get_db_block] findInst nss_s2_K29_d1] setLocation 629280 468720
[[ord::get_db_block] findInst nss_s2_K29_d1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K34_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K34_c] setLocation 228480 404460
[[ord::get_db_block] findInst nss_s2_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K35_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K35_c] setLocation 219840 400680
[[ord::get_db_block] findInst nss_s2_K35_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K38_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K38_c] setLocation 215040 396900
[[ord::get_db_block] findInst nss_s2_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K39_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K39_c] setLocation 242880 396900
[[ord::get_db_block] findInst nss_s2_K39_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K41_c] setOrient MX
[[ord::get_db_block] findInst nss_s2_K41_c] setLocation 225120 415800
[[ord::get_db_block] findInst nss_s2_K41_c] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 1
# undo O1124 at K41
odb::dbNet_create [ord::get_db_block] clknet_3_7__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_7__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setLocation 253440 427140
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient MX
[[ord::get_db_block] findInst clkload21] setLocation 254400 423360
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K39_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K39_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K39_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K39_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K38_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K38_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K35_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K35_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K35_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K35_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K34_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K34_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s2_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G13_1] setLocation 233737 398680
[[ord::get_db_block] findInst nss_s2_G13_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K41_c]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K41_c_n]
# undo O1094 at K39
odb::dbNet_create [ord::get_db_block] clknet_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] clknet_3_4__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setLocation 225120 415800
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setLocation 232320 404460
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K39_c]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K39_c_n]
# undo O1079 at K38
odb::dbNet_create [ord::get_db_block] clknet_3_5__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setLocation 218400 430920
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload20
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload20] setOrient MX
[[ord::get_db_block] findInst clkload20] setLocation 216000 430920
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K38_c]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload20] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K38_c_n]
# undo O1034 at K35
odb::dbNet_create [ord::get_db_block] clknet_3_1__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setLocation 200640 362880
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K35_c]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K35_c_n]
# undo O1019 at K34
odb::dbNet_create [ord::get_db_block] clknet_3_3__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setLocation 195360 389340
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload19
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload19] setOrient MX
[[ord::get_db_block] findInst clkload19] setLocation 199680 393120
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K34_c]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload19] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K34_c_n]
# undo O945 at K29
[[ord::get_db_block] findInst nss_s2_K25_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K25_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K25_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K25_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K24_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K24_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K24_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K23_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K23_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K23_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K22_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K22_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K22_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K22_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_K19_c] setOrient R0
[[ord::get_db_block] findInst nss_s2_K19_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s2_K19_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s2_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s2_G15_1] setLocation 659497 470720
[[ord::get_db_block] findInst nss_s2_G15_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K29_c]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K29_d1]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_9_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K29_c_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K29_d1_n]
# undo O884 at K25
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K25_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[0\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[20\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_3_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K25_c_n]
# undo O869 at K24
odb::dbNet_create [ord::get_db_block] clknet_4_6_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_6_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setLocation 647520 464940
[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K24_c]
[[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_6_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[21\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[5\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K24_c_n]
# undo O854 at K23
odb::dbNet_create [ord::get_db_block] clknet_4_2_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_2_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setLocation 617280 442260
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K23_c]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K23_c_n]
# undo O839 at K22
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K22_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[18\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[27\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[27\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_7_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K22_c_n]
# undo O794 at K19
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_K19_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_K19_c_n]
# undo O1467 at K65
replace_cell clkbuf_3_0_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O1452 at K64
replace_cell clkbuf_3_6_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O1437 at K63
replace_cell clkbuf_3_1_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O1422 at K62
replace_cell clkbuf_3_7_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O1407 at K61
replace_cell clkbuf_3_3_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O1392 at K60
replace_cell clkbuf_3_2_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
# undo O560 at K3
replace_cell clkbuf_2_3__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock sg13g2_buf_8
# undo O549 at K2
replace_cell clkbuf_2_2__f_u_core.u_icache.g_prefetch.u_prefetch.line_clock sg13g2_buf_8
# undo O202 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G17_2]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G17_1_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G17_2_n]
# undo O176 at G15
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G15_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_86_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G15_1_n]
# undo O149 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s2_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_90_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s2_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 2
# undo O110 at G9
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_63_core_clk]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 2, pass 3
# undo O717 at K14
odb::dbNet_create [ord::get_db_block] clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 79200 313740
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_0_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
# undo O642 at K9
odb::dbNet_create [ord::get_db_block] clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 106080 370440
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[56\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[56\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[63\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[63\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# round 3
# add sg13g2_buf_2 ahead of u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK]] -buffer_name nss_s3_G7_1 -net_name nss_s3_G7_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] getNet] rename nss_s3_G7_1_n
[[[[ord::get_db_block] findNet nss_s3_G7_1_n] getFirstOutput] getInst] rename nss_s3_G7_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_s3_G13_1 -net_name nss_s3_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_s3_G13_1_n
[[[[ord::get_db_block] findNet nss_s3_G13_1_n] getFirstOutput] getInst] rename nss_s3_G13_1
# add sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_gate_operand/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_operand/CLK]] -buffer_name nss_s3_G15_1 -net_name nss_s3_G15_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet] rename nss_s3_G15_1_n
[[[[ord::get_db_block] findNet nss_s3_G15_1_n] getFirstOutput] getInst] rename nss_s3_G15_1
# add sg13g2_buf_2 ahead of u_core.u_pipeline.u_gate_writeback/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_writeback/CLK]] -buffer_name nss_s3_G16_1 -net_name nss_s3_G16_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] getNet] rename nss_s3_G16_1_n
[[[[ord::get_db_block] findNet nss_s3_G16_1_n] getFirstOutput] getInst] rename nss_s3_G16_1
# add sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd3_1 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_s3_G17_2 -net_name nss_s3_G17_2_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_s3_G17_2_n
[[[[ord::get_db_block] findNet nss_s3_G17_2_n] getFirstOutput] getInst] rename nss_s3_G17_2
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [sta::find_pin nss_s3_G17_2/A]] -buffer_name nss_s3_G17_1 -net_name nss_s3_G17_1_n
[[[[ord::get_db_block] findInst nss_s3_G17_2] findITerm A] getNet] rename nss_s3_G17_1_n
[[[[ord::get_db_block] findNet nss_s3_G17_1_n] getFirstOutput] getInst] rename nss_s3_G17_1
# resize clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_2_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_16
replace_cell clkbuf_3_2_0_u_core.u_pipeline.writeback_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_3_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_3_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_1_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_1_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_6_0_u_core.u_pipeline.writeback_clock to sg13g2_buf_4
replace_cell clkbuf_3_6_0_u_core.u_pipeline.writeback_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {buffer clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# remove clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
if {[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] eq "NULL"} { error {buffer clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock is missing} }
set removal [list [sta::find_instance clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]]
if {[lsearch -exact $removal {}] >= 0 || [llength $removal] != 1} { error {buffers clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock are not all found} }
remove_buffers {*}$removal
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K18_c
[[[ord::get_db_block] findInst nss_s3_K18_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K18_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K18_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K18_c_n
[[[ord::get_db_block] findInst nss_s3_K18_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K18_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K18_c_n]
[[ord::get_db_block] findInst nss_s3_K18_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s3_K18_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K21_c
[[[ord::get_db_block] findInst nss_s3_K21_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K21_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K21_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K21_c_n
[[[ord::get_db_block] findInst nss_s3_K21_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K21_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K21_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K21_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K21_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K21_c_n]
[[ord::get_db_block] findInst nss_s3_K21_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s3_K21_c] setPlacementStatus PLACED
# delete clkbuf_4_2_0_u_core.u_pipeline.operand_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] eq "NULL"} { error {cell clkbuf_4_2_0_u_core.u_pipeline.operand_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
# clone u_core.u_pipeline.u_gate_operand for u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_/CLK u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K22_c
[[[ord::get_db_block] findInst nss_s3_K22_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K22_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K22_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K22_c_n
[[[ord::get_db_block] findInst nss_s3_K22_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K22_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K22_c_n]
[[ord::get_db_block] findInst nss_s3_K22_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s3_K22_c] setPlacementStatus PLACED
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K33_c
[[[ord::get_db_block] findInst nss_s3_K33_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K33_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K33_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K33_c_n
[[[ord::get_db_block] findInst nss_s3_K33_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K33_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K33_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K33_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K33_c_n]
[[ord::get_db_block] findInst nss_s3_K33_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K33_c] setPlacementStatus PLACED
# delete clkbuf_3_3__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload19] eq "NULL"} { error {cell clkload19 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload19]
if {[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_3__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K34_c
[[[ord::get_db_block] findInst nss_s3_K34_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K34_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K34_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K34_c_n
[[[ord::get_db_block] findInst nss_s3_K34_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K34_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K34_c_n]
[[ord::get_db_block] findInst nss_s3_K34_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K34_c] setPlacementStatus PLACED
# delete clkbuf_3_1__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_1__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_/CLK u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K37_c
[[[ord::get_db_block] findInst nss_s3_K37_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K37_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K37_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K37_c_n
[[[ord::get_db_block] findInst nss_s3_K37_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K37_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K37_c_n]
[[ord::get_db_block] findInst nss_s3_K37_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K37_c] setPlacementStatus PLACED
# delete clkbuf_3_5__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload20] eq "NULL"} { error {cell clkload20 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload20]
if {[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_5__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_/CLK u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K38_c
[[[ord::get_db_block] findInst nss_s3_K38_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K38_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K38_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K38_c_n
[[[ord::get_db_block] findInst nss_s3_K38_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K38_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K38_c_n]
[[ord::get_db_block] findInst nss_s3_K38_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K38_c] setPlacementStatus PLACED
# delete clkbuf_3_4__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_4__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
# delete clkbuf_2_2_0_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_2_2_0_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
# clone u_core.u_pipeline.u_gate_fetch for u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_/CLK u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_/CLK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] nss_s3_K40_c
[[[ord::get_db_block] findInst nss_s3_K40_c] findITerm GATE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm GATE] getNet]
[[[ord::get_db_block] findInst nss_s3_K40_c] findITerm SCE] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm SCE] getNet]
[[[ord::get_db_block] findInst nss_s3_K40_c] findITerm CLK] connect [[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet]
odb::dbNet_create [ord::get_db_block] nss_s3_K40_c_n
[[[ord::get_db_block] findInst nss_s3_K40_c] findITerm GCLK] connect [[ord::get_db_block] findNet nss_s3_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K40_c_n]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet nss_s3_K40_c_n]
[[ord::get_db_block] findInst nss_s3_K40_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K40_c] setPlacementStatus PLACED
# delete clkbuf_3_7__f_u_core.u_pipeline.fetch_clock, which drives no sink any more
if {[[ord::get_db_block] findInst clkload21] eq "NULL"} { error {cell clkload21 is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkload21]
if {[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] eq "NULL"} { error {cell clkbuf_3_7__f_u_core.u_pipeline.fetch_clock is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
# move u_core.u_icache.u_array.g_way1.u_gate_lru/CLK to delaynet_67_core_clk
if {[[ord::get_db_block] findNet delaynet_67_core_clk] eq "NULL"} { error {net delaynet_67_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_67_core_clk]
# move u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_/CLK to clknet_4_5_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_5_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_5_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[24\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_5_0_u_core.u_pipeline.memory_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_/CLK to clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[151\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[152\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[156\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[157\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_11_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_/CLK to clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[153\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[154\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_23_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_/CLK to clknet_5_9_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_9_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_9_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[155\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_9_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK to clknet_3_6_0_u_core.u_pipeline.writeback_clock
if {[[ord::get_db_block] findNet clknet_3_6_0_u_core.u_pipeline.writeback_clock] eq "NULL"} { error {net clknet_3_6_0_u_core.u_pipeline.writeback_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_6_0_u_core.u_pipeline.writeback_clock]
# legal places
[[ord::get_db_block] findInst nss_s3_G7_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G7_1] setLocation 1303680 378000
[[ord::get_db_block] findInst nss_s3_G7_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G13_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_G13_1] setLocation 232320 408240
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G15_1] setLocation 666720 472500
[[ord::get_db_block] findInst nss_s3_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G16_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G16_1] setLocation 714720 449820
[[ord::get_db_block] findInst nss_s3_G16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G17_2] setOrient R0
[[ord::get_db_block] findInst nss_s3_G17_2] setLocation 838080 313740
[[ord::get_db_block] findInst nss_s3_G17_2] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G17_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G17_1] setLocation 833760 313740
[[ord::get_db_block] findInst nss_s3_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 979680 283500
[[ord::get_db_block] findInst clkbuf_5_14_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setLocation 552960 457380
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setLocation 601440 438480
[[ord::get_db_block] findInst clkbuf_3_3_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setLocation 643200 449820
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setLocation 836160 423360
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K18_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K18_c] setLocation 657600 476280
[[ord::get_db_block] findInst nss_s3_K18_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K21_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K21_c] setLocation 658080 453600
[[ord::get_db_block] findInst nss_s3_K21_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K22_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K22_c] setLocation 665760 476280
[[ord::get_db_block] findInst nss_s3_K22_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K33_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K33_c] setLocation 228480 404460
[[ord::get_db_block] findInst nss_s3_K33_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K34_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K34_c] setLocation 219840 400680
[[ord::get_db_block] findInst nss_s3_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K37_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K37_c] setLocation 215040 396900
[[ord::get_db_block] findInst nss_s3_K37_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K38_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K38_c] setLocation 242880 396900
[[ord::get_db_block] findInst nss_s3_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K40_c] setOrient MX
[[ord::get_db_block] findInst nss_s3_K40_c] setLocation 225120 415800
[[ord::get_db_block] findInst nss_s3_K40_c] setPlacementStatus PLACED
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 1
# undo O1374 at K58
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7_0_u_core.u_pipeline.writeback_clock]
# undo O1103 at K40
odb::dbNet_create [ord::get_db_block] clknet_3_7__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_7__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setLocation 253440 427140
[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload21
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload21] setOrient MX
[[ord::get_db_block] findInst clkload21] setLocation 254400 423360
[[ord::get_db_block] findInst clkload21] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K38_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K38_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K38_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K37_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K37_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K37_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K37_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K34_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K34_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K34_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K33_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K33_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K33_c] setLocation 228000 396900
[[ord::get_db_block] findInst nss_s3_K33_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G13_1] setLocation 233737 398680
[[ord::get_db_block] findInst nss_s3_G13_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K40_c]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_7__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload21] findITerm A] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[3\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[7\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[9\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_7__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K40_c_n]
# undo O1073 at K38
odb::dbNet_create [ord::get_db_block] clknet_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbNet_create [ord::get_db_block] clknet_3_4__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_2_2_0_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setLocation 225120 415800
[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_4__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setLocation 232320 404460
[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K38_c]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_2_2_0_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_4__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[21\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[24\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[26\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K38_c_n]
# undo O1058 at K37
odb::dbNet_create [ord::get_db_block] clknet_3_5__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_5__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setLocation 218400 430920
[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] clkload20
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload20] setOrient MX
[[ord::get_db_block] findInst clkload20] setLocation 216000 430920
[[ord::get_db_block] findInst clkload20] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K37_c]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_2_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_5__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload20] findITerm A] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[19\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[25\]$_DFFE_PN1P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[28\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[4\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_5__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K37_c_n]
# undo O1013 at K34
odb::dbNet_create [ord::get_db_block] clknet_3_1__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_1__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setLocation 200640 362880
[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K34_c]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_0_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_1__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[11\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[12\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[17\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[18\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_1__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K34_c_n]
# undo O998 at K33
odb::dbNet_create [ord::get_db_block] clknet_3_3__leaf_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_3_3__f_u_core.u_pipeline.fetch_clock
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setLocation 195360 389340
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] clkload19
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkload19] setOrient MX
[[ord::get_db_block] findInst clkload19] setLocation 199680 393120
[[ord::get_db_block] findInst clkload19] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K33_c]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_1_0_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst clkload19] findITerm A] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[10\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[30\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.fetch_pc\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_3__leaf_u_core.u_pipeline.fetch_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K33_c_n]
# undo O833 at K22
[[ord::get_db_block] findInst nss_s3_K21_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K21_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K21_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s3_K21_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K18_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_K18_c] setOrient R0
[[ord::get_db_block] findInst nss_s3_K18_c] setLocation 653760 468720
[[ord::get_db_block] findInst nss_s3_K18_c] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G15_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_G15_1] setOrient R0
[[ord::get_db_block] findInst nss_s3_G15_1] setLocation 659497 470720
[[ord::get_db_block] findInst nss_s3_G15_1] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K22_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[11\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[1\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_6_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K22_c_n]
# undo O818 at K21
odb::dbNet_create [ord::get_db_block] clknet_4_2_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_2_0_u_core.u_pipeline.operand_clock
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setLocation 617280 442260
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] setPlacementStatus PLACED
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K21_c]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_3_1_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_pipeline.operand_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_b\[13\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[26\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[19\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K21_c_n]
# undo O773 at K18
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_K18_c]
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.execute_operand_a\[10\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_13_0_u_core.u_pipeline.operand_clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_K18_c_n]
# undo O1356 at K57
replace_cell clkbuf_3_3_0_u_core.u_pipeline.writeback_clock sg13g2_buf_8
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setLocation 555840 468720
[[ord::get_db_block] findInst clkbuf_3_2_0_u_core.u_pipeline.writeback_clock] setPlacementStatus PLACED
# undo O197 at G17
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G17_2]
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G17_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] connect [[ord::get_db_block] findNet clknet_leaf_13_u_core.clock]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G17_1_n]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G17_2_n]
# undo O186 at G16
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G16_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_85_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G16_1_n]
# undo O171 at G15
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G15_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_operand] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_86_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G15_1_n]
# undo O145 at G13
odb::dbInst_destroy [[ord::get_db_block] findInst nss_s3_G13_1]
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_90_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet nss_s3_G13_1_n]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# replace O1374 at K58
# move u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_/CLK u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_/CLK to clknet_3_4_0_u_core.u_pipeline.writeback_clock
if {[[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.writeback_clock] eq "NULL"} { error {net clknet_3_4_0_u_core.u_pipeline.writeback_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[16\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.writeback_clock]
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.writeback_result\[28\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_3_4_0_u_core.u_pipeline.writeback_clock]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 2
# undo O107 at G9
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_63_core_clk]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# realization check of round 3, pass 3
# undo O696 at K13
odb::dbNet_create [ord::get_db_block] clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 79200 313740
[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_0_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[31\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[29\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[27\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[27\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[25\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_2_0_u_core.u_icache.u_array.g_way1.lru_clock]
# undo O621 at K8
odb::dbNet_create [ord::get_db_block] clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setSigType CLOCK
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 106080 370440
[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm A] connect [[ord::get_db_block] findNet clknet_2_3_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst clkbuf_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock] findITerm X] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[63\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[63\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[56\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[56\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[2\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_icache.u_array.g_way1.victim_bits\[0\]$_DFFE_PN0P_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_14_0_u_core.u_icache.u_array.g_way1.lru_clock]
global_connect
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }

# insertion-delay caps for the trim step
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_latency_max 4.2221 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max] setValue 4.2221 }
if {[odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] eq "NULL"} { odb::dbDoubleProperty_create [ord::get_db_block] nsukka_skew_spread_max 1.8535 } else { [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_spread_max] setValue 1.8535 }
