// Confirm test block

module confirm_block (core_clk, test_clk, test_mode, rst_n, din, dout);
  input core_clk, test_clk, test_mode, rst_n, din;
  output dout;
  wire clk_root, clk_trunk, clk_r, clk_g, clk_k0, clk_k, clk_d, clk_h;
  wire a_q, e_q, a_1, a_2, a_3, ae, x_d, x_q;
  wire b_q, b_1, b_2, b_3, c_q;
  wire en_1, en_2, en_3, gate_en, k_q;
  wire g_q, g_1, g_2, g_3, y_q;
  wire h_q, h_1, h_2, h_3, ha_q, m_1, m_2, m_q;
  wire f_q, f_1, z_q, o_1, o_2, o_3;

  // clock tree
  sg13g2_mux2_1 clk_mux (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(clk_root));
  sg13g2_buf_4 clk_buf_root (.A(clk_root), .X(clk_trunk));
  sg13g2_buf_4 clk_buf_r (.A(clk_trunk), .X(clk_r));
  sg13g2_buf_1 clk_buf_g (.A(clk_trunk), .X(clk_g));
  sg13g2_dlygate4sd1_1 clk_dly_k (.A(clk_trunk), .X(clk_k0));
  sg13g2_slgcp_1 icg (.CLK(clk_k0), .GATE(gate_en), .SCE(test_mode), .GCLK(clk_k));
  sg13g2_buf_1 clk_buf_d (.A(clk_trunk), .X(clk_d));
  sg13g2_buf_1 clk_buf_h (.A(clk_trunk), .X(clk_h));

  // conflict at g_x (group G)
  sg13g2_dfrbpq_1 r_a (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(a_q));
  sg13g2_dfrbpq_1 r_e (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(e_q));
  sg13g2_dlygate4sd3_1 chain_a1 (.A(a_q), .X(a_1));
  sg13g2_dlygate4sd3_1 chain_a2 (.A(a_1), .X(a_2));
  sg13g2_dlygate4sd3_1 chain_a3 (.A(a_2), .X(a_3));
  sg13g2_xor2_1 mix_ae (.A(a_q), .B(e_q), .X(ae));
  sg13g2_xor2_1 mix_x (.A(a_3), .B(ae), .X(x_d));
  sg13g2_dfrbpq_1 g_x (.CLK(clk_g), .D(x_d), .RESET_B(rst_n), .Q(x_q));

  // path between two reference registers
  sg13g2_dfrbpq_1 r_b (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(b_q));
  sg13g2_dlygate4sd3_1 chain_b1 (.A(b_q), .X(b_1));
  sg13g2_dlygate4sd3_1 chain_b2 (.A(b_1), .X(b_2));
  sg13g2_dlygate4sd3_1 chain_b3 (.A(b_2), .X(b_3));
  sg13g2_dfrbpq_1 \r_c[0] (.CLK(clk_r), .D(b_3), .RESET_B(rst_n), .Q(c_q));

  // gate enable (gate K)
  sg13g2_dlygate4sd3_1 chain_en1 (.A(m_q), .X(en_1));
  sg13g2_dlygate4sd3_1 chain_en2 (.A(en_1), .X(en_2));
  sg13g2_dlygate4sd3_1 chain_en3 (.A(en_2), .X(en_3));
  sg13g2_dlygate4sd3_1 chain_en4 (.A(en_3), .X(gate_en));
  sg13g2_dfrbpq_1 k_a (.CLK(clk_k), .D(din), .RESET_B(rst_n), .Q(k_q));

  // dont-touch leaf (group D)
  sg13g2_dfrbpq_1 r_g (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(g_q));
  sg13g2_dlygate4sd3_1 chain_g1 (.A(g_q), .X(g_1));
  sg13g2_dlygate4sd3_1 chain_g2 (.A(g_1), .X(g_2));
  sg13g2_dlygate4sd3_1 chain_g3 (.A(g_2), .X(g_3));
  sg13g2_dfrbpq_1 d_y (.CLK(clk_d), .D(g_3), .RESET_B(rst_n), .Q(y_q));

  // short shift (group H)
  sg13g2_dfrbpq_1 r_h (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(h_q));
  sg13g2_dlygate4sd3_1 chain_h1 (.A(h_q), .X(h_1));
  sg13g2_dlygate4sd3_1 chain_h2 (.A(h_1), .X(h_2));
  sg13g2_dlygate4sd3_1 chain_h3 (.A(h_2), .X(h_3));
  sg13g2_dfrbpq_1 h_a (.CLK(clk_h), .D(h_3), .RESET_B(rst_n), .Q(ha_q));
  sg13g2_dlygate4sd3_1 chain_m1 (.A(ha_q), .X(m_1));
  sg13g2_dlygate4sd3_1 chain_m2 (.A(m_1), .X(m_2));
  sg13g2_dfrbpq_1 r_m (.CLK(clk_r), .D(m_2), .RESET_B(rst_n), .Q(m_q));

  // passing path into group G
  sg13g2_dfrbpq_1 r_f (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(f_q));
  sg13g2_dlygate4sd3_1 chain_f1 (.A(f_q), .X(f_1));
  sg13g2_dfrbpq_1 g_z (.CLK(clk_g), .D(f_1), .RESET_B(rst_n), .Q(z_q));

  // output
  sg13g2_xor2_1 out_1 (.A(x_q), .B(c_q), .X(o_1));
  sg13g2_xor2_1 out_2 (.A(k_q), .B(y_q), .X(o_2));
  sg13g2_xor2_1 out_3 (.A(o_1), .B(o_2), .X(o_3));
  sg13g2_xor2_1 out_4 (.A(o_3), .B(m_q), .X(dout));
endmodule
