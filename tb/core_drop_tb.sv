// Dropped core testbench
`timescale 1ns / 1ps

module core_drop_tb;

  localparam int REGISTERS = 32;
  localparam int ICACHE_WAYS = 2;
  localparam int DCACHE_WAYS = 2;
  localparam bit BTB_PRESENT = 1;
  localparam bit MULTIPLIER_PIPELINED = 1;
  localparam int STORE_BUFFER_DEPTH = 8;
  localparam int PREFETCH_LINES = 4;

  `define CORE_DROP_TESTS
  `include "core_bench.svh"

  core_drop dut (
    .core_clk      (core_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .bus_rst_n     (bus_rst_n),
    .bus_clk       (bus_clk),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_burst (bus_req_burst),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_wstrb (bus_req_wstrb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_rdata (bus_rsp_rdata)
  );

endmodule
