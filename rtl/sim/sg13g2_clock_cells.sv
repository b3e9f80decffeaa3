// Clock cell models for simulation

`timescale 1ns / 1ps

// The three kit cells share one model file.
/* verilator lint_off DECLFILENAME */

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_4 (
  output X,
  input  A
);
  assign X = A;
endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
