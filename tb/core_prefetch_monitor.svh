// Prefetch buffer inside view

// Probes, driven by the inside top from the names that the specification gives
localparam int PROBE_POINTER_BITS = PREFETCH_LINES > 1 ? $clog2(PREFETCH_LINES) : 1;

wire                          probe_miss_valid;
wire [27:0]                   probe_miss_line;
wire                          probe_miss_served;
wire                          probe_miss_hold;
wire                          probe_copy_start;
wire                          probe_copy_write;
wire [1:0]                    probe_copy_word;
wire [31:0]                   probe_copy_data;
wire                          probe_prefetch_request;
wire [27:0]                   probe_prefetch_line;
wire                          probe_refill_ack;
wire                          probe_refill_release;
wire                          probe_bus_phase;
wire                          probe_bus_reset;
wire [PREFETCH_LINES-1:0]     probe_entry_valid;
wire [27:0]                   probe_entry_tag [PREFETCH_LINES];
wire [PROBE_POINTER_BITS-1:0] probe_pointer;
wire [27:0]                   probe_line;
wire                          probe_ram_clock;
wire                          probe_ram_enable;
wire                          probe_ram_write;
wire                          probe_ram_read;
wire [7:0]                    probe_ram_address;
wire [31:0]                   probe_ram_data;
wire [31:0]                   probe_ram_mask;
wire                          probe_ram_delay;
wire                          probe_ram_bist;
wire                          probe_tag_clock;
wire                          probe_line_clock;
wire                          probe_store_clock;

// Every check reads the probes at the falling root edge, in the middle of the cycle that
// the next rising edge ends, so a sample of cycle n shows what edge n acts on.
int          core_edges = 0;
bit          trace_prefetch = 0;
bit          monitor_armed = 0;

initial trace_prefetch = $test$plusargs("trace_prefetch");

// Words of each entry as the monitor saw them written since the core reset
logic [31:0] shadow_word [PREFETCH_LINES][4];
logic [27:0] shadow_line [PREFETCH_LINES][4];
bit          shadow_written [PREFETCH_LINES][4];
bit          shadow_trusted [PREFETCH_LINES][4];

// Prefetch in flight: offered from its request to its acknowledge, then loaded and written
bit          prefetch_offered = 0;
bit          prefetch_loaded = 0;
logic [27:0] prefetch_line_seen;
int          prefetch_words = 0;
int          prefetch_entry = 0;
bit          prefetch_reset_seen = 0;
longint      prefetch_ack_cycle = -1;
longint      prefetch_last_write = -1;
longint      last_ack_cycle = -1;
longint      last_release_cycle = -1;
bit          written_check = 0;
int          written_entry = 0;
logic [27:0] written_line;
bit          written_invalid = 0;
int          pointer_expected = 0;
bit          request_before = 0;

// The prefetch that the last served miss asked for
bit          ask_pending = 0;
logic [27:0] ask_line;
longint      ask_cycle = 0;

// Copy in progress, and whether one could have started in the cycle before
bit          copy_active = 0;
int          copy_entry_index = 0;
logic [27:0] copy_line;
longint      copy_cycle = 0;
int          copy_words = 0;
bit          copy_could_start = 0;

// Instruction misses
bit          miss_before = 0;
logic [27:0] miss_line_before;
longint      fill_start_cycle = -1000;

// Line reads seen on the bus, taken from the bench's events
int          event_index = 0;

// Entries at the last core reset, and when each prefetch was offered
bit [PREFETCH_LINES-1:0] valid_at_reset;
logic [27:0] tags_at_reset [PREFETCH_LINES];
bit [PREFETCH_LINES-1:0] valid_at_offer [logic [27:0]];
logic [27:0] tags_at_offer [logic [27:0]][PREFETCH_LINES];

// Counts
int          prefetch_writes = 0;
int          prefetch_hits = 0;
int          prefetch_misses = 0;
int          store_entries = 0;
int          gate_checks = 0;

function automatic bit entry_holds(logic [27:0] line);
  for (int entry = 0; entry < PREFETCH_LINES; entry++)
    if (probe_entry_valid[entry] && probe_entry_tag[entry] == line)
      return 1;
  return 0;
endfunction

function automatic int lowest_invalid();
  for (int entry = 0; entry < PREFETCH_LINES; entry++)
    if (!probe_entry_valid[entry])
      return entry;
  return -1;
endfunction

// The bus domain is in reset up to E2, as the bus port sees it
function automatic bit bench_bus_in_reset();
  return !bus_rst_n || !core_rst_n || edges_after_reset < 2;
