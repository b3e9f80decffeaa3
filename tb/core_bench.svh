// Core bench body

// Run control
string       test_name = "smoke";
int          seed = 1;
real         period_ns = 10.0;
int          errors = 0;
bit          checks_armed = 0;
bit          port_checks_armed = 0;
bit          finishing = 0;
bit          trace_bus = 0;
bit          function_checks = 1;
bit          directed = 0;
localparam int ERROR_LIMIT = 8;

function automatic void fail(string message);
  $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  errors++;
  if (errors >= ERROR_LIMIT && !finishing)
    finish_run();
endfunction

`include "core_isa.svh"
`include "core_program.svh"

// Ports
logic        core_clk = 0;
logic        test_clk = 0;
logic        test_mode = 0;
logic        core_rst_n = 1;
logic        bus_rst_n = 1;
wire         bus_clk;
wire         bus_req_valid;
logic        bus_req_ready = 0;
wire         bus_req_write;
wire         bus_req_burst;
wire  [31:0] bus_req_addr;
wire  [31:0] bus_req_wdata;
wire  [3:0]  bus_req_wstrb;
logic        bus_rsp_valid = 0;
logic [31:0] bus_rsp_rdata = 0;
wire         root_clk = test_mode ? test_clk : core_clk;

// Limits
localparam int FETCH_BOUND_CYCLES = 320;
localparam int REOFFER_BOUND_CYCLES = 12;
localparam int WATCHDOG_CYCLES = 400000;
localparam int IDLE_LIMIT_CYCLES = 4000;
localparam int DIRECTED_WATCHDOG_CYCLES = 2000;

// Bus randomness, seeded per run
logic [31:0] bus_state = 32'h2F6B_1D35;

function automatic int bus_random(int limit);
  bus_state ^= bus_state << 13;
  bus_state ^= bus_state >> 17;
  bus_state ^= bus_state << 5;
  return limit <= 0 ? 0 : int'(bus_state % limit);
endfunction

// Clocks
bit          core_clk_running = 1;

initial forever begin
  #(period_ns / 2.0) core_clk = core_clk_running ? ~core_clk : 1'b0;
end

initial forever begin
  #(period_ns / 2.0) test_clk = ~test_clk;
end

// Root cycle n ends on the n-th rising edge of the root clock, which is also a bus edge,
// and a falling edge belongs to the cycle that the next rising edge ends. Take the phase
// from the clock itself, because core_clk and test_clk can differ in phase after the test
// mode.
real         root_phase = 0.0;

always @(posedge root_clk)
  root_phase = $realtime - period_ns * $floor($realtime / period_ns);

function automatic longint root_cycle();
  return longint'($floor(($realtime - root_phase) / period_ns + 0.5 + 1.0e-6));
endfunction

// Bus model settings
int          ready_percent = 100;
int          ready_stall_max = 0;
int          response_gap_max = 0;
int          response_delay_max = 0;
int          spurious_percent = 0;

// Scenario controls of the directed tests. A hold names the first root cycle whose bus
// edge may accept a request or take a word. A stall stops the read of one line after
// some words until it is cleared.
longint      ready_hold_until = 0;
longint      response_hold_until = 0;
bit          stall_armed = 0;
logic [31:4] stall_line;
int          stall_words = 0;
bit          stall_active = 0;

// Bus model state
logic [31:0] response_words [$];
logic [31:0] read_address;
bit          read_outstanding = 0;
bit          read_is_data = 0;
bit          read_may_be_prefetch = 0;
int          read_words_taken = 0;
logic [31:0] read_words [4];
int          response_wait = 0;
int          ready_stall = 0;
bit          ready_driven = 0;
bit          response_driven = 0;
bit          offer_pending = 0;
logic [31:0] offer_address;
logic [31:0] offer_data;
logic [3:0]  offer_strobe;
logic        offer_write;
longint      bus_cycles = 0;
longint      last_transfer_cycle = 0;
longint      last_memory_cycle = 0;
int          writes_seen = 0;
int          reads_seen = 0;
int          words_delivered = 0;
int          released_edges = 0;
int          prefetch_reads_out_of_turn = 0;

// Lines read whole since the last core reset, with the words that came
bit          line_done [logic [31:4]];
logic [127:0] line_words [logic [31:4]];

