// L2 slice bench body

// Run control
// The period comes before any clock edge, so it is read as the bench starts.
function automatic real plusarg_period();
  real value = 10.0;
  void'($value$plusargs("period_ns=%f", value));
  return value;
endfunction

string       test_name = "random";
string       plant = "";
int          seed = 1;
real         period_ns = plusarg_period();
int          errors = 0;
bit          checks_armed = 0;
bit          port_checks_armed = 0;
bit          function_checks = 1;
bit          finishing = 0;
bit          trace = 0;
string       current_test = "";
event        test_starting;
event        test_ending;
event        run_ending;
localparam int ERROR_LIMIT = 8;
localparam int WATCHDOG_CYCLES = 2000;
localparam int RUN_LIMIT_CYCLES = 400000;

function automatic void fail(string message);
  $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  errors++;
endfunction

// Stop a run that keeps failing
always @(errors)
  if (errors >= ERROR_LIMIT && !finishing)
    finish_run();

// Ports
logic        l2_clk = 0;
logic        test_clk = 0;
logic        test_mode = 0;
logic        l2_rst_n = 1;
logic        bus_rst_n = 1;
wire         bus_clk;
logic        bus_req_valid = 0;
wire         bus_req_ready;
logic        bus_req_write = 0;
logic        bus_req_burst = 0;
logic [31:0] bus_req_addr = 0;
logic [31:0] bus_req_wdata = 0;
logic [3:0]  bus_req_wstrb = 0;
wire         bus_rsp_valid;
wire  [31:0] bus_rsp_rdata;
wire         mem_req_valid;
logic        mem_req_ready = 0;
wire         mem_req_write;
wire         mem_req_burst;
wire  [31:0] mem_req_addr;
wire  [31:0] mem_req_wdata;
wire  [3:0]  mem_req_wstrb;
logic        mem_rsp_valid = 0;
logic [31:0] mem_rsp_rdata = 0;
wire         root_clk = test_mode ? test_clk : l2_clk;

// Randomness, seeded per run
logic [31:0] random_state = 32'h2F6B_1D35;

function automatic int random(int limit);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return limit <= 0 ? 0 : int'(random_state % limit);
endfunction

// Clocks
bit          l2_clk_running = 1;

initial forever
  #(period_ns / 2.0) l2_clk = l2_clk_running ? ~l2_clk : 1'b0;

initial forever
  #(period_ns / 2.0) test_clk = ~test_clk;

// Reference image and memory
// Every word of memory starts as its own address. The image applies each
// write when the upstream port accepts it, and the sequence number of each
// value that a word held lets a writeback be traced to one of them.
logic [31:0] image    [logic [29:0]];
logic [31:0] memory   [logic [29:0]];
longint      value_sequence  [logic [61:0]];
longint      memory_sequence [logic [29:0]];
longint      write_sequence = 0;

