// sig_block signature test block

module sig_block (
  input  wire       core_clk,
  input  wire       test_clk,
  input  wire       test_mode,
  input  wire       aux_clk,
  input  wire       rst_n,
  input  wire [1:0] stage_en,
  input  wire [1:0] req_addr,
  input  wire       req_data,
  input  wire       req_write,
  input  wire       req_valid,
  input  wire [1:0] aux_in,
  output wire [4:0] rsp_data,
  output wire [1:0] bus_data,
  output wire [1:0] neg_data,
  output wire [1:0] aux_out
);

  wire clk_root, clk_n, bus_clk, div_q, div_n;
  wire gclk_req, gclk_rd;
  wire tie_lo, tie_hi;

  // Root mux, test clock in test mode
  sg13g2_mux2_1 u_clkmux (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(clk_root));

  // Divide-by-two bus clock, named at the buffer after the register
  sg13g2_dfrbp_1 u_div (.CLK(clk_root), .D(div_n), .RESET_B(rst_n), .Q(div_q), .Q_N(div_n));
  sg13g2_buf_2 u_divbuf (.A(div_q), .X(bus_clk));

  // Inverted branch
  sg13g2_inv_2 u_clkinv (.A(clk_root), .Y(clk_n));

  // Stage enables on the root net
  reg [1:0] en_q;
  always @(posedge clk_root or negedge rst_n)
    if (!rst_n) en_q <= 2'b0;
    else        en_q <= stage_en;

  sg13g2_slgcp_1 u_icg_req (.CLK(clk_root), .GATE(en_q[0]), .SCE(test_mode), .GCLK(gclk_req));
  sg13g2_slgcp_1 u_icg_rd  (.CLK(clk_root), .GATE(en_q[1]), .SCE(test_mode), .GCLK(gclk_rd));

  sg13g2_tielo u_tielo (.L_LO(tie_lo));
  sg13g2_tiehi u_tiehi (.L_HI(tie_hi));

  // SRAM request registers behind the request gate
  reg [1:0] addr_q;
  reg       wdata_q, wen_q, ren_q;
  always @(posedge gclk_req or negedge rst_n)
    if (!rst_n) begin
      addr_q <= 2'b0; wdata_q <= 1'b0; wen_q <= 1'b0; ren_q <= 1'b0;
    end else begin
      addr_q  <= req_addr;
      wdata_q <= req_data;
      wen_q   <= req_valid & req_write;
      ren_q   <= req_valid & ~req_write;
    end

  wire [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk_root), .A_MEN(tie_hi), .A_WEN(wen_q), .A_REN(ren_q),
    .A_ADDR({6'b0, addr_q}), .A_DIN({32{wdata_q}}), .A_DLY(tie_hi), .A_DOUT(dout),
    .A_BM({32{tie_hi}}),
    .A_BIST_CLK(tie_lo), .A_BIST_EN(tie_lo), .A_BIST_MEN(tie_lo), .A_BIST_WEN(tie_lo),
    .A_BIST_REN(tie_lo), .A_BIST_ADDR({8{tie_lo}}), .A_BIST_DIN({32{tie_lo}}),
    .A_BIST_BM({32{tie_lo}})
  );

  // Read data behind the read gate, a compare on the root net
  reg [3:0] rd_q;
  always @(posedge gclk_rd or negedge rst_n)
    if (!rst_n) rd_q <= 4'b0;
    else        rd_q <= dout[3:0] + dout[7:4] + dout[11:8] + dout[15:12];

  reg match_q;
  always @(posedge clk_root or negedge rst_n)
    if (!rst_n) match_q <= 1'b0;
    else        match_q <= ^(dout[15:0] + dout[31:16]);

  assign rsp_data = {match_q, rd_q};

  // Half-cycle capture on the inverted branch
  reg [1:0] neg_q;
  always @(posedge clk_n or negedge rst_n)
    if (!rst_n) neg_q <= 2'b0;
    else        neg_q <= rd_q[1:0] ^ rd_q[3:2];

  assign neg_data = neg_q;

  // Bus clock registers
  reg [1:0] bus_q;
  always @(posedge bus_clk or negedge rst_n)
    if (!rst_n) bus_q <= 2'b0;
    else        bus_q <= rd_q[3:2] ^ {bus_q[0], bus_q[1]};

  assign bus_data = bus_q;

  // Second clock port
  reg [1:0] aux_q;
  always @(posedge aux_clk or negedge rst_n)
    if (!rst_n) aux_q <= 2'b0;
    else        aux_q <= aux_in ^ {aux_q[0], aux_q[1]};

  assign aux_out = aux_q;

endmodule
