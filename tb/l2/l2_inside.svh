// L2 slice inside view

// Watch the slice's own signals
// No SRAM is read and written in one cycle or enabled while the slice
// domain is in reset, the data SRAMs are read only for a line read or a
// fill, the response buffer holds from the response toggle's flip until the
// done toggle returns, and nothing issues in the two cycles after a write or
// a fill.
bit          response_held = 0;
bit          data_read_before = 0;
logic [127:0] response_copy;
longint      last_idle_issue = -100;
int          inside_full_queue = 0;
int          inside_full_writeback = 0;
int          inside_fill_waits = 0;
int          inside_join = 0;
int          inside_merge = 0;
int          inside_pushes = 0;
int          inside_fill_answers = 0;
int          inside_miss_waits = 0;
int          inside_discards = 0;
int          inside_fill_meets_read = 0;
int          inside_load_phase [2] = '{0, 0};
bit [2:0]    inside_history [longint];

always @(negedge root_clk) begin
  claim_t claimed;
  string  claimed_name;

  if (checks_armed && !dut.reset_n && (dut.u_arrays.data_read || |dut.u_arrays.data_write
                                       || dut.u_arrays.tag_read || |dut.u_arrays.tag_write))
    fail("an SRAM is enabled while the slice domain is in reset");

  if (checks_armed && function_checks) begin
    if (dut.u_arrays.data_read && |dut.u_arrays.data_write)
      fail("a data SRAM is read and written in one cycle");
    if (dut.u_arrays.tag_read && |dut.u_arrays.tag_write)
      fail("a tag SRAM is read and written in one cycle");
    if (data_read_before && dut.reset_n && !dut.u_pipeline.t_read && !dut.u_pipeline.t_fill)
      fail("the data SRAMs were read in stage A of an operation that is neither a line read nor a fill");
    if (dut.u_port.response_toggle != dut.u_port.done_toggle) begin
      if (!response_held)
        response_copy = dut.u_port.response_line;
      else if (dut.u_port.response_line != response_copy)
        fail("response buffer changed before the done toggle returned");
      response_held = 1;
    end else begin
      response_held = 0;
    end

    if ((dut.u_pipeline.issue_fill || dut.u_pipeline.issue_request) && root_edges - last_idle_issue < 3)
      fail($sformatf("an issue %0d cycles after a write or a fill", root_edges - last_idle_issue));
    if (dut.u_pipeline.issue_fill || (dut.u_pipeline.issue_request && dut.u_pipeline.request_write))
      last_idle_issue = root_edges;

    // Count covers
    if (dut.u_miss.full) inside_full_queue++;
    if (!dut.u_writeback.free) inside_full_writeback++;
    if (dut.u_memory.refill_full && !dut.u_writeback.free) inside_fill_waits++;
    if (dut.u_pipeline.miss && dut.u_miss.match && dut.u_pipeline.t_read) inside_join++;
    if (dut.u_pipeline.miss && dut.u_miss.match && dut.u_pipeline.t_write) inside_merge++;
    if (dut.u_pipeline.writeback_push) inside_pushes++;
    if (dut.u_pipeline.t_fill && dut.u_pipeline.head_read) inside_fill_answers++;
    if (!dut.u_miss.empty && dut.u_writeback.holds_line) inside_miss_waits++;
    if (dut.u_port.response_discard && dut.u_port.bus_reset_n) inside_discards++;
    if (dut.u_pipeline.issue_fill && dut.u_pipeline.t_read && dut.u_pipeline.miss
        && dut.u_pipeline.t_address[31:4] == dut.u_pipeline.head_line)
      inside_fill_meets_read++;
    if (dut.u_pipeline.response_load) inside_load_phase[dut.u_pipeline.bus_phase]++;
  end
  data_read_before = dut.u_arrays.data_read && dut.reset_n;

  // Confirm each full queue that the ports claimed
  inside_history[root_edges] = {dut.u_memory.refill_full && !dut.u_writeback.free, !dut.u_writeback.free,
                                dut.u_miss.full};
  while (claims.size() > 0) begin
    claimed = claims.pop_front();
    case (claimed.kind)
      CLAIM_FULL_QUEUE: claimed_name = "a full miss queue";
      CLAIM_FULL_WRITEBACK: claimed_name = "a full writeback buffer";
      default: claimed_name = "a fill waiting for the writeback buffer";
    endcase
    if (!inside_history.exists(claimed.edge_number) || !inside_history[claimed.edge_number][claimed.kind])
      fail($sformatf("the ports claimed %s after root edge %0d, which the slice does not show", claimed_name,
                     claimed.edge_number));
  end
end

always @(negedge l2_rst_n)
  last_idle_issue = -100;

