// Branch target buffer

module core_btb (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [9:2]  fetch_next,
  input  logic [24:10] fetch_address,
  output logic        predict_taken,
  output logic [31:2] predict_target,

  input  logic        update_valid,
  input  logic [24:2] update_pc,
  input  logic [31:2] update_target,
  input  logic        update_taken
);
  logic        initializing;
  logic [7:0]  counter;
  logic        read_valid;
  logic        ram_write;
  logic [7:0]  ram_address;
  // The low two bits of a target are always zero and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] target_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] tag_out;

  // Clear the tags after reset
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      initializing <= 1'b1;
      counter      <= 8'd0;
      read_valid   <= 1'b0;
    end else begin
      if (initializing) counter <= counter + 8'd1;
      if (counter == 8'd255) initializing <= 1'b0;
      read_valid <= !ram_write;
    end

  // Write an update in the redirect cycle
  // The read of this cycle serves the fetch after the restart, so only that
  // fetch goes unpredicted.
  assign ram_write   = initializing || update_valid;
  assign ram_address = initializing ? counter : update_valid ? update_pc[9:2] : fetch_next[9:2];

  RM_IHPSG13_1P_256x32_c2_bm_bist u_target_ram (
    .A_CLK       (clock),
    .A_MEN       (1'b1),
    .A_WEN       (ram_write),
    .A_REN       (!ram_write),
    .A_ADDR      (ram_address),
    .A_DIN       ({update_target, 2'b00}),
    .A_DLY       (1'b1),
    .A_DOUT      (target_out),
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

  RM_IHPSG13_1P_256x16_c2_bm_bist u_tag_ram (
    .A_CLK       (clock),
    .A_MEN       (1'b1),
    .A_WEN       (ram_write),
    .A_REN       (!ram_write),
    .A_ADDR      (ram_address),
    .A_DIN       ({update_taken && !initializing, update_pc[24:10]}),
    .A_DLY       (1'b1),
    .A_DOUT      (tag_out),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Predict taken on a partial tag match
  assign predict_taken  = read_valid && tag_out[15] && tag_out[14:0] == fetch_address[24:10];
  assign predict_target = target_out[31:2];
endmodule
