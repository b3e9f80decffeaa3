// Bus arbiter and bus port

module core_bus (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         bus_clock,
  input  logic         bus_reset_n,
  input  logic         test_mode,

  input  logic         icache_request,
  input  logic [31:4]  icache_address,
  output logic         icache_ack,
  input  logic         dcache_request,
  input  logic [31:4]  dcache_address,
  output logic         dcache_ack,
  input  logic         refill_release,
  output logic [127:0] refill_line,

  input  logic         store_request,
  input  logic [31:2]  store_address,
  input  logic [31:0]  store_data,
  input  logic [3:0]   store_strobe,
  output logic         store_ack,

  output logic         bus_req_valid,
  input  logic         bus_req_ready,
  output logic         bus_req_write,
  output logic         bus_req_burst,
  output logic [31:0]  bus_req_addr,
  output logic [31:0]  bus_req_wdata,
  output logic [3:0]   bus_req_wstrb,
  input  logic         bus_rsp_valid,
  input  logic [31:0]  bus_rsp_rdata
);
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_STORE,
    OWNER_DCACHE,
    OWNER_ICACHE
  } owner_t;

  owner_t       owner;
  logic         command_toggle;
  logic         command_write;
  logic [31:2]  command_address;
  logic [31:0]  command_data;
  logic [3:0]   command_strobe;
  logic         refill_locked;
  logic         done_toggle;
  logic         bus_phase;
  logic         grant_store;
  logic         grant_dcache;
  logic         grant_icache;
  logic         post;
  logic         complete;
  logic         command_clock;

  logic         request_clock;
  logic         refill_clock;
  logic         offer;
  logic         response_active;
  logic [1:0]   response_count;
  logic         write_done;
  logic         read_done;
  logic         response_accept;

  // Follow the bus clock phase
  // The divider and this register leave reset together and toggle together, so
  // bus_phase is 1 in the core cycles that end on a falling bus clock edge.
  // Commands change only on those edges, half a bus cycle before the bus
  // domain samples them, which keeps zero-delay simulation free of races.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) bus_phase <= 1'b0;
    else          bus_phase <= ~bus_phase;

  // Pick one requester at a time
  assign grant_store  = bus_phase && owner == OWNER_NONE && store_request;
  assign grant_dcache = bus_phase && owner == OWNER_NONE && !store_request && dcache_request
                        && !refill_locked;
  assign grant_icache = bus_phase && owner == OWNER_NONE && !store_request && !dcache_request
                        && icache_request && !refill_locked;
  assign post         = grant_store || grant_dcache || grant_icache;

  // Complete when the bus domain returns the toggle
  assign complete   = owner != OWNER_NONE && command_toggle == done_toggle;
  assign store_ack  = complete && owner == OWNER_STORE;
  assign dcache_ack = complete && owner == OWNER_DCACHE;
  assign icache_ack = complete && owner == OWNER_ICACHE;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      owner          <= OWNER_NONE;
      command_toggle <= 1'b0;
      refill_locked  <= 1'b0;
    end else begin
      if (grant_store)       owner <= OWNER_STORE;
      else if (grant_dcache) owner <= OWNER_DCACHE;
      else if (grant_icache) owner <= OWNER_ICACHE;
      else if (complete)     owner <= OWNER_NONE;

      if (post) command_toggle <= ~command_toggle;

      if (refill_release)                                 refill_locked <= 1'b0;
      else if (complete && owner != OWNER_STORE)          refill_locked <= 1'b1;
    end

  // Hold the command while it crosses to the bus domain
  sg13g2_slgcp_1 u_gate_command (
    .GATE (post || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (command_clock)
  );

  always_ff @(posedge command_clock or negedge reset_n)
    if (!reset_n) begin
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      command_strobe  <= '0;
    end else if (grant_store) begin
      command_write   <= 1'b1;
      command_address <= store_address;
      command_data    <= store_data;
      command_strobe  <= store_strobe;
    end else begin
      command_write   <= 1'b0;
      command_address <= {grant_dcache ? dcache_address : icache_address, 2'b00};
      command_data    <= '0;
      command_strobe  <= '0;
    end

  // Offer a pending command on the bus
  assign offer           = !bus_req_valid && !response_active && (command_toggle != done_toggle);
  assign write_done      = bus_req_valid && bus_req_ready && bus_req_write;
  assign response_accept = response_active && bus_rsp_valid;
  assign read_done       = response_accept && response_count == 2'd3;

  sg13g2_slgcp_1 u_gate_request (
    .GATE (offer || !bus_reset_n),
    .SCE  (test_mode),
    .CLK  (bus_clock),
    .GCLK (request_clock)
  );

  always_ff @(posedge request_clock or negedge bus_reset_n)
    if (!bus_reset_n) begin
      bus_req_write <= 1'b0;
      bus_req_burst <= 1'b0;
      bus_req_addr  <= '0;
      bus_req_wdata <= '0;
      bus_req_wstrb <= '0;
    end else begin
      bus_req_write <= command_write;
      bus_req_burst <= !command_write;
      bus_req_addr  <= {command_address, 2'b00};
      bus_req_wdata <= command_data;
      bus_req_wstrb <= command_strobe;
    end

  always_ff @(posedge bus_clock or negedge bus_reset_n)
    if (!bus_reset_n) begin
      bus_req_valid   <= 1'b0;
      response_active <= 1'b0;
      response_count  <= 2'd0;
    end else begin
      if (offer)              bus_req_valid <= 1'b1;
      else if (bus_req_ready) bus_req_valid <= 1'b0;

      if (bus_req_valid && bus_req_ready && !bus_req_write) response_active <= 1'b1;
      else if (read_done)                                   response_active <= 1'b0;

      if (response_accept) response_count <= response_count + 2'd1;
    end

  // Return the toggle, kept through a bus reset
  // This flop is reset by the synchronized core reset only, so a bus reset
  // leaves the command pending and the bus port offers it again once it
  // leaves reset.
  always_ff @(posedge bus_clock or negedge reset_n)
    if (!reset_n)                      done_toggle <= 1'b0;
    else if (write_done || read_done)  done_toggle <= ~done_toggle;

  // Shift read words into the refill buffer
  sg13g2_slgcp_1 u_gate_refill (
    .GATE (response_accept),
    .SCE  (test_mode),
    .CLK  (bus_clock),
    .GCLK (refill_clock)
  );

  always_ff @(posedge refill_clock)
    refill_line <= {bus_rsp_rdata, refill_line[127:32]};
endmodule
