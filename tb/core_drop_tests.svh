// Directed tests of the netlist drop

// Memory map of the directed programs. Test lines sit in instruction cache sets 48 to 63,
// one 4 KiB page per iteration, so that an iteration's lines are new to both caches,
// never share a line with the driver and keep one BTB index from page to page.
localparam logic [31:0] TEST_CODE   = 32'h0300_0300;
localparam logic [31:0] TEST_DATA   = 32'h0800_0000;
localparam logic [31:0] TEST_TABLE  = 32'h0900_0000;
localparam logic [31:0] STORE_AREA  = 32'h0A01_0000;
localparam logic [31:0] PAGE        = 32'h0000_1000;
localparam logic [31:0] BTB_ALIAS   = 32'h0200_0000;
localparam int          EVENT_LIMIT = 4000;

// Tests, and the groups that run several of them one after another
string       case_names [$];
string       case_name = "";

function automatic bit directed_test(string name);
  case (name)
    "drop_store_buffer_full", "drop_load_miss_behind_stores", "drop_store_then_miss",
    "drop_store_to_prefetched_line", "drop_miss_waits_for_prefetch", "drop_miss_meets_loaded_prefetch",
    "drop_copy_during_prefetch", "drop_copy_before_write", "drop_data_miss_behind_prefetch",
    "drop_bus_reset_in_prefetch", "drop_core_reset_clears_buffer", "drop_miss_at_release",
    "drop_replace_oldest", "drop_load_after_store_depths", "drop_three_requesters",
    "drop_test_mode_resets":
      return 1;
    default:
      return 0;
  endcase
endfunction

function automatic bit directed_cases(string name);
  case_names.delete();
  case (name)
    "drop_ordering":
      case_names = '{"drop_store_buffer_full", "drop_load_miss_behind_stores", "drop_store_then_miss",
                     "drop_load_after_store_depths", "drop_store_to_prefetched_line",
                     "drop_data_miss_behind_prefetch", "drop_three_requesters"};
    "drop_prefetch":
      case_names = '{"drop_miss_waits_for_prefetch", "drop_miss_meets_loaded_prefetch", "drop_copy_during_prefetch",
                     "drop_copy_before_write", "drop_miss_at_release", "drop_replace_oldest",
                     "drop_bus_reset_in_prefetch", "drop_core_reset_clears_buffer", "drop_test_mode_resets"};
    default:
      if (directed_test(name))
        case_names.push_back(name);
  endcase
  return case_names.size() > 0;
endfunction

// The memory answers at once unless a test says otherwise
function automatic void configure_case(string name);
  ready_percent = 100;
  ready_stall_max = 0;
  ready_stall = 0;
  response_gap_max = 0;
  response_delay_max = 0;
  spurious_percent = 0;
  ready_hold_until = 0;
  response_hold_until = 0;
  stall_armed = 0;
  stall_active = 0;
  case (name)
    "drop_load_miss_behind_stores": begin
      ready_percent = 40;
      ready_stall_max = 8;
    end
    "drop_core_reset_clears_buffer": begin
      ready_percent = 50;
      ready_stall_max = 4;
    end
    default: ;
  endcase
endfunction

// Lines and data of iteration k
function automatic logic [31:0] test_line(int iteration, int slot);
  return TEST_CODE + PAGE * iteration + 32'(16 * slot);
endfunction

function automatic logic [31:4] test_line_number(int iteration, int slot);
  logic [31:0] address = test_line(iteration, slot);
  return address[31:4];
endfunction

function automatic logic [31:0] data_line(int iteration, int slot);
  return TEST_DATA + PAGE * iteration + 32'(16 * slot);
endfunction

function automatic logic [31:4] line_of(logic [31:0] address);
  return address[31:4];
endfunction

// Program pieces
int          wait_count;
logic [31:0] delay_even;

function automatic void rv_nop();
  rv_addi(0, 0, 0);
endfunction

// Spin for about twice count cycles on x8
function automatic void wait_loop(int count);
  string name = $sformatf("wait_%0d", wait_count++);
  rv_addi(8, 0, count);
  label(name);
  rv_addi(8, 8, -1);
  rv_bne(8, 0, name);
endfunction

// One line whose first word returns through x1
function automatic void line_return(logic [31:0] address);
  asm_origin(address);
  rv_jalr(0, 1, 0);
  repeat (3) rv_nop();
endfunction

// One line that adds to x13 and returns through x1
function automatic void line_effect(logic [31:0] address, int effect);
  asm_origin(address);
  rv_addi(13, 13, effect);
  rv_jalr(0, 1, 0);
  repeat (2) rv_nop();
endfunction

// One line whose first word jumps through a register
function automatic void line_jump(logic [31:0] address, int register_index);
  asm_origin(address);
  rv_jalr(0, register_index, 0);
  repeat (3) rv_nop();
endfunction

// Driver start: jump over a delay block that spins x8 times and jumps through x7. The
// block starts on a line of its own, entered at its first word for one cycle more, and
// the line after it is driver code, so fetch past its jump never misses.
function automatic void driver_start();
  asm_origin(CODE_BASE);
  label("start");
  rv_j("setup");
  align_code(16);
  delay_even = asm_pc;
  rv_nop();
  label("delay_loop");
  rv_addi(8, 8, -1);
  rv_bne(8, 0, "delay_loop");
  rv_jalr(0, 7, 0);
  label("setup");
  rv_li(2, OUTPUT_BASE);
  rv_li(3, 0);
  rv_li(13, 0);
  rv_li(11, PAGE);
endfunction

// Run the delay block once more to land on the next driver word. Its jump then predicts
// a cached driver line, not the line of this iteration, so that a speculative fetch in the
// next iteration never misses and waits behind the prefetch that the bench holds.
function automatic void retrain_delay_jump();
  rv_addi(23, 7, 0);
  rv_addi(8, 0, 1);
  rv_auipc(7, 0);
  rv_addi(7, 7, 12);
  rv_jalr(0, 6, 0);
  rv_addi(7, 23, 0);