// What a bus reset left pending
bit          reoffer_read = 0;
logic [31:0] reoffer_read_address;
bit          reoffer_write = 0;
logic [31:0] reoffer_write_address;
logic [31:0] reoffer_write_data;
logic [3:0]  reoffer_write_strobe;
bit          reset_cut_offer = 0;

// Sample just before the edge. Inputs are driven 100 ps after it with intra-assignment
// delays, because Verilator drops every other clocking-block drive that has an output skew.
clocking bus_cb @(posedge bus_clk);
  default input #1step;
  input bus_req_valid, bus_req_write, bus_req_burst, bus_req_addr, bus_req_wdata, bus_req_wstrb;
  input core_rst_n, bus_rst_n;
endclocking

// Expected writes and data line reads
bus_write_t  expected [$];
int          expected_index = 0;
data_read_t  expected_reads [$];
int          read_index = 0;
bit          program_done = 0;
logic [31:0] tohost_value;

// Events that the directed tests wait for and count
typedef enum {
  EVENT_READ_ACCEPT, EVENT_READ_DONE, EVENT_WORD, EVENT_WRITE_ACCEPT, EVENT_READ_OFFER,
  EVENT_MISS, EVENT_SERVED, EVENT_COPY, EVENT_REQUEST, EVENT_ACK, EVENT_WRITE_START,
  EVENT_WRITTEN, EVENT_RELEASE, EVENT_STORE_ENTRY, EVENT_CORE_RESET, EVENT_BUS_RESET
} event_kind_t;

typedef struct {
  event_kind_t kind;
  logic [31:4] line;
  longint      cycle;
  int          value;
} bench_event_t;

bench_event_t events [$];

bit          trace_events = 0;

