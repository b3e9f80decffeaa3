// L2 slice testbench
`timescale 1ns / 1ps

module l2_tb;

  // Depths of the slice as built, which the bench sees only at its ports
  localparam int MISS_QUEUE_DEPTH = 8;
  localparam int WRITEBACK_DEPTH  = 2;
  localparam bit INSIDE_VIEW      = 0;

  `include "l2_bench.svh"
  `include "l2_tests.svh"

  l2 dut (.*);

endmodule