function automatic logic [31:0] image_word(logic [29:0] word);
  return image.exists(word) ? image[word] : {word, 2'b00};
endfunction

function automatic logic [31:0] memory_word(logic [29:0] word);
  return memory.exists(word) ? memory[word] : {word, 2'b00};
endfunction

function automatic logic [31:0] merge_word(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
  for (int lane = 0; lane < 4; lane++)
    if (strobe[lane]) old[8 * lane +: 8] = data[8 * lane +: 8];
  return old;
endfunction

function automatic void image_write(logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
  logic [31:0] value = merge_word(image_word(address[31:2]), data, strobe);
  image[address[31:2]] = value;
  write_sequence++;
  value_sequence[{address[31:2], value}] = write_sequence;
endfunction

// Take the image from memory after a slice reset
function automatic void image_reload();
  image = memory;
  value_sequence.delete();
  memory_sequence.delete();
endfunction

// Requester on the upstream port
typedef struct {
  bit          write;
  logic [31:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
} request_t;

request_t    requests [$];
request_t    offer;
bit          offering = 0;
bit          read_active = 0;
logic [31:0] read_address;
logic [31:0] read_expect [4];
int          read_words = 0;
longint      bus_cycles = 0;
int          released_edges = 0;
longint      offer_not_before = 0;
bit          auto_reoffer = 1;
int          offer_gap_max = 0;
int          offer_gap = 0;
int          writes_accepted = 0;
int          reads_accepted = 0;
realtime     last_answer_time = 0;
int          reset_edge_check = 0;
bit          port_ready = 0;
int          ready_edges = 0;
bit          read_fetched = 0;
bit          cut_read_owed = 0;
int          cover_fill_answers = 0;
int          cover_discard = 0;
logic [31:0] test_mode_words [$];

typedef struct {
  bit          write;
  logic [31:0] address;
  realtime     time_accepted;
} accept_t;

accept_t     accept_log [$];

// Sample just before the edge and drive 100 ps after it, as the core bench does
clocking bus_cb @(posedge bus_clk);
  default input #1step;
  input bus_req_ready, bus_rsp_valid, bus_rsp_rdata, l2_rst_n, bus_rst_n;
endclocking

task automatic write(logic [31:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
  requests.push_back('{1'b1, {address[31:2], 2'b00}, data, strobe});
endtask

task automatic read(logic [31:0] address);
  requests.push_back('{1'b0, {address[31:4], 4'b0000}, 32'h0, 4'h0});
endtask

function automatic bit requester_idle();
  return requests.size() == 0 && !offering && !read_active;
endfunction

always @(bus_cb) begin
  bit ready;
  bit in_reset;

  bus_cycles++;
  ready = bus_cb.bus_req_ready;
  if (bus_cb.l2_rst_n && bus_cb.bus_rst_n)
    released_edges++;
  else
    released_edges = 0;
  in_reset = released_edges < 3;

  if (trace)
    $display("bus %0d: E%0d valid=%b ready=%b response=%b %h queue=%0d", bus_cycles, released_edges,
             bus_req_valid, ready, bus_cb.bus_rsp_valid, bus_cb.bus_rsp_rdata, requests.size());

  // Judge the port from E2 of the first release on. From a random start a
  // bus-domain flop whose reset net starts low sees no edge before E1.
  if (released_edges == 2)
    port_checks_armed = 1;

  if (port_checks_armed && ready && in_reset)
    fail($sformatf("bus_req_ready is 1 at bus edge E%0d after reset", released_edges));

  // Note a ready port that takes nothing, which shows the slice quiet
  port_ready = ready && !in_reset && !offering;
  if (port_ready)
    ready_edges++;

  // Take an accepted request
  if (offering && ready && !in_reset && port_checks_armed) begin
    if (read_active && function_checks)
      fail($sformatf("request at %h accepted while the read of %h is unanswered", offer.address, read_address));
    if (reset_edge_check > 0) begin
      if (released_edges != reset_edge_check)
        fail($sformatf("first request after the reset accepted at E%0d, not E%0d", released_edges, reset_edge_check));
      reset_edge_check = 0;
    end
    accept_log.push_back('{offer.write, offer.address, $realtime});
    bound_request(offer.address);

    // A request after a bus reset that cut a read shows its response discarded
    if (cut_read_owed) begin
      cover_discard++;
      cut_read_owed = 0;
    end
    if (offer.write) begin
      writes_accepted++;
      image_write(offer.address, offer.data, offer.strobe);
    end else begin
      reads_accepted++;
      read_active = 1;
      read_fetched = 0;
      read_words = 0;
      read_address = offer.address;
      for (int word = 0; word < 4; word++)
        read_expect[word] = image_word({offer.address[31:4], 2'(word)});
    end
    offering = 0;
  end

  // Check each response word against the image
  if (bus_cb.bus_rsp_valid && function_checks && port_checks_armed) begin
    if (!read_active) begin
      fail($sformatf("response word %h with no line read outstanding", bus_cb.bus_rsp_rdata));
    end else begin
      if (bus_cb.bus_rsp_rdata !== read_expect[read_words])
        fail($sformatf("read of %h word %0d returned %h, expected %h", read_address, read_words,
                       bus_cb.bus_rsp_rdata, read_expect[read_words]));
      read_words++;
      if (read_words == 4) begin
        read_active = 0;
        last_answer_time = $realtime;
        if (read_fetched)
          cover_fill_answers++;
      end
    end
  end

  // Keep the response words of the test mode, which the image does not judge
  if (bus_cb.bus_rsp_valid && !function_checks && port_checks_armed && read_active) begin
    test_mode_words.push_back(bus_cb.bus_rsp_rdata);
    read_words++;
    if (read_words == 4)
      read_active = 0;
  end

  // Offer the next request
  if (offer_gap > 0)
    offer_gap--;
  if (!offering && requests.size() > 0 && bus_cycles >= offer_not_before && offer_gap == 0) begin
    offer = requests.pop_front();
    offering = 1;
    offer_gap = random(offer_gap_max + 1);
  end
  bus_req_valid <= #0.1 offering;
  bus_req_write <= #0.1 offering && offer.write;
  bus_req_burst <= #0.1 offering && !offer.write;
  bus_req_addr  <= #0.1 offering ? offer.address : 32'h0;
  bus_req_wdata <= #0.1 offering ? offer.data : 32'h0;
  bus_req_wstrb <= #0.1 offering ? offer.strobe : 4'h0;
end

// Reset the requester's bus port, keeping what it must offer again
function automatic void requester_reset();
  if (offering)
    requests.push_front(offer);
  if (read_active && auto_reoffer)
    requests.push_front('{1'b0, read_address, 32'h0, 4'h0});
  offering = 0;
  read_active = 0;
  released_edges = 0;
  offer_gap = 0;
  bus_req_valid = 0;
  bus_req_write = 0;
  bus_req_burst = 0;
endfunction

// Memory on the memory port
typedef struct {
  logic [31:0] data;
  longint      due;
} word_t;

typedef struct {
  bit          write;
  logic [31:0] address;
  logic [31:0] data;
  longint      edge_number;
} memory_event_t;

word_t       burst [$];
word_t       cut_burst [$];
memory_event_t memory_log [$];
longint      root_edges = 0;
int          root_released = 0;
bit          memory_read_active = 0;
logic [31:4] memory_read_line;
int          memory_latency_min = 1;
int          memory_latency_max = 6;
int          memory_gap_max = 1;
int          memory_ready_percent = 100;
int          spurious_percent = 0;
bit          hold_reads = 0;
bit          hold_writes = 0;
bit          hold_responses = 0;
int          hold_word = -1;
longint      hold_word_release = 0;
int          hold_write_word = -1;
longint      hold_write_release = 0;
bit          cut_words_sent = 0;
bit          memory_offer_pending = 0;
logic        memory_offer_write;
logic [31:0] memory_offer_address;
logic [31:0] memory_offer_data;
bit          response_driven = 0;
bit          cut_driven = 0;
int          burst_words_sent = 0;
logic [31:4] writeback_line;
int          writeback_next = 0;
int          memory_reads = 0;
int          memory_writes = 0;
int          bursts_done = 0;
logic [31:4] burst_done_line;
realtime     burst_done_time = 0;
realtime     burst_done_times [$];
longint      offer_first_edge = 0;

// Queue occupancy seen from the ports
// A miss queue entry is allocated before the upstream port accepts the next
// request and before memory accepts the entry's line read. It stays at least
// until the edge that takes the line's last word. A writeback entry is pushed
// by the fill of a line read into its set, so before memory sees its first
// word and before the line read after that fill is accepted. It stays until
// its fourth word is accepted. Each entry thus holds over a span of edges that
// the ports show, and where the spans of DEPTH entries overlap, the queue is
// full. Only recent requests and line reads are kept, and an entry whose start
// is no longer among them gives no span.
typedef struct {
  longint first;
  longint last;
} span_t;

typedef struct {
  logic [31:4] line;
  longint      accepted;
  longint      done;
} line_read_t;

typedef struct {
  int          kind;
  longint      edge_number;
} claim_t;

localparam int SPAN_WINDOW = 32;
localparam int CLAIM_FULL_QUEUE = 0;
localparam int CLAIM_FULL_WRITEBACK = 1;
localparam int CLAIM_FILL_WAITS = 2;

longint      request_edges [$];
logic [31:4] request_lines [$];
line_read_t  line_reads [$];
span_t       miss_spans [$];
span_t       writeback_spans [$];
longint      miss_span_first = -1;
longint      writeback_span_first = -1;
claim_t      claims [$];
int          cover_full_queue = 0;
int          cover_full_writeback = 0;
int          cover_fill_waits = 0;
int          cover_dirty_eviction = 0;

function automatic int spans_at(const ref span_t spans [$], input longint edge_number);
  int count = 0;
  foreach (spans[index])
    if (spans[index].first <= edge_number && edge_number <= spans[index].last)
      count++;
  return count;
endfunction

// Keep a claim for the inside view to confirm
function automatic void claim(int kind, longint edge_number);
  if (INSIDE_VIEW)
    claims.push_back('{kind, edge_number});
endfunction

function automatic void bound_reset();
  request_edges.delete();
  request_lines.delete();
  line_reads.delete();
  miss_spans.delete();
  writeback_spans.delete();
  miss_span_first = -1;
  writeback_span_first = -1;
endfunction

function automatic void bound_request(logic [31:0] address);
  request_edges.push_back(root_edges);
  request_lines.push_back(address[31:4]);
  if (request_edges.size() > 4 * SPAN_WINDOW) begin
    void'(request_edges.pop_front());
    void'(request_lines.pop_front());
  end
endfunction

// Start the entry's span at its line read or at the request after the last one to its line
function automatic void bound_line_read(logic [31:4] line);
  miss_span_first = -1;
  for (int index = request_lines.size() - 1; index >= 0; index--)
    if (request_lines[index] == line) begin
      miss_span_first = root_edges;
      if (index + 1 < request_edges.size() && request_edges[index + 1] < root_edges)
        miss_span_first = request_edges[index + 1];
      break;
    end
  line_reads.push_back('{line, root_edges, -1});
  if (line_reads.size() > SPAN_WINDOW)
    void'(line_reads.pop_front());
endfunction

function automatic void bound_line_done();
  span_t span;
  if (line_reads.size() > 0)
    line_reads[line_reads.size() - 1].done = root_edges;
  if (miss_span_first < 0)
    return;
  span = '{miss_span_first, root_edges};
  miss_span_first = -1;
  miss_spans.push_back(span);
  if (miss_spans.size() > SPAN_WINDOW)
    void'(miss_spans.pop_front());
  foreach (miss_spans[index])
    if (miss_spans[index].first >= span.first && spans_at(miss_spans, miss_spans[index].first) >= MISS_QUEUE_DEPTH) begin
      cover_full_queue++;
      claim(CLAIM_FULL_QUEUE, miss_spans[index].first);
    end
endfunction

// Start the entry's span at its first offer or at the line read after the fill that may have pushed it
function automatic void bound_writeback_first(logic [31:4] line);
  writeback_span_first = -1;
  for (int index = line_reads.size() - 1; index >= 0; index--)
    if (line_reads[index].done >= 0 && line_reads[index].done < offer_first_edge
        && line_reads[index].line[11:4] == line[11:4]) begin
      writeback_span_first = offer_first_edge;
      if (index + 1 < line_reads.size() && line_reads[index + 1].accepted < offer_first_edge)
        writeback_span_first = line_reads[index + 1].accepted;
      break;
    end
endfunction

function automatic void bound_writeback_done();
  span_t span;
  if (writeback_span_first < 0)
    return;
  span = '{writeback_span_first, root_edges - 1};
  writeback_span_first = -1;
  writeback_spans.push_back(span);
  if (writeback_spans.size() > SPAN_WINDOW)
    void'(writeback_spans.pop_front());
  foreach (writeback_spans[index])
    if (writeback_spans[index].first >= span.first
        && spans_at(writeback_spans, writeback_spans[index].first) >= WRITEBACK_DEPTH) begin
      cover_full_writeback++;
      claim(CLAIM_FULL_WRITEBACK, writeback_spans[index].first);
    end

  // A line whose last word came while the buffer was full waited for its fill
  foreach (line_reads[index])
    if (line_reads[index].done >= span.first && line_reads[index].done <= span.last
        && spans_at(writeback_spans, line_reads[index].done) >= WRITEBACK_DEPTH) begin
      cover_fill_waits++;
      claim(CLAIM_FILL_WAITS, line_reads[index].done);
    end
endfunction

clocking root_cb @(posedge root_clk);
  default input #1step;
  input mem_req_valid, mem_req_write, mem_req_burst, mem_req_addr, mem_req_wdata, mem_req_wstrb, l2_rst_n;
endclocking

function automatic void memory_accept(bit write, logic [31:0] address, logic [31:0] data);
  memory_log.push_back('{write, address, data, root_edges});
  if (write) begin
    logic [29:0] word = address[31:2];
    memory_writes++;

    // Writebacks come word 0 to 3 of one line at a time
    if (address[3:2] == 2'd0 && writeback_next == 0) begin
      writeback_line = address[31:4];
      cover_dirty_eviction++;
      bound_writeback_first(address[31:4]);
    end else if (address[31:4] != writeback_line || int'(address[3:2]) != writeback_next)
      fail($sformatf("word write %h out of order, expected word %0d of line %h", address, writeback_next,
                     {writeback_line, 4'h0}));
    writeback_next = (int'(address[3:2]) + 1) % 4;
    if (address[3:2] == 2'd3 && address[31:4] == writeback_line)
      bound_writeback_done();

    // Trace the value to one that the image held, no older than memory's own
    if (data != memory_word(word)) begin
      if (!value_sequence.exists({word, data}))
        fail($sformatf("writeback of %h carries %h, which the image never held", address, data));
      else if (memory_sequence.exists(word) && value_sequence[{word, data}] < memory_sequence[word])
        fail($sformatf("writeback of %h carries %h, older than memory's copy", address, data));
      else
        memory_sequence[word] = value_sequence[{word, data}];
    end
    memory[word] = data;
  end else begin
    longint due = root_edges + memory_latency_min + random(memory_latency_max - memory_latency_min + 1);
    memory_reads++;
    if (writeback_next != 0 && address[31:4] == writeback_line)
      fail($sformatf("line read of %h while its writeback has words not yet accepted", address));
    cut_burst.delete();
    if (plant != "keep_cut_burst")
      burst.delete();
    for (int word = 0; word < 4; word++) begin
      burst.push_back('{memory_word({address[31:4], 2'(word)}), due});
      due += 1 + random(memory_gap_max + 1);
    end
    memory_read_active = 1;
    memory_read_line = address[31:4];
    burst_words_sent = 0;
    bound_line_read(address[31:4]);
    if (read_active && address[31:4] == read_address[31:4])
      read_fetched = 1;
  end
endfunction

always @(root_cb) begin
  bit          valid;
  bit          write;
  logic [31:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;

  root_edges++;
  if (root_cb.l2_rst_n)
    root_released++;
  else
    root_released = 0;
  valid = root_cb.mem_req_valid;
  write = root_cb.mem_req_write;
  address = root_cb.mem_req_addr;
  data = root_cb.mem_req_wdata;
  strobe = root_cb.mem_req_wstrb;
  if (plant == "read_strobe" && valid && !write)
    strobe = 4'hf;

  // Check the request fields and that an offer is held
  if (checks_armed && function_checks) begin
    if (valid && root_released < 3)
      fail("mem_req_valid is 1 while the slice domain is in reset");
    if (valid && memory_read_active)
      fail($sformatf("request at %h offered while a line read is outstanding", address));
    if (valid && write && (root_cb.mem_req_burst || strobe != 4'hf || address[1:0] != 0))
      fail($sformatf("malformed word write: address %h burst %b strobe %b", address, root_cb.mem_req_burst, strobe));
    if (valid && !write && (!root_cb.mem_req_burst || strobe != 4'h0 || data != 0 || address[3:0] != 0))
      fail($sformatf("malformed line read: address %h burst %b data %h strobe %b", address,
                     root_cb.mem_req_burst, data, strobe));
    if (memory_offer_pending && (!valid || write != memory_offer_write || address != memory_offer_address
                                 || data != memory_offer_data))
      fail($sformatf("memory request at %h changed or withdrawn before it was accepted", memory_offer_address));
  end

  // Deliver the word driven before this edge
  if (response_driven) begin
    void'(burst.pop_front());
    burst_words_sent++;
    if (burst.size() == 0) begin
      memory_read_active = 0;
      bursts_done++;
      burst_done_line = memory_read_line;
      burst_done_time = $realtime;
      burst_done_times.push_back($realtime);
      bound_line_done();
    end
  end
  if (cut_driven) begin
    void'(cut_burst.pop_front());
    cut_words_sent = 1;
  end

  // Accept a request
  if (valid && !memory_offer_pending)
    offer_first_edge = root_edges;
  if (valid && mem_req_ready && root_released >= 3) begin
    memory_accept(write, address, data);
    memory_offer_pending = 0;
  end else begin
    memory_offer_pending = valid && root_released >= 3;
    memory_offer_write = write;
    memory_offer_address = address;
    memory_offer_data = data;
  end

  // Drive the next response word, a word of a cut burst or poison
  response_driven = 0;
  cut_driven = 0;
  if ((memory_read_active || plant == "keep_cut_burst") && !hold_responses && burst.size() > 0
      && root_edges >= burst[0].due
      && !(burst_words_sent == hold_word && root_edges < hold_word_release)) begin
    response_driven = 1;
  end else if (cut_burst.size() > 0 && root_released > 0 && root_edges >= cut_burst[0].due) begin
    cut_driven = 1;
  end
  mem_rsp_valid <= #0.1 response_driven || cut_driven
                   || (!memory_read_active && random(100) < spurious_percent);
  mem_rsp_rdata <= #0.1 response_driven ? burst[0].data : cut_driven ? cut_burst[0].data
                                        : 32'hBAD0_0000 | 32'(random(65536));
end

// Decide ready once the slice has updated its request
always @(posedge root_clk) begin
  bit ready;
  #0.1;
  ready = random(100) < memory_ready_percent;
  if (mem_req_valid && !mem_req_write && hold_reads)
    ready = 0;
  if (mem_req_valid && mem_req_write && hold_writes)
    ready = 0;
  if (mem_req_valid && mem_req_write && int'(mem_req_addr[3:2]) == hold_write_word && root_edges < hold_write_release)
    ready = 0;
  mem_req_ready = ready;
end

// Reset the memory with the slice
// It keeps its contents and accepted writes and drops every line read. The
// variant that sends a cut burst keeps the rest for the first cycles after
// the reset, which the slice must ignore.
bit          send_cut_burst = 0;

function automatic void memory_reset();
  if (plant == "keep_cut_burst") begin
    $display("bench: planted fault, the memory keeps its cut burst");
    memory_read_active = 0;
    memory_offer_pending = 0;
    return;
  end
  if (send_cut_burst && memory_read_active) begin
    foreach (burst[index])
      cut_burst.push_back('{burst[index].data, root_edges + 4 + index});
    $display("bench: memory keeps %0d words of the cut burst", burst.size());
  end
  burst.delete();
  memory_read_active = 0;
  memory_offer_pending = 0;
  writeback_next = 0;
  response_driven = 0;
  mem_rsp_valid = 0;
endfunction

// Fail a read that memory does not hold up and that is not answered
int          watchdog = 0;

always @(negedge root_clk) begin
  if (checks_armed && function_checks) begin
    if (read_active && !hold_reads && !hold_writes && !hold_responses
        && !(hold_word >= 0 && root_edges < hold_word_release)
        && !(hold_write_word >= 0 && root_edges < hold_write_release))
      watchdog++;
    else if (!read_active)
      watchdog = 0;
    if (watchdog > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: read of %h not answered within %0d root cycles", read_address, WATCHDOG_CYCLES));
      finish_run();
    end
  end
end

// Forget what a slice reset ends
always @(negedge l2_rst_n) begin
  cut_read_owed = 0;
  bound_reset();
end

// A reset drops the port outputs at once
always @(negedge l2_rst_n) begin
  #0.01;
  if (checks_armed && (bus_req_ready || bus_rsp_valid || mem_req_valid))
    fail("bus_req_ready, bus_rsp_valid or mem_req_valid still 1 after l2_rst_n was asserted");
end

always @(negedge bus_rst_n) begin
  #0.01;
  if (checks_armed && (bus_req_ready || bus_rsp_valid))
    fail("bus_req_ready or bus_rsp_valid still 1 after bus_rst_n was asserted");
end

// Divide the root clock in the bench and compare with bus_clk
// The slice leaves reset on the second root edge with l2_rst_n high, and
// bus_clk first rises on the third.
int          root_after_release = 0;

always @(posedge root_clk) begin
  logic expected;
  if (!l2_rst_n)
    root_after_release = 0;
  else
    root_after_release++;
  #0.01;
  expected = root_after_release >= 3 && root_after_release % 2 == 1;
  if (checks_armed && bus_clk !== expected)
    fail($sformatf("bus_clk is %b on root edge %0d after the slice reset, expected %b", bus_clk,
                   root_after_release, expected));
end

// Pulse a reset between clock edges
// One process pulses each reset for every caller, as drain does below.
event        slice_reset_start;
event        slice_reset_end;
int          slice_reset_cycles;
event        bus_reset_start;
event        bus_reset_end;
int          bus_reset_cycles;

task automatic slice_reset(int cycles);
  slice_reset_cycles = cycles;
  -> slice_reset_start;
  @(slice_reset_end);
endtask

task automatic bus_reset(int bus_cycles_low);
  bus_reset_cycles = bus_cycles_low;
  -> bus_reset_start;
  @(bus_reset_end);
endtask

always @(slice_reset_start) begin
  #(period_ns * 0.37);
  $display("bench: slice reset asserted at %0.1f ns (reads %0d, writes %0d, read active %b, memory read %b)",
           $realtime, reads_accepted, writes_accepted, read_active, memory_read_active);
  l2_rst_n = 0;
  requester_reset();
  memory_reset();
  image_reload();
  #(period_ns * (slice_reset_cycles - 0.24));
  l2_rst_n = 1;
  $display("bench: slice reset released at %0.1f ns", $realtime);
  -> slice_reset_end;
end

always @(bus_reset_start) begin
  @(negedge bus_clk);
  #(period_ns * 0.37);
  $display("bench: bus reset asserted at %0.1f ns (reads %0d, writes %0d, read active %b)",
           $realtime, reads_accepted, writes_accepted, read_active);
  bus_rst_n = 0;
  if (read_active)
    cut_read_owed = 1;
  requester_reset();
  #(period_ns * 2 * bus_reset_cycles);
  bus_rst_n = 1;
  $display("bench: bus reset released at %0.1f ns", $realtime);
  -> bus_reset_end;
end

// Wait until every request is answered and the slice is quiet
// A ready port with nothing offered shows that the slice has taken the last
// request and owes no response. One process waits for every caller, because
// a task body is copied into the tests at each call and slows their build.
event        drain_start;
event        drain_end;
int          drain_limit;

task automatic drain(int limit = 20000);
  drain_limit = limit;
  -> drain_start;
  @(drain_end);
endtask

always @(drain_start) begin
  int cycles = 0;
  while ((!requester_idle() || !port_ready) && cycles <= drain_limit) begin
    @(posedge root_clk);
    cycles++;
  end
  if (cycles > drain_limit)
    fail($sformatf("requests not drained within %0d root cycles (%0d queued, offering %b, read active %b)",
                   drain_limit, requests.size(), offering, read_active));
  else
    repeat (8) @(posedge root_clk);
  -> drain_end;
end

// Align to a rising bus clock edge X and hold the next queued request for a while
// The request is offered after bus edge X + ahead and accepted at the edge after it.
task automatic offer_aligned(output longint edge_number, input int ahead);
  @(bus_cb);
  #1;
  edge_number = root_edges;
  offer_not_before = bus_cycles + ahead;
endtask

function automatic void finish_run();
  finishing = 1;
  if (!requester_idle())
    fail($sformatf("run ended with %0d requests queued, offering %b, read active %b", requests.size(), offering,
                   read_active));
  $display("bench: test=%s seed=%0d reads=%0d writes=%0d memory reads=%0d memory writes=%0d root cycles=%0d",
           test_name, seed, reads_accepted, writes_accepted, memory_reads, memory_writes, root_edges);
  $display("bench: port covers full_queue=%0d full_writeback=%0d fill_waits=%0d dirty_eviction=%0d fill_answers=%0d discard=%0d",
           cover_full_queue, cover_full_writeback, cover_fill_waits, cover_dirty_eviction, cover_fill_answers,
           cover_discard);
  $display("bench: errors=%0d", errors);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

function automatic void require(string name, int count);
  if (count == 0)
    fail($sformatf("cover %s was never reached", name));
endfunction