function automatic void note_event(event_kind_t kind, logic [31:4] line, int value = 0);
  if (PREFETCH_LINES > 0)
    events.push_back('{kind: kind, line: line, cycle: root_cycle(), value: value});
  if (trace_events)
    $display("event %0d: %s %h0 %0d", root_cycle(), kind.name(), line, value);
endfunction

function automatic bit write_matches(bus_write_t expect_write, logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
  if (address != expect_write.address || strobe != expect_write.strobe)
    return 0;
  for (int lane = 0; lane < 4; lane++)
    if (strobe[lane] && data[lane*8 +: 8] != expect_write.data[lane*8 +: 8])
      return 0;
  return 1;
endfunction

// Bound the timed loops by the cycle costs that the specification gives: one cycle an
// instruction, one more when the next instruction uses a load or multiply result, two
// for a mispredicted branch and 35 in EX for an iterative multiply. The constant covers
// cold misses and the first mispredictions. Loop 4 thrashes a one-way instruction
// cache, so it is bounded with two ways only.
realtime     timing_start [TIMED_LOOPS];
bit          timing_checks = 0;

function automatic int timed_loop_bound(int loop);
  int branch = BTB_PRESENT ? 0 : 2;
  case (loop)
    0, 3: return TIMED_COUNT * (3 + branch) + 60;
    1: return TIMED_COUNT * (5 + branch) + 80;
    2: return TIMED_COUNT * (5 + branch + (MULTIPLIER_PIPELINED ? 0 : 34)) + 80;
    default: return ICACHE_WAYS == 2 ? TIMED_COUNT * (5 + 2 * branch) + 140 : 0;
  endcase
endfunction

function automatic void check_timing(logic [31:0] address);
  int loop = int'((address - TIMING_BASE) / 8);
  if (!timing_checks || address < TIMING_BASE || loop >= TIMED_LOOPS)
    return;
  if (address[2] == 0) begin
    timing_start[loop] = $realtime;
  end else begin
    int cycles = int'(($realtime - timing_start[loop]) / period_ns);
    $display("bench: timed loop %0d ran %0d core cycles, bound %0d", loop, cycles, timed_loop_bound(loop));
    if (timed_loop_bound(loop) > 0 && cycles > timed_loop_bound(loop))
      fail($sformatf("timed loop %0d took %0d core cycles, more than %0d", loop, cycles, timed_loop_bound(loop)));
  end
endfunction

// Time the restart cases from marker to marker in the last pass. The word writes of
// the store buffer leave on bus edges, every second root cycle, so an even span shows
// exactly and an odd one as one cycle more or less. Nothing else may use the bus in
// the quiet time before a start marker or between the two markers.
localparam int RESTART_QUIET_CYCLES = 16;

longint      restart_start [int];
int          restart_transfers [int];
int          restart_judged = 0;
longint      transfer_root_cycle = 0;
longint      transfer_gap = 0;

function automatic void check_restart(logic [31:0] address, logic [31:0] data);
  int     index = int'((address - RESTART_BASE) / 8);
  int     pass = RESTART_PASSES + 1 - int'(data);
  int     transfers = writes_seen + reads_seen + words_delivered;
  longint span;
  if (test_name != "btb_restart" || address < RESTART_BASE || index >= restart_names.size())
    return;
  if (address[2] == 0) begin
    restart_start[index] = root_cycle();
    restart_transfers[index] = transfers;
    if (pass == RESTART_PASSES && transfer_gap < RESTART_QUIET_CYCLES)
      fail($sformatf("restart case %s: a bus transfer %0d root cycles before its start marker", restart_names[index],
                     transfer_gap));
    return;
  end
  span = root_cycle() - restart_start[index];
  if (pass != RESTART_PASSES) begin
    $display("bench: restart case %s, pass %0d: %0d root cycles from marker to marker", restart_names[index], pass,
             span);
    return;
  end
  $display("bench: restart case %s, pass %0d: %0d root cycles from marker to marker, %0d by the rules (%0d for the body)",
           restart_names[index], pass, span, restart_spans[index], restart_bodies[index]);
  restart_judged++;
  if (transfers != restart_transfers[index] + 1)
    fail($sformatf("restart case %s: %0d bus transfers between its markers", restart_names[index],
                   transfers - restart_transfers[index] - 1));
  if (restart_spans[index] % 2 == 0 ? span != restart_spans[index] : span != restart_spans[index] - 1
                                                                      && span != restart_spans[index] + 1)
    fail($sformatf("restart case %s took %0d root cycles from marker to marker, the rules give %0d",
                   restart_names[index], span, restart_spans[index]));
endfunction

function automatic void check_write(logic [31:0] address, logic [31:0] data, logic [3:0] strobe);
  if (program_done) begin
    fail($sformatf("write after the program finished: %h <= %h strobe %b", address, data, strobe));
    return;
  end
  if (expected_index >= expected.size() || !write_matches(expected[expected_index], address, data, strobe)) begin
    fail($sformatf("unexpected write %h <= %h strobe %b as write %0d of the program", address, data, strobe, expected_index));
    if (expected_index < expected.size())
      $display("BENCH ERROR:   expected write %h <= %h strobe %b", expected[expected_index].address,
               expected[expected_index].data, expected[expected_index].strobe);
    return;
  end
  expected_index++;
  check_timing(address);
  check_restart({address[31:2], 2'b00}, data);
  if (expected_index == expected.size()) begin
    program_done = 1;
    tohost_value = data;
  end
endfunction

// Judge a line read of a line that holds no code. A load miss reads its line only after
// every older store has been written. A prefetch reads the line after a line read whole
// before, out of turn, and when it takes the line of the next load miss early, that
// load's own read follows.
function automatic void check_data_read(logic [31:0] address);
  bit next_matches = read_index < expected_reads.size() && address == expected_reads[read_index].address;
  bit in_order = next_matches && expected_index >= expected_reads[read_index].writes_before;
  bit prefetch_line = PREFETCH_LINES > 0 && line_done.exists(address[31:4] - 28'd1);

  if (in_order) begin
    read_is_data = 1;
    read_may_be_prefetch = prefetch_line;
    read_index++;
  end else if (prefetch_line) begin
    prefetch_reads_out_of_turn++;
  end else if (read_may_be_prefetch && read_index > 0 && address == expected_reads[read_index - 1].address) begin
    read_may_be_prefetch = 0;
    read_is_data = 1;
  end else if (next_matches) begin
    fail($sformatf("line read of %h after %0d writes, but %0d older stores precede that load miss", address,
                   expected_index, expected_reads[read_index].writes_before));
  end else begin
    fail($sformatf("line read of %h, but the next load miss of the program reads %h", address,
                   read_index < expected_reads.size() ? expected_reads[read_index].address : 32'hFFFF_FFFF));
  end
endfunction

// Sample, check and drive the bus
always @(bus_cb) begin
  logic        valid;
  logic        write;
  logic        burst;
  logic [31:0] address;
  logic [31:0] wdata;
  logic [3:0]  strobe;
  bit          in_reset;
  bit          spurious;
  longint      cycle;

  valid = bus_cb.bus_req_valid;
  write = bus_cb.bus_req_write;
  burst = bus_cb.bus_req_burst;
  address = bus_cb.bus_req_addr;
  wdata = bus_cb.bus_req_wdata;
  strobe = bus_cb.bus_req_wstrb;
  bus_cycles++;
  cycle = root_cycle();

  // Count edges since both resets were released (E1, E2, E3, ...)
  if (bus_cb.core_rst_n && bus_cb.bus_rst_n)
    released_edges++;
  else
    released_edges = 0;
  in_reset = released_edges < 3;

  if (trace_bus)
    $display("bus %0d (root %0d): valid=%b write=%b burst=%b address=%h data=%h strobe=%b ready=%b response=%b released=%0d",
             bus_cycles, cycle, valid, write, burst, address, wdata, strobe, ready_driven, response_driven, released_edges);

  // Judge the port from E2 of the first release on. From a random start a bus-domain
  // flop whose reset net starts low sees neither an edge nor a clock before E1.
  if (released_edges == 2)
    port_checks_armed = 1;

  if (in_reset) begin
    // The bus domain is in reset up to E2 and acts from E3
    if (valid && port_checks_armed)
      fail($sformatf("bus_req_valid is 1 at bus edge E%0d after reset, before the bus domain acts", released_edges));
    offer_pending = 0;
  end else begin
    // Hold an offer until it is taken
    if (offer_pending && function_checks) begin
      if (!valid)
        fail($sformatf("request at %h withdrawn before it was accepted", offer_address));
      else if (write != offer_write || address != offer_address
               || (write && (wdata != offer_data || strobe != offer_strobe)))
        fail($sformatf("request changed while waiting: %h <= %h strobe %b became %h <= %h strobe %b",
                       offer_address, offer_data, offer_strobe, address, wdata, strobe));
    end

    // Check the request fields
    if (valid && function_checks) begin
      if (read_outstanding)
        fail($sformatf("request at %h offered while a line read is outstanding", address));
      if (write && (burst || address[1:0] != 0 || strobe == 0))
        fail($sformatf("malformed write: address %h burst %b strobe %b", address, burst, strobe));
      if (!write && (!burst || address[3:0] != 0 || wdata != 0 || strobe != 0))
        fail($sformatf("malformed read: address %h burst %b data %h strobe %b", address, burst, wdata, strobe));
      if (reoffer_write) begin
        if (!write || address != reoffer_write_address || wdata != reoffer_write_data || strobe != reoffer_write_strobe)
          fail($sformatf("write %h <= %h cut by the bus reset was not the next request", reoffer_write_address, reoffer_write_data));
        reoffer_write = 0;
      end
      if (reoffer_read && !write) begin
        if (address != reoffer_read_address)
          fail($sformatf("read of %h after the bus reset, but the pending read was %h", address, reoffer_read_address));
        reoffer_read = 0;
      end
    end
    if (valid && !offer_pending && !write)
      note_event(EVENT_READ_OFFER, address[31:4]);

    // Deliver one response word
    if (response_driven) begin
      transfer_root_cycle = cycle;
      read_words[read_words_taken] = response_words.pop_front();
      read_words_taken++;
      words_delivered++;
      last_transfer_cycle = bus_cycles;
      last_memory_cycle = cycle;
      note_event(EVENT_WORD, read_address[31:4], read_words_taken);
      if (response_words.size() == 0) begin
        read_outstanding = 0;
        line_done[read_address[31:4]] = 1;
        line_words[read_address[31:4]] = {read_words[3], read_words[2], read_words[1], read_words[0]};
        note_event(EVENT_READ_DONE, read_address[31:4]);
      end
    end

    // Accept a request
    if (valid && ready_driven) begin
      transfer_gap = cycle - transfer_root_cycle;
      transfer_root_cycle = cycle;
      last_transfer_cycle = bus_cycles;
      last_memory_cycle = cycle;
      if (write) begin
        writes_seen++;
        note_event(EVENT_WRITE_ACCEPT, address[31:4], int'(address[3:0]));
        if (function_checks) begin
          image[address[31:2]] = merge_word(image_read(address), wdata, strobe);
          check_write({address[31:2], 2'b00}, wdata, strobe);
        end
      end else begin
        reads_seen++;
        read_is_data = 0;
        if (function_checks && !code_line.exists(address[31:4]))
          check_data_read(address);
        note_event(EVENT_READ_ACCEPT, address[31:4]);
        read_address = address;
        read_words_taken = 0;
        response_words.delete();
        for (int i = 0; i < 4; i++)
          response_words.push_back(image_read({address[31:4], 4'b0} + 4 * i));
        read_outstanding = 1;
        response_wait = bus_random(response_delay_max + 1);
        if (stall_armed && address[31:4] == stall_line) begin
          stall_armed = 0;
          stall_active = 1;
        end
      end
      offer_pending = 0;
    end else if (valid) begin
      offer_pending = 1;
      offer_write = write;
      offer_address = address;
      offer_data = wdata;
      offer_strobe = strobe;
      last_memory_cycle = cycle;
    end else begin
      offer_pending = 0;
    end
  end

  // Drive ready for the next edge, always 1 while the bus domain is in reset
  if (in_reset) begin
    ready_driven = 1;
  end else if (cycle + 2 < ready_hold_until) begin
    ready_driven = 0;
  end else if (ready_stall > 0) begin
    ready_stall--;
    ready_driven = 0;
  end else if (bus_random(100) < ready_percent) begin
    ready_driven = 1;
  end else begin
    ready_driven = 0;
    ready_stall = bus_random(ready_stall_max + 1);
  end
  bus_req_ready <= #0.1 ready_driven;

  // Drive the next response word. The core must ignore a word while in reset and
  // while no line read is outstanding, so offer poison then.
  response_driven = 0;
  spurious = 0;
  if (!in_reset && read_outstanding && response_words.size() > 0) begin
    if (cycle + 2 < response_hold_until || (stall_active && read_words_taken >= stall_words))
      last_memory_cycle = cycle;
    else if (response_wait > 0)
      response_wait--;
    else begin
      response_driven = 1;
      response_wait = bus_random(response_gap_max + 1);
    end
  end else if (in_reset) begin
    spurious = 1;
  end else if (!read_outstanding && !ready_driven) begin
    spurious = bus_random(100) < spurious_percent;
  end
  bus_rsp_valid <= #0.1 (response_driven || spurious);
  bus_rsp_rdata <= #0.1 (response_driven ? response_words[0] : 32'hBAD0_0000 | 32'(bus_random(65536)));
end

// Note what a reset cuts off
function automatic void note_reset_cut();
  reoffer_write = offer_pending && offer_write;
  reoffer_write_address = offer_address;
  reoffer_write_data = offer_data;
  reoffer_write_strobe = offer_strobe;
  if (read_outstanding && read_is_data)
    read_index--;
  reoffer_read = read_outstanding || (offer_pending && !offer_write);
  reoffer_read_address = read_outstanding ? read_address : offer_address;
  reset_cut_offer = reoffer_write || reoffer_read;
  read_outstanding = 0;
  read_is_data = 0;
  response_words.delete();
  offer_pending = 0;
  stall_active = 0;
  note_event(EVENT_BUS_RESET, reoffer_read_address[31:4], reoffer_read);
endfunction

// A core reset drops every transfer and starts the program over
function automatic void note_core_reset();
  note_reset_cut();
  reoffer_read = 0;
  reoffer_write = 0;
  expected_index = 0;
  read_index = 0;
  read_may_be_prefetch = 0;
  line_done.delete();
  note_event(EVENT_CORE_RESET, '0);
endfunction

// A reset drops bus_req_valid at once
always @(negedge bus_rst_n or negedge core_rst_n) begin
  #0.01;
  if (port_checks_armed && bus_req_valid)
    fail("bus_req_valid still 1 after a reset was asserted");
end

// The bus domain acts from E3 on after either reset. This count restarts on the assertion
// itself, because bus_clk stops during a core reset and no bus edge sees core_rst_n low.
int          edges_after_reset = 0;

always @(negedge core_rst_n or negedge bus_rst_n)
  edges_after_reset = 0;

always @(bus_cb) begin
  if (!bus_cb.core_rst_n || !bus_cb.bus_rst_n)
    edges_after_reset = 0;
  else if (edges_after_reset < 4)
    edges_after_reset++;
  if (port_checks_armed && edges_after_reset > 0 && edges_after_reset <= 3 && bus_cb.bus_req_valid)
    fail($sformatf("bus_req_valid is 1 at bus edge E%0d after a reset", edges_after_reset));
end

// The bus clock stays low through a core reset and starts on the third root edge after it
int          root_edges_after_release = 0;
bit          bus_clock_started = 1;

logic        bus_clk_before = 0;

always @(negedge root_clk)
  bus_clk_before = bus_clk;

always @(posedge root_clk) begin
  if (!core_rst_n) begin
    root_edges_after_release = 0;
    bus_clock_started = 0;
  end else if (!bus_clock_started) begin
    root_edges_after_release++;
  end
  #0.01;
  if (checks_armed && !core_rst_n && bus_clk)
    fail("bus_clk is not low while core_rst_n is asserted");
  if (checks_armed && core_rst_n && bus_clock_started && bus_clk == bus_clk_before)
    fail("bus_clk did not toggle on a root clock edge");
  if (port_checks_armed && !bus_rst_n && bus_req_valid)
    fail("bus_req_valid asserted while bus_rst_n is low");
end

always @(posedge bus_clk) begin
  if (checks_armed && !bus_clock_started && core_rst_n) begin
    if (root_edges_after_release != 3)
      fail($sformatf("bus_clk first rose on root edge %0d after core reset release, not 3", root_edges_after_release));
    bus_clock_started = 1;
  end
end

// Settings per run
string       reset_target = "";
string       reset_point = "";
int          reset_pulses = 0;

// Directed tests of the netlist drop, compiled into the dropped core's benches only
event        case_ended;

`ifdef CORE_DROP_TESTS
`include "core_drop_tests.svh"
`else
function automatic bit directed_cases(string name);
  return 0;
endfunction

task automatic run_directed_cases();
endtask
`endif

function automatic void configure(string name);
  case (name)
    "smoke": ;
    "stalls": begin
      ready_percent = 60;
      ready_stall_max = 3;
      response_delay_max = 6;
      response_gap_max = 2;
      spurious_percent = 30;
    end
    "slow_bus": begin
      ready_percent = 20;
      ready_stall_max = 12;
      response_delay_max = 12;
      response_gap_max = 4;
      spurious_percent = 50;
    end
    "core_reset", "bus_reset": begin
      reset_target = name.substr(0, name.len() - 7);
      reset_point = "writes";
      reset_pulses = 2;
      ready_percent = 70;
      ready_stall_max = 2;
      response_delay_max = 3;
      response_gap_max = 1;
      spurious_percent = 20;
    end
    "core_reset_refill", "bus_reset_refill": begin
      reset_target = name.substr(0, name.len() - 14);
      reset_point = "refill";
      reset_pulses = 2;
      response_delay_max = 2;
      response_gap_max = 3;
    end
    "core_reset_drain", "bus_reset_drain": begin
      reset_target = name.substr(0, name.len() - 13);
      reset_point = "drain";
      reset_pulses = 2;
      ready_percent = 25;
      ready_stall_max = 6;
      response_delay_max = 2;
    end
    "test_mode": begin
      ready_percent = 80;
      response_delay_max = 2;
      spurious_percent = 20;
    end
    "btb_restart":
      if (!BTB_PRESENT)
        fail("test btb_restart needs the branch target buffer");
    default:
      if (directed_cases(name)) begin
        directed = 1;
        if (PREFETCH_LINES != 4 || STORE_BUFFER_DEPTH != 8)
          fail($sformatf("test %s is written for the store buffer and prefetch buffer of core_drop", name));
      end else begin
        fail($sformatf("unknown test %s", name));
      end
  endcase
endfunction

// Wait for the point at which a reset lands
int          writes_at_release = 0;

task automatic wait_reset_point(int after_writes);
  wait (writes_seen - writes_at_release >= after_writes || program_done);
  case (reset_point)
    "refill":
      wait (program_done || (read_outstanding && response_words.size() == 2 && !response_driven));
    "drain":
      wait (program_done || (offer_pending && offer_write && ready_stall > 0));
    default: ;
  endcase
endtask

// Pulse one reset between clock edges, for a random length unless one is given
task automatic pulse_reset(string target, int root_periods = 0);
  int saved_ready;
  int saved_delay;
  int saved_gap;
  int length;

  #(period_ns * 0.37);
  $display("bench: %s reset asserted at %0.1f ns (write %0d, read %0d, %0d words, offer %b, read outstanding %b)",
           target, $realtime, writes_seen, reads_seen, words_delivered, offer_pending, read_outstanding);
  if (target == "core") begin
    core_rst_n = 0;
    note_core_reset();
  end else begin
    bus_rst_n = 0;
    note_reset_cut();
  end
  length = 3 + bus_random(6);
  #(period_ns * (root_periods > 0 ? real'(root_periods) : length + 0.13));

  // Make the bus ready from the first cycle after release
  saved_ready = ready_percent;
  saved_delay = response_delay_max;
  saved_gap = response_gap_max;
  ready_percent = 100;
  ready_stall = 0;
  response_delay_max = 0;
  response_gap_max = 0;
  if (target == "core") begin
    core_rst_n = 1;
    writes_at_release = writes_seen;
  end else begin
    bus_rst_n = 1;
  end
  $display("bench: %s reset released at %0.1f ns", target, $realtime);
  check_first_access(target);
  ready_percent = saved_ready;
  response_delay_max = saved_delay;
  response_gap_max = saved_gap;
endtask

// The first access after a release
task automatic check_first_access(string target);
  int cycles = 0;
  if (target == "core") begin
    while (!(bus_req_valid && !bus_req_write && bus_req_addr[31:4] == RESET_PC[31:4])) begin
      @(posedge root_clk);
      cycles++;
      if (cycles > FETCH_BOUND_CYCLES) begin
        fail($sformatf("no fetch of %h within %0d core cycles of core reset release", RESET_PC, FETCH_BOUND_CYCLES));
        return;
      end
    end
    $display("bench: first fetch offered %0d core cycles after core reset release", cycles);
  end else begin
    wait (released_edges >= 3);
    while (reoffer_read || reoffer_write) begin
      @(bus_cb);
      cycles++;
      if (cycles > REOFFER_BOUND_CYCLES) begin
        fail($sformatf("request cut by the bus reset not offered again within %0d bus cycles after E3", REOFFER_BOUND_CYCLES));
        return;
      end
    end
    if (reset_cut_offer)
      $display("bench: request cut by the bus reset offered again %0d bus cycles after E3", cycles);
    repeat (REOFFER_BOUND_CYCLES) @(bus_cb);
  end
endtask

// Watchdog
initial begin
  #(period_ns * WATCHDOG_CYCLES);
  fail($sformatf("watchdog: no finish within %0d core cycles", WATCHDOG_CYCLES));
  finish_run();
end

always @(bus_cb) begin
  if (checks_armed && released_edges > 0 && !program_done && bus_cycles - last_transfer_cycle > IDLE_LIMIT_CYCLES) begin
    fail($sformatf("no bus transfer for %0d bus cycles", IDLE_LIMIT_CYCLES));
    finish_run();
  end
  if (directed && function_checks && port_checks_armed && !program_done
      && root_cycle() - last_memory_cycle > DIRECTED_WATCHDOG_CYCLES) begin
    fail($sformatf("watchdog: no access completed within %0d root cycles of the memory's last wait", DIRECTED_WATCHDOG_CYCLES));
    finish_run();
  end
end

function automatic void finish_run();
  finishing = 1;
  if (!program_done)
    fail($sformatf("program did not finish: write %0d of %0d expected next", expected_index, expected.size()));
  else if (tohost_value != PASS_CODE)
    fail($sformatf("program reports %h at tohost", tohost_value));
  else if (read_index != expected_reads.size())
    fail($sformatf("%0d of %0d load misses reached the bus", read_index, expected_reads.size()));
  else if (test_name == "btb_restart" && restart_judged != restart_names.size())
    fail($sformatf("%0d of %0d restart cases were timed", restart_judged, restart_names.size()));
  $display("bench: test=%s seed=%0d writes=%0d reads=%0d bus_cycles=%0d errors=%0d",
           test_name, seed, writes_seen, reads_seen, bus_cycles, errors);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

// Run sequence
initial begin
  realtime start_time;
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", period_ns));
  trace_bus = $test$plusargs("trace");
  trace_events = $test$plusargs("trace_events");
  bus_state = bus_state ^ (32'(seed) * 32'h9E37_79B9);
  if (bus_state == 0)
    bus_state = 32'h1;
  configure(test_name);
  timing_checks = test_name == "smoke";
  register_limit = REGISTERS;
  dcache_ways = DCACHE_WAYS;

  // Build the program and its expected writes
  // The restart test replaces the program with its own. The call of build_program
  // stays a statement of its own, because Verilator splits the inlined assembler
  // only between statements and compiles it for minutes as one piece.
  build_program();
  if (test_name == "btb_restart")
    build_restart_program();
  if (program_errors != 0)
    fail("program does not assemble");
  model_reset(RESET_PC);
  if (model_run(TOHOST, 1000000) != 0)
    fail("ISA model did not finish the program");
  if (model_restart_safe() != 0)
    fail("program is not safe to restart after a core reset");
  expected = model_writes;
  expected_reads = model_data_reads;
  if (expected.size() == 0 || expected[expected.size() - 1].data != PASS_CODE)
    fail("ISA model run does not end with the pass code");
  if (!directed)
    $display("bench: test=%s seed=%0d registers=%0d period=%0.3f ns, %0d instructions, %0d writes and %0d load misses expected",
             test_name, seed, REGISTERS, period_ns, model_retired, expected.size(), expected_reads.size());
  if (errors != 0)
    finish_run();

  // Directed tests build a program for each case once its core reset is asserted
  if (directed) begin
    run_directed_cases();
    finish_run();
  end else begin
    // Assert both resets after time zero
    #(period_ns * 0.25);
    core_rst_n = 0;
    bus_rst_n = 0;
    #(period_ns * 3.0);
    checks_armed = 1;

    // Run on test_clk alone in test mode, where every clock gate is open and the
    // program is not expected to run, then return to functional mode under reset
    if (test_name == "test_mode") begin
      test_mode = 1;
      core_clk_running = 0;
      function_checks = 0;
      #(period_ns * 4.1);
      bus_rst_n = 1;
      #(period_ns * 2.3);
      core_rst_n = 1;
      repeat (2000) @(posedge root_clk);
      $display("bench: test mode ran %0d bus cycles on test_clk, %0d requests accepted", bus_cycles, writes_seen + reads_seen);
      if (bus_cycles < 990)
        fail($sformatf("only %0d bus_clk cycles in 2000 test_clk cycles", bus_cycles));
      #(period_ns * 0.3);
      core_rst_n = 0;
      bus_rst_n = 0;
      note_core_reset();
      #(period_ns * 2.0);
      test_mode = 0;
      core_clk_running = 1;
      #(period_ns * 2.0);
      function_checks = 1;
      writes_seen = 0;
      reads_seen = 0;
    end

    // Release bus and core apart
    #(period_ns * 7.1);
    bus_rst_n = 1;
    #(period_ns * 4.3);
    core_rst_n = 1;
    start_time = $realtime;
    check_first_access("core");

    // Resets in the middle of the program, which a core reset starts over
    for (int pulse = 0; pulse < reset_pulses; pulse++) begin
      if (reset_target == "core")
        wait_reset_point(expected.size() / 2);
      else
        wait_reset_point(expected.size() * (pulse + 1) / (reset_pulses + 1));
      if (program_done)
        fail($sformatf("program finished before reset %0d could land", pulse + 1));
      else
        pulse_reset(reset_target);
    end

    wait (program_done);
    $display("FIGURE cycles %0d", longint'(($realtime - start_time) / period_ns));

    // Let stray transfers show, and let an inside view judge a cycle before the end
    repeat (199) @(posedge root_clk);
    -> case_ended;
    @(posedge root_clk);
    finish_run();
  end
end