endfunction

function automatic void driver_end();
  put_result(13);
  rv_li(4, SIGNATURE);
  rv_sw(3, 0, 4);
  rv_li(4, PASS_CODE);
  rv_li(5, TOHOST);
  rv_sw(4, 0, 5);
  label("halt");
  rv_j("halt");
  label("fail");
  rv_li(4, 3);
  rv_li(5, TOHOST);
  rv_sw(4, 0, 5);
  label("fail_halt");
  rv_j("fail_halt");
endfunction

// Iteration counts
localparam int STORE_FULL_PASSES = 3;
localparam int BEHIND_PASSES = 3;
localparam int SIMPLE_PASSES = 3;
localparam int RESET_PASSES = 5;
localparam int MEETS_ITERATIONS = 16;
localparam int BEFORE_ITERATIONS = 17;
localparam int RELEASE_ITERATIONS = 16;
localparam int DEPTH_GROUPS = 17;
localparam int HOLD_CYCLES = 100;

// Depth and kind of each group of drop_load_after_store_depths. Group 0 runs every store
// of the sequence once, so that the later groups find its lines in the instruction cache.
function automatic int depth_of_group(int group);
  return group == 0 ? 8 : (group + 1) / 2;
endfunction

function automatic bit group_hits(int group);
  return group == 0 || group % 2 == 1;
endfunction

// The last four lines that drop_core_reset_clears_buffer's calls prefetch before the
// core reset, RESET_PC's line first
function automatic logic [31:4] reset_test_line(int index);
  logic [31:0] address = RESET_PC + PAGE * index;
  return address[31:4];
endfunction

