// Judge test block

module core (core_clk, test_clk, test_mode, core_rst_n, bus_rst_n, bus_clk,
  bus_req_valid, bus_req_ready, bus_req_write, bus_req_burst, bus_req_addr,
  bus_req_wdata, bus_req_wstrb, bus_rsp_valid, bus_rsp_rdata);
  input core_clk;
  input test_clk;
  input test_mode;
  input core_rst_n;
  input bus_rst_n;
  output bus_clk;
  output bus_req_valid;
  input bus_req_ready;
  output bus_req_write;
  output bus_req_burst;
  output [31:0] bus_req_addr;
  output [31:0] bus_req_wdata;
  output [3:0] bus_req_wstrb;
  input bus_rsp_valid;
  input [31:0] bus_rsp_rdata;

  wire clock, divider, divider_n, bus_clock, core_reset_sync0, core_reset_n;
  wire bus_reset_request_n, bus_reset_sync0, bus_reset_n, one, zero;
  wire enable, gated_clock, count, count_n, word, word_next, sum, request;
  wire [31:0] read_data;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));

  // Clocks
  sg13g2_mux2_2 \u_clocks.u_root_mux (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(clock));
  sg13g2_dfrbpq_1 \u_clocks.bus_divider (.CLK(clock), .D(divider_n), .RESET_B(core_reset_n), .Q(divider));
  sg13g2_inv_1 \u_clocks.divider_inv (.A(divider), .Y(divider_n));
  sg13g2_buf_4 \u_clocks.u_bus_root_buf (.A(divider), .X(bus_clock));
  sg13g2_buf_4 \u_clocks.u_bus_port_buf (.A(bus_clock), .X(bus_clk));

  // Reset synchronizers
  sg13g2_dfrbpq_1 \u_clocks.core_reset_sync0 (.CLK(clock), .D(one), .RESET_B(core_rst_n), .Q(core_reset_sync0));
  sg13g2_dfrbpq_1 \u_clocks.core_reset_sync1 (.CLK(clock), .D(core_reset_sync0), .RESET_B(core_rst_n), .Q(core_reset_n));
  sg13g2_and2_1 \u_clocks.bus_reset_and (.A(core_reset_n), .B(bus_rst_n), .X(bus_reset_request_n));
  sg13g2_dfrbpq_1 \u_clocks.bus_reset_sync0 (.CLK(bus_clock), .D(one), .RESET_B(bus_reset_request_n), .Q(bus_reset_sync0));
  sg13g2_dfrbpq_1 \u_clocks.bus_reset_sync1 (.CLK(bus_clock), .D(bus_reset_sync0), .RESET_B(bus_reset_request_n), .Q(bus_reset_n));

  // Gated counter
  sg13g2_dfrbpq_1 enable_reg (.CLK(clock), .D(bus_rsp_valid), .RESET_B(core_reset_n), .Q(enable));
  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(test_mode), .CLK(clock), .GCLK(gated_clock));
  sg13g2_dfrbpq_1 count_reg (.CLK(gated_clock), .D(count_n), .RESET_B(core_reset_n), .Q(count));
  sg13g2_inv_1 count_inv (.A(count), .Y(count_n));

  // SRAM read into a register
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (.A_CLK(clock), .A_MEN(one), .A_WEN(zero), .A_REN(one),
    .A_ADDR({zero, zero, zero, zero, zero, zero, zero, count}), .A_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}), .A_DLY(one),
    .A_DOUT(read_data), .A_BM({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}), .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero),
    .A_BIST_WEN(zero), .A_BIST_REN(zero), .A_BIST_ADDR({zero, zero, zero, zero, zero, zero, zero, zero}), .A_BIST_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}),
    .A_BIST_BM({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero}));
  sg13g2_xor2_1 sum_xor (.A(read_data[0]), .B(read_data[31]), .X(sum));
  sg13g2_xor2_1 word_xor (.A(sum), .B(word), .X(word_next));
  sg13g2_dfrbpq_1 word_reg (.CLK(clock), .D(word_next), .RESET_B(core_reset_n), .Q(word));

  // Bus port
  sg13g2_dfrbpq_1 request_reg (.CLK(bus_clock), .D(word), .RESET_B(bus_reset_n), .Q(request));
  sg13g2_buf_1 valid_buf (.A(request), .X(bus_req_valid));
  assign bus_req_write = zero;
  assign bus_req_burst = zero;
  assign bus_req_addr = {zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero};
  assign bus_req_wdata = {zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero};
  assign bus_req_wstrb = {zero, zero, zero, zero};
endmodule
