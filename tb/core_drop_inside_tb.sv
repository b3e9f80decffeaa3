// Dropped core testbench with an inside view
`timescale 1ns / 1ps

module core_drop_inside_tb;

  localparam int REGISTERS = 32;
  localparam int ICACHE_WAYS = 2;
  localparam int DCACHE_WAYS = 2;
  localparam bit BTB_PRESENT = 1;
  localparam bit MULTIPLIER_PIPELINED = 1;
  localparam int STORE_BUFFER_DEPTH = 8;
  localparam int PREFETCH_LINES = 4;

  `define CORE_DROP_TESTS
  `include "core_bench.svh"
  `include "core_prefetch_monitor.svh"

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

  // Probe the prefetch buffer by the names of its ports, registers and instances
  `define PREFETCH dut.u_core.u_icache.g_prefetch.u_prefetch

  assign probe_miss_valid       = `PREFETCH.miss_valid;
  assign probe_miss_line        = `PREFETCH.miss_line;
  assign probe_miss_served      = `PREFETCH.miss_served;
  assign probe_miss_hold        = `PREFETCH.miss_hold;
  assign probe_copy_start       = `PREFETCH.copy_start;
  assign probe_copy_write       = `PREFETCH.copy_write;
  assign probe_copy_word        = `PREFETCH.copy_word;
  assign probe_copy_data        = `PREFETCH.copy_data;
  assign probe_prefetch_request = `PREFETCH.prefetch_request;
  assign probe_prefetch_line    = `PREFETCH.prefetch_line;
  assign probe_refill_ack       = `PREFETCH.refill_ack;
  assign probe_refill_release   = `PREFETCH.refill_release;
  assign probe_bus_phase        = `PREFETCH.bus_phase;
  assign probe_bus_reset        = `PREFETCH.bus_reset;
  assign probe_entry_valid      = `PREFETCH.entry_valid;
  assign probe_pointer          = `PREFETCH.pointer;
  assign probe_line             = `PREFETCH.line;
  assign probe_ram_clock        = `PREFETCH.u_line_ram.A_CLK;
  assign probe_ram_enable       = `PREFETCH.u_line_ram.A_MEN;
  assign probe_ram_write        = `PREFETCH.u_line_ram.A_WEN;
  assign probe_ram_read         = `PREFETCH.u_line_ram.A_REN;
  assign probe_ram_address      = `PREFETCH.u_line_ram.A_ADDR;
  assign probe_ram_data         = `PREFETCH.u_line_ram.A_DIN;
  assign probe_ram_mask         = `PREFETCH.u_line_ram.A_BM;
  assign probe_ram_delay        = `PREFETCH.u_line_ram.A_DLY;
  assign probe_ram_bist         = `PREFETCH.u_line_ram.A_BIST_EN;
  assign probe_tag_clock        = `PREFETCH.u_gate_tag.GCLK;
  assign probe_line_clock       = `PREFETCH.u_gate_line.GCLK;
  assign probe_store_clock      = dut.u_core.u_dcache.u_gate_store.GCLK;

  for (genvar entry = 0; entry < PREFETCH_LINES; entry++) begin : g_tag
    assign probe_entry_tag[entry] = `PREFETCH.entry_tag[entry];
  end

  `undef PREFETCH

endmodule