// Replace the program with the test's own. Each test is a statement of its own, because
// this function is inlined where it is called, and Verilator compiles it in parts only
// where it splits between statements.
function automatic void build_directed(string name);
  image.delete();
  label_address.delete();
  code_line.delete();
  program_errors = 0;
  far_branch_count = 0;
  wait_count = 0;
  build_state = 32'h1234_5679;
  driver_start();

  // Nine stores against a held bus, the first to a present line, then a load of it
  if (name == "drop_store_buffer_full") begin
    for (int value = 0; value < 9; value++)
      rv_li(20 + value, 32'h5100_0000 + 32'(value) * 32'h0101_0101);
    rv_li(9, data_line(0, 0));
    rv_li(14, data_line(0, 16));
    rv_li(12, STORE_FULL_PASSES);
    align_code(16);
    label("pass");
    rv_lw(10, 0, 9);
    rv_sw(20, 0, 9);
    for (int store = 1; store < 9; store++)
      rv_sw(20 + store, 16 * (store - 1), 14);
    rv_lw(10, 0, 9);
    put_result(10);
    rv_add(9, 9, 11);
    rv_add(14, 14, 11);
    rv_addi(20, 20, 1);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
  end

  // Eight stores of different data to one absent word, then its load
  if (name == "drop_load_miss_behind_stores") begin
    for (int value = 0; value < 8; value++)
      rv_li(20 + value, 32'hB000_0000 + 32'(value) * 32'h0011_0011);
    rv_li(9, data_line(0, 0));
    rv_li(12, BEHIND_PASSES);
    align_code(16);
    label("pass");
    for (int store = 0; store < 8; store++)
      rv_sw(20 + store, 0, 9);
    rv_lw(10, 0, 9);
    put_result(10);
    rv_add(9, 9, 11);
    rv_addi(27, 27, 7);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
  end

  // A store to an absent line and at once a load of another absent line
  if (name == "drop_store_then_miss") begin
    rv_li(20, 32'hC0DE_0001);
    rv_li(9, data_line(0, 0));
    rv_li(14, data_line(0, 8));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_sw(20, 0, 9);
    rv_lw(10, 4, 14);
    put_result(10);
    rv_add(9, 9, 11);
    rv_add(14, 14, 11);
    rv_addi(20, 20, 1);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
  end

  // A miss on E prefetches E+1. Store to E+1's last word, load it, and then call E+1,
  // whose first two words run from the prefetch buffer. E+1 is written as data, because
  // the ISA model refuses loads from code lines, and no word that runs is stored to.
  if (name == "drop_store_to_prefetched_line") begin
    rv_li(20, 32'h0E0E_0001);
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 1));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_jalr(1, 5, 0);
    wait_loop(30);
    rv_sw(20, 12, 7);
    rv_lw(10, 12, 7);
    put_result(10);
    rv_lw(10, 8, 7);
    put_result(10);
    rv_jalr(1, 7, 0);
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_addi(20, 20, 1);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < SIMPLE_PASSES; k++) begin
      line_return(test_line(k, 0));
      code_line.delete(test_line_number(k, 1));
      asm_data(test_line(k, 1), encode_i(k + 1, 13, 3'b000, 13, OP_IMM));
      asm_data(test_line(k, 1) + 4, encode_i(0, 1, 3'b000, 0, OP_JALR));
      asm_data(test_line(k, 1) + 8, encode_i(0, 0, 3'b000, 0, OP_IMM));
      asm_data(test_line(k, 1) + 12, 32'h0D0D_0000 + 32'(k));
    end
  end

  // F jumps to F+1 while the prefetch of F+1 is offered
  if (name == "drop_miss_waits_for_prefetch") begin
    rv_li(5, test_line(0, 0));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_jalr(1, 5, 0);
    wait_loop(10);
    rv_add(5, 5, 11);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < SIMPLE_PASSES; k++) begin
      asm_origin(test_line(k, 0));
      rv_jal(0, $sformatf("next_%0d", k));
      repeat (3) rv_nop();
      label($sformatf("next_%0d", k));
      rv_addi(13, 13, k + 1);
      rv_jalr(0, 1, 0);
      repeat (2) rv_nop();
    end
  end

  // F goes through the delay block to F+1, whose prefetch the bench times
  if (name == "drop_miss_meets_loaded_prefetch") begin
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 1));
    rv_li(6, delay_even);
    rv_li(12, MEETS_ITERATIONS);
    align_code(16);
    label("pass");
    rv_addi(8, 0, 40);
    rv_jalr(1, 5, 0);
    retrain_delay_jump();
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_xori(6, 6, 4);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < MEETS_ITERATIONS; k++) begin
      line_jump(test_line(k, 0), 6);
      line_effect(test_line(k, 1), k + 1);
    end
  end

  // G puts G+1 in an entry, H's prefetch of H+1 is in flight, H jumps to G+1
  if (name == "drop_copy_during_prefetch" || name == "drop_copy_before_write") begin
    int iterations = name == "drop_copy_before_write" ? BEFORE_ITERATIONS : SIMPLE_PASSES;
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 1));
    rv_li(9, test_line(0, 4));
    rv_li(10, test_line(0, 5));
    rv_li(6, delay_even);
    rv_li(12, iterations);
    align_code(16);
    label("pass");
    rv_jalr(1, 5, 0);
    wait_loop(25);
    rv_addi(8, 0, name == "drop_copy_before_write" ? 40 : 2);
    rv_jalr(1, 9, 0);
    wait_loop(40);
    rv_jalr(1, 10, 0);
    retrain_delay_jump();
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_add(9, 9, 11);
    rv_add(10, 10, 11);
    rv_xori(6, 6, 4);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < iterations; k++) begin
      line_return(test_line(k, 0));
      line_effect(test_line(k, 1), k + 1);
      line_jump(test_line(k, 4), 6);
      line_effect(test_line(k, 5), 64 + k);
    end
  end

  // A load miss right after an instruction miss, whose prefetch is then in flight
  if (name == "drop_data_miss_behind_prefetch") begin
    rv_li(5, test_line(0, 0));
    rv_li(14, data_line(0, 0));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_jalr(1, 5, 0);
    rv_lw(10, 8, 14);
    put_result(10);
    wait_loop(30);
    rv_add(5, 5, 11);
    rv_add(14, 14, 11);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < SIMPLE_PASSES; k++)
      line_return(test_line(k, 0));
  end

  // Q jumps to W, whose miss waits for the prefetch of Q+1, then Q+1 is called
  if (name == "drop_bus_reset_in_prefetch") begin
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 8));
    rv_li(9, test_line(0, 1));
    rv_li(12, RESET_PASSES);
    align_code(16);
    label("pass");
    rv_jalr(1, 5, 0);
    wait_loop(40);
    rv_jalr(1, 9, 0);
    wait_loop(10);
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_add(9, 9, 11);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < RESET_PASSES; k++) begin
      line_jump(test_line(k, 0), 7);
      line_effect(test_line(k, 1), k + 1);
      line_effect(test_line(k, 8), 32 + k);
    end
  end

  // Prefetch RESET_PC's line last of eight, then store until the bench resets the core
  if (name == "drop_core_reset_clears_buffer") begin
    rv_li(5, RESET_PC + 7 * PAGE - 16);
    rv_li(8, 8);
    rv_li(9, STORE_AREA);
    rv_li(6, 300);
    align_code(16);
    label("call_loop");
    rv_jalr(1, 5, 0);
    rv_sub(5, 5, 11);
    rv_addi(8, 8, -1);
    rv_bne(8, 0, "call_loop");
    label("store_loop");
    rv_sw(6, 0, 9);
    rv_addi(9, 9, 4);
    rv_addi(6, 6, -1);
    rv_bne(6, 0, "store_loop");
    rv_li(5, RESET_PC + 7 * PAGE);
    rv_li(8, 7);
    align_code(16);
    label("jump_loop");
    rv_jalr(1, 5, 0);
    rv_sub(5, 5, 11);
    rv_addi(8, 8, -1);
    rv_bne(8, 0, "jump_loop");
    driver_end();
    if (asm_pc >= RESET_PC + PAGE - 16)
      asm_error("driver reaches the line before RESET_PC + 0x1000");
    line_effect(RESET_PC - 16, 1);
    for (int j = 1; j < 8; j++) begin
      line_effect(RESET_PC + j * PAGE - 16, 1 + j);
      line_effect(RESET_PC + j * PAGE, 16 * j);
    end
  end

  // J puts M in an entry, K's prefetch of L is timed around the copy of M, and M's first
  // word jumps to L. An alias of M trains the BTB to predict that jump beforehand, and L and
  // L+1 are then evicted from the instruction cache. Without the prediction, L's miss
  // arrives ten cycles after the copy starts, after any write that the copy shifted.
  if (name == "drop_miss_at_release") begin
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 1));
    rv_li(9, test_line(0, 4));
    rv_li(20, test_line(0, 5));
    rv_li(21, test_line(0, 1) + BTB_ALIAS);
    rv_li(22, test_line(0, 5) + 32'h0400);
    rv_li(6, delay_even);
    rv_li(12, RELEASE_ITERATIONS);
    align_code(16);
    label("pass");
    rv_jalr(1, 21, 0);
    rv_jalr(1, 22, 0);
    rv_jalr(1, 22, 1024);
    rv_jalr(1, 22, 16);
    rv_jalr(1, 22, 1040);
    wait_loop(20);
    rv_jalr(1, 5, 0);
    wait_loop(25);
    rv_addi(8, 0, 40);
    rv_jalr(1, 9, 0);
    wait_loop(40);
    retrain_delay_jump();
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_add(9, 9, 11);
    rv_add(20, 20, 11);
    rv_add(21, 21, 11);
    rv_add(22, 22, 11);
    rv_xori(6, 6, 4);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < RELEASE_ITERATIONS; k++) begin
      line_return(test_line(k, 0));
      line_jump(test_line(k, 1), 20);
      line_jump(test_line(k, 1) + BTB_ALIAS, 20);
      line_jump(test_line(k, 4), 6);
      asm_origin(test_line(k, 5));
      for (int word = 0; word < 4; word++)
        rv_addi(13, 13, 1 + word + 4 * k);
      rv_addi(13, 13, 1000 + k);
      rv_jalr(0, 1, 0);
      repeat (2) rv_nop();
      line_return(test_line(k, 5) + 32'h0400);
      line_return(test_line(k, 5) + 32'h0800);
      line_return(test_line(k, 6) + 32'h0400);
      line_return(test_line(k, 6) + 32'h0800);
    end
  end

  // Calls whose misses prefetch A, B, C and D, a call of A that copies it and prefetches
  // E = A+1 into the freed entry, a call whose miss prefetches F, then calls of E, C, D and B
  if (name == "drop_replace_oldest") begin
    logic [31:0] calls [$] = '{test_line(0, 0), test_line(1, 0), test_line(2, 0), test_line(3, 0), test_line(0, 1),
                               test_line(5, 0), test_line(0, 2), test_line(2, 1), test_line(3, 1), test_line(1, 1), 0};
    foreach (calls[i])
      asm_data(TEST_TABLE + 4 * i, calls[i]);
    rv_li(9, TEST_TABLE);
    align_code(16);
    label("call_loop");
    rv_lw(5, 0, 9);
    rv_beq(5, 0, "calls_done");
    rv_addi(9, 9, 4);
    rv_jalr(1, 5, 0);
    wait_loop(30);
    rv_j("call_loop");
    label("calls_done");
    driver_end();
    for (int j = 0; j < 6; j++)
      if (j != 4)
        line_return(test_line(j, 0));
    for (int j = 0; j < 4; j++)
      line_effect(test_line(j, 1), 1 + j);
    line_effect(test_line(0, 2), 100);
  end

  // A store sequence entered so that the last depth stores run, then a load of their word
  if (name == "drop_load_after_store_depths") begin
    for (int group = 0; group < DEPTH_GROUPS; group++) begin
      logic [31:0] word = data_line(group, 0);
      asm_data(TEST_TABLE + 16 * group, word);
      asm_data(TEST_TABLE + 16 * group + 4, group_hits(group) ? word : data_line(group, 8));
      asm_data(TEST_TABLE + 16 * group + 8, 32'(8 - depth_of_group(group)));
    end
    asm_data(TEST_TABLE + 16 * DEPTH_GROUPS, 0);
    for (int value = 0; value < 8; value++)
      rv_li(20 + value, 32'hD000_0000 + 32'(value) * 32'h0102_0304);
    rv_li(18, TEST_TABLE);
    align_code(16);
    label("group_loop");
    rv_lw(9, 0, 18);
    rv_beq(9, 0, "groups_done");
    rv_lw(16, 4, 18);
    rv_lw(17, 8, 18);
    rv_slli(17, 17, 2);
    rv_auipc(15, 0);
    rv_add(17, 17, 15);
    rv_lw(10, 0, 16);
    rv_jalr(0, 17, 16);
    rv_sw(20, 0, 9);
    rv_sb(21, 1, 9);
    rv_sh(22, 2, 9);
    rv_sw(23, 0, 9);
    rv_sb(24, 3, 9);
    rv_sh(25, 0, 9);
    rv_sb(26, 2, 9);
    rv_sb(27, 1, 9);
    rv_lw(10, 0, 9);
    put_result(10);
    rv_addi(18, 18, 16);
    rv_j("group_loop");
    label("groups_done");
    driver_end();
  end

  // Train a BTB entry from an alias of K, evict M, then K's load and predicted jump
  // meet the prefetch of K+1 that the bench holds
  if (name == "drop_three_requesters") begin
    rv_li(5, test_line(0, 0));
    rv_li(7, test_line(0, 0) + BTB_ALIAS);
    rv_li(19, test_line(0, 8));
    rv_li(15, test_line(0, 8) + 32'h0400);
    rv_li(16, test_line(0, 8) + 32'h0800);
    rv_li(14, data_line(0, 0));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_jalr(1, 7, 0);
    rv_jalr(1, 15, 0);
    rv_jalr(1, 16, 0);
    wait_loop(40);
    rv_jalr(1, 5, 0);
    put_result(10);
    wait_loop(20);
    rv_add(5, 5, 11);
    rv_add(7, 7, 11);
    rv_add(19, 19, 11);
    rv_add(15, 15, 11);
    rv_add(16, 16, 11);
    rv_add(14, 14, 11);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < SIMPLE_PASSES; k++) begin
      asm_origin(test_line(k, 0));
      rv_nop();
      rv_lw(10, 4, 14);
      rv_jalr(0, 19, 0);
      rv_nop();
      asm_origin(test_line(k, 0) + BTB_ALIAS);
      rv_nop();
      rv_nop();
      rv_jalr(0, 19, 0);
      rv_nop();
      line_effect(test_line(k, 8), 8 + k);
      line_return(test_line(k, 8) + 32'h0400);
      line_return(test_line(k, 8) + 32'h0800);
    end
  end

  // After the test mode, stores, loads and calls that show the functional mode at work
  if (name == "drop_test_mode_resets") begin
    rv_li(20, 32'h7E57_0001);
    rv_li(5, test_line(0, 0));
    rv_li(9, data_line(0, 0));
    rv_li(12, SIMPLE_PASSES);
    align_code(16);
    label("pass");
    rv_sw(20, 0, 9);
    rv_lw(10, 0, 9);
    put_result(10);
    rv_lw(10, 4, 9);
    put_result(10);
    rv_jalr(1, 5, 0);
    rv_add(5, 5, 11);
    rv_add(9, 9, 11);
    rv_addi(20, 20, 1);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, "pass");
    driver_end();
    for (int k = 0; k < SIMPLE_PASSES; k++) begin
      asm_origin(test_line(k, 0));
      rv_addi(13, 13, 3 + k);
      rv_jal(0, $sformatf("tail_%0d", k));
      repeat (2) rv_nop();
      label($sformatf("tail_%0d", k));
      rv_addi(13, 13, 7 * k);
      rv_jalr(0, 1, 0);
      repeat (2) rv_nop();
    end
  end

  asm_link();
endfunction

// Events of the run, searched from a starting cycle on
function automatic longint find_event(event_kind_t kind, logic [31:4] line, longint since, bit any_line = 0,
                                      int value = -1000);
  longint found = -1;
  for (int i = events.size() - 1; i >= 0 && events[i].cycle >= since; i--)
    if (events[i].kind == kind && (any_line || events[i].line == line) && (value == -1000 || events[i].value == value))
      found = events[i].cycle;
  return found;
endfunction

function automatic int event_value(event_kind_t kind, logic [31:4] line, longint since);
  int value = -1000;
  for (int i = events.size() - 1; i >= 0 && events[i].cycle >= since; i--)
    if (events[i].kind == kind && events[i].line == line)
      value = events[i].value;
  return value;
endfunction

function automatic int count_events(event_kind_t kind, logic [31:4] line, longint since, longint last, bit any_line = 0);
  int count = 0;
  foreach (events[i])
    if (events[i].kind == kind && (any_line || events[i].line == line) && events[i].cycle >= since && events[i].cycle <= last)
      count++;
  return count;
endfunction

localparam longint END_OF_RUN = longint'(1) << 60;

task automatic await_event(event_kind_t kind, logic [31:4] line, longint since, output longint cycle,
                           input bit any_line = 0, input int value = -1000);
  longint start = root_cycle();
  cycle = find_event(kind, line, since, any_line, value);
  while (cycle < 0) begin
    @(negedge root_clk);
    cycle = find_event(kind, line, since, any_line, value);
    if (cycle < 0 && root_cycle() - start > EVENT_LIMIT) begin
      fail($sformatf("scenario: no %s of %h0 within %0d root cycles", kind.name(), line, EVENT_LIMIT));
      return;
    end
  end
endtask

// Sweep a program event against a prefetch's acknowledge. Iteration k enters the delay
// block on parity k % 2, which moves the program's event by one root cycle, and from
// iteration 4 on the bench holds the prefetch's line read (hold_ready) or its first word
// so that the event falls a planned number of root cycles after the acknowledge. The
// event and acknowledge delays are those that the inside view measures, and it checks
// that every planned offset is reached. Iterations without a plan, the first four among
// them, run with the memory answering at once.
task automatic run_sweep(int iterations, int reference_slot, int prefetch_slot, bit hold_ready, int event_even,
                         int event_odd, int ack_delay, int natural_control, int first_target, int targets);
  bit planned [int];

  for (int k = 0; k < iterations; k++) begin
    logic [31:4] reference = test_line_number(k, reference_slot);
    logic [31:4] prefetch = test_line_number(k, prefetch_slot);
    int          event_delay = k % 2 == 0 ? event_even : event_odd;
    int          control = -1;
    int          wanted = -1000;
    longint      reference_cycle;
    longint      control_cycle;

    await_event(EVENT_READ_DONE, reference, 0, reference_cycle);
    if (reference_cycle < 0)
      return;

    // Take the first offset not yet planned that this parity can place
    if (k >= 4)
      for (int target = first_target; target < first_target + targets && control < 0; target++)
        if (!planned.exists(target)) begin
          int candidate = event_delay - ack_delay - target;
          if (candidate % 2 == 0 && candidate >= natural_control) begin
            control = candidate;
            wanted = target;
            planned[target] = 1;
          end
        end
    if (control >= 0) begin
      if (hold_ready)
        ready_hold_until = reference_cycle + control;
      else
        response_hold_until = reference_cycle + control;
    end

    if (hold_ready)
      await_event(EVENT_READ_ACCEPT, prefetch, reference_cycle, control_cycle);
    else
      await_event(EVENT_WORD, prefetch, reference_cycle, control_cycle, 0, 1);
    ready_hold_until = 0;
    response_hold_until = 0;
    if (control_cycle < 0)
      return;
    $display("bench: iteration %0d: %s of %h0 %0d root cycles after the read of %h0 (offset %0s)", k,
             hold_ready ? "line read" : "first word", prefetch, control_cycle - reference_cycle, reference,
             wanted == -1000 ? "not planned" : $sformatf("%0d planned", wanted));
    if (control >= 0 && control_cycle - reference_cycle != control)
      fail($sformatf("scenario: the bus edge of iteration %0d came %0d root cycles after the reference, not %0d", k,
                     control_cycle - reference_cycle, control));
  end
  if (planned.size() != targets)
    fail($sformatf("scenario: the sweep planned %0d of %0d offsets", planned.size(), targets));
endtask

// Stimulus of each directed test, started once the first fetch is offered
longint      reset_cycle = -1;

task automatic run_directed(string name);
  longint cycle;
  longint done_cycle;
  case (name)
    "drop_store_buffer_full", "drop_load_after_store_depths": begin
      int passes = name == "drop_store_buffer_full" ? STORE_FULL_PASSES : DEPTH_GROUPS;
      for (int pass = 0; pass < passes; pass++) begin
        logic [31:0] preload = name == "drop_store_buffer_full" || group_hits(pass) ? data_line(pass, 0)
                               : data_line(pass, 8);
        await_event(EVENT_READ_DONE, line_of(preload), 0, done_cycle);
        ready_hold_until = done_cycle + HOLD_CYCLES;
        await_event(EVENT_WRITE_ACCEPT, '0, done_cycle, cycle, 1);
        if (cycle < 0)
          return;
        $display("bench: pass %0d: bus held from the read of %h at %0d, first write accepted at %0d", pass, preload,
                 done_cycle, cycle);
      end
    end

    "drop_miss_waits_for_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        await_event(EVENT_READ_DONE, test_line_number(pass, 0), 0, done_cycle);
        ready_hold_until = done_cycle + 40;
        await_event(EVENT_READ_ACCEPT, test_line_number(pass, 1), done_cycle, cycle);
        if (cycle < 0)
          return;
        $display("bench: pass %0d: bus held for 40 root cycles from %0d, read of %h accepted at %0d", pass, done_cycle,
                 test_line(pass, 1), cycle);
      end

    "drop_miss_meets_loaded_prefetch":
      run_sweep(MEETS_ITERATIONS, 0, 1, 1, 99, 98, 9, 10, 1, 8);

    "drop_copy_during_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        await_event(EVENT_READ_DONE, test_line_number(pass, 4), 0, done_cycle);
        response_hold_until = done_cycle + 60;
        $display("bench: pass %0d: words held for 60 root cycles from %0d", pass, done_cycle);
        await_event(EVENT_READ_DONE, test_line_number(pass, 5), done_cycle, cycle);
        if (cycle < 0)
          return;
      end

    "drop_copy_before_write":
      run_sweep(BEFORE_ITERATIONS, 4, 5, 0, 99, 98, 7, 12, -3, 9);

    "drop_miss_at_release":
      run_sweep(RELEASE_ITERATIONS, 4, 5, 0, 99, 98, 7, 12, -9, 8);

    // Stall Q+1's read after its second word so that W's miss waits behind it, then
    // reset the bus domain after the second word or, with the stall lifted, the fourth
    "drop_bus_reset_in_prefetch":
      for (int pass = 1; pass < RESET_PASSES; pass++) begin
        logic [31:4] prefetched = test_line_number(pass, 1);
        bit after_fourth = pass % 2 == 0;
        longint word_cycle;
        await_event(EVENT_READ_DONE, test_line_number(pass, 0), 0, done_cycle);
        stall_line = prefetched;
        stall_words = 2;
        stall_armed = 1;
        await_event(EVENT_WORD, prefetched, done_cycle, word_cycle, 0, 2);
        if (word_cycle < 0)
          return;
        repeat (10) @(negedge root_clk);
        if (after_fourth) begin
          stall_active = 0;
          await_event(EVENT_WORD, prefetched, done_cycle, word_cycle, 0, 4);
          if (word_cycle < 0)
            return;
        end
        $display("bench: pass %0d: bus reset after word %0d of the read of %h0", pass, after_fourth ? 4 : 2, prefetched);
        pulse_reset("bus", 4);
        await_event(EVENT_READ_ACCEPT, test_line_number(pass, 8), word_cycle, cycle);
        if (cycle < 0)
          return;
      end

    // Reset the core in the store loop with a write offered, after the calls have
    // prefetched their eight lines
    "drop_core_reset_clears_buffer": begin
      longint first_store;
      await_event(EVENT_WRITE_ACCEPT, line_of(STORE_AREA), 0, first_store);
      if (first_store < 0)
        return;
      while (!program_done && !(count_events(EVENT_WRITE_ACCEPT, '0, 0, END_OF_RUN, 1) >= 20 && offer_pending
                                && offer_write))
        @(negedge root_clk);
      if (program_done) begin
        fail("scenario: the program ended before the core reset");
        return;
      end
      reset_cycle = root_cycle();
      pulse_reset("core");
    end

    "drop_three_requesters":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        await_event(EVENT_READ_DONE, test_line_number(pass, 0), 0, done_cycle);
        ready_hold_until = done_cycle + 60;
        await_event(EVENT_READ_ACCEPT, test_line_number(pass, 8), done_cycle, cycle);
        if (cycle < 0)
          return;
      end

    default: ;
  endcase
endtask

// The test mode ahead of drop_test_mode_resets' program: each reset alone in mid-traffic
// on test_clk, with the memory ready from the first cycle after each release. The memory
// holds ready at 0 until a request waits for the bus reset, and then holds the words of
// the read that the bus port offers again, so that the core reset cuts it.
task automatic await_traffic(string what);
  for (int cycles = 0; !offer_pending && !read_outstanding; cycles++) begin
    @(posedge root_clk);
    if (cycles > 4000) begin
      fail($sformatf("scenario: no request in flight in the test mode before the %s reset", what));
      break;
    end
  end
  #(period_ns * 0.37);
  $display("bench: test mode: %s reset asserted at %0.1f ns with %s %h %s", what, $realtime,
           offer_write ? "a write to" : "a line read of", read_outstanding ? read_address : offer_address,
           read_outstanding ? $sformatf("after %0d words", read_words_taken) : "offered");
endtask

task automatic run_test_mode_phase();
  longint bus_edges;
  int     accepted;
  test_mode = 1;
  core_clk_running = 0;
  function_checks = 0;
  ready_percent = 0;
  spurious_percent = 30;
  #(period_ns * 4.1);
  bus_rst_n = 1;
  #(period_ns * 2.3);
  core_rst_n = 1;
  bus_edges = bus_cycles;
  accepted = writes_seen + reads_seen;

  // Bus domain alone
  await_traffic("bus");
  bus_rst_n = 0;
  note_reset_cut();
  reoffer_read = 0;
  reoffer_write = 0;
  #(period_ns * 4.13);
  ready_percent = 100;
  ready_stall = 0;
  response_hold_until = END_OF_RUN;
  bus_rst_n = 1;

  // Core domain alone
  await_traffic("core");
  core_rst_n = 0;
  note_reset_cut();
  reoffer_read = 0;
  reoffer_write = 0;
  response_hold_until = 0;
  #(period_ns * 5.13);
  ready_percent = 70;
  core_rst_n = 1;
  repeat (1200) @(posedge root_clk);
  $display("bench: test mode ran %0d bus cycles on test_clk, %0d requests accepted", bus_cycles - bus_edges,
           writes_seen + reads_seen - accepted);
  if (bus_cycles - bus_edges < 600)
    fail($sformatf("only %0d bus_clk cycles in the test mode", bus_cycles - bus_edges));

  // Return to the functional mode under reset
  #(period_ns * 0.3);
  core_rst_n = 0;
  bus_rst_n = 0;
  note_core_reset();
  #(period_ns * 2.0);
  test_mode = 0;
  core_clk_running = 1;
  #(period_ns * 2.0);
  function_checks = 1;
  configure_case("drop_test_mode_resets");
endtask

// Outcomes at the ports, judged once the program has ended
function automatic int reads_of(logic [31:0] address, longint since = 0);
  return count_events(EVENT_READ_ACCEPT, line_of(address), since, END_OF_RUN);
endfunction

function automatic void expect_reads(logic [31:0] address, int count, string what, longint since = 0);
  if (reads_of(address, since) != count)
    fail($sformatf("%s: %0d line reads of %h, not %0d", what, reads_of(address, since), address, count));
endfunction

function automatic void expect_order(longint first, longint second, string what);
  if (first < 0 || second < 0 || second <= first)
    fail($sformatf("%s (root cycles %0d and %0d)", what, first, second));
endfunction

function automatic void directed_end_checks(string name);
  case (name)
    "drop_store_buffer_full":
      for (int pass = 0; pass < STORE_FULL_PASSES; pass++)
        expect_reads(data_line(pass, 0), 1, "the load of A+0");

    "drop_load_miss_behind_stores":
      for (int pass = 0; pass < BEHIND_PASSES; pass++) begin
        logic [31:0] b = data_line(pass, 0);
        longint read = find_event(EVENT_READ_ACCEPT, line_of(b), 0);
        expect_reads(b, 1, "the load of B+0");
        if (count_events(EVENT_WRITE_ACCEPT, line_of(b), 0, read) != 8)
          fail($sformatf("the line read of %h came after %0d of the eight word writes to it", b,
                         count_events(EVENT_WRITE_ACCEPT, line_of(b), 0, read)));
      end

    "drop_store_then_miss":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        logic [31:0] c = data_line(pass, 0);
        logic [31:0] d = data_line(pass, 8);
        expect_reads(c, 0, "the store to C");
        expect_reads(d, 1, "the load of D");
        expect_order(find_event(EVENT_WRITE_ACCEPT, line_of(c), 0), find_event(EVENT_READ_ACCEPT, line_of(d), 0),
                     $sformatf("the line read of %h did not follow the word write of %h", d, c));
      end

    "drop_store_to_prefetched_line":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        logic [31:0] after = test_line(pass, 1);
        expect_reads(after, 2, "E+1, prefetched, loaded and then called");
        if (count_events(EVENT_WRITE_ACCEPT, line_of(after), 0, END_OF_RUN) != 1)
          fail($sformatf("the store to %h did not appear exactly once", after + 12));
      end

    "drop_miss_waits_for_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++)
        expect_reads(test_line(pass, 1), 1, "F+1");

    "drop_miss_meets_loaded_prefetch":
      for (int k = 0; k < MEETS_ITERATIONS; k++)
        expect_reads(test_line(k, 1), 1, $sformatf("F+1 of iteration %0d", k));

    "drop_copy_during_prefetch", "drop_copy_before_write": begin
      int iterations = name == "drop_copy_before_write" ? BEFORE_ITERATIONS : SIMPLE_PASSES;
      for (int k = 0; k < iterations; k++) begin
        expect_reads(test_line(k, 1), 1, $sformatf("G+1 of iteration %0d", k));
        expect_reads(test_line(k, 5), 1, $sformatf("H+1 of iteration %0d", k));
        if (name == "drop_copy_during_prefetch" && find_event(EVENT_READ_OFFER, test_line_number(k, 2), 0) >= 0)
          fail($sformatf("a line read of G+2 (%h) was offered", test_line(k, 2)));
      end
    end

    "drop_data_miss_behind_prefetch":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        logic [31:0] j = data_line(pass, 0);
        expect_reads(j, 1, "J");
        expect_order(find_event(EVENT_READ_DONE, test_line_number(pass, 1), 0), find_event(EVENT_READ_ACCEPT, line_of(j), 0),
                     $sformatf("the line read of %h did not follow the fourth word of the prefetch of %h", j,
                               test_line(pass, 1)));
      end

    "drop_bus_reset_in_prefetch":
      for (int pass = 0; pass < RESET_PASSES; pass++) begin
        logic [31:0] prefetched = test_line(pass, 1);
        logic [31:0] waiting = test_line(pass, 8);
        longint cut = find_event(EVENT_BUS_RESET, '0, find_event(EVENT_READ_DONE, test_line_number(pass, 0), 0), 1);
        expect_reads(waiting, 1, "the waiting miss");
        expect_order(find_event(EVENT_READ_DONE, line_of(prefetched), 0), find_event(EVENT_READ_ACCEPT, line_of(waiting), 0),
                     $sformatf("the waiting miss read %h before the whole line read of %h", waiting, prefetched));
        if (pass == 0)
          expect_reads(prefetched, 1, "the prefetched line");
        else begin
          // After the fourth word the line is read again by the jump, else by the repeated prefetch
          expect_reads(prefetched, 2, pass % 2 == 0 ? "a line whose write met the bus reset"
                                                    : "a prefetch cut after its second word");
          if (cut < 0 || find_event(EVENT_READ_ACCEPT, line_of(prefetched), cut) < 0)
            fail($sformatf("%h was not read again after the bus reset", prefetched));
        end
      end

    "drop_core_reset_clears_buffer":
      for (int index = 0; index < 4; index++)
        if (reset_cycle < 0 || find_event(EVENT_READ_ACCEPT, reset_test_line(index), reset_cycle) < 0)
          fail($sformatf("%h0, held in the prefetch buffer at the core reset, was not read from the bus again",
                         reset_test_line(index)));

    // L and L+1 ran once before, when the alias trained the BTB
    "drop_miss_at_release":
      for (int k = 0; k < RELEASE_ITERATIONS; k++) begin
        longint k_done = find_event(EVENT_READ_DONE, test_line_number(k, 4), 0);
        expect_reads(test_line(k, 5), 1, $sformatf("L of iteration %0d after K", k), k_done);
        expect_reads(test_line(k, 6), 1, $sformatf("L+1 of iteration %0d after K", k), k_done);
      end

    "drop_replace_oldest": begin
      expect_reads(test_line(0, 1), 1, "A");
      expect_reads(test_line(1, 1), 2, "B, replaced by F");
      expect_reads(test_line(2, 1), 1, "C");
      expect_reads(test_line(3, 1), 1, "D");
      expect_reads(test_line(0, 2), 1, "E");
      expect_reads(test_line(5, 1), 1, "F");
    end

    "drop_three_requesters":
      for (int pass = 0; pass < SIMPLE_PASSES; pass++) begin
        longint k_done = find_event(EVENT_READ_DONE, test_line_number(pass, 0), 0);
        longint prefetch_read = find_event(EVENT_READ_ACCEPT, test_line_number(pass, 1), k_done);
        longint load_read = find_event(EVENT_READ_ACCEPT, line_of(data_line(pass, 0)), k_done);
        longint miss_read = find_event(EVENT_READ_ACCEPT, test_line_number(pass, 8), k_done);
        $display("bench: pass %0d: prefetch read at %0d, load read at %0d, instruction miss read at %0d", pass,
                 prefetch_read, load_read, miss_read);
        if (!(k_done >= 0 && prefetch_read > k_done && load_read > prefetch_read && miss_read > load_read))
          fail("the prefetch, the load miss and the instruction miss did not read in that order");
      end

    default: ;
  endcase
endfunction

// Run the test, or each test of a group, from a core reset. Building a program and
// judging a case run in blocks of their own, because Verilator would otherwise inline
// the assembler and the checks into the run sequence's coroutine, which then takes half
// an hour to compile.
event        case_prepared;
event        case_judged;

function automatic void prepare_case(string name);
  configure_case(name);
  build_directed(name);
  if (program_errors != 0)
    fail("program does not assemble");
  model_reset(RESET_PC);
  if (model_run(TOHOST, 1000000) != 0)
    fail("ISA model did not finish the program");
  if (name == "drop_core_reset_clears_buffer" && model_restart_safe() != 0)
    fail("program is not safe to restart after a core reset");

  // Only line reads of lines without code are judged in program order
  expected = model_writes;
  expected_reads.delete();
  foreach (model_data_reads[i])
    if (!code_line.exists(model_data_reads[i].address[31:4]))
      expected_reads.push_back(model_data_reads[i]);
  if (expected.size() == 0 || expected[expected.size() - 1].data != PASS_CODE)
    fail("ISA model run does not end with the pass code");

  expected_index = 0;
  read_index = 0;
  program_done = 0;
  read_is_data = 0;
  read_may_be_prefetch = 0;
  reset_cycle = -1;
  events.delete();
  $display("bench: case %s: %0d instructions, %0d writes and %0d load misses expected", name, model_retired,
           expected.size(), expected_reads.size());
endfunction

always @(case_prepared)
  prepare_case(case_name);

always @(case_judged) begin
  if (tohost_value != PASS_CODE)
    fail($sformatf("program reports %h at tohost", tohost_value));
  else if (read_index != expected_reads.size())
    fail($sformatf("%0d of %0d load misses reached the bus", read_index, expected_reads.size()));
  directed_end_checks(case_name);
end

task automatic run_directed_cases();
  int case_failures = 0;

  // Assert both resets after time zero
  #(period_ns * 0.25);
  core_rst_n = 0;
  bus_rst_n = 0;
  note_core_reset();
  #(period_ns * 3.0);
  checks_armed = 1;

  foreach (case_names[index]) begin
    int     errors_before = errors;
    longint start;
    case_name = case_names[index];
    $display("bench: case %s starts", case_name);

    // Start every later case from a core reset of its own
    if (index > 0) begin
      #(period_ns * 0.37);
      core_rst_n = 0;
      note_core_reset();
      #(period_ns * 3.0);
    end
    -> case_prepared;
    #0.001;
    if (case_name == "drop_test_mode_resets")
      run_test_mode_phase();

    // Release bus and core apart
    #(period_ns * 7.1);
    bus_rst_n = 1;
    #(period_ns * 4.3);
    core_rst_n = 1;
    last_memory_cycle = root_cycle();
    check_first_access("core");
    start = root_cycle();
    run_directed(case_name);
    wait (program_done);
    $display("bench: case %s ran %0d root cycles", case_name, root_cycle() - start);

    // Let stray transfers show, then judge the outcome
    repeat (200) @(posedge root_clk);
    -> case_judged;
    #0.001;
    -> case_ended;
    #0.001;
    if (errors == errors_before) begin
      $display("PASS case %s", case_name);
    end else begin
      $display("FAIL case %s: %0d errors", case_name, errors - errors_before);
      case_failures++;
    end
  end
  if (case_names.size() > 1)
    $display("bench: %0d of %0d cases passed", case_names.size() - case_failures, case_names.size());
endtask
