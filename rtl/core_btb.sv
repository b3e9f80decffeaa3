// Branch target buffer

module core_btb (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,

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
  logic        write_pending;
  logic [24:2] write_pc;
  logic [31:2] write_target;
  logic        write_taken;
  logic        update_clock;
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
      initializing  <= 1'b1;
      counter       <= 8'd0;
      read_valid    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (initializing) counter <= counter + 8'd1;
      if (counter == 8'd255) initializing <= 1'b0;
      read_valid    <= !ram_write;
      write_pending <= update_valid;
    end

  // Register an update and write it in the next cycle
  // The write takes the read port, so the fetch in that cycle is not predicted.
  sg13g2_slgcp_1 u_gate_update (
    .GATE (update_valid || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (update_clock)
  );

  always_ff @(posedge update_clock or negedge reset_n)
    if (!reset_n) begin
      write_pc     <= '0;
      write_target <= '0;
      write_taken  <= 1'b0;
    end else begin
      write_pc     <= update_pc;
      write_target <= update_target;
      write_taken  <= update_taken;
    end

  assign ram_write   = initializing || write_pending;
  assign ram_address = initializing ? counter : write_pending ? write_pc[9:2] : fetch_next[9:2];

  RM_IHPSG13_1P_256x32_c2_bm_bist u_target_ram (
    .A_CLK       (clock),
    .A_MEN       (1'b1),
    .A_WEN       (ram_write),
    .A_REN       (!ram_write),
    .A_ADDR      (ram_address),
    .A_DIN       ({write_target, 2'b00}),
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
    .A_DIN       ({write_taken && !initializing, write_pc[24:10]}),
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
