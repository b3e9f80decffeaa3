// Reduced core test block

module core_small (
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
    .REGISTERS            (16),
    .ICACHE_WAYS          (1),
    .DCACHE_WAYS          (1),
    .BTB_ENABLE           (1'b0),
    .STORE_BUFFER_DEPTH   (1),
    .MULTIPLIER_PIPELINED (1'b0)
  ) u_core (.*);
endmodule
