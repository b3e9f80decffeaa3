// Multiply unit

module core_multiplier #(
  parameter bit PIPELINED = 1'b1
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        execute_request,
  input  logic        execute_advance,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  operation,
  output logic        busy,
  output logic [31:0] result
);
  logic        a_signed;
  logic        b_signed;
  logic        product_enable;
  logic        product_clock;
  logic [1:0]  result_operation;
  logic [63:0] product;

  // Decode the operand signs (MUL, MULH, MULHSU, MULHU)
  assign a_signed = operation == 2'd1 || operation == 2'd2;
  assign b_signed = operation == 2'd1;

  sg13g2_slgcp_1 u_gate_product (
    .GATE (product_enable || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (product_clock)
  );

  if (PIPELINED) begin : g_pipelined
    logic signed [41:0] a_extended;
    logic signed [41:0] b_slice [4];
    logic signed [41:0] partial [4];

    // Form four partial products in execute
    assign a_extended = 42'($signed({a_signed && operand_a[31], operand_a}));
    assign b_slice[0] = 42'($signed({1'b0, operand_b[7:0]}));
    assign b_slice[1] = 42'($signed({1'b0, operand_b[15:8]}));
    assign b_slice[2] = 42'($signed({1'b0, operand_b[23:16]}));
    assign b_slice[3] = 42'($signed({b_signed && operand_b[31], operand_b[31:24]}));

    assign product_enable = execute_request && execute_advance;

    always_ff @(posedge product_clock or negedge reset_n)
      if (!reset_n) begin
        result_operation <= 2'd0;
        for (int slice = 0; slice < 4; slice++) partial[slice] <= '0;
      end else begin
        result_operation <= operation;
        for (int slice = 0; slice < 4; slice++) partial[slice] <= a_extended * b_slice[slice];
      end

    // Add them in memory
    assign product = 64'(partial[0]) + (64'(partial[1]) << 8) + (64'(partial[2]) << 16)
                     + (64'(partial[3]) << 24);
    assign busy = 1'b0;
  end else begin : g_iterative
    logic [33:0] accumulator;
    logic [32:0] multiplier;
    logic [33:0] addend;
    logic [33:0] sum;
    logic [5:0]  step;
    logic        running;
    logic        done;

    // Add or, for the sign bit of the multiplier, subtract one bit per step
    // Execute holds the multiply and keeps its operands current, so operand_a
    // serves as the multiplicand on every step.
    assign addend = multiplier[0] ? {{2{a_signed && operand_a[31]}}, operand_a} : 34'd0;
    assign sum    = step == 6'd32 ? accumulator - addend : accumulator + addend;

    assign product_enable = execute_request && !done;

    always_ff @(posedge product_clock or negedge reset_n)
      if (!reset_n) begin
        result_operation <= 2'd0;
        accumulator      <= '0;
        multiplier       <= '0;
      end else if (!running) begin
        result_operation <= operation;
        accumulator      <= '0;
        multiplier       <= {b_signed && operand_b[31], operand_b};
      end else begin
        accumulator <= {sum[33], sum[33:1]};
        multiplier  <= {sum[0], multiplier[32:1]};
      end

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) begin
        running <= 1'b0;
        done    <= 1'b0;
        step    <= '0;
      end else if (execute_request && !done) begin
        running <= 1'b1;
        step    <= running ? step + 6'd1 : 6'd0;
        if (running && step == 6'd32) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end else if (done && execute_advance) begin
        done <= 1'b0;
      end

    assign product = {accumulator[30:0], multiplier};
    assign busy    = execute_request && !done;
  end

  // Select the low or high word
  assign result = result_operation == 2'd0 ? product[31:0] : product[63:32];
endmodule
