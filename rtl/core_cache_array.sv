// Cache ways, hit logic and LRU bits

module core_cache_array #(
  parameter int WAYS = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mode,

  input  logic [7:0]       ram_address,
  input  logic             ram_read,
  input  logic [WAYS-1:0]  data_write,
  input  logic [WAYS-1:0]  tag_write,
  input  logic [31:0]      data_in,
  input  logic [3:0]       byte_enable,
  input  logic [31:0]      tag_in,

  input  logic [21:0]      lookup_tag,
  output logic             hit,
  output logic [WAYS-1:0]  hit_way,
  output logic [31:0]      read_data,

  input  logic             lru_touch,
  input  logic [5:0]       lru_set,
  output logic [WAYS-1:0]  victim_way
);
  logic [31:0] data_out [WAYS];
  logic [31:0] tag_out  [WAYS];
  logic [31:0] data_mask;

  assign data_mask = {{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}};

  // Way 0 arrays
  RM_IHPSG13_1P_256x32_c2_bm_bist u_way0_data (
    .A_CLK       (clock),
    .A_MEN       (ram_read || data_write[0]),
    .A_WEN       (data_write[0]),
    .A_REN       (ram_read),
    .A_ADDR      (ram_address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out[0]),
    .A_BM        (data_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_way0_tag (
    .A_CLK       (clock),
    .A_MEN       (ram_read || tag_write[0]),
    .A_WEN       (tag_write[0]),
    .A_REN       (ram_read),
    .A_ADDR      (ram_address),
    .A_DIN       (tag_in),
    .A_DLY       (1'b1),
    .A_DOUT      (tag_out[0]),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Way 1 arrays and LRU bits
  if (WAYS == 2) begin : g_way1
    logic [63:0] victim_bits;
    logic        lru_clock;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_way1_data (
      .A_CLK       (clock),
      .A_MEN       (ram_read || data_write[1]),
      .A_WEN       (data_write[1]),
      .A_REN       (ram_read),
      .A_ADDR      (ram_address),
      .A_DIN       (data_in),
      .A_DLY       (1'b1),
      .A_DOUT      (data_out[1]),
      .A_BM        (data_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_way1_tag (
      .A_CLK       (clock),
      .A_MEN       (ram_read || tag_write[1]),
      .A_WEN       (tag_write[1]),
      .A_REN       (ram_read),
      .A_ADDR      (ram_address),
      .A_DIN       (tag_in),
      .A_DLY       (1'b1),
      .A_DOUT      (tag_out[1]),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0)
    );

    // Point each set's LRU bit at the way not used last
    sg13g2_slgcp_1 u_gate_lru (
      .GATE (lru_touch || !reset_n),
      .SCE  (test_mode),
      .CLK  (clock),
      .GCLK (lru_clock)
    );

    always_ff @(posedge lru_clock or negedge reset_n)
      if (!reset_n) victim_bits <= '0;
      else          victim_bits[lru_set] <= hit_way[0];

    assign victim_way = victim_bits[lru_set] ? 2'b10 : 2'b01;
  end else begin : g_one_way
    // One way needs no replacement state.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_lru;
    assign unused_lru = reset_n ^ test_mode ^ lru_touch ^ ^lru_set;
    /* verilator lint_on UNUSEDSIGNAL */
    assign victim_way = 1'b1;
  end

  // Compare tags and select the hit way
  always_comb begin
    hit_way   = '0;
    read_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_way[way] = tag_out[way][31] && tag_out[way][21:0] == lookup_tag;
      if (hit_way[way]) read_data = read_data | data_out[way];
    end
    hit = |hit_way;
  end
endmodule
