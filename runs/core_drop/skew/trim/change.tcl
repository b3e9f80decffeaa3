# nsukka-skew trim change list
# Replay in an openroad session that holds the input database and its Liberty.

# add sg13g2_buf_2 ahead of u_core.u_bus.u_gate_refill/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_bus.u_gate_refill/CLK]] -buffer_name nss_t_G2_1 -net_name nss_t_G2_1_n
[[[[ord::get_db_block] findInst u_core.u_bus.u_gate_refill] findITerm CLK] getNet] rename nss_t_G2_1_n
[[[[ord::get_db_block] findNet nss_t_G2_1_n] getFirstOutput] getInst] rename nss_t_G2_1
# add sg13g2_buf_2 ahead of u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin u_core.u_icache.g_prefetch.u_prefetch.u_gate_line/CLK]] -buffer_name nss_t_G7_1 -net_name nss_t_G7_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.g_prefetch.u_prefetch.u_gate_line] findITerm CLK] getNet] rename nss_t_G7_1_n
[[[[ord::get_db_block] findNet nss_t_G7_1_n] getFirstOutput] getInst] rename nss_t_G7_1
# add sg13g2_buf_4 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_t_G13_1 -net_name nss_t_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_t_G13_1_n
[[[[ord::get_db_block] findNet nss_t_G13_1_n] getFirstOutput] getInst] rename nss_t_G13_1
# add sg13g2_buf_4 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_t_G17_1 -net_name nss_t_G17_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_t_G17_1_n
[[[[ord::get_db_block] findNet nss_t_G17_1_n] getFirstOutput] getInst] rename nss_t_G17_1
# add sg13g2_buf_1 ahead of u_core.u_icache.state\[1\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_core.u_icache.state\[1\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K5_1 -net_name nss_t_K5_1_n
[[[[ord::get_db_block] findInst {u_core.u_icache.state\[1\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K5_1_n
[[[[ord::get_db_block] findNet nss_t_K5_1_n] getFirstOutput] getInst] rename nss_t_K5_1
# add sg13g2_buf_4 ahead of u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_/CLK}] [sta::find_pin {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[72\]$_DFF_PN0_/CLK}]] -buffer_name nss_t_K16_1 -net_name nss_t_K16_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[70\]$_DFF_PN0_}] findITerm CLK] getNet] rename nss_t_K16_1_n
[[[[ord::get_db_block] findNet nss_t_K16_1_n] getFirstOutput] getInst] rename nss_t_K16_1
# add sg13g2_buf_4 ahead of u_core.u_icache.u_array.u_way0_tag/A_CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_icache.u_array.u_way0_tag/A_CLK]] -buffer_name nss_t_S11_1 -net_name nss_t_S11_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.u_way0_tag] findITerm A_CLK] getNet] rename nss_t_S11_1_n
[[[[ord::get_db_block] findNet nss_t_S11_1_n] getFirstOutput] getInst] rename nss_t_S11_1
# resize delaybuf_63_core_clk to sg13g2_buf_16
replace_cell delaybuf_63_core_clk sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_86_core_clk to sg13g2_buf_16
replace_cell delaybuf_86_core_clk sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_51_core_clk to sg13g2_buf_4
replace_cell delaybuf_51_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_leaf_2_u_core.clock to sg13g2_buf_4
replace_cell clkbuf_leaf_2_u_core.clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_3__f_u_core.u_pipeline.fetch_clock to sg13g2_buf_16
replace_cell clkbuf_3_3__f_u_core.u_pipeline.fetch_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_2__f_u_core.u_pipeline.fetch_clock to sg13g2_buf_4
replace_cell clkbuf_3_2__f_u_core.u_pipeline.fetch_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_4
replace_cell clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_67_core_clk to sg13g2_buf_4
replace_cell delaybuf_67_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_26_core_clk to sg13g2_buf_16
replace_cell delaybuf_26_core_clk sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_core.u_pipeline.u_gate_writeback/CLK to delaynet_86_core_clk
if {[[ord::get_db_block] findNet delaynet_86_core_clk] eq "NULL"} { error {net delaynet_86_core_clk is missing} }
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] disconnect
[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_writeback] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_86_core_clk]
# move u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write/CLK to delaynet_51_core_clk
if {[[ord::get_db_block] findNet delaynet_51_core_clk] eq "NULL"} { error {net delaynet_51_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[2\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_51_core_clk]
# move u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write/CLK to delaynet_51_core_clk
if {[[ord::get_db_block] findNet delaynet_51_core_clk] eq "NULL"} { error {net delaynet_51_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[5\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_51_core_clk]
# move u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write/CLK to delaynet_51_core_clk
if {[[ord::get_db_block] findNet delaynet_51_core_clk] eq "NULL"} { error {net delaynet_51_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[6\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_51_core_clk]
# delete delaybuf_8_core_clk, which drives no sink any more
if {[[ord::get_db_block] findInst delaybuf_8_core_clk] eq "NULL"} { error {cell delaybuf_8_core_clk is missing} }
odb::dbInst_destroy [[ord::get_db_block] findInst delaybuf_8_core_clk]
odb::dbNet_destroy [[ord::get_db_block] findNet delaynet_8_core_clk]
# move u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_/CLK to clknet_4_10_0_u_core.u_pipeline.memory_clock
if {[[ord::get_db_block] findNet clknet_4_10_0_u_core.u_pipeline.memory_clock] eq "NULL"} { error {net clknet_4_10_0_u_core.u_pipeline.memory_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.memory_result\[29\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_4_10_0_u_core.u_pipeline.memory_clock]
# legal places
[[ord::get_db_block] findInst nss_t_G2_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G2_1] setLocation 1536480 408240
[[ord::get_db_block] findInst nss_t_G2_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G7_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G7_1] setLocation 1306080 378000
[[ord::get_db_block] findInst nss_t_G7_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G13_1] setLocation 243840 396900
[[ord::get_db_block] findInst nss_t_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G17_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G17_1] setLocation 833760 313740
[[ord::get_db_block] findInst nss_t_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K5_1] setOrient MX
[[ord::get_db_block] findInst nss_t_K5_1] setLocation 1212960 461160
[[ord::get_db_block] findInst nss_t_K5_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_K16_1] setOrient R0
[[ord::get_db_block] findInst nss_t_K16_1] setLocation 684000 215460
[[ord::get_db_block] findInst nss_t_K16_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_S11_1] setOrient MX
[[ord::get_db_block] findInst nss_t_S11_1] setLocation 661920 695520
[[ord::get_db_block] findInst nss_t_S11_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_63_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_63_core_clk] setLocation 384480 238140
[[ord::get_db_block] findInst delaybuf_63_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_86_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_86_core_clk] setLocation 694560 464940
[[ord::get_db_block] findInst delaybuf_86_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_51_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_51_core_clk] setLocation 843840 638820
[[ord::get_db_block] findInst delaybuf_51_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_leaf_2_u_core.clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_leaf_2_u_core.clock] setLocation 835200 653940
[[ord::get_db_block] findInst clkbuf_leaf_2_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setLocation 209280 427140
[[ord::get_db_block] findInst clkbuf_3_3__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_2__f_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_2__f_u_core.u_pipeline.fetch_clock] setLocation 198720 370440
[[ord::get_db_block] findInst clkbuf_3_2__f_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 721440 215460
[[ord::get_db_block] findInst clkbuf_5_3_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 715200 215460
[[ord::get_db_block] findInst clkbuf_5_1_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 700800 181440
[[ord::get_db_block] findInst clkbuf_5_0_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_67_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_67_core_clk] setLocation 256800 464940
[[ord::get_db_block] findInst delaybuf_67_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_26_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_26_core_clk] setLocation 1457760 185220
[[ord::get_db_block] findInst delaybuf_26_core_clk] setPlacementStatus PLACED
global_connect
