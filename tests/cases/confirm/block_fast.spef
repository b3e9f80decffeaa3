// Confirm test block, clock nets, minimum RC
*SPEF "IEEE 1481-1998"
*DESIGN "confirm_block"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk_trunk 5.400
*CONN
*I clk_buf_root:X O
*I clk_buf_r:A I
*I clk_buf_g:A I
*I clk_dly_k:A I
*I clk_buf_d:A I
*I clk_buf_h:A I
*CAP
1 clk_trunk:1 2.700
2 clk_trunk:2 2.700
*RES
1 clk_buf_root:X clk_trunk:1 18.000
2 clk_trunk:1 clk_trunk:2 18.000
3 clk_trunk:2 clk_buf_r:A 1.000
4 clk_trunk:2 clk_buf_g:A 1.000
5 clk_trunk:2 clk_dly_k:A 1.000
6 clk_trunk:2 clk_buf_d:A 1.000
7 clk_trunk:2 clk_buf_h:A 1.000
*END

*D_NET clk_r 8.400
*CONN
*I clk_buf_r:X O
*I r_a:CLK I
*I r_e:CLK I
*I r_b:CLK I
*I r_c\[0\]:CLK I
*I r_g:CLK I
*I r_h:CLK I
*I r_m:CLK I
*I r_f:CLK I
*CAP
1 clk_r:1 4.200
2 clk_r:2 4.200
*RES
1 clk_buf_r:X clk_r:1 27.000
2 clk_r:1 clk_r:2 27.000
3 clk_r:2 r_a:CLK 1.000
4 clk_r:2 r_e:CLK 1.000
5 clk_r:2 r_b:CLK 1.000
6 clk_r:2 r_c\[0\]:CLK 1.000
7 clk_r:2 r_g:CLK 1.000
8 clk_r:2 r_h:CLK 1.000
9 clk_r:2 r_m:CLK 1.000
10 clk_r:2 r_f:CLK 1.000
*END

*D_NET clk_g 2.400
*CONN
*I clk_buf_g:X O
*I g_x:CLK I
*I g_z:CLK I
*CAP
1 clk_g:1 1.200
2 clk_g:2 1.200
*RES
1 clk_buf_g:X clk_g:1 9.000
2 clk_g:1 clk_g:2 9.000
3 clk_g:2 g_x:CLK 1.000
4 clk_g:2 g_z:CLK 1.000
*END

*D_NET clk_k 1.800
*CONN
*I icg:GCLK O
*I k_a:CLK I
*CAP
1 clk_k:1 0.900
2 clk_k:2 0.900
*RES
1 icg:GCLK clk_k:1 6.000
2 clk_k:1 clk_k:2 6.000
3 clk_k:2 k_a:CLK 1.000
*END

*D_NET clk_d 1.500
*CONN
*I clk_buf_d:X O
*I d_y:CLK I
*CAP
1 clk_d:1 0.750
2 clk_d:2 0.750
*RES
1 clk_buf_d:X clk_d:1 4.500
2 clk_d:1 clk_d:2 4.500
3 clk_d:2 d_y:CLK 1.000
*END

*D_NET clk_h 1.500
*CONN
*I clk_buf_h:X O
*I h_a:CLK I
*CAP
1 clk_h:1 0.750
2 clk_h:2 0.750
*RES
1 clk_buf_h:X clk_h:1 4.500
2 clk_h:1 clk_h:2 4.500
3 clk_h:2 h_a:CLK 1.000
*END
