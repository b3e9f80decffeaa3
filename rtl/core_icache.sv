// Instruction cache

module core_icache #(
  parameter int WAYS           = 2,
  parameter int PREFETCH_LINES = 0
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [9:2]   fetch_next,
  input  logic [31:4]  fetch_address,
  input  logic         fetch_flush,
  output logic         fetch_ready,
  output logic [31:0]  fetch_instruction,

  output logic         refill_request,
  output logic [31:4]  refill_address,
  input  logic         refill_ack,
  input  logic [127:0] refill_line,
  input  logic         bus_reset,
  output logic         refill_release
);
  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_LOOKUP,
    STATE_MISS,
    STATE_FILL
  } state_t;

  state_t            state;
  logic [7:0]        counter;
  logic              read_valid;
  logic              ram_read;
  logic [7:0]        ram_address;
  logic [WAYS-1:0]   data_write;
  logic [WAYS-1:0]   tag_write;
  logic [31:0]       tag_in;
  logic              hit;
  // The fetch side needs the hit flag only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0]   hit_way;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0]   victim_way;
  logic [WAYS-1:0]   miss_way;
  logic              miss_start;
  logic              miss_clock;
  logic [31:4]       miss_address;
  logic              fill_start;
  logic [1:0]        fill_word;
  logic [31:0]       fill_data;

  // Look up the address read in the previous cycle
  assign fetch_ready = state == STATE_LOOKUP && read_valid && hit;
  assign miss_start  = state == STATE_LOOKUP && read_valid && !hit && !fetch_flush;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state      <= STATE_INIT;
      counter    <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= ram_read;
      case (state)
        STATE_INIT: begin
          counter <= counter + 8'd1;
          if (counter == 8'd255) state <= STATE_LOOKUP;
        end
        STATE_LOOKUP:
          if (miss_start) state <= STATE_MISS;
        STATE_MISS:
          if (fill_start) begin
            state   <= STATE_FILL;
            counter <= 8'd0;
          end
        default: begin
          counter <= counter + 8'd1;
          if (counter[1:0] == 2'd3) state <= STATE_LOOKUP;
        end
      endcase
    end

  // Capture the missing line and its victim way
  sg13g2_slgcp_1 u_gate_miss (
    .GATE (miss_start || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (miss_clock)
  );

  always_ff @(posedge miss_clock or negedge reset_n)
    if (!reset_n) begin
      miss_address <= '0;
      miss_way     <= '0;
    end else begin
      miss_address <= fetch_address[31:4];
      miss_way     <= victim_way;
    end

  if (PREFETCH_LINES > 0) begin : g_prefetch
    logic        copy_start;
    logic        miss_hold;
    logic        copy_write;
    logic [1:0]  copy_word;
    logic [31:0] copy_data;
    logic        prefetch_request;
    logic [31:4] prefetch_line;
    logic        prefetch_release;
    logic        bus_phase;

    // Follow the bus clock phase as the arbiter does
    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) bus_phase <= 1'b0;
      else          bus_phase <= ~bus_phase;

    core_prefetch #(
      .PREFETCH_LINES (PREFETCH_LINES)
    ) u_prefetch (
      .clock            (clock),
      .reset_n          (reset_n),
      .test_mode        (test_mode),
      .miss_valid       (state == STATE_MISS),
      .miss_line        (miss_address),
      .miss_served      (state == STATE_MISS && refill_ack && !prefetch_request),
      .copy_start       (copy_start),
      .miss_hold        (miss_hold),
      .copy_write       (copy_write),
      .copy_word        (copy_word),
      .copy_data        (copy_data),
      .prefetch_request (prefetch_request),
      .prefetch_line    (prefetch_line),
      .refill_ack       (refill_ack),
      .refill_line      (refill_line),
      .bus_phase        (bus_phase),
      .bus_reset        (bus_reset),
      .refill_release   (prefetch_release)
    );

    // Share the request port between the miss and the prefetch
    // An offered prefetch is held until its acknowledge, because the
    // arbiter's grant is not visible here, so the miss waits behind it.
    assign refill_request = (state == STATE_MISS && !copy_start && !miss_hold) || prefetch_request;
    assign refill_address = prefetch_request ? prefetch_line : miss_address;

    // Fill from the prefetch buffer on a copy, else from the refill buffer
    assign fill_start     = copy_start || (refill_ack && !prefetch_request);
    assign fill_word      = copy_write ? copy_word : counter[1:0];
    assign fill_data      = copy_write ? copy_data : refill_line[32*counter[1:0] +: 32];
    assign refill_release = (state == STATE_FILL && counter[1:0] == 2'd3 && !copy_write)
                            || prefetch_release;
  end else begin : g_no_prefetch
    // Without a prefetch buffer the bus reset leaves the cache alone.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_bus_reset;
    assign unused_bus_reset = bus_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    assign refill_request = state == STATE_MISS;
    assign refill_address = miss_address;
    assign fill_start     = refill_ack;
    assign fill_word      = counter[1:0];
    assign fill_data      = refill_line[32*counter[1:0] +: 32];
    assign refill_release = state == STATE_FILL && counter[1:0] == 2'd3;
  end

  // Clear the tags after reset, write refill words, read otherwise
  always_comb begin
    ram_read    = 1'b0;
    data_write  = '0;
    tag_write   = '0;
    tag_in      = '0;
    ram_address = fetch_next[9:2];
    case (state)
      STATE_INIT: begin
        tag_write   = '1;
        ram_address = counter;
      end
      STATE_FILL: begin
        data_write  = miss_way;
        tag_write   = miss_way;
        tag_in      = {1'b1, 9'd0, miss_address[31:10]};
        ram_address = {miss_address[9:4], fill_word};
      end
      default:
        ram_read = 1'b1;
    endcase
  end

  core_cache_array #(
    .WAYS (WAYS)
  ) u_array (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .ram_address (ram_address),
    .ram_read    (ram_read),
    .data_write  (data_write),
    .tag_write   (tag_write),
    .data_in     (fill_data),
    .byte_enable (4'hf),
    .tag_in      (tag_in),
    .lookup_tag  (fetch_address[31:10]),
    .hit         (hit),
    .hit_way     (hit_way),
    .read_data   (fetch_instruction),
    .lru_touch   (fetch_ready),
    .lru_set     (fetch_address[9:4]),
    .victim_way  (victim_way)
  );
endmodule
