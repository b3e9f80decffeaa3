// L2 slice testbench with an inside view
`timescale 1ns / 1ps

module l2_inside_tb #(
  parameter int MISS_QUEUE_DEPTH = 8,
  parameter int WRITEBACK_DEPTH  = 2
);

  localparam bit INSIDE_VIEW = 1;

  `include "l2_bench.svh"
  `include "l2_tests.svh"
  `include "l2_inside.svh"

  l2 #(
    .MISS_QUEUE_DEPTH (MISS_QUEUE_DEPTH),
    .WRITEBACK_DEPTH  (WRITEBACK_DEPTH)
  ) dut (.*);

endmodule
