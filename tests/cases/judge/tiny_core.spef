*SPEF "IEEE 1481-1998"
*DESIGN "core"
*DATE "judge test case"
*VENDOR "nsukka-skew"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clock 0.060
*CONN
*I u_clocks.u_root_mux:X O
*I u_ram:A_CLK I
*I word_reg:CLK I
*CAP
1 u_clocks.u_root_mux:X 0.020
2 clock:1 0.020
3 u_ram:A_CLK 0.010
4 word_reg:CLK 0.010
*RES
1 u_clocks.u_root_mux:X clock:1 40.0
2 clock:1 u_ram:A_CLK 80.0
3 clock:1 word_reg:CLK 60.0
*END

*D_NET sum 0.012
*CONN
*I sum_xor:X O
*I word_xor:A I
*CAP
1 sum_xor:X 0.006
2 word_xor:A 0.006
*RES
1 sum_xor:X word_xor:A 120.0
*END
