// Data cache and store buffer

module core_dcache #(
  parameter int WAYS               = 2,
  parameter int STORE_BUFFER_DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic [9:2]   execute_address,
  input  logic         memory_valid,
  input  logic         memory_store,
  input  logic [31:2]  memory_address,
  input  logic [31:0]  memory_store_data,
  input  logic [3:0]   memory_store_strobe,
  output logic         memory_stall,
  output logic [31:0]  memory_load_word,

  output logic         refill_request,
  output logic [31:4]  refill_address,
  input  logic         refill_ack,
  input  logic [127:0] refill_line,
  output logic         refill_release,

  output logic         store_request,
  output logic [31:2]  store_address,
  output logic [31:0]  store_data,
  output logic [3:0]   store_strobe,
  input  logic         store_ack
);
  localparam int COUNT_BITS = $clog2(STORE_BUFFER_DEPTH + 1);
  localparam int ENTRY_BITS = STORE_BUFFER_DEPTH > 1 ? $clog2(STORE_BUFFER_DEPTH) : 1;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_LOOKUP,
    STATE_REREAD,
    STATE_STORE,
    STATE_MISS,
    STATE_FILL
  } state_t;

  state_t                 state;
  logic [7:0]             counter;
  logic                   lookup_valid;
  logic                   ram_read;
  logic [7:0]             ram_address;
  logic [WAYS-1:0]        data_write;
  logic [WAYS-1:0]        tag_write;
  logic [31:0]            data_in;
  logic [3:0]             byte_enable;
  logic [31:0]            tag_in;
  logic                   hit;
  logic [WAYS-1:0]        hit_way;
  logic [WAYS-1:0]        victim_way;
  logic [WAYS-1:0]        miss_way;
  logic                   lookup_done;
  logic                   miss_start;
  logic                   store_start;
  logic                   store_done;
  logic                   miss_clock;

  logic [31:2]            buffer_address [STORE_BUFFER_DEPTH];
  logic [31:0]            buffer_data    [STORE_BUFFER_DEPTH];
  logic [3:0]             buffer_strobe  [STORE_BUFFER_DEPTH];
  logic [COUNT_BITS-1:0]  count;
  logic [ENTRY_BITS-1:0]  oldest;
  logic                   buffer_empty;
  logic                   buffer_full;
  logic                   store_clock;

  // Decide the access in the memory stage
  assign lookup_done  = state == STATE_LOOKUP && lookup_valid;
  assign miss_start   = memory_valid && lookup_done && !memory_store && !hit;
  assign store_start  = memory_valid && lookup_done && memory_store;
  assign store_done   = state == STATE_STORE && !buffer_full;
  assign memory_stall = memory_valid && !(lookup_done && !memory_store && hit) && !store_done;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state        <= STATE_INIT;
      counter      <= 8'd0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= (state == STATE_LOOKUP && !memory_stall) || state == STATE_REREAD;
      case (state)
        STATE_INIT: begin
          counter <= counter + 8'd1;
          if (counter == 8'd255) state <= STATE_LOOKUP;
        end
        STATE_LOOKUP:
          if (miss_start)                 state <= STATE_MISS;
          else if (store_start)           state <= STATE_STORE;
          else if (memory_valid && !lookup_valid) state <= STATE_REREAD;
        STATE_REREAD:
          state <= STATE_LOOKUP;
        STATE_STORE:
          if (!buffer_full) state <= STATE_LOOKUP;
        STATE_MISS:
          if (refill_ack) begin
            state   <= STATE_FILL;
            counter <= 8'd0;
          end
        default: begin
          counter <= counter + 8'd1;
          if (counter[1:0] == 2'd3) state <= STATE_REREAD;
        end
      endcase
    end

  // Capture the victim way or the store's hit way
  sg13g2_slgcp_1 u_gate_miss (
    .GATE (miss_start || store_start || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (miss_clock)
  );

  always_ff @(posedge miss_clock or negedge reset_n)
    if (!reset_n) miss_way <= '0;
    else          miss_way <= store_start ? hit_way : victim_way;

  // Take the refill address from the missing load, which holds memory until the refill ends
  assign refill_address = memory_address[31:4];

  // Refill only once every older store has reached the bus
  assign refill_request = state == STATE_MISS && buffer_empty;
  assign refill_release = state == STATE_FILL && counter[1:0] == 2'd3;

  // Drive the arrays
  always_comb begin
    ram_read    = 1'b0;
    data_write  = '0;
    tag_write   = '0;
    data_in     = refill_line[32*counter[1:0] +: 32];
    byte_enable = 4'hf;
    tag_in      = '0;
    ram_address = execute_address[9:2];
    case (state)
      STATE_INIT: begin
        tag_write   = '1;
        ram_address = counter;
      end
      STATE_REREAD: begin
        ram_read    = 1'b1;
        ram_address = memory_address[9:2];
      end
      STATE_STORE: begin
        data_write  = store_done ? miss_way : '0;
        data_in     = memory_store_data;
        byte_enable = memory_store_strobe;
        ram_address = memory_address[9:2];
      end
      STATE_FILL: begin
        data_write  = miss_way;
        tag_write   = miss_way;
        tag_in      = {1'b1, 9'd0, refill_address[31:10]};
        ram_address = {refill_address[9:4], counter[1:0]};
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
    .data_in     (data_in),
    .byte_enable (byte_enable),
    .tag_in      (tag_in),
    .lookup_tag  (memory_address[31:10]),
    .hit         (hit),
    .hit_way     (hit_way),
    .read_data   (memory_load_word),
    .lru_touch   (memory_valid && lookup_done && hit),
    .lru_set     (memory_address[9:4]),
    .victim_way  (victim_way)
  );

  // Queue stores in program order, newest in entry 0
  assign buffer_empty = count == '0;
  assign buffer_full  = count == COUNT_BITS'(STORE_BUFFER_DEPTH);

  sg13g2_slgcp_1 u_gate_store (
    .GATE (store_done || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (store_clock)
  );

  always_ff @(posedge store_clock) begin
    buffer_address[0] <= memory_address;
    buffer_data[0]    <= memory_store_data;
    buffer_strobe[0]  <= memory_store_strobe;
    for (int entry = 1; entry < STORE_BUFFER_DEPTH; entry++) begin
      buffer_address[entry] <= buffer_address[entry-1];
      buffer_data[entry]    <= buffer_data[entry-1];
      buffer_strobe[entry]  <= buffer_strobe[entry-1];
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                     count <= '0;
    else if (store_done && !store_ack) count <= count + 1'b1;
    else if (store_ack && !store_done) count <= count - 1'b1;

  // Drain the oldest store
  assign oldest        = ENTRY_BITS'(count - 1'b1);
  assign store_request = !buffer_empty;
  assign store_address = buffer_address[oldest];
  assign store_data    = buffer_data[oldest];
  assign store_strobe  = buffer_strobe[oldest];
endmodule
