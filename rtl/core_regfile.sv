// Register file

module core_regfile #(
  parameter int REGISTERS = 32,
  localparam int INDEX_BITS = $clog2(REGISTERS)
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_mode,

  input  logic [INDEX_BITS-1:0] read_index_a,
  input  logic [INDEX_BITS-1:0] read_index_b,
  output logic [31:0]           read_data_a,
  output logic [31:0]           read_data_b,

  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [31:0]           write_data
);
  logic [31:0] registers [REGISTERS];

  assign registers[0] = '0;

  // Gate the clock of each register with its write enable
  for (genvar index = 1; index < REGISTERS; index++) begin : g_register
    logic        register_clock;
    logic [31:0] value;

    sg13g2_slgcp_1 u_gate_write (
      .GATE (write_enable && write_index == INDEX_BITS'(index) || !reset_n),
      .SCE  (test_mode),
      .CLK  (clock),
      .GCLK (register_clock)
    );

    always_ff @(posedge register_clock or negedge reset_n)
      if (!reset_n) value <= '0;
      else          value <= write_data;

    assign registers[index] = value;
  end

  // Read two registers, passing a same-cycle write through
  always_comb begin
    read_data_a = registers[read_index_a];
    read_data_b = registers[read_index_b];
    if (write_enable && write_index == read_index_a && read_index_a != '0) read_data_a = write_data;
    if (write_enable && write_index == read_index_b && read_index_b != '0) read_data_b = write_data;
  end
endmodule
