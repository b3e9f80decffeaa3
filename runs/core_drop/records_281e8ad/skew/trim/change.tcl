# nsukka-skew trim change list
# Replay in an openroad session that holds the input database and its Liberty.

# add sg13g2_buf_4 ahead of u_core.u_icache.u_array.g_way1.u_gate_lru/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_icache.u_array.g_way1.u_gate_lru/CLK]] -buffer_name nss_t_G9_1 -net_name nss_t_G9_1_n
[[[[ord::get_db_block] findInst u_core.u_icache.u_array.g_way1.u_gate_lru] findITerm CLK] getNet] rename nss_t_G9_1_n
[[[[ord::get_db_block] findNet nss_t_G9_1_n] getFirstOutput] getInst] rename nss_t_G9_1
# add sg13g2_buf_4 ahead of u_core.u_pipeline.u_gate_fetch/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_pipeline.u_gate_fetch/CLK]] -buffer_name nss_t_G13_1 -net_name nss_t_G13_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_gate_fetch] findITerm CLK] getNet] rename nss_t_G13_1_n
[[[[ord::get_db_block] findNet nss_t_G13_1_n] getFirstOutput] getInst] rename nss_t_G13_1
# add sg13g2_buf_4 ahead of u_core.u_pipeline.u_multiplier.u_gate_product/CLK
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin u_core.u_pipeline.u_multiplier.u_gate_product/CLK]] -buffer_name nss_t_G17_1 -net_name nss_t_G17_1_n
[[[[ord::get_db_block] findInst u_core.u_pipeline.u_multiplier.u_gate_product] findITerm CLK] getNet] rename nss_t_G17_1_n
[[[[ord::get_db_block] findNet nss_t_G17_1_n] getFirstOutput] getInst] rename nss_t_G17_1
# add sg13g2_buf_1 ahead of u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write/CLK}]] -buffer_name nss_t_G19_1 -net_name nss_t_G19_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[11\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G19_1_n
[[[[ord::get_db_block] findNet nss_t_G19_1_n] getFirstOutput] getInst] rename nss_t_G19_1
# add sg13g2_buf_1 ahead of u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write/CLK}]] -buffer_name nss_t_G20_1 -net_name nss_t_G20_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[12\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G20_1_n
[[[[ord::get_db_block] findNet nss_t_G20_1_n] getFirstOutput] getInst] rename nss_t_G20_1
# add sg13g2_buf_1 ahead of u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write/CLK}]] -buffer_name nss_t_G21_1 -net_name nss_t_G21_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[13\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G21_1_n
[[[[ord::get_db_block] findNet nss_t_G21_1_n] getFirstOutput] getInst] rename nss_t_G21_1
# add sg13g2_buf_1 ahead of u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::find_pin {u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write/CLK}]] -buffer_name nss_t_G47_1 -net_name nss_t_G47_1_n
[[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[8\].u_gate_write}] findITerm CLK] getNet] rename nss_t_G47_1_n
[[[[ord::get_db_block] findNet nss_t_G47_1_n] getFirstOutput] getInst] rename nss_t_G47_1
# resize clkbuf_1_0_0_u_core.bus_clock to sg13g2_buf_4
replace_cell clkbuf_1_0_0_u_core.bus_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_G15_r1 to sg13g2_buf_1
replace_cell nss_s1_G15_r1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_79_core_clk to sg13g2_buf_8
replace_cell delaybuf_79_core_clk sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_2_1_0_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_2_1_0_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_47_core_clk to sg13g2_buf_16
replace_cell delaybuf_47_core_clk sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_2_3_0_u_core.clock to sg13g2_buf_16
replace_cell clkbuf_2_3_0_u_core.clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize delaybuf_38_core_clk to sg13g2_buf_4
replace_cell delaybuf_38_core_clk sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_2_1_0_u_core.u_icache.u_array.g_way1.lru_clock to sg13g2_buf_4
replace_cell clkbuf_2_1_0_u_core.u_icache.u_array.g_way1.lru_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_1_0_u_core.u_pipeline.fetch_clock to sg13g2_buf_16
replace_cell clkbuf_3_1_0_u_core.u_pipeline.fetch_clock sg13g2_buf_16
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_3_6_0_u_core.u_pipeline.fetch_clock to sg13g2_buf_4
replace_cell clkbuf_3_6_0_u_core.u_pipeline.fetch_clock sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock to sg13g2_buf_1
replace_cell clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s3_S8_1 to sg13g2_buf_4
replace_cell nss_s3_S8_1 sg13g2_buf_4
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s3_S9_1 to sg13g2_buf_1
replace_cell nss_s3_S9_1 sg13g2_buf_1
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# resize nss_s1_S11_1 to sg13g2_buf_8
replace_cell nss_s1_S11_1 sg13g2_buf_8
if {[est::have_estimated_parasitics]} { estimate_parasitics -placement }
# move u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write/CLK to delaynet_39_core_clk
if {[[ord::get_db_block] findNet delaynet_39_core_clk] eq "NULL"} { error {net delaynet_39_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[15\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_39_core_clk]
# move u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write/CLK to delaynet_38_core_clk
if {[[ord::get_db_block] findNet delaynet_38_core_clk] eq "NULL"} { error {net delaynet_38_core_clk is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_regfile.g_register\[1\].u_gate_write}] findITerm CLK] connect [[ord::get_db_block] findNet delaynet_38_core_clk]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_/CLK to clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[37\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock]
# move u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_/CLK to clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock
if {[[ord::get_db_block] findNet clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock] eq "NULL"} { error {net clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock is missing} }
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_}] findITerm CLK] disconnect
[[[ord::get_db_block] findInst {u_core.u_pipeline.u_multiplier.g_pipelined.partial\[39\]$_DFF_PN0_}] findITerm CLK] connect [[ord::get_db_block] findNet clknet_5_8_1_u_core.u_pipeline.u_multiplier.product_clock]
# legal places
[[ord::get_db_block] findInst nss_t_G9_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G9_1] setLocation 105120 313740
[[ord::get_db_block] findInst nss_t_G9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G13_1] setOrient R0
[[ord::get_db_block] findInst nss_t_G13_1] setLocation 218880 404460
[[ord::get_db_block] findInst nss_t_G13_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G17_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G17_1] setLocation 831840 325080
[[ord::get_db_block] findInst nss_t_G17_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G19_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G19_1] setLocation 833760 619920
[[ord::get_db_block] findInst nss_t_G19_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G20_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G20_1] setLocation 838560 574560
[[ord::get_db_block] findInst nss_t_G20_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G21_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G21_1] setLocation 864480 567000
[[ord::get_db_block] findInst nss_t_G21_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_t_G47_1] setOrient MX
[[ord::get_db_block] findInst nss_t_G47_1] setLocation 849600 567000
[[ord::get_db_block] findInst nss_t_G47_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_1_0_0_u_core.bus_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_1_0_0_u_core.bus_clock] setLocation 1599360 385560
[[ord::get_db_block] findInst clkbuf_1_0_0_u_core.bus_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_G15_r1] setOrient R0
[[ord::get_db_block] findInst nss_s1_G15_r1] setLocation 643200 464940
[[ord::get_db_block] findInst nss_s1_G15_r1] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_79_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_79_core_clk] setLocation 681600 453600
[[ord::get_db_block] findInst delaybuf_79_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.clock] setLocation 644640 521640
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_47_core_clk] setOrient R0
[[ord::get_db_block] findInst delaybuf_47_core_clk] setLocation 809280 653940
[[ord::get_db_block] findInst delaybuf_47_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_3_0_u_core.clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_2_3_0_u_core.clock] setLocation 1070400 514080
[[ord::get_db_block] findInst clkbuf_2_3_0_u_core.clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst delaybuf_38_core_clk] setOrient MX
[[ord::get_db_block] findInst delaybuf_38_core_clk] setLocation 829440 619920
[[ord::get_db_block] findInst delaybuf_38_core_clk] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_icache.u_array.g_way1.lru_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_icache.u_array.g_way1.lru_clock] setLocation 77760 321300
[[ord::get_db_block] findInst clkbuf_2_1_0_u_core.u_icache.u_array.g_way1.lru_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setOrient MX
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setLocation 141120 362880
[[ord::get_db_block] findInst clkbuf_3_1_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.fetch_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.fetch_clock] setLocation 236640 442260
[[ord::get_db_block] findInst clkbuf_3_6_0_u_core.u_pipeline.fetch_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setOrient R0
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setLocation 919680 321300
[[ord::get_db_block] findInst clkbuf_5_2_1_u_core.u_pipeline.u_multiplier.product_clock] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_S8_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_S8_1] setLocation 1511040 703080
[[ord::get_db_block] findInst nss_s3_S8_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s3_S9_1] setOrient MX
[[ord::get_db_block] findInst nss_s3_S9_1] setLocation 1085280 703080
[[ord::get_db_block] findInst nss_s3_S9_1] setPlacementStatus PLACED
[[ord::get_db_block] findInst nss_s1_S11_1] setOrient MX
[[ord::get_db_block] findInst nss_s1_S11_1] setLocation 663840 695520
[[ord::get_db_block] findInst nss_s1_S11_1] setPlacementStatus PLACED
global_connect
