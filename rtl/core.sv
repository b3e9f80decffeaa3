// Core test block

module core #(
  parameter int          REGISTERS            = 32,
  parameter int          ICACHE_WAYS          = 2,
  parameter int          DCACHE_WAYS          = 2,
  parameter bit          BTB_ENABLE           = 1'b1,
  parameter int          STORE_BUFFER_DEPTH   = 4,
  parameter bit          MULTIPLIER_PIPELINED = 1'b1,
  parameter logic [31:0] RESET_PC             = 32'h0200_0000,
  parameter int          PREFETCH_LINES       = 0
) (
  input  logic        core_clk,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        bus_rst_n,
  output logic        bus_clk,
  output logic        bus_req_valid,
  input  logic        bus_req_ready,
  output logic        bus_req_write,
  output logic        bus_req_burst,
  output logic [31:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  output logic [3:0]  bus_req_wstrb,
  input  logic        bus_rsp_valid,
  input  logic [31:0] bus_rsp_rdata
);
  logic         clock;
  logic         bus_clock;
  logic         reset_n;
  logic         bus_reset_n;

  logic [9:2]   fetch_index;
  logic [31:4]  fetch_address;
  logic         fetch_flush;
  logic         fetch_ready;
  logic [31:0]  fetch_instruction;
  logic         predict_taken;
  logic [31:2]  predict_target;
  logic         update_valid;
  logic [24:2]  update_pc;
  logic [31:2]  update_target;
  logic         update_taken;

  logic [9:2]   execute_index;
  logic         memory_access;
  logic         memory_store;
  logic [31:2]  memory_address;
  logic [31:0]  memory_store_data;
  logic [3:0]   memory_store_strobe;
  logic         memory_stall;
  logic [31:0]  memory_load_word;

  logic         icache_request;
  logic [31:4]  icache_address;
  logic         icache_ack;
  logic         icache_release;
  logic         dcache_request;
  logic [31:4]  dcache_address;
  logic         dcache_ack;
  logic         dcache_release;
  logic [127:0] refill_line;
  logic         store_request;
  logic [31:2]  store_address;
  logic [31:0]  store_data;
  logic [3:0]   store_strobe;
  logic         store_ack;

  core_clocks u_clocks (
    .core_clk     (core_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .bus_rst_n    (bus_rst_n),
    .clock        (clock),
    .bus_clock    (bus_clock),
    .bus_clk      (bus_clk),
    .core_reset_n (reset_n),
    .bus_reset_n  (bus_reset_n)
  );

  core_pipeline #(
    .REGISTERS            (REGISTERS),
    .MULTIPLIER_PIPELINED (MULTIPLIER_PIPELINED),
    .BTB_ENABLE           (BTB_ENABLE),
    .RESET_PC             (RESET_PC)
  ) u_pipeline (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .fetch_index         (fetch_index),
    .fetch_address       (fetch_address),
    .fetch_flush         (fetch_flush),
    .fetch_ready         (fetch_ready),
    .fetch_instruction   (fetch_instruction),
    .predict_taken       (predict_taken),
    .predict_target      (predict_target),
    .update_valid        (update_valid),
    .update_pc           (update_pc),
    .update_target       (update_target),
    .update_taken        (update_taken),
    .execute_index       (execute_index),
    .memory_access       (memory_access),
    .memory_store        (memory_store),
    .memory_address      (memory_address),
    .memory_store_data   (memory_store_data),
    .memory_store_strobe (memory_store_strobe),
    .memory_stall        (memory_stall),
    .memory_load_word    (memory_load_word)
  );

  core_icache #(
    .WAYS           (ICACHE_WAYS),
    .PREFETCH_LINES (PREFETCH_LINES)
  ) u_icache (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .fetch_next        (fetch_index),
    .fetch_address     (fetch_address),
    .fetch_flush       (fetch_flush),
    .fetch_ready       (fetch_ready),
    .fetch_instruction (fetch_instruction),
    .refill_request    (icache_request),
    .refill_address    (icache_address),
    .refill_ack        (icache_ack),
    .refill_line       (refill_line),
    .bus_reset         (!bus_reset_n),
    .refill_release    (icache_release)
  );

  core_dcache #(
    .WAYS               (DCACHE_WAYS),
    .STORE_BUFFER_DEPTH (STORE_BUFFER_DEPTH)
  ) u_dcache (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .execute_address     (execute_index),
    .memory_valid        (memory_access),
    .memory_store        (memory_store),
    .memory_address      (memory_address),
    .memory_store_data   (memory_store_data),
    .memory_store_strobe (memory_store_strobe),
    .memory_stall        (memory_stall),
    .memory_load_word    (memory_load_word),
    .refill_request      (dcache_request),
    .refill_address      (dcache_address),
    .refill_ack          (dcache_ack),
    .refill_line         (refill_line),
    .refill_release      (dcache_release),
    .store_request       (store_request),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_strobe        (store_strobe),
    .store_ack           (store_ack)
  );

  if (BTB_ENABLE) begin : g_btb
    core_btb u_btb (
      .clock          (clock),
      .reset_n        (reset_n),
      .fetch_next     (fetch_index),
      .fetch_address  (fetch_address[24:10]),
      .predict_taken  (predict_taken),
      .predict_target (predict_target),
      .update_valid   (update_valid),
      .update_pc      (update_pc),
      .update_target  (update_target),
      .update_taken   (update_taken)
    );
  end else begin : g_no_btb
    // Without a branch target buffer every fetch predicts not taken.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_update;
    assign unused_update = update_valid ^ ^update_pc ^ ^update_target ^ update_taken;
    /* verilator lint_on UNUSEDSIGNAL */
    assign predict_taken  = 1'b0;
    assign predict_target = '0;
  end

  core_bus u_bus (
    .clock          (clock),
    .reset_n        (reset_n),
    .bus_clock      (bus_clock),
    .bus_reset_n    (bus_reset_n),
    .test_mode      (test_mode),
    .icache_request (icache_request),
    .icache_address (icache_address),
    .icache_ack     (icache_ack),
    .dcache_request (dcache_request),
    .dcache_address (dcache_address),
    .dcache_ack     (dcache_ack),
    .refill_release (icache_release || dcache_release),
    .refill_line    (refill_line),
    .store_request  (store_request),
    .store_address  (store_address),
    .store_data     (store_data),
    .store_strobe   (store_strobe),
    .store_ack      (store_ack),
    .bus_req_valid  (bus_req_valid),
    .bus_req_ready  (bus_req_ready),
    .bus_req_write  (bus_req_write),
    .bus_req_burst  (bus_req_burst),
    .bus_req_addr   (bus_req_addr),
    .bus_req_wdata  (bus_req_wdata),
    .bus_req_wstrb  (bus_req_wstrb),
    .bus_rsp_valid  (bus_rsp_valid),
    .bus_rsp_rdata  (bus_rsp_rdata)
  );
endmodule
