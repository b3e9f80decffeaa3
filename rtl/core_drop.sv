// Core after the netlist drop

module core_drop (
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
  core #(
    .STORE_BUFFER_DEPTH (8),
    .PREFETCH_LINES     (4)
  ) u_core (.*);
endmodule