endfunction

// Forget the prefetch state at a core reset, and keep the entries it found
always @(negedge core_rst_n) begin
  valid_at_reset = probe_entry_valid;
  foreach (tags_at_reset[entry])
    tags_at_reset[entry] = probe_entry_tag[entry];
  foreach (shadow_written[entry, word]) begin
    shadow_written[entry][word] = 0;
    shadow_trusted[entry][word] = 0;
  end
  prefetch_offered = 0;
  prefetch_loaded = 0;
  prefetch_words = 0;
  prefetch_reset_seen = 0;
  prefetch_ack_cycle = -1;
  last_ack_cycle = -1;
  last_release_cycle = -1;
  written_check = 0;
  pointer_expected = 0;
  request_before = 0;
  ask_pending = 0;
  copy_active = 0;
  copy_could_start = 0;
  miss_before = 0;
  fill_start_cycle = -1000;
end

// Take a miss as served, from the bus or by a copy, and note the prefetch it asks for
function automatic void serve_miss(logic [27:0] line, longint cycle, bit in_flight);
  if (ask_pending)
    fail($sformatf("the miss on %h0 was served, but the prefetch of %h0 that the last served miss asked for was never offered",
                   line, ask_line));
  ask_pending = !in_flight && !entry_holds(line + 28'd1);
  ask_line = line + 28'd1;
  ask_cycle = cycle;
  note_event(EVENT_SERVED, line, ask_pending);
endfunction

// No line read is accepted while a refill buffer user holds the buffer
function automatic void check_refill_owner(logic [31:4] line, longint cycle);
  if ((prefetch_loaded && cycle > prefetch_ack_cycle) || (cycle > last_ack_cycle && cycle <= last_release_cycle + 1))
    fail($sformatf("line read of %h0 accepted while the prefetch of %h0 holds the refill buffer", line, prefetch_line_seen));
  if (cycle > fill_start_cycle && cycle <= fill_start_cycle + 5)
    fail($sformatf("line read of %h0 accepted while an instruction fill holds the refill buffer", line));
endfunction

always @(posedge root_clk)
  core_edges = core_rst_n ? core_edges + 1 : 0;

always @(negedge root_clk) begin
  longint      cycle;
  bit          ram_write;
  bit          ram_read;
  int          entry;
  int          word;
  int          expected_entry;
  bit          in_flight;
  bit          fourth_write;

  cycle = root_cycle();
  monitor_armed = checks_armed && function_checks && !test_mode && core_rst_n && core_edges >= 3;

  // Line reads accepted since the last sample
  if (event_index > events.size())
    event_index = 0;
  for (; event_index < events.size(); event_index++)
    if (monitor_armed && events[event_index].kind == EVENT_READ_ACCEPT)
      check_refill_owner(events[event_index].line, events[event_index].cycle);

  if (monitor_armed) begin
    ram_write = probe_ram_enable && probe_ram_write;
    ram_read = probe_ram_enable && probe_ram_read;
    entry = int'(probe_ram_address[7:2]);
    word = int'(probe_ram_address[1:0]);
    in_flight = prefetch_offered || prefetch_loaded;
    fourth_write = 0;
    if (trace_prefetch)
      $display("prefetch %0d: miss %b %h0 served %b hold %b copy %b/%b.%0d request %b %h0 ack %b release %b phase %b bus_reset %b valid %b ram %b%b%b @%0d",
               cycle, probe_miss_valid, probe_miss_line, probe_miss_served, probe_miss_hold, probe_copy_start, probe_copy_write,
               probe_copy_word, probe_prefetch_request, probe_prefetch_line, probe_refill_ack, probe_refill_release,
               probe_bus_phase, probe_bus_reset, probe_entry_valid, probe_ram_enable, probe_ram_write, probe_ram_read,
               probe_ram_address);

    // Port and ties of the SRAM
    if (ram_write && ram_read)
      fail($sformatf("u_line_ram is read and written at one edge (address %0d)", probe_ram_address));
    if (probe_ram_delay !== 1'b1 || probe_ram_bist !== 1'b0)
      fail("u_line_ram has A_DLY or A_BIST_EN at the wrong value");
    if (probe_bus_reset != bench_bus_in_reset())
      fail($sformatf("core_prefetch sees bus_reset %b, but the bus domain %s in reset", probe_bus_reset,
                     bench_bus_in_reset() ? "is" : "is not"));

    // A valid entry is a whole line under its own tag, written since the core reset
    for (int e = 0; e < PREFETCH_LINES; e++)
      if (probe_entry_valid[e]) begin
        for (int w = 0; w < 4; w++)
          if (!shadow_written[e][w] || !shadow_trusted[e][w] || shadow_line[e][w] != probe_entry_tag[e]) begin
            fail($sformatf("entry %0d is valid under %h0, but its word %0d %s", e, probe_entry_tag[e], w,
                           !shadow_written[e][w] ? "was not written since the core reset"
                           : !shadow_trusted[e][w] ? "was written while the bus domain was in reset"
                           : $sformatf("holds line %h0", shadow_line[e][w])));
            break;
          end
        for (int other = e + 1; other < PREFETCH_LINES; other++)
          if (probe_entry_valid[other] && probe_entry_tag[other] == probe_entry_tag[e])
            fail($sformatf("entries %0d and %0d both hold %h0", e, other, probe_entry_tag[e]));
      end

    // The entry that the last write ended on, and the pointer after it
    if (written_check) begin
      written_check = 0;
      if (written_invalid && probe_entry_valid[written_entry])
        fail($sformatf("prefetch of %h0 made entry %0d valid, but the bus domain was in reset during its write",
                       written_line, written_entry));
      if (!written_invalid && (!probe_entry_valid[written_entry] || probe_entry_tag[written_entry] != written_line))
        fail($sformatf("prefetch of %h0 ended its write, but entry %0d is %s %h0", written_line, written_entry,
                       probe_entry_valid[written_entry] ? "valid under" : "invalid, with tag", probe_entry_tag[written_entry]));
      pointer_expected = (written_entry + 1) % PREFETCH_LINES;
      note_event(EVENT_WRITTEN, {written_line}, written_invalid ? -1 - written_entry : written_entry);
    end
    if (!prefetch_loaded && int'(probe_pointer) != pointer_expected)
      fail($sformatf("pointer is %0d, but the last write was to entry %0d", probe_pointer, (pointer_expected + PREFETCH_LINES - 1) % PREFETCH_LINES));

    // A new prefetch
    if (probe_prefetch_request && !request_before) begin
      if (in_flight)
        fail($sformatf("prefetch of %h0 offered while the prefetch of %h0 is in flight", probe_prefetch_line, prefetch_line_seen));
      else if (!ask_pending || probe_prefetch_line != ask_line)
        fail($sformatf("prefetch of %h0 offered, but %s", probe_prefetch_line,
                       ask_pending ? $sformatf("the last served miss asked for %h0", ask_line) : "no served miss asked for one"));
      if (entry_holds(probe_prefetch_line))
        fail($sformatf("prefetch of %h0 offered while an entry holds the line", probe_prefetch_line));
      valid_at_offer[probe_prefetch_line] = probe_entry_valid;
      for (int e = 0; e < PREFETCH_LINES; e++)
        tags_at_offer[probe_prefetch_line][e] = probe_entry_tag[e];
      ask_pending = 0;
      prefetch_offered = 1;
      prefetch_line_seen = probe_prefetch_line;
      prefetch_reset_seen = 0;
      note_event(EVENT_REQUEST, {probe_prefetch_line});
    end
    if (ask_pending && cycle > ask_cycle + 8) begin
      fail($sformatf("the served miss asked for the prefetch of %h0, which was not offered within 8 cycles", ask_line));
      ask_pending = 0;
    end
    if (prefetch_offered && (!probe_prefetch_request || probe_prefetch_line != prefetch_line_seen))
      fail($sformatf("offered prefetch of %h0 withdrawn or changed before its acknowledge", prefetch_line_seen));
    if ((prefetch_offered || prefetch_loaded) && probe_line != prefetch_line_seen && cycle > ask_cycle + 1)
      fail($sformatf("register line holds %h0 while the prefetch of %h0 is in flight", probe_line, prefetch_line_seen));
    request_before = probe_prefetch_request;

    // The acknowledge that loads the prefetch
    if (prefetch_offered && probe_refill_ack) begin
      if (!line_done.exists({prefetch_line_seen}) || read_address[31:4] != prefetch_line_seen || read_outstanding)
        fail($sformatf("prefetch of %h0 acknowledged, but the last line read was %h", prefetch_line_seen, read_address));
      prefetch_offered = 0;
      prefetch_loaded = 1;
      prefetch_words = 0;
      prefetch_ack_cycle = cycle;
      last_ack_cycle = cycle;
      last_release_cycle = longint'(1) << 60;
      note_event(EVENT_ACK, {prefetch_line_seen});
    end
    if (prefetch_loaded && probe_bus_reset)
      prefetch_reset_seen = 1;

    // Writes of the loaded prefetch, one word a cycle into the chosen entry
    if (ram_write) begin
      if (!prefetch_loaded || cycle == prefetch_ack_cycle) begin
        fail($sformatf("u_line_ram written at address %0d with no loaded prefetch", probe_ram_address));
      end else begin
        if (entry >= PREFETCH_LINES)
          fail($sformatf("u_line_ram written at address %0d, past the entries", probe_ram_address));
        if (word != prefetch_words)
          fail($sformatf("prefetch of %h0 wrote word %0d as its write %0d", prefetch_line_seen, word, prefetch_words));
        if (prefetch_words == 0) begin
          expected_entry = lowest_invalid() >= 0 ? lowest_invalid() : int'(probe_pointer);
          if (entry != expected_entry)
            fail($sformatf("prefetch of %h0 written into entry %0d, not %0d (%s)", prefetch_line_seen, entry,
                           expected_entry, lowest_invalid() >= 0 ? "the lowest invalid entry" : "the pointer"));
          if (copy_could_start)
            fail($sformatf("prefetch write of %h0 started ahead of the copy of %h0, which could start", prefetch_line_seen, probe_miss_line));
          prefetch_entry = entry;
          note_event(EVENT_WRITE_START, {prefetch_line_seen}, entry);
        end else begin
          if (entry != prefetch_entry || cycle != prefetch_last_write + 1)
            fail($sformatf("prefetch of %h0 wrote entry %0d at cycle %0d after entry %0d at cycle %0d", prefetch_line_seen,
                           entry, cycle, prefetch_entry, prefetch_last_write));
          if (probe_entry_valid[prefetch_entry])
            fail($sformatf("entry %0d is valid while the prefetch of %h0 writes it", prefetch_entry, prefetch_line_seen));
        end
        if (copy_active && cycle <= copy_cycle + 3)
          fail($sformatf("prefetch of %h0 writes u_line_ram during the copy of %h0", prefetch_line_seen, copy_line));
        if (probe_ram_mask != '1)
          fail($sformatf("prefetch write with byte mask %h", probe_ram_mask));
        if (!prefetch_reset_seen && probe_ram_data != line_words[{prefetch_line_seen}][32*word +: 32])
          fail($sformatf("prefetch of %h0 wrote %h as word %0d, but the bus delivered %h", prefetch_line_seen,
                         probe_ram_data, word, line_words[{prefetch_line_seen}][32*word +: 32]));
        shadow_word[entry % PREFETCH_LINES][word] = probe_ram_data;
        shadow_line[entry % PREFETCH_LINES][word] = prefetch_line_seen;
        shadow_written[entry % PREFETCH_LINES][word] = 1;
        shadow_trusted[entry % PREFETCH_LINES][word] = !prefetch_reset_seen;
        prefetch_last_write = cycle;
        prefetch_words++;
        if (prefetch_words == 4) begin
          if (!probe_refill_release)
            fail($sformatf("prefetch of %h0 wrote its fourth word without refill_release", prefetch_line_seen));
          prefetch_loaded = 0;
          fourth_write = 1;
          prefetch_writes++;
          last_release_cycle = cycle;
          written_check = 1;
          written_entry = prefetch_entry;
          written_line = prefetch_line_seen;
          written_invalid = prefetch_reset_seen;
          note_event(EVENT_RELEASE, {prefetch_line_seen}, int'(probe_bus_phase));
        end
      end
    end
    if (probe_refill_release && !fourth_write)
      fail("refill_release outside the fourth write cycle of a prefetch");
    if (prefetch_loaded && prefetch_words > 0 && !ram_write)
      fail($sformatf("prefetch of %h0 paused its write after word %0d", prefetch_line_seen, prefetch_words - 1));

    // Copies, one word a cycle from the entry that holds the missing line
    if (probe_copy_start) begin
      int found = -1;
      for (int e = 0; e < PREFETCH_LINES; e++)
        if (probe_entry_valid[e] && probe_entry_tag[e] == probe_miss_line)
          found = e;
      if (found < 0)
        fail($sformatf("copy of %h0 started, but no valid entry holds the line", probe_miss_line));
      if (!probe_miss_valid)
        fail("copy started outside the instruction cache's miss state");
      if (copy_active)
        fail($sformatf("copy of %h0 started during the copy of %h0", probe_miss_line, copy_line));
      if (ram_write || (prefetch_loaded && prefetch_words > 0))
        fail($sformatf("copy of %h0 started while the prefetch of %h0 writes u_line_ram", probe_miss_line, prefetch_line_seen));
      if (!ram_read || probe_ram_address != 8'(4 * (found < 0 ? 0 : found)))
        fail($sformatf("copy of %h0 from entry %0d did not read its word 0", probe_miss_line, found));
      copy_active = 1;
      copy_entry_index = found < 0 ? 0 : found;
      copy_line = probe_miss_line;
      copy_cycle = cycle;
      copy_words = 0;
      prefetch_hits++;
      note_event(EVENT_COPY, {probe_miss_line}, copy_entry_index);
      serve_miss(probe_miss_line, cycle, in_flight);
    end else if (copy_active && cycle == copy_cycle + 1 && probe_entry_valid[copy_entry_index]) begin
      fail($sformatf("copy of %h0 did not free entry %0d", copy_line, copy_entry_index));
    end
    if (copy_active && cycle > copy_cycle && cycle <= copy_cycle + 3
        && (!ram_read || probe_ram_address != 8'(4 * copy_entry_index + cycle - copy_cycle)))
      fail($sformatf("copy of %h0 did not read word %0d of entry %0d", copy_line, cycle - copy_cycle, copy_entry_index));
    if (probe_copy_write) begin
      if (!copy_active || cycle != copy_cycle + 1 + copy_words || int'(probe_copy_word) != copy_words)
        fail($sformatf("copy_write of word %0d out of a copy's sequence", probe_copy_word));
      else if (probe_copy_data != shadow_word[copy_entry_index][copy_words])
        fail($sformatf("copy of %h0 gave %h as word %0d, but entry %0d holds %h", copy_line, probe_copy_data,
                       copy_words, copy_entry_index, shadow_word[copy_entry_index][copy_words]));
      copy_words++;
      if (copy_words == 4)
        copy_active = 0;
    end else if (copy_active && cycle > copy_cycle) begin
      fail($sformatf("copy of %h0 skipped its write of word %0d", copy_line, copy_words));
      copy_active = 0;
    end

    // Misses read from the bus
    if (probe_miss_served) begin
      if (entry_holds(probe_miss_line))
        fail($sformatf("miss on %h0 read from the bus while an entry holds the line", probe_miss_line));
      if (read_address[31:4] != probe_miss_line || read_outstanding)
        fail($sformatf("miss on %h0 acknowledged, but the last line read was %h", probe_miss_line, read_address));
      prefetch_misses++;
      fill_start_cycle = cycle;
      serve_miss(probe_miss_line, cycle, in_flight);
    end

    // Arrival of a miss
    if (probe_miss_valid && (!miss_before || probe_miss_line != miss_line_before))
      note_event(EVENT_MISS, {probe_miss_line},
                 prefetch_offered && prefetch_line_seen == probe_miss_line ? 1
                 : prefetch_loaded && prefetch_line_seen == probe_miss_line ? 2 : 0);
    miss_before = probe_miss_valid;
    miss_line_before = probe_miss_line;

    // A copy that could start in this cycle goes ahead of a write that could start
    copy_could_start = probe_miss_valid && entry_holds(probe_miss_line) && !copy_active && !probe_copy_start
                       && !(prefetch_loaded && prefetch_words > 0);
  end else begin
    copy_could_start = 0;
    request_before = probe_prefetch_request;
    miss_before = probe_miss_valid;
    miss_line_before = probe_miss_line;
  end
end

// Store buffer entries, counted by the pulses of its clock gate
always @(posedge probe_store_clock) begin
  if (monitor_armed) begin
    store_entries++;
    note_event(EVENT_STORE_ENTRY, '0, store_entries);
  end
end

// Open clock gates in the test mode, and the SRAM on the root clock in both modes
always @(posedge root_clk) begin
  if (checks_armed && core_rst_n) begin
    #(period_ns / 4.0);
    if (probe_ram_clock !== 1'b1)
      fail("u_line_ram's clock is not high after a rising root edge");
    if (test_mode && core_rst_n) begin
      gate_checks++;
      if (probe_tag_clock !== 1'b1 || probe_line_clock !== 1'b1)
        fail("a prefetch buffer clock gate is closed in the test mode");
    end
  end
end

always @(negedge root_clk) begin
  if (checks_armed && core_rst_n) begin
    #(period_ns / 4.0);
    if (probe_ram_clock !== 1'b0)
      fail("u_line_ram's clock is not low after a falling root edge");
  end
end

always @(posedge test_mode)
  gate_checks = 0;

always @(negedge test_mode) begin
  $display("bench: inside view checked the prefetch buffer's clock gates on %0d test-mode edges", gate_checks);
  if (gate_checks < 1000)
    fail($sformatf("the prefetch buffer's clock gates were checked on only %0d test-mode edges", gate_checks));
end

// Offsets that a sweep reached: the target line's miss less the prefetch's acknowledge,
// in iterations 2 on, after each iteration's reference read
function automatic void check_sweep(int iterations, int reference_slot, int target_slot, int prefetch_slot,
                                    int first_target, int targets);
  bit    reached [int];
  string missing = "";
  for (int k = 0; k < iterations; k++) begin
    longint reference = find_event(EVENT_READ_DONE, test_line_number(k, reference_slot), 0);
    longint arrival = find_event(EVENT_MISS, test_line_number(k, target_slot), reference);
    longint acknowledge = find_event(EVENT_ACK, test_line_number(k, prefetch_slot), reference);
    if (reference < 0 || arrival < 0 || acknowledge < 0) begin
      fail($sformatf("sweep iteration %0d: no reference read, miss or acknowledge (%0d, %0d, %0d)", k, reference,
                     arrival, acknowledge));
      continue;
    end
    $display("bench: inside: iteration %0d: miss on %h0 %0d root cycles after the acknowledge of %h0", k,
             test_line_number(k, target_slot), arrival - acknowledge, test_line_number(k, prefetch_slot));
    if (k >= 2)
      reached[int'(arrival - acknowledge)] = 1;
  end
  for (int target = first_target; target < first_target + targets; target++)
    if (!reached.exists(target))
      missing = {missing, $sformatf(" %0d", target)};
  if (missing != "")
    fail($sformatf("sweep did not reach the offsets%s", missing));
endfunction

function automatic void expect_copy(logic [31:4] line, string what, longint since = 0);
  if (find_event(EVENT_COPY, line, since) < 0)
    fail($sformatf("%s: %h0 was never copied from the prefetch buffer", what, line));
endfunction

function automatic void expect_written(logic [31:4] line, bit valid, string what, longint since = 0);
  int value = event_value(EVENT_WRITTEN, line, since);
  if (value == -1000)
    fail($sformatf("%s: the prefetch of %h0 was never written", what, line));
  else if ((value >= 0) != valid)
    fail($sformatf("%s: the prefetch of %h0 left its entry %s", what, line, valid ? "invalid" : "valid"));
endfunction

// Outcomes inside the prefetch buffer and the store buffer, judged after the ports' own
function automatic void inside_end_checks(string name);
  case (name)
    "drop_store_buffer_full", "drop_load_after_store_depths": begin
      int passes = name == "drop_store_buffer_full" ? STORE_FULL_PASSES : DEPTH_GROUPS;

      // Pass 0 fetches its loop while the bus is held, so only later passes count
      for (int pass = 1; pass < passes; pass++) begin
        logic [31:0] preload = name == "drop_store_buffer_full" || group_hits(pass) ? data_line(pass, 0)
                               : data_line(pass, 8);
        longint done = find_event(EVENT_READ_DONE, line_of(preload), 0);
        longint accepted = find_event(EVENT_WRITE_ACCEPT, '0, done, 1);
        int     entered = count_events(EVENT_STORE_ENTRY, '0, done, accepted, 1);
        int     depth = depth_of_group(pass);
        int     wanted = name == "drop_store_buffer_full" ? STORE_BUFFER_DEPTH
                         : group_hits(pass) && depth < STORE_BUFFER_DEPTH ? depth + 1 : depth;
        $display("bench: inside: pass %0d: %0d stores entered the store buffer before the first write was accepted",
                 pass, entered);
        if (entered != wanted)
          fail($sformatf("pass %0d: %0d stores entered the store buffer before the first write was accepted, not %0d", pass,
                         entered, wanted));
        if (name == "drop_store_buffer_full" && count_events(EVENT_STORE_ENTRY, '0, accepted + 1, accepted + 100, 1) == 0)
          fail($sformatf("pass %0d: the ninth store did not enter the store buffer after the first write", pass));
      end
    end

    "drop_store_to_prefetched_line":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        logic [31:4] after = test_line_number(pass, 1);
        int     entry = event_value(EVENT_WRITTEN, after, 0);
        longint loaded = find_event(EVENT_READ_DONE, after, find_event(EVENT_WRITTEN, after, 0));
        longint copied = find_event(EVENT_COPY, after, 0);
        $display("bench: inside: pass %0d: %h0 written into entry %0d, loaded at %0d, copied from entry %0d at %0d", pass,
                 after, entry, loaded, event_value(EVENT_COPY, after, 0), copied);
        if (entry < 0 || loaded < 0 || copied <= loaded || event_value(EVENT_COPY, after, 0) != entry)
          fail($sformatf("entry %0d did not keep %h0 valid through the store to the line and its load", entry, after));
      end

    "drop_miss_waits_for_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        expect_copy(test_line_number(pass, 1), "F+1");
        if (event_value(EVENT_MISS, test_line_number(pass, 1), 0) != 1)
          fail($sformatf("the miss on %h0 did not arrive while its prefetch was offered", test_line_number(pass, 1)));
      end

    "drop_miss_meets_loaded_prefetch": begin
      int loaded = 0;
      check_sweep(MEETS_ITERATIONS, 0, 1, 1, 1, 8);
      for (int k = 0; k < MEETS_ITERATIONS; k++) begin
        expect_copy(test_line_number(k, 1), "F+1");
        if (event_value(EVENT_MISS, test_line_number(k, 1), 0) == 2)
          loaded++;
      end
      if (loaded == 0)
        fail("no miss arrived while its line was loaded in the refill buffer or being written");
    end

    "drop_copy_during_prefetch", "drop_copy_before_write": begin
      int iterations = name == "drop_copy_before_write" ? BEFORE_ITERATIONS : SIMPLE_PASSES;
      if (name == "drop_copy_before_write")
        check_sweep(BEFORE_ITERATIONS, 4, 1, 5, -3, 9);
      for (int k = 0; k < iterations; k++) begin
        logic [31:4] g_next = test_line_number(k, 1);
        logic [31:4] h_next = test_line_number(k, 5);
        longint copied = find_event(EVENT_COPY, g_next, 0);
        bit in_flight = find_event(EVENT_REQUEST, h_next, 0) <= copied && copied <= find_event(EVENT_RELEASE, h_next, 0);
        expect_copy(g_next, "G+1");
        expect_copy(h_next, "H+1");
        expect_written(h_next, 1, "H+1");
        if (in_flight && find_event(EVENT_REQUEST, test_line_number(k, 2), 0) >= 0)
          fail($sformatf("a prefetch of G+2 (%h0) was offered after a copy during the prefetch of %h0",
                         test_line_number(k, 2), h_next));
        if (name == "drop_copy_during_prefetch" && !in_flight)
          fail($sformatf("the copy of %h0 did not start while the prefetch of %h0 was in flight", g_next, h_next));
      end
    end

    "drop_data_miss_behind_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        longint released = find_event(EVENT_RELEASE, test_line_number(pass, 1), 0);
        longint load_read = find_event(EVENT_READ_ACCEPT, line_of(data_line(pass, 0)), 0);
        $display("bench: inside: pass %0d: prefetch released at %0d, load's read at %0d", pass, released, load_read);
        if (released < 0 || load_read <= released)
          fail($sformatf("the line read of %h came before the prefetch of %h released the refill buffer",
                         data_line(pass, 0), test_line(pass, 1)));
      end

    "drop_bus_reset_in_prefetch":
      for (int pass = 0; pass < RESET_PASSES; pass++) begin
        logic [31:4] prefetched = test_line_number(pass, 1);
        logic [31:4] waiting = test_line_number(pass, 8);
        longint start = find_event(EVENT_READ_DONE, test_line_number(pass, 0), 0);
        longint cut = find_event(EVENT_BUS_RESET, '0, start, 1);
        longint arrived = find_event(EVENT_MISS, waiting, start);
        if (count_events(EVENT_WRITTEN, prefetched, 0, END_OF_RUN) != 1)
          fail($sformatf("the prefetch of %h0 was not written exactly once", prefetched));
        if (pass > 0 && (arrived < 0 || cut < 0 || arrived > cut || find_event(EVENT_READ_ACCEPT, waiting, start) < cut))
          fail($sformatf("the miss on %h0 was not waiting when the bus reset came", waiting));
        if (pass > 0 && pass % 2 == 0) begin
          expect_written(prefetched, 0, "a write that met the bus reset");
          if (find_event(EVENT_COPY, prefetched, 0) >= 0)
            fail($sformatf("%h0 was copied from a write that met the bus reset", prefetched));
        end else begin
          expect_written(prefetched, 1, "the prefetched line");
          expect_copy(prefetched, "the prefetched line");
        end
      end

    "drop_core_reset_clears_buffer": begin
      bit held = 0;
      foreach (tags_at_reset[entry]) begin
        $display("bench: inside: entry %0d at the core reset: valid %b, %h0", entry, valid_at_reset[entry],
                 tags_at_reset[entry]);
        held |= valid_at_reset[entry] && tags_at_reset[entry] == reset_test_line(0);
        if (valid_at_reset[entry] && find_event(EVENT_READ_ACCEPT, tags_at_reset[entry], reset_cycle) < 0)
          fail($sformatf("%h0, held in entry %0d at the core reset, was not read from the bus again", tags_at_reset[entry],
                         entry));
      end
      if (valid_at_reset != '1 || !held)
        fail("the prefetch buffer was not full with RESET_PC's line in it at the core reset");
    end

    "drop_miss_at_release": begin
      bit waited_phase [2] = '{0, 0};
      check_sweep(RELEASE_ITERATIONS, 4, 1, 5, -9, 8);
      for (int k = 0; k < RELEASE_ITERATIONS; k++) begin
        logic [31:4] m = test_line_number(k, 1);
        logic [31:4] l = test_line_number(k, 5);
        logic [31:4] l_next = test_line_number(k, 6);
        longint k_done = find_event(EVENT_READ_DONE, test_line_number(k, 4), 0);
        longint copied = find_event(EVENT_COPY, m, k_done);
        longint started = find_event(EVENT_WRITE_START, l, k_done);
        longint released = find_event(EVENT_RELEASE, l, k_done);
        longint arrived = find_event(EVENT_MISS, l, k_done);
        expect_copy(l, "L", k_done);

        // With L's prefetch in flight the copy of M asks for nothing, so L's copy asks for L+1
        if (find_event(EVENT_REQUEST, l, k_done) <= copied && copied <= released) begin
          expect_written(l_next, 1, "L+1", k_done);
          expect_copy(l_next, "L+1", k_done);
        end
        if (k >= 2 && started <= arrived && arrived <= released)
          waited_phase[event_value(EVENT_RELEASE, l, k_done) & 1] = 1;
      end
      if (!waited_phase[0] || !waited_phase[1])
        fail($sformatf("the miss on L arrived during a write that ended in bus_phase 0 %0s and in bus_phase 1 %0s",
                       waited_phase[0] ? "" : "never", waited_phase[1] ? "" : "never"));
    end

    "drop_replace_oldest": begin
      int b_entry = event_value(EVENT_WRITTEN, test_line_number(1, 1), 0);
      int f_entry = event_value(EVENT_WRITTEN, test_line_number(5, 1), 0);
      $display("bench: inside: B was written into entry %0d and F into entry %0d", b_entry, f_entry);
      if (b_entry < 0 || f_entry != b_entry)
        fail($sformatf("F was written into entry %0d, but B was in entry %0d", f_entry, b_entry));
      if (!valid_at_offer.exists(test_line_number(5, 1))) begin
        fail("F was never offered");
      end else begin
        logic [27:0] held [$];
        foreach (tags_at_offer[test_line_number(5, 1)][e])
          if (valid_at_offer[test_line_number(5, 1)][e])
            held.push_back(tags_at_offer[test_line_number(5, 1)][e]);
        held.sort();
        $display("bench: inside: entries when F was offered: %p", held);
        if (held.size() != 4 || held[0] != test_line_number(0, 2) || held[1] != test_line_number(1, 1)
            || held[2] != test_line_number(2, 1) || held[3] != test_line_number(3, 1))
          fail("the entries did not hold E, B, C and D when F was offered");
      end
      expect_copy(test_line_number(0, 2), "E");
    end

    "drop_three_requesters":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        longint k_done = find_event(EVENT_READ_DONE, test_line_number(pass, 0), 0);
        longint prefetch_read = find_event(EVENT_READ_ACCEPT, test_line_number(pass, 1), k_done);
        longint arrival = find_event(EVENT_MISS, test_line_number(pass, 8), k_done);
        if (arrival < 0 || arrival > prefetch_read)
          fail($sformatf("the instruction miss on %h0 did not wait with the other two", test_line_number(pass, 8)));
      end

    default: ;
  endcase
endfunction

// Report and judge at the end of every case or run
always @(case_ended) begin
  string name = directed ? case_name : test_name;
  $display("FIGURE prefetch %0d written, %0d misses copied, %0d misses read, %0d data-line prefetches", prefetch_writes,
           prefetch_hits, prefetch_misses, prefetch_reads_out_of_turn);
  if (!directed && (prefetch_hits == 0 || prefetch_misses == 0))
    fail("the program covered no prefetch hit or no prefetch miss");
  inside_end_checks(name);
  prefetch_writes = 0;
  prefetch_hits = 0;
  prefetch_misses = 0;
end
