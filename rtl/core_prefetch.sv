// Instruction prefetch buffer

module core_prefetch #(
  parameter int PREFETCH_LINES = 4
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic         miss_valid,
  input  logic [31:4]  miss_line,
  input  logic         miss_served,
  output logic         copy_start,
  output logic         miss_hold,
  output logic         copy_write,
  output logic [1:0]   copy_word,
  output logic [31:0]  copy_data,

  output logic         prefetch_request,
  output logic [31:4]  prefetch_line,
  input  logic         refill_ack,
  input  logic [127:0] refill_line,
  // The refill buffer holds still from acknowledge to release, so the write
  // needs no phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         bus_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bus_reset,
  output logic         refill_release
);
  localparam int ENTRY_BITS = PREFETCH_LINES > 1 ? $clog2(PREFETCH_LINES) : 1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_OFFERED,
    STATE_LOADED,
    STATE_WRITE
  } state_t;

  logic [PREFETCH_LINES-1:0] entry_valid;
  logic [31:4]               entry_tag [PREFETCH_LINES];
  logic [ENTRY_BITS-1:0]     pointer;
  state_t                    state;
  logic [31:4]               line;
  logic [1:0]                count;
  logic [ENTRY_BITS-1:0]     write_entry;
  logic [ENTRY_BITS-1:0]     copy_entry;
  logic                      copy_active;
  logic                      reset_seen;

  logic [31:4]               next_line;
  logic                      match;
  logic [ENTRY_BITS-1:0]     match_entry;
  logic                      next_held;
  logic                      line_pending;
  logic                      served;
  logic                      ask;
  logic                      port_busy;
  logic                      write_start;
  logic                      write_end;
  logic [ENTRY_BITS-1:0]     victim;
  logic                      ram_read;
  logic                      ram_write;
  logic [ENTRY_BITS-1:0]     ram_entry;
  logic [1:0]                ram_word;
  logic                      tag_clock;
  logic                      line_clock;

  // Compare the entries with the missing line and the line after it
  assign next_line = miss_line + 28'd1;

  always_comb begin
    match       = 1'b0;
    match_entry = '0;
    next_held   = 1'b0;
    for (int entry = 0; entry < PREFETCH_LINES; entry++) begin
      if (entry_valid[entry] && entry_tag[entry] == miss_line) begin
        match       = 1'b1;
        match_entry = ENTRY_BITS'(entry);
      end
      if (entry_valid[entry] && entry_tag[entry] == next_line) next_held = 1'b1;
    end
  end

  // Share the SRAM port between copies and writes
  // A copy blocks writes through its last cycle, and a copy that can start
  // wins over a write that can start, because the pipeline waits for it.
  assign port_busy   = copy_active || state == STATE_WRITE;
  assign copy_start  = miss_valid && match && !port_busy;
  assign write_start = state == STATE_LOADED && !port_busy && !copy_start;
  assign write_end   = state == STATE_WRITE && count == 2'd3;

  // Hold the miss behind a prefetch
  // A miss to the line of a loaded prefetch also waits, because the release
  // can let the arbiter grant it before the entry turns valid, and the line
  // would then be read twice.
  assign line_pending = (state == STATE_LOADED || state == STATE_WRITE) && line == miss_line;
  assign miss_hold    = miss_valid && !copy_start && (match || state == STATE_OFFERED || line_pending);

  // Ask for the next line once a miss is served
  assign served = copy_start || miss_served;
  assign ask    = served && state == STATE_IDLE && !next_held;

  // Pick the lowest invalid entry, else the round-robin entry
  always_comb begin
    victim = pointer;
    for (int entry = PREFETCH_LINES - 1; entry >= 0; entry--)
      if (!entry_valid[entry]) victim = ENTRY_BITS'(entry);
  end

  // Step the prefetch, the copy and the entries
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      entry_valid <= '0;
      pointer     <= '0;
      state       <= STATE_IDLE;
      count       <= 2'd0;
      write_entry <= '0;
      copy_entry  <= '0;
      copy_active <= 1'b0;
      reset_seen  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE:
          if (ask) state <= STATE_OFFERED;
        STATE_OFFERED:
          if (refill_ack) state <= STATE_LOADED;
        STATE_LOADED:
          if (write_start) state <= STATE_WRITE;
        default:
          if (write_end) state <= STATE_IDLE;
      endcase

      if (copy_start || write_start || copy_active || state == STATE_WRITE)
        count <= copy_start || write_start ? 2'd0 : count + 2'd1;

      if (copy_start) begin
        copy_active <= 1'b1;
        copy_entry  <= match_entry;
      end else if (copy_active && count == 2'd3) begin
        copy_active <= 1'b0;
      end

      if (write_start) write_entry <= victim;
      if (write_end)
        pointer <= write_entry == ENTRY_BITS'(PREFETCH_LINES - 1) ? '0 : write_entry + 1'b1;

      // Note a bus reset between the acknowledge and the fourth write
      // The refill buffer's words cannot be trusted after one, so the write
      // runs to its end but leaves the entry invalid.
      if (state == STATE_OFFERED) reset_seen <= bus_reset;
      else if (bus_reset)         reset_seen <= 1'b1;

      // Free a copied entry as the copy starts, and hold a written entry
      // invalid from the start of its write to its end
      if (copy_start)  entry_valid[match_entry] <= 1'b0;
      if (write_start) entry_valid[victim]      <= 1'b0;
      if (write_end)   entry_valid[write_entry] <= !(reset_seen || bus_reset);
    end

  // Capture the line of a new prefetch
  sg13g2_slgcp_1 u_gate_line (
    .GATE (ask || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n)
    if (!reset_n) line <= '0;
    else          line <= next_line;

  // Record the tag of a written entry
  sg13g2_slgcp_1 u_gate_tag (
    .GATE (write_end || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge reset_n)
    if (!reset_n) entry_tag <= '{default: '0};
    else          entry_tag[write_entry] <= line;

  assign prefetch_request = state == STATE_OFFERED;
  assign prefetch_line    = line;
  assign refill_release   = write_end;

  // Address line e, word w at SRAM word {e, w}
  assign ram_write = state == STATE_WRITE;
  assign ram_read  = copy_start || (copy_active && count != 2'd3);
  assign ram_entry = ram_write ? write_entry : copy_start ? match_entry : copy_entry;
  assign ram_word  = ram_write ? count : copy_start ? 2'd0 : count + 2'd1;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_line_ram (
    .A_CLK       (clock),
    .A_MEN       (ram_read || ram_write),
    .A_WEN       (ram_write),
    .A_REN       (ram_read),
    .A_ADDR      (8'({ram_entry, ram_word})),
    .A_DIN       (refill_line[32*count +: 32]),
    .A_DLY       (1'b1),
    .A_DOUT      (copy_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Hand the copied words to the instruction cache
  assign copy_write = copy_active;
  assign copy_word  = count;
endmodule
