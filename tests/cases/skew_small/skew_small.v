// skew_small test block

module skew_small (
  input  wire        core_clk,
  input  wire        test_clk,
  input  wire        test_mode,
  input  wire        aux_clk,
  input  wire        rst_n,
  input  wire [7:0]  req_addr,
  input  wire [31:0] req_data,
  input  wire        req_write,
  input  wire        req_valid,
  input  wire [2:0]  stage_en,
  input  wire [7:0]  aux_in,
  output wire [31:0] rsp_data,
  output wire [15:0] bus_data,
  output wire [7:0]  neg_data,
  output wire [7:0]  aux_out
);

  wire clk_root, clk_n, bus_clk, div_q, div_n;
  wire gclk_addr, gclk_rd, gclk_cnt;
  wire tie_lo, tie_hi;

  // Root mux, test clock in test mode
  sg13g2_mux2_1 u_clkmux (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(clk_root));

  // Divide-by-two bus clock, named at the buffer after the register
  sg13g2_dfrbp_1 u_div (.CLK(clk_root), .D(div_n), .RESET_B(rst_n), .Q(div_q), .Q_N(div_n));
  sg13g2_buf_2 u_divbuf (.A(div_q), .X(bus_clk));

  // Inverted branch for the negative-edge capture registers
  sg13g2_inv_2 u_clkinv (.A(clk_root), .Y(clk_n));

  // Stage enables and their clock gates
  reg [2:0] en_q;
  always @(posedge clk_root or negedge rst_n)
    if (!rst_n) en_q <= 3'b0;
    else        en_q <= stage_en;

  sg13g2_slgcp_1 u_icg_addr (.CLK(clk_root), .GATE(en_q[0]), .SCE(test_mode), .GCLK(gclk_addr));
  sg13g2_slgcp_1 u_icg_rd   (.CLK(clk_root), .GATE(en_q[1]), .SCE(test_mode), .GCLK(gclk_rd));
  sg13g2_slgcp_1 u_icg_cnt  (.CLK(clk_root), .GATE(en_q[2]), .SCE(test_mode), .GCLK(gclk_cnt));

  sg13g2_tielo u_tielo (.L_LO(tie_lo));
  sg13g2_tiehi u_tiehi (.L_HI(tie_hi));

  // Request counter behind its own gate
  reg [7:0] cnt_q;
  always @(posedge gclk_cnt or negedge rst_n)
    if (!rst_n) cnt_q <= 8'b0;
    else        cnt_q <= cnt_q + 8'd1;

  // SRAM 0 request registers behind the address gate
  reg [7:0]  addr0_q;
  reg [31:0] wdata0_q;
  reg        wen0_q, ren0_q;
  always @(posedge gclk_addr or negedge rst_n)
    if (!rst_n) begin
      addr0_q <= 8'b0; wdata0_q <= 32'b0; wen0_q <= 1'b0; ren0_q <= 1'b0;
    end else begin
      addr0_q  <= req_addr + cnt_q;
      wdata0_q <= req_data ^ {4{cnt_q}};
      wen0_q   <= req_valid & req_write;
      ren0_q   <= req_valid & ~req_write;
    end

  // SRAM 1 request registers on the free-running clock
  reg [7:0]  addr1_q;
  reg [31:0] wdata1_q;
  reg        wen1_q, ren1_q;
  always @(posedge clk_root or negedge rst_n)
    if (!rst_n) begin
      addr1_q <= 8'b0; wdata1_q <= 32'b0; wen1_q <= 1'b0; ren1_q <= 1'b0;
    end else begin
      addr1_q  <= ~req_addr ^ cnt_q;
      wdata1_q <= {req_data[15:0], req_data[31:16]} + {24'b0, cnt_q};
      wen1_q   <= req_valid & req_write & req_addr[0];
      ren1_q   <= req_valid & ~req_write;
    end

  wire [31:0] dout0, dout1;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram0 (
    .A_CLK(clk_root), .A_MEN(tie_hi), .A_WEN(wen0_q), .A_REN(ren0_q),
    .A_ADDR(addr0_q), .A_DIN(wdata0_q), .A_DLY(tie_hi), .A_DOUT(dout0),
    .A_BM({32{tie_hi}}),
    .A_BIST_CLK(tie_lo), .A_BIST_EN(tie_lo), .A_BIST_MEN(tie_lo), .A_BIST_WEN(tie_lo),
    .A_BIST_REN(tie_lo), .A_BIST_ADDR({8{tie_lo}}), .A_BIST_DIN({32{tie_lo}}),
    .A_BIST_BM({32{tie_lo}})
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram1 (
    .A_CLK(clk_root), .A_MEN(tie_hi), .A_WEN(wen1_q), .A_REN(ren1_q),
    .A_ADDR(addr1_q), .A_DIN(wdata1_q), .A_DLY(tie_hi), .A_DOUT(dout1),
    .A_BM({32{tie_hi}}),
    .A_BIST_CLK(tie_lo), .A_BIST_EN(tie_lo), .A_BIST_MEN(tie_lo), .A_BIST_WEN(tie_lo),
    .A_BIST_REN(tie_lo), .A_BIST_ADDR({8{tie_lo}}), .A_BIST_DIN({32{tie_lo}}),
    .A_BIST_BM({32{tie_lo}})
  );

  // Read data: a sum behind the read gate, a compare on the free-running clock
  reg [31:0] rd_q;
  always @(posedge gclk_rd or negedge rst_n)
    if (!rst_n) rd_q <= 32'b0;
    else        rd_q <= {dout0[31:8] ^ dout1[31:8], dout0[7:0] + dout1[7:0]};

  reg [7:0] match_q;
  integer i;
  always @(posedge clk_root or negedge rst_n)
    if (!rst_n) match_q <= 8'b0;
    else
      for (i = 0; i < 8; i = i + 1)
        match_q[i] <= (dout1[4*i +: 4] == wdata1_q[4*i +: 4]) ^ dout0[i];

  assign rsp_data = rd_q ^ {4{match_q}};

  // Half-cycle capture on the inverted branch
  reg [7:0] neg_q;
  always @(posedge clk_n or negedge rst_n)
    if (!rst_n) neg_q <= 8'b0;
    else        neg_q <= rd_q[7:0] + rd_q[15:8];

  assign neg_data = neg_q;

  // Bus clock registers
  reg [15:0] bus_q;
  always @(posedge bus_clk or negedge rst_n)
    if (!rst_n) bus_q <= 16'b0;
    else        bus_q <= rd_q[31:16] ^ {bus_q[7:0], bus_q[15:8]};

  assign bus_data = bus_q;

  // Second clock port, asynchronous to the core clock
  reg [7:0] aux_q, aux2_q;
  always @(posedge aux_clk or negedge rst_n)
    if (!rst_n) begin
      aux_q <= 8'b0; aux2_q <= 8'b0;
    end else begin
      aux_q  <= aux_in ^ {aux_q[6:0], aux_q[7]};
      aux2_q <= aux_q + aux2_q;
    end

  assign aux_out = aux2_q;

endmodule
