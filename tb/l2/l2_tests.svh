// L2 slice tests

localparam logic [31:0] LINE_A = 32'h0000_0000;
localparam logic [31:0] LINE_B = 32'h0000_1000;
localparam logic [31:0] LINE_C = 32'h0000_2000;
localparam logic [31:0] LINE_D = 32'h0000_3000;
localparam longint      NEVER = 64'h7fff_ffff_ffff_ffff;

int          value_count = 0;
logic [31:4] touched [$];

// Give every write its own value, with every byte varied
// The odd factor makes the map one to one.
function automatic logic [31:0] next_value();
  value_count++;
  return 32'(value_count) * 32'h9E37_79B1;
endfunction

function automatic logic [31:0] line_address(int tag, int set);
  return (32'(tag) << 12) | (32'(set) << 4);
endfunction

function automatic int count_memory(bit write, logic [31:0] address, int from = 0);
  int count = 0;
  for (int index = from; index < memory_log.size(); index++)
    if (memory_log[index].write == write && memory_log[index].address == address)
      count++;
  return count;
endfunction

function automatic int find_memory(bit write, logic [31:0] address, int from = 0);
  for (int index = from; index < memory_log.size(); index++)
    if (memory_log[index].write == write && memory_log[index].address == address)
      return index;
  return -1;
endfunction

function automatic realtime accept_time(bit write, logic [31:0] address, int from = 0);
  for (int index = from; index < accept_log.size(); index++)
    if (accept_log[index].write == write && accept_log[index].address == address)
      return accept_log[index].time_accepted;
  return -1;
endfunction

task automatic wait_cycles(int cycles);
  repeat (cycles) @(posedge root_clk);
endtask