// Check that every clock gate is open in the test mode
// The check starts on the third root edge in the test mode, because a gate
// latches its test enable only while its clock is low.
localparam int SLICE_GATES = 9 + MISS_QUEUE_DEPTH + WRITEBACK_DEPTH;

logic [SLICE_GATES-1:0] slice_gates;
int          test_mode_edges = 0;

for (genvar bank = 0; bank < 4; bank++) begin : g_watch_bank
  assign slice_gates[bank] = dut.u_arrays.g_bank[bank].u_gate.GCLK;
end
for (genvar way = 0; way < 2; way++) begin : g_watch_tag
  assign slice_gates[4 + way] = dut.u_arrays.g_tag[way].u_gate.GCLK;
end
for (genvar entry = 0; entry < MISS_QUEUE_DEPTH; entry++) begin : g_watch_miss
  assign slice_gates[6 + entry] = dut.u_miss.g_entry[entry].u_gate.GCLK;
end
for (genvar entry = 0; entry < WRITEBACK_DEPTH; entry++) begin : g_watch_writeback
  assign slice_gates[6 + MISS_QUEUE_DEPTH + entry] = dut.u_writeback.g_entry[entry].u_gate.GCLK;
end
assign slice_gates[SLICE_GATES-3] = dut.u_memory.u_gate_refill.GCLK;
assign slice_gates[SLICE_GATES-2] = dut.u_memory.u_gate_request.GCLK;
assign slice_gates[SLICE_GATES-1] = dut.u_port.u_gate_response.GCLK;

always @(posedge root_clk) begin
  test_mode_edges = test_mode ? test_mode_edges + 1 : 0;
  #0.01;
  if (checks_armed && test_mode_edges > 2 && !(&slice_gates))
    fail($sformatf("clock gates closed in the test mode (slice gates %b)", slice_gates));
end

always @(posedge bus_clk) begin
  #0.01;
  if (checks_armed && test_mode_edges > 2 && !dut.u_port.u_gate_request.GCLK)
    fail("the hand-off register's clock gate is closed in the test mode");
end

// Check the inside covers of each test
// Counts are taken from the test's start, since a run may hold several tests.
int          start_fill_meets_read;
int          start_fill_waits;
int          start_miss_waits;
int          start_merge;
int          start_join;
int          start_load_phase [2];

always @(test_starting) begin
  start_fill_meets_read = inside_fill_meets_read;
  start_fill_waits = inside_fill_waits;
  start_miss_waits = inside_miss_waits;
  start_merge = inside_merge;
  start_join = inside_join;
  start_load_phase = inside_load_phase;
end

always @(test_ending)
  case (current_test)
    "dt1_read_joins_fill":
      require("fill in A with a read of its line in T", inside_fill_meets_read - start_fill_meets_read);
    "dt2_hit_moves_lru", "dt9_fill_waits_writeback":
      require("fill waiting for a free writeback entry", inside_fill_waits - start_fill_waits);
    "dt5_miss_to_writeback":
      require("miss waiting for its own writeback", inside_miss_waits - start_miss_waits);
    "dt7_writes_merge": begin
      require("merged write", inside_merge - start_merge);
      require("read joining an entry", inside_join - start_join);
    end
    "response_both_edges": begin
      require("response loaded in a bus_phase cycle", inside_load_phase[1] - start_load_phase[1]);
      require("response loaded in the other cycle", inside_load_phase[0] - start_load_phase[0]);
    end
    default: ;
  endcase

// Compare the port covers with the slice at the end of the run
// A port cover counts events that the slice must also show inside.
always @(run_ending) begin
  if (cover_fill_answers > inside_fill_answers)
    fail($sformatf("the ports saw %0d reads answered by a fill, the slice %0d", cover_fill_answers,
                   inside_fill_answers));
  if (cover_discard > inside_discards)
    fail($sformatf("the ports saw %0d discarded responses, the slice %0d", cover_discard, inside_discards));
  if (cover_dirty_eviction > inside_pushes)
    fail($sformatf("the ports saw %0d writebacks, the slice pushed %0d", cover_dirty_eviction, inside_pushes));
  $display("bench: inside covers full_queue=%0d full_writeback=%0d fill_waits=%0d join=%0d merge=%0d pushes=%0d",
           inside_full_queue, inside_full_writeback, inside_fill_waits, inside_join, inside_merge, inside_pushes);
  $display("bench: inside covers fill_answers=%0d miss_waits=%0d discards=%0d fill_meets_read=%0d load_phase=%0d/%0d",
           inside_fill_answers, inside_miss_waits, inside_discards, inside_fill_meets_read, inside_load_phase[0],
           inside_load_phase[1]);
end