// Random traffic on few lines of few sets
task automatic random_traffic(int count, int tags, int sets, int write_percent);
  for (int index = 0; index < count; index++) begin
    logic [31:0] address = line_address(random(tags), random(sets)) | (32'(random(4)) << 2);
    touched.push_back(address[31:4]);
    if (random(100) < write_percent)
      write(address, next_value(), random(100) < 60 ? 4'hf : 4'(1 + random(15)));
    else
      read(address);
    while (requests.size() > 4)
      @(posedge root_clk);
  end
endtask

// Read back every touched line
task automatic read_back();
  touched.sort();
  touched = touched.unique();
  foreach (touched[index])
    read({touched[index], 4'h0});
  drain(200000);
endtask

// Pulse resets at random points while traffic runs
task automatic random_resets(string target, int pulses);
  for (int pulse = 0; pulse < pulses; pulse++) begin
    wait_cycles(300 + random(900));
    if (target == "slice") begin
      slice_reset(3 + random(4));
      if (requests.size() > 0 || offering) reset_edge_check = 4;
    end else begin
      bus_reset(2 + random(3));
    end
  end
endtask

// DT-1: a line read joins the head entry as its fill issues
task automatic dt1_read_joins_fill();
  for (int offset = -4; offset <= 4; offset++) begin
    logic [31:0] line = line_address(0, offset + 4);
    longint      edge_number;
    int          reads_before = memory_reads;
    $display("bench: fill of %h released %0d root cycles from the read's T stage", line, offset);
    hold_word = 3;
    hold_word_release = NEVER;
    write(line, next_value());
    wait (memory_reads > reads_before && burst_words_sent == 3);
    offer_not_before = NEVER;
    read(line);
    offer_aligned(edge_number, 2);
    hold_word_release = edge_number + 6 + offset;
    drain();
    hold_word = -1;
  end
endtask

// DT-2 and DT-9: a fill waits for the writeback buffer while a read hit moves lru
task automatic dt2_setup(int set, int hold_cycles, logic [31:0] values [3]);
  logic [31:0] line_a = line_address(0, set);
  logic [31:0] line_b = line_address(1, set);
  logic [31:0] line_c = line_address(2, set);
  logic [31:0] line_d = line_address(3, set);
  read(line_a);
  read(line_d);
  drain();
  write(line_d, values[0]);
  read(line_a);
  drain();
  hold_writes = 1;
  write(line_c, values[1]);
  write(line_b, values[2]);

  // Wait for the whole line of B while the writeback of D is held
  wait (bursts_done > 0 && burst_done_line == line_b[31:4] && mem_req_valid && mem_req_write && mem_req_addr == line_d);
  $display("bench: refill of %h waits behind the writeback of %h", line_b, line_d);
  for (int cycle = 0; cycle < hold_cycles; cycle++) begin
    @(negedge root_clk);
    if (!mem_req_valid || !mem_req_write || mem_req_addr != line_d)
      fail($sformatf("memory port left the held writeback of %h in cycle %0d of the hold", line_d, cycle));
  end
endtask

task automatic dt2_hit_moves_lru(int hold_cycles, bit sweep);
  for (int offset = sweep ? -4 : 0; offset <= (sweep ? 4 : 0); offset++) begin
    int          set = offset + 4;
    logic [31:0] values [3];
    logic [31:0] line_a = line_address(0, set);
    logic [31:0] line_c = line_address(2, set);
    logic [31:0] line_d = line_address(3, set);
    int          log_start;
    longint      edge_number;
    foreach (values[index])
      values[index] = next_value();
    dt2_setup(set, hold_cycles, values);
    log_start = memory_log.size();
    if (sweep) begin
      $display("bench: writeback of %h finishes %0d root cycles from the read of %h in A", line_d, offset, line_a);
      hold_write_word = 3;
      hold_write_release = NEVER;
      hold_writes = 0;
      wait (mem_req_valid && mem_req_write && mem_req_addr == (line_d | 32'hc));
      offer_not_before = NEVER;
      read(line_a);
      offer_aligned(edge_number, 2);
      hold_write_release = edge_number + 6 + offset;
    end else begin
      hold_writes = 0;
      read(line_a);
    end
    read(line_c);
    read(line_d);
    drain();
    hold_write_word = -1;
    if (memory_word(line_d[31:2]) != values[0])
      fail($sformatf("memory holds %h at %h after its writeback, expected %h", memory_word(line_d[31:2]), line_d, values[0]));
    if (offset >= 0 && find_memory(1, line_c, log_start) < 0)
      fail($sformatf("the fill of B did not evict C after the read hit of A (offset %0d)", offset));
    if (find_memory(1, line_c, log_start) >= 0 && memory_word(line_c[31:2]) != values[1])
      fail($sformatf("memory holds %h at %h after its writeback, expected %h", memory_word(line_c[31:2]), line_c, values[1]));
    if (find_memory(1, line_c, log_start) >= 0 && find_memory(1, line_c, log_start) < find_memory(1, line_d | 32'hc, log_start))
      fail("writeback of C started before the writeback of D was complete");
  end
endtask

// DT-3: slice reset during a line read burst
task automatic dt3_reset_in_burst(bit send_cut);
  int log_start;
  send_cut_burst = send_cut;
  hold_word = 2;
  hold_word_release = NEVER;
  write(LINE_A, next_value());
  wait (memory_read_active && burst_words_sent == 2);
  slice_reset(3);
  hold_word = -1;
  log_start = memory_log.size();
  read(LINE_B);
  reset_edge_check = 4;
  drain();
  if (memory_log.size() != log_start + 1 || memory_log[log_start].write || memory_log[log_start].address != LINE_B)
    fail($sformatf("memory saw %0d requests after the reset, expected only the line read of %h",
                   memory_log.size() - log_start, LINE_B));
  if (send_cut && !cut_words_sent)
    fail("the memory sent no word of the cut burst");
endtask

// DT-4 and DT-8: a bus reset cuts a read miss
task automatic bus_reset_read_miss(bit write_first);
  int      reads_before = memory_reads;
  int      discards_before = cover_discard;
  int      accepts_before;
  realtime accepted;
  hold_responses = 1;
  read(LINE_A);
  wait (memory_reads > reads_before);
  wait_cycles(4);
  auto_reoffer = !write_first;
  bus_reset(2);
  accepts_before = accept_log.size();
  if (write_first) begin
    write(LINE_A, next_value());
    read(LINE_A);
  end
  wait_cycles(40);
  if (accept_log.size() != accepts_before)
    fail("a request was accepted while the cut read's response was still owed");
  hold_responses = 0;
  drain();
  accepted = accept_log[accepts_before].time_accepted;
  if (accepted < burst_done_time)
    fail($sformatf("request accepted at %0.1f ns, before the cut read's line arrived at %0.1f ns", accepted,
                   burst_done_time));
  auto_reoffer = 1;
  require("discarded response", cover_discard - discards_before);
endtask

// DT-5 and DT-6: a miss to a line in the writeback buffer
task automatic dt5_setup(logic [31:0] value_a, logic [31:0] value_c);
  read(LINE_A);
  read(LINE_B);
  drain();
  write(LINE_A, value_a);
  read(LINE_B);
  drain();
  hold_writes = 1;
  write(LINE_C, value_c);
  wait (mem_req_valid && mem_req_write && mem_req_addr == LINE_A);
endtask

task automatic dt5_miss_to_writeback();
  int log_start;
  dt5_setup(next_value(), next_value());
  log_start = memory_log.size();
  read(LINE_A);
  wait_cycles(50);
  hold_writes = 0;
  drain();
  if (find_memory(0, LINE_A, log_start) < find_memory(1, LINE_A | 32'hc, log_start))
    fail("line read of A offered before its writeback was complete");
endtask

task automatic dt6_writeback_drains();
  int log_start;
  dt5_setup(next_value(), next_value());
  write(LINE_A | 32'h4, next_value());
  write(LINE_D, next_value());

  // Wait until the slice has taken both misses, which fill the reduced miss queue
  drain();
  log_start = memory_log.size();
  hold_writes = 0;
  drain();
  read(LINE_A);
  drain();
  if (!(find_memory(1, LINE_A | 32'hc, log_start) >= 0
        && find_memory(1, LINE_A | 32'hc, log_start) < find_memory(0, LINE_A, log_start)
        && find_memory(0, LINE_A, log_start) < find_memory(0, LINE_D, log_start)))
    fail("memory port did not write back A, then read A, then read D");
endtask

// DT-7: writes merge into one entry
task automatic dt7_writes_merge();
  int log_start = memory_log.size();
  int reads_before = reads_accepted;
  hold_reads = 1;
  write(LINE_A, 32'h1111_0001);
  write(LINE_A | 32'h4, 32'h2222_2222, 4'b0001);
  write(LINE_A | 32'h4, 32'h3333_3333, 4'b0100);
  read(LINE_A);
  wait (reads_accepted > reads_before);
  wait_cycles(20);
  hold_reads = 0;
  drain();
  if (count_memory(0, LINE_A, log_start) != 1)
    fail($sformatf("%0d line reads of A, expected one", count_memory(0, LINE_A, log_start)));
endtask

// DT-10: a write hit followed by a fill
// The second sweep fills another set than the write's, over a dirty victim.
// A fill that reads the arrays in the write's W cycle then reads the write's
// set, and memory sees the wrong line written back.
task automatic dt10_write_hit_then_fill();
  for (int other_set = 0; other_set < 2; other_set++)
    for (int offset = -4; offset <= 4; offset++) begin
      int          set_a = offset + 4 + 16 * other_set;
      int          set_b = other_set ? set_a + 16 : set_a;
      logic [31:0] line_a = line_address(0, set_a);
      logic [31:0] line_b = line_address(1, set_b);
      logic [31:0] line_victim = line_address(2, set_b);
      int          log_start = memory_log.size();
      longint      edge_number;
      $display("bench: fill of %h released %0d root cycles from the cycle after the write of %h", line_b, offset,
               line_a);

      // Leave a dirty victim in the fill's set when it is another set
      if (other_set) begin
        read(line_victim);
        read(line_address(3, set_b));
        write(line_victim | 32'h8, next_value());
        read(line_address(3, set_b));
      end
      read(line_a);
      drain();

      hold_word = 3;
      hold_word_release = NEVER;
      write(line_b, next_value());
      wait (memory_read_active && burst_words_sent == 3);
      offer_not_before = NEVER;
      write(line_a | 32'h4, next_value());
      offer_aligned(edge_number, 2);
      hold_word_release = edge_number + 7 + offset;
      drain();
      hold_word = -1;
      read(line_b);
      read(line_a);
      if (other_set)
        read(line_victim);
      drain();
      if (count_memory(0, line_b, log_start) != 1)
        fail($sformatf("read of %h missed after its fill", line_b));
      if (other_set && count_memory(1, line_victim | 32'h8, log_start) != 1)
        fail($sformatf("the fill of %h did not write back %h", line_b, line_victim));
    end
endtask

// DT-11: a full miss queue holds a hit
// The misses after B go to line C and then to other sets, so that only B
// and C share the set of A and D.
task automatic dt11_full_queue_holds_hit();
  logic [31:0] value = next_value();
  logic [31:0] misses [$];
  int          writes_before;
  int          ready_before;
  int          reads_before;
  int          bursts_before;
  int          cycles = 0;
  int          full_before = cover_full_queue;
  read(LINE_A);
  read(LINE_D);
  read(LINE_A);
  drain();

  // Fill the miss queue with write misses
  misses.push_back(LINE_B);
  for (int entry = 1; entry < MISS_QUEUE_DEPTH; entry++)
    misses.push_back(line_address(2, entry - 1));
  hold_reads = 1;
  foreach (misses[index])
    write(misses[index], next_value());
  drain();

  // The write hit of A is accepted but not taken, so bus_req_ready stays 0
  writes_before = writes_accepted;
  write(LINE_A, value);
  wait (writes_accepted > writes_before);
  ready_before = ready_edges;
  wait_cycles(100);
  if (ready_edges != ready_before || bus_req_ready)
    fail("bus_req_ready rose while the write of A waited behind a full miss queue");

  // Let only the line of B in, and expect the write of A taken after its fill
  reads_before = memory_reads;
  bursts_before = bursts_done;
  hold_reads = 0;
  wait (memory_reads > reads_before);
  hold_reads = 1;
  wait (bursts_done > bursts_before);
  while (ready_edges == ready_before && cycles < 200) begin
    @(posedge root_clk);
    cycles++;
  end
  if (ready_edges == ready_before)
    fail("the write of A was not taken after the fill of B, with the next line read held");
  hold_reads = 0;
  drain();
  read(LINE_A);
  foreach (misses[index])
    read(misses[index]);
  drain();
  require("full miss queue", cover_full_queue - full_before);
endtask

// Slice reset one root cycle after memory accepts a line read
task automatic slice_reset_cut_burst();
  int reads_before = memory_reads;
  memory_latency_min = 20;
  memory_latency_max = 20;
  memory_gap_max = 0;
  auto_reoffer = 0;
  read(LINE_A);
  wait (memory_reads > reads_before);
  @(posedge root_clk);
  slice_reset(2);
  read(line_address(1, 1));
  reset_edge_check = 4;
  drain();
  auto_reoffer = 1;
endtask

// Slice reset two bus edges after a read miss is accepted
task automatic slice_reset_read_pending();
  int reads_before = reads_accepted;
  memory_latency_min = 12;
  memory_latency_max = 12;
  read(LINE_A);
  wait (reads_accepted > reads_before);
  @(bus_cb);
  @(bus_cb);
  slice_reset(3);
  reset_edge_check = 4;
  drain();
endtask

// Slice reset after the second word of a read hit
task automatic slice_reset_mid_response();
  read(LINE_A);
  write(LINE_A | 32'h8, next_value());
  drain();
  read(LINE_A);
  wait (read_active && read_words == 2);
  slice_reset(3);
  reset_edge_check = 4;
  drain();
endtask

// Release the slice reset on both phases of the previous bus clock
task automatic slice_reset_bus_phase();
  for (int phase = 0; phase < 2; phase++) begin
    int writes_before;
    int reads_before;
    read(LINE_A);
    drain();
    @(posedge bus_clk);
    slice_reset(3 + phase);
    $display("bench: slice reset released %0d root cycles after a rising bus_clk", 3 + phase);
    writes_before = writes_accepted;
    reads_before = reads_accepted;
    write(LINE_A, next_value());
    read(LINE_A);
    reset_edge_check = 4;
    drain();
    if (writes_accepted != writes_before + 1 || reads_accepted != reads_before + 1)
      fail($sformatf("%0d writes and %0d reads accepted after the reset, expected one each",
                     writes_accepted - writes_before, reads_accepted - reads_before));
  end
endtask

// A write hit lost at a slice reset
task automatic slice_reset_dirty_lost();
  read(LINE_A);
  write(LINE_A, 32'h0000_00A5, 4'b0001);
  drain();
  slice_reset(3);
  read(LINE_A);
  reset_edge_check = 4;
  drain();
  if (image_word(LINE_A[31:2]) == 32'h0000_00A5)
    fail("the image kept the write lost at the slice reset");
endtask

// Slice reset after two words of a writeback
task automatic slice_reset_cut_writeback();
  logic [31:0] values [4];
  logic [31:0] old [4];
  read(LINE_A);
  for (int word = 0; word < 4; word++) begin
    values[word] = next_value();
    old[word] = memory_word({LINE_A[31:4], 2'(word)});
    write(LINE_A | (32'(word) << 2), values[word]);
  end
  read(LINE_B);
  drain();
  hold_write_word = 2;
  hold_write_release = NEVER;
  write(LINE_C, next_value());
  while (find_memory(1, LINE_A | 32'h4) < 0)
    @(posedge root_clk);
  slice_reset(3);
  hold_write_word = -1;
  read(LINE_A);
  reset_edge_check = 4;
  drain();
  for (int word = 0; word < 4; word++)
    if (memory_word({LINE_A[31:4], 2'(word)}) != (word < 2 ? values[word] : old[word]))
      fail($sformatf("word %0d of the cut writeback is %h in memory", word, memory_word({LINE_A[31:4], 2'(word)})));
endtask

// Slice reset in stages A, T and W of a write hit, and after W
// The write is lost with the line in every case. A write flag that the
// reset does not clear shows only inside, as an SRAM write under reset.
task automatic slice_reset_write_hit();
  for (int stage = 0; stage < 4; stage++) begin
    int writes_before = writes_accepted;
    read(LINE_A);
    drain();
    write(LINE_A | 32'h4, next_value());
    wait (writes_accepted > writes_before);
    repeat (stage) @(posedge root_clk);
    $display("bench: slice reset %0d root cycles after the write hit was accepted", stage);
    slice_reset(3);
    read(LINE_A);
    reset_edge_check = 4;
    drain();
  end
endtask

// A read hit behind a read miss
task automatic hit_behind_read_miss();
  realtime hit_time;
  int      start;
  memory_latency_min = 20;
  memory_latency_max = 20;
  read(LINE_B);
  drain();
  start = accept_log.size();
  read(LINE_A);
  read(LINE_B);
  drain();
  hit_time = accept_time(0, LINE_B, start);
  if (hit_time < burst_done_time)
    fail($sformatf("read hit accepted at %0.1f ns, before the miss's line arrived at %0.1f ns", hit_time,
                   burst_done_time));
endtask

// A read hit under two write misses
// The hit must be answered before the first missing line is complete, and
// so before its fill.
task automatic hit_under_write_miss();
  int bursts_before;
  memory_latency_min = 40;
  memory_latency_max = 40;
  read(LINE_A);
  drain();
  bursts_before = bursts_done;
  write(line_address(1, 1), next_value());
  write(line_address(2, 2), next_value());
  read(LINE_A);
  drain();
  for (int cycle = 0; bursts_done < bursts_before + 2 && cycle < 1000; cycle++)
    @(posedge root_clk);
  if (bursts_done < bursts_before + 2)
    fail("the lines of the two write misses were not read");
  else if (last_answer_time > burst_done_times[bursts_before])
    fail($sformatf("read hit answered at %0.1f ns, after the first missing line arrived at %0.1f ns",
                   last_answer_time, burst_done_times[bursts_before]));
endtask

// Read hits and misses back to back
task automatic response_both_edges();
  memory_latency_min = 1;
  memory_latency_max = 4;
  memory_gap_max = 1;
  for (int index = 0; index < 300; index++)
    read(line_address(random(3), random(2)));
  drain(200000);
endtask

// Line reads and dirty evictions only
task automatic memory_fields();
  int evictions_before = cover_dirty_eviction;
  for (int index = 0; index < 40; index++) begin
    logic [31:0] line = line_address(index % 5, 0);
    read(line);
    write(line | (32'(index % 4) << 2), next_value());
  end
  drain(200000);
  require("dirty eviction", cover_dirty_eviction - evictions_before);
endtask

// Each reset alone with a request held from the first cycle after it
task automatic reset_alone(string target);
  for (int pulse = 0; pulse < 4; pulse++) begin
    read(line_address(pulse, 0));
    write(line_address(pulse, 1), next_value());
    drain();
    if (target == "slice")
      slice_reset(2 + pulse);
    else
      bus_reset(1 + pulse);
    write(line_address(pulse, 0), next_value());
    read(line_address(pulse, 0));
    reset_edge_check = 4;
    drain();
    if (reset_edge_check != 0)
      fail("no request was accepted after the reset");
  end
endtask

// Read line 0 twice in the test mode, and look for the open refill gate
// The refill buffer loads on every edge, so the line that the fill writes
// holds a word that memory drove with mem_rsp_valid at 0, and the second
// read hits and returns it. Only line 0 is read, because the hand-off
// register loads on every bus edge too and then holds the idle address 0.
task automatic test_mode_refill();
  int cycles = 0;
  bit idle_word = 0;
  test_mode_words.delete();
  read(LINE_A);
  read(LINE_A);
  while (test_mode_words.size() < 8 && cycles < 2000) begin
    @(posedge root_clk);
    cycles++;
  end
  if (test_mode_words.size() < 8) begin
    fail($sformatf("the test mode returned %0d of the 8 words of two line reads", test_mode_words.size()));
    return;
  end
  $display("bench: test mode read back %h %h %h %h", test_mode_words[4], test_mode_words[5], test_mode_words[6],
           test_mode_words[7]);
  for (int word = 4; word < 8; word++)
    if (test_mode_words[word][31:16] == 16'hBAD0)
      idle_word = 1;
  if (!idle_word)
    fail("the line filled in the test mode holds only the memory's burst, so its refill buffer was gated");
endtask

// Clocks, resets and the refill gate in the test mode
task automatic test_mode_run();
  longint cycles_before;
  l2_rst_n = 0;
  bus_rst_n = 0;
  memory_reset();
  requester_reset();
  #(period_ns * 2.0);
  test_mode = 1;
  l2_clk_running = 0;
  function_checks = 0;
  #(period_ns * 3.1);
  bus_rst_n = 1;
  #(period_ns * 2.3);
  l2_rst_n = 1;
  cycles_before = bus_cycles;
  wait_cycles(2000);
  $display("bench: test mode ran %0d bus cycles in 2000 test_clk cycles", bus_cycles - cycles_before);
  if (bus_cycles - cycles_before < 990)
    fail($sformatf("only %0d bus_clk cycles in 2000 test_clk cycles", bus_cycles - cycles_before));
  test_mode_refill();
  bus_reset(3);
  wait_cycles(20);
  slice_reset(4);
  wait_cycles(20);

  // Return to the func mode under reset
  #(period_ns * 0.3);
  l2_rst_n = 0;
  bus_rst_n = 0;
  memory_reset();
  requester_reset();
  image_reload();
  #(period_ns * 2.0);
  test_mode = 0;
  l2_clk_running = 1;
  #(period_ns * 2.0);
  function_checks = 1;
  bus_rst_n = 1;
  #(period_ns * 1.3);
  l2_rst_n = 1;
  random_traffic(300, 4, 2, 50);
  read_back();
endtask

// Write hits of every byte in both ways, and merged write misses
// Each byte is written with the complement of the image's byte, so that a
// lost byte always shows.
task automatic byte_lanes();
  logic [31:0] ways [2] = '{LINE_A, LINE_B};
  logic [31:0] merged = line_address(2, 1);
  int          reads_before;
  read(LINE_A);
  read(LINE_B);
  drain();
  foreach (ways[way])
    for (int word = 0; word < 4; word++)
      for (int lane = 0; lane < 4; lane++) begin
        write(ways[way] | (32'(word) << 2), ~image_word(ways[way][31:2] | 30'(word)), 4'(1 << lane));
        read(ways[way]);
      end
  drain();

  // Merge the bytes into one entry while its line read is held
  hold_reads = 1;
  for (int word = 0; word < 4; word++)
    for (int lane = 0; lane < 4; lane++)
      write(merged | (32'(word) << 2), ~image_word(merged[31:2] | 30'(word)), 4'(1 << (3 - lane)));
  reads_before = reads_accepted;
  read(merged);
  wait (reads_accepted > reads_before);
  wait_cycles(10);
  hold_reads = 0;
  drain();
endtask

// Victims follow lru, after fills and after hits
// A line that lru keeps must hit afterwards, and the replaced line must miss.
task automatic lru_order();
  for (int set = 0; set < 4; set++) begin
    logic [31:0] line_a = line_address(0, set);
    logic [31:0] line_b = line_address(1, set);
    logic [31:0] line_c = line_address(2, set);
    logic [31:0] kept = set < 2 ? line_b : line_a;
    logic [31:0] replaced = set < 2 ? line_a : line_b;
    int          log_start;
    read(line_a);
    read(line_b);
    if (set >= 2)
      read(line_a);
    read(line_c);
    drain();
    log_start = memory_log.size();
    read(kept);
    drain();
    read(replaced);
    drain();
    if (count_memory(0, kept, log_start) != 0 || count_memory(0, replaced, log_start) != 1)
      fail($sformatf("the line read of %h replaced %h, expected %h", line_c, kept, replaced));
  end
endtask

// Settings and sequence of each test
function automatic void configure(string name);
  memory_ready_percent = 100;
  memory_latency_min = 2;
  memory_latency_max = 6;
  memory_gap_max = 1;
  spurious_percent = 0;
  offer_gap_max = 0;
  offer_not_before = 0;
  hold_reads = 0;
  hold_writes = 0;
  hold_responses = 0;
  hold_word = -1;
  hold_write_word = -1;
  auto_reoffer = 1;
  send_cut_burst = 0;
  reset_edge_check = 0;
  case (name)
    "random", "random_slice_reset", "random_bus_reset": begin
      memory_ready_percent = 70;
      memory_latency_min = 1;
      memory_latency_max = 12;
      memory_gap_max = 2;
      spurious_percent = 20;
      offer_gap_max = 3;
    end
    "random_full_queues": begin
      memory_ready_percent = 40;
      memory_latency_min = 20;
      memory_latency_max = 40;
      memory_gap_max = 3;
      spurious_percent = 20;
    end
    default: ;
  endcase
endfunction

task automatic run_test(string name);
  case (name)
    "random": begin
      random_traffic(2500, 4, 2, 55);
      read_back();
    end
    "random_full_queues": begin
      random_traffic(1500, 6, 3, 80);
      read_back();
      require("full miss queue", cover_full_queue);
      require("full writeback buffer", cover_full_writeback);
      require("fill waiting for a free writeback entry", cover_fill_waits);
    end
    "random_slice_reset", "random_bus_reset": begin
      fork
        random_traffic(3000, 4, 2, 55);
        random_resets(name == "random_slice_reset" ? "slice" : "bus", 6);
      join
      read_back();
    end
    "slice_reset_alone": reset_alone("slice");
    "bus_reset_alone": reset_alone("bus");
    "test_mode": test_mode_run();
    "dt1_read_joins_fill": dt1_read_joins_fill();
    "dt2_hit_moves_lru": dt2_hit_moves_lru(40, 1);
    "dt3_reset_in_burst_sent": dt3_reset_in_burst(1);
    "dt3_reset_in_burst_dropped": dt3_reset_in_burst(0);
    "dt4_bus_reset_owed": bus_reset_read_miss(1);
    "dt5_miss_to_writeback": dt5_miss_to_writeback();
    "dt6_writeback_drains": dt6_writeback_drains();
    "dt7_writes_merge": dt7_writes_merge();
    "dt8_cut_read_discarded": bus_reset_read_miss(0);
    "dt9_fill_waits_writeback": dt2_hit_moves_lru(200, 0);
    "dt10_write_hit_then_fill": dt10_write_hit_then_fill();
    "dt11_full_queue_holds_hit": dt11_full_queue_holds_hit();
    "slice_reset_cut_burst": slice_reset_cut_burst();
    "slice_reset_read_pending": slice_reset_read_pending();
    "slice_reset_mid_response": slice_reset_mid_response();
    "slice_reset_bus_phase": slice_reset_bus_phase();
    "slice_reset_dirty_lost": slice_reset_dirty_lost();
    "slice_reset_cut_writeback": slice_reset_cut_writeback();
    "slice_reset_write_hit": slice_reset_write_hit();
    "hit_behind_read_miss": hit_behind_read_miss();
    "hit_under_write_miss": hit_under_write_miss();
    "response_both_edges": response_both_edges();
    "memory_fields": memory_fields();
    "byte_lanes": byte_lanes();
    "lru_order": lru_order();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask

// Tests that a run of a group takes in turn
function automatic void group_members(string name, ref string members [$]);
  case (name)
    "directed_models": members = '{"dt1_read_joins_fill", "dt3_reset_in_burst_sent", "dt3_reset_in_burst_dropped",
                                   "dt4_bus_reset_owed", "dt5_miss_to_writeback", "dt6_writeback_drains",
                                   "dt7_writes_merge", "dt8_cut_read_discarded", "dt10_write_hit_then_fill",
                                   "dt11_full_queue_holds_hit"};
    "directed_resets": members = '{"slice_reset_cut_burst", "slice_reset_read_pending", "slice_reset_mid_response",
                                   "slice_reset_bus_phase", "slice_reset_dirty_lost", "slice_reset_cut_writeback",
                                   "slice_reset_write_hit"};
    "directed_port": members = '{"hit_behind_read_miss", "hit_under_write_miss", "response_both_edges",
                                 "memory_fields", "byte_lanes", "lru_order"};
    default: members = '{name};
  endcase
endfunction

// Run one test between its start and end events, which the inside view follows
task automatic run_case(string name);
  configure(name);
  current_test = name;
  $display("bench: %s starts at %0.1f ns", name, $realtime);
  -> test_starting;
  run_test(name);
  drain();
  -> test_ending;
endtask

// Run limit
initial begin
  #(period_ns * RUN_LIMIT_CYCLES);
  fail($sformatf("run limit: no finish within %0d root cycles", RUN_LIMIT_CYCLES));
  finish_run();
end

// Run sequence
initial begin
  string members [$];

  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("plant=%s", plant));
  trace = $test$plusargs("trace");
  random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
  if (random_state == 0)
    random_state = 32'h1;
  configure(test_name);
  $display("bench: test=%s seed=%0d period=%0.3f ns MISS_QUEUE_DEPTH=%0d WRITEBACK_DEPTH=%0d%s", test_name, seed,
           period_ns, MISS_QUEUE_DEPTH, WRITEBACK_DEPTH, plant != "" ? {" plant=", plant} : "");

  // Assert both resets after time zero, then release the bus apart from the slice
  #(period_ns * 0.25);
  l2_rst_n = 0;
  bus_rst_n = 0;
  #(period_ns * 3.0);
  checks_armed = 1;
  if (test_name == "test_mode") begin
    test_mode_run();
  end else begin
    #(period_ns * 4.1);
    bus_rst_n = 1;
    #(period_ns * 2.3);
    l2_rst_n = 1;

    // Start each test of a group from a slice reset, so from an empty cache
    group_members(test_name, members);
    foreach (members[index]) begin
      if (index > 0)
        slice_reset(3);
      run_case(members[index]);
    end
  end
  drain();
  -> run_ending;
  #(period_ns);
  finish_run();
end
