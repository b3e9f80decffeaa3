// Test program

// Memory map of the program
localparam logic [31:0] RESET_PC       = 32'h0200_0000;
localparam logic [31:0] CODE_BASE      = RESET_PC;
localparam logic [31:0] CODE_ALIAS     = 32'h0600_0000;
localparam logic [31:0] CODE_HIGH      = 32'h4200_0000;
localparam logic [31:0] DATA_INPUT     = 32'h0500_0000;
localparam logic [31:0] DATA_CONFLICT  = 32'h0A00_0000;
localparam logic [31:0] DATA_ALIAS     = 32'h0100_0000;
localparam logic [31:0] DATA_HIGH      = 32'h4500_0000;
localparam logic [31:0] OUTPUT_BASE    = 32'h0A00_8000;
localparam logic [31:0] SCRATCH_BASE   = 32'h0A00_4000;
localparam logic [31:0] BURST_BASE     = 32'h0A00_6000;
localparam logic [31:0] MARKER_ADDRESS = 32'h0A00_3FF0;
localparam logic [31:0] SIGNATURE      = 32'h0A00_3F00;
localparam logic [31:0] DUMP_BASE      = 32'h0A00_3E00;
localparam logic [31:0] TIMING_BASE    = 32'h0A00_3D00;
localparam int          TIMED_LOOPS    = 5;
localparam int          TIMED_COUNT    = 64;
localparam logic [31:0] TOHOST         = 32'h0F00_0000;
localparam logic [31:0] MARKER_VALUE   = 32'h57A2_7ED1;
localparam logic [31:0] PASS_CODE      = 32'd1;
localparam logic [31:0] TWIN_OFFSET    = 32'h0000_F000;
localparam logic [31:0] CODE_PROBE     = 32'h3600_0000;
localparam logic [31:0] DATA_PROBE     = 32'h5A00_0000;
localparam logic [31:0] TABLE_WORDS    = 512;
localparam logic [31:0] RESTART_BASE   = 32'h0A00_3C00;

// Build-time pseudo-random numbers
logic [31:0] build_state;

function automatic logic [31:0] build_random();
  build_state ^= build_state << 13;
  build_state ^= build_state >> 17;
  build_state ^= build_state << 5;
  return build_state;
endfunction

function automatic logic [31:0] table_value(logic [31:0] address);
  logic [31:0] value = address * 32'h2545_F491;
  return value ^ (value >> 15) ^ 32'hC001_D00D;
endfunction

// Store a result and fold it into the checksum
function automatic void put_result(int register_index);
  rv_sw(register_index, 0, 2);
  rv_addi(2, 2, 4);
  rv_add(3, 3, register_index);
endfunction

function automatic void align_code(logic [31:0] boundary);
  while ((asm_pc & (boundary - 1)) != 0)
    rv_addi(0, 0, 0);
endfunction

// Input tables, read only
logic [31:0] table_sum;

function automatic void build_tables();
  logic [31:0] regions [4] = '{DATA_INPUT, DATA_CONFLICT, DATA_ALIAS, DATA_HIGH};
  foreach (regions[region])
    for (int page = 0; page < 4; page++)
      for (int word = 0; word < 16; word++) begin
        logic [31:0] address = regions[region] + page * 32'h1000 + word * 4;
        asm_data(address, table_value(address));
      end
  table_sum = 0;
  for (int word = 0; word < TABLE_WORDS; word++) begin
    logic [31:0] address = DATA_INPUT + 32'h8000 + word * 4;
    asm_data(address, table_value(address));
    table_sum += table_value(address);
  end
endfunction

// Register operations with known corner values
function automatic void section_alu();
  logic [31:0] values [6] = '{32'h8000_0001, 32'h7FFF_FFFF, 32'hFFFF_FFF9, 32'd13, 32'h1234_5678, 32'd0};
  foreach (values[i])
    rv_li(4 + i, values[i]);

  for (int pair = 0; pair < 5; pair++) begin
    int a = 4 + pair;
    int b = 5 + pair;
    rv_add(10, a, b);  put_result(10);
    rv_sub(10, a, b);  put_result(10);
    rv_sll(10, a, b);  put_result(10);
    rv_slt(10, a, b);  put_result(10);
    rv_sltu(10, a, b); put_result(10);
    rv_xor(10, a, b);  put_result(10);
    rv_srl(10, a, b);  put_result(10);
    rv_sra(10, a, b);  put_result(10);
    rv_or(10, a, b);   put_result(10);
    rv_and(10, a, b);  put_result(10);
    rv_slt(10, b, a);  put_result(10);
    rv_sltu(10, b, a); put_result(10);
  end

  for (int i = 0; i < 6; i++) begin
    int a = 4 + i;
    rv_addi(10, a, -1);     put_result(10);
    rv_addi(10, a, 2047);   put_result(10);
    rv_slti(10, a, -6);     put_result(10);
    rv_sltiu(10, a, -1);    put_result(10);
    rv_sltiu(10, a, 14);    put_result(10);
    rv_xori(10, a, -1);     put_result(10);
    rv_ori(10, a, -2048);   put_result(10);
    rv_andi(10, a, 1365);   put_result(10);
    rv_slli(10, a, 31);     put_result(10);
    rv_srli(10, a, 1);      put_result(10);
    rv_srai(10, a, 1);      put_result(10);
    rv_srai(10, a, 31);     put_result(10);
  end

  rv_lui(10, 32'hABCDE000);  put_result(10);
  rv_auipc(10, 32'h12345000); put_result(10);
  rv_auipc(10, 0);           put_result(10);

  // Chain results through every bypass distance
  rv_addi(9, 0, 1);
  rv_add(9, 9, 9);
  rv_add(9, 9, 9);
  rv_add(10, 9, 9);
  rv_add(11, 10, 9);
  rv_add(12, 11, 9);
  rv_add(13, 12, 10);
  rv_sub(14, 13, 11);
  rv_sw(14, 0, 2);
  rv_sw(13, 4, 2);
  rv_sw(12, 8, 2);
  rv_addi(2, 2, 12);
  rv_xor(3, 3, 14);
  rv_add(3, 3, 13);
endfunction

// Multiplies and their bypasses
function automatic void section_multiply();
  logic [31:0] operands [7][2] = '{
    '{32'h8000_0000, 32'h8000_0000},
    '{32'hFFFF_FFFF, 32'hFFFF_FFFF},
    '{32'h7FFF_FFFF, 32'h8000_0000},
    '{32'h1234_5678, 32'h9ABC_DEF0},
    '{32'hFFFF_FFFD, 32'd7},
    '{32'd0, 32'hDEAD_BEEF},
    '{32'h0001_0000, 32'h0001_0000}};
  foreach (operands[i]) begin
    rv_li(4, operands[i][0]);
    rv_li(5, operands[i][1]);
    rv_mul(10, 4, 5);    put_result(10);
    rv_mulh(10, 4, 5);   put_result(10);
    rv_mulhsu(10, 4, 5); put_result(10);
    rv_mulhsu(10, 5, 4); put_result(10);
    rv_mulhu(10, 4, 5);  put_result(10);
  end

  // Use products at once
  rv_li(4, 32'h0000_1234);
  rv_li(5, 32'hFFFF_0003);
  rv_mul(9, 4, 5);
  rv_add(10, 9, 4);
  rv_mul(11, 10, 9);
  rv_mulh(12, 11, 11);
  rv_mulhu(13, 12, 10);
  rv_sw(13, 0, 2);
  rv_sw(12, 4, 2);
  rv_sw(11, 8, 2);
  rv_sw(10, 12, 2);
  rv_addi(2, 2, 16);
  rv_add(3, 3, 13);

  // Feed a product to a branch and to an address
  rv_li(4, 3);
  rv_li(5, 5);
  rv_li(6, 15);
  rv_mul(9, 4, 5);
  rv_branch_far(3'b001, 9, 6, "fail");
  rv_li(7, DATA_INPUT);
  rv_li(8, 4);
  rv_mul(9, 8, 5);
  rv_add(9, 9, 7);
  rv_lw(10, 0, 9);
  put_result(10);
  rv_mul(9, 8, 8);
  rv_add(9, 7, 9);
  rv_lw(10, 0, 9);
  rv_mul(11, 10, 10);
  put_result(11);
endfunction

// Writes to x0
function automatic void section_zero();
  rv_li(4, 32'h55);
  rv_addi(0, 4, 1);
  rv_add(9, 0, 4);    put_result(9);
  rv_add(0, 4, 4);
  put_result(0);
  rv_mul(0, 4, 4);
  rv_add(9, 0, 0);    put_result(9);
  rv_lui(0, 32'hFFFFF000);
  put_result(0);
  rv_li(5, DATA_INPUT);
  rv_lw(0, 4, 5);
  rv_add(9, 0, 4);    put_result(9);
  rv_lw(0, 8, 5);
  rv_sw(0, 0, 2);
  rv_addi(2, 2, 4);
  rv_jal(0, "zero_next");
  label("zero_next");
  rv_auipc(9, 0);
  rv_jalr(0, 9, 12);
  rv_j("fail");
  rv_branch_far(3'b001, 0, 0, "fail");
  rv_beq(0, 0, "zero_done");
  rv_j("fail");
  label("zero_done");
endfunction

// Loads after stores to one address
function automatic void section_memory();
  rv_li(9, SCRATCH_BASE);
  rv_li(4, 32'hA1B2_C3D4);
  rv_li(5, 32'h5E);
  rv_li(6, 32'h8765);
  rv_li(7, 32'h80);

  rv_sw(4, 0, 9);  rv_lw(10, 0, 9);  put_result(10);
  rv_sb(5, 1, 9);  rv_lw(10, 0, 9);  put_result(10);
  rv_lb(10, 1, 9);  put_result(10);
  rv_lbu(10, 1, 9); put_result(10);
  rv_sb(7, 3, 9);  rv_lb(10, 3, 9);  put_result(10);
  rv_lbu(10, 3, 9); put_result(10);
  rv_sh(6, 2, 9);  rv_lh(10, 2, 9);  put_result(10);
  rv_lhu(10, 2, 9); put_result(10);
  rv_lw(10, 0, 9);  put_result(10);
  rv_sh(7, 0, 9);  rv_lh(10, 0, 9);  put_result(10);
  rv_lhu(10, 0, 9); put_result(10);
  rv_sb(6, 0, 9);  rv_sb(5, 2, 9);  rv_lw(10, 0, 9); put_result(10);
  rv_lb(10, 0, 9); put_result(10);
  rv_lb(10, 2, 9); put_result(10);
  rv_lh(10, 2, 9); put_result(10);

  // Load used by the next instruction
  rv_lw(10, 0, 9);
  rv_add(11, 10, 10);
  put_result(11);
  rv_lw(10, 0, 9);
  rv_sw(10, 4, 9);
  rv_lw(11, 4, 9);
  rv_beq(11, 10, "memory_forward_ok");
  rv_j("fail");
  label("memory_forward_ok");

  // Stores back to back, then loads of each
  rv_sw(4, 16, 9);
  rv_sw(5, 20, 9);
  rv_sh(6, 24, 9);
  rv_sb(7, 27, 9);
  rv_sb(4, 26, 9);
  rv_lw(10, 16, 9);
  rv_lw(11, 20, 9);
  rv_lw(12, 24, 9);
  rv_add(13, 10, 11);
  rv_add(13, 13, 12);
  put_result(13);

  // Store to a cached line, evict it, load it again
  rv_li(9, SCRATCH_BASE + 32'h1000);
  rv_sw(4, 8, 9);
  rv_lw(10, 8, 9);
  put_result(10);
  rv_sw(6, 8, 9);
  rv_lw(10, 8, 9);
  put_result(10);
  for (int page = 0; page < 4; page++) begin
    rv_li(11, DATA_CONFLICT + page * 32'h1000);
    rv_lw(12, 8, 11);
    rv_add(3, 3, 12);
  end
  rv_lw(10, 8, 9);
  put_result(10);
  rv_sw(5, 8, 9);
  for (int page = 0; page < 4; page++) begin
    rv_li(11, DATA_ALIAS + page * 32'h1000);
    rv_lw(12, 8, 11);
    rv_add(3, 3, 12);
  end
  rv_lw(10, 8, 9);
  put_result(10);
endfunction

// Conflicting lines in one set and a sequential sweep
function automatic void section_cache();
  logic [31:0] regions [4] = '{DATA_INPUT, DATA_CONFLICT, DATA_ALIAS, DATA_HIGH};
  logic [31:0] order [12] = '{0, 1, 0, 2, 0, 3, 1, 2, 3, 0, 1, 0};
  for (int pass = 0; pass < 2; pass++) begin
    foreach (order[i])
      for (int page = 0; page < 4; page += 1 + pass) begin
        rv_li(9, regions[order[i]] + page * 32'h1000);
        rv_lw(10, 4 * ((i + page + pass) % 16), 9);
        put_result(10);
      end
  end

  // Sum the large table twice
  rv_li(13, 2);
  label("sweep_pass");
  rv_li(9, DATA_INPUT + 32'h8000);
  rv_li(10, DATA_INPUT + 32'h8000 + TABLE_WORDS * 4);
  rv_li(11, 0);
  label("sweep_loop");
  rv_lw(12, 0, 9);
  rv_addi(9, 9, 4);
  rv_add(11, 11, 12);
  rv_bne(9, 10, "sweep_loop");
  put_result(11);
  rv_li(12, table_sum);
  rv_branch_far(3'b001, 11, 12, "fail");
  rv_addi(13, 13, -1);
  rv_bne(13, 0, "sweep_pass");
endfunction

// Loops whose branches the BTB learns
function automatic void section_loops();
  rv_li(9, 40);
  rv_li(10, 0);
  label("loop_outer");
  rv_andi(11, 9, 1);
  rv_beq(11, 0, "loop_even");
  rv_addi(10, 10, 3);
  label("loop_even");
  rv_andi(11, 9, 3);
  rv_bne(11, 0, "loop_no_call");
  rv_jal(1, "loop_routine");
  label("loop_no_call");
  rv_li(12, 2);
  label("loop_inner");
  rv_add(10, 10, 12);
  rv_addi(12, 12, -1);
  rv_bne(12, 0, "loop_inner");
  rv_add(10, 10, 9);
  rv_sw(10, 0, 2);
  rv_addi(2, 2, 4);
  rv_addi(9, 9, -1);
  rv_bne(9, 0, "loop_outer");
  put_result(10);
  rv_j("loop_done");

  label("loop_routine");
  rv_slli(13, 10, 1);
  rv_xor(10, 10, 13);
  rv_jalr(0, 1, 0);
  label("loop_done");
endfunction

// Calls into code that conflicts in the instruction cache and BTB
function automatic void section_far_code();
  logic [31:0] twins [4] = '{CODE_BASE + TWIN_OFFSET, CODE_ALIAS + TWIN_OFFSET,
                             CODE_HIGH + TWIN_OFFSET, CODE_BASE + TWIN_OFFSET - 32'h1000};
  rv_li(14, 6);
  rv_li(13, 0);
  align_code(32'h1000);
  label("far_loop");
  foreach (twins[i]) begin
    rv_far_jump(1, 15, twins[i]);
    rv_sw(13, 0, 2);
    rv_addi(2, 2, 4);
  end
  rv_addi(14, 14, -1);
  rv_bne(14, 0, "far_loop");
  put_result(13);
endfunction

// Same layout at every twin address, with a distinct step
function automatic void build_twins();
  logic [31:0] twins [4] = '{CODE_BASE + TWIN_OFFSET, CODE_ALIAS + TWIN_OFFSET,
                             CODE_HIGH + TWIN_OFFSET, CODE_BASE + TWIN_OFFSET - 32'h1000};
  foreach (twins[i]) begin
    string loop_name = $sformatf("twin_loop_%0d", i);
    asm_origin(twins[i]);
    rv_li(12, 3 + i);
    label(loop_name);
    rv_addi(13, 13, 17 * (i + 1));
    rv_slli(15, 13, i);
    rv_xor(13, 13, 15);
    rv_addi(12, 12, -1);
    rv_bne(12, 0, loop_name);
    if (i % 2 == 0)
      rv_beq(12, 0, $sformatf("twin_return_%0d", i));
    rv_addi(13, 13, 1);
    label($sformatf("twin_return_%0d", i));
    rv_jalr(0, 1, 0);
  end
endfunction

// Stores faster than the bus drains them
function automatic void section_store_burst();
  int data [8] = '{4, 5, 6, 7, 8, 10, 11, 12};
  rv_li(9, BURST_BASE);
  rv_li(14, 4);
  foreach (data[i])
    rv_li(data[i], 32'h1111_1111 * (i + 1) + 32'h0F0F);
  label("burst_loop");
  foreach (data[i])
    rv_sw(data[i], 4 * i, 9);
  rv_sh(5, 32, 9);
  rv_sb(6, 34, 9);
  rv_sb(7, 35, 9);
  rv_sw(8, 36, 9);
  rv_sw(9, 48, 9);
  rv_sw(10, 64, 9);
  rv_lw(12, 32, 9);
  rv_lw(13, 4, 9);
  rv_add(13, 12, 13);
  put_result(13);
  rv_addi(9, 9, 128);
  rv_addi(4, 4, 1);
  rv_addi(14, 14, -1);
  rv_bne(14, 0, "burst_loop");
endfunction

// Random operations over a register set
function automatic void section_random(int count, bit upper_registers, string prefix);
  int registers [$];
  int window_written [int];
  int window_offset = 0;
  int skip_count = 0;
  for (int r = 4; r <= 12; r++)
    registers.push_back(r);
  if (upper_registers)
    for (int r = 16; r < register_limit; r++)
      registers.push_back(r);

  rv_li(14, SCRATCH_BASE + 32'h2000);
  foreach (registers[i])
    rv_li(registers[i], build_random());

  for (int step = 0; step < count; step++) begin
    logic [31:0] pick = build_random();
    int rd = registers[build_random() % registers.size()];
    int rs1 = registers[build_random() % registers.size()];
    int rs2 = registers[build_random() % registers.size()];
    int choice = pick % 100;
    if (pick[31:28] == 0)
      rd = 0;
    if (choice < 30) begin
      case ((pick >> 8) % 10)
        0: rv_add(rd, rs1, rs2);
        1: rv_sub(rd, rs1, rs2);
        2: rv_sll(rd, rs1, rs2);
        3: rv_slt(rd, rs1, rs2);
        4: rv_sltu(rd, rs1, rs2);
        5: rv_xor(rd, rs1, rs2);
        6: rv_srl(rd, rs1, rs2);
        7: rv_sra(rd, rs1, rs2);
        8: rv_or(rd, rs1, rs2);
        default: rv_and(rd, rs1, rs2);
      endcase
    end else if (choice < 50) begin
      int immediate = int'(build_random() % 4096) - 2048;
      case ((pick >> 8) % 9)
        0: rv_addi(rd, rs1, immediate);
        1: rv_slti(rd, rs1, immediate);
        2: rv_sltiu(rd, rs1, immediate);
        3: rv_xori(rd, rs1, immediate);
        4: rv_ori(rd, rs1, immediate);
        5: rv_andi(rd, rs1, immediate);
        6: rv_slli(rd, rs1, immediate);
        7: rv_srli(rd, rs1, immediate);
        default: rv_srai(rd, rs1, immediate);
      endcase
    end else if (choice < 62) begin
      case ((pick >> 8) % 4)
        0: rv_mul(rd, rs1, rs2);
        1: rv_mulh(rd, rs1, rs2);
        2: rv_mulhsu(rd, rs1, rs2);
        default: rv_mulhu(rd, rs1, rs2);
      endcase
    end else if (choice < 65) begin
      if (pick[8])
        rv_lui(rd, build_random());
      else
        rv_auipc(rd, build_random());
    end else if (choice < 80) begin
      int offset = int'(build_random() % 64);
      case ((pick >> 8) % 3)
        0: begin
          offset &= ~3;
          rv_sw(rs2, window_offset + offset, 14);
          for (int b = 0; b < 4; b++) window_written[offset + b] = 1;
        end
        1: begin
          offset &= ~1;
          rv_sh(rs2, window_offset + offset, 14);
          for (int b = 0; b < 2; b++) window_written[offset + b] = 1;
        end
        default: begin
          rv_sb(rs2, window_offset + offset, 14);
          window_written[offset] = 1;
        end
      endcase
    end else if (choice < 92) begin
      int offset = int'(build_random() % 64);
      int size = 1 << ((pick >> 8) % 3);
      bit ready = 1;
      offset &= ~(size - 1);
      for (int b = 0; b < size; b++)
        if (!window_written.exists(offset + b))
          ready = 0;
      if (ready) begin
        case (size)
          1: if (pick[12]) rv_lb(rd, window_offset + offset, 14); else rv_lbu(rd, window_offset + offset, 14);
          2: if (pick[12]) rv_lh(rd, window_offset + offset, 14); else rv_lhu(rd, window_offset + offset, 14);
          default: rv_lw(rd, window_offset + offset, 14);
        endcase
      end else begin
        rv_xor(rd, rs1, rs2);
      end
    end else begin
      // Skip over one or two register operations
      string target = $sformatf("%s_skip_%0d", prefix, skip_count++);
      case ((pick >> 8) % 6)
        0: rv_beq(rs1, rs2, target);
        1: rv_blt(rs1, rs2, target);
        2: rv_bgeu(rs1, rs2, target);
        3: rv_bge(rs1, rs2, target);
        4: rv_bltu(rs1, rs2, target);
        default: rv_bne(rs1, rs2, target);
      endcase
      rv_add(rd, rs1, rs2);
      if (pick[16])
        rv_mul(rs1, rd, rs2);
      label(target);
    end

    // Move to a fresh window now and then
    if (step % 40 == 39) begin
      window_offset += 64;
      window_written.delete();
    end
  end

  foreach (registers[i])
    put_result(registers[i]);
endfunction

// Registers read 0 after a core reset
function automatic void section_reset_state();
  rv_li(2, DUMP_BASE);
  for (int r = 1; r < 32; r++)
    if (r != 2)
      rv_sw(r, 4 * r, 2);
endfunction

// Words the core executes as no-ops
function automatic void section_noops();
  logic [31:0] words [$] = '{
    32'h0000_0073,                                   // ecall
    32'h0010_0073,                                   // ebreak
    32'h0FF0_000F,                                   // fence
    32'h0000_100F,                                   // fence.i
    32'h3000_2273,                                   // csrrs x4, mstatus, x0
    encode_r(7'b0000001, 5, 6, 3'b100, 4, OP_REG),   // div
    encode_r(7'b0000001, 5, 6, 3'b111, 4, OP_REG),   // remu
    encode_r(7'b0100000, 5, 6, 3'b001, 4, OP_REG),   // funct7 not in the table
    encode_r(7'b0000010, 5, 6, 3'b000, 4, OP_REG),
    encode_r(7'b0100000, 5, 6, 3'b001, 4, OP_IMM),   // slli with funct7 set
    encode_r(7'b0010000, 5, 6, 3'b101, 4, OP_IMM),
    encode_i(12, 6, 3'b011, 4, OP_LOAD),             // load funct3 011
    encode_i(12, 6, 3'b110, 4, OP_LOAD),
    encode_s(8, 5, 6, 3'b011),                       // store funct3 011
    encode_s(8, 5, 6, 3'b100),
    encode_i(8, 6, 3'b001, 4, OP_JALR),              // jalr funct3 001
    {7'b0, 5'd5, 5'd6, 3'b010, 5'd8, OP_BRANCH},     // branch funct3 010
    {7'b0, 5'd5, 5'd6, 3'b011, 5'd8, OP_BRANCH},
    32'h0000_4501,                                   // compressed encodings
    32'h1234_5672,
    32'hFFFF_FFFF,
    32'h0000_0000};
  rv_li(4, 32'h0000_0BAD);
  rv_li(5, 32'h1111_2222);
  rv_li(6, SCRATCH_BASE + 32'h0800);
  foreach (words[i])
    asm_word(words[i]);
  put_result(4);
  put_result(5);
  put_result(6);
endfunction

// Misaligned accesses are aligned down, and targets to a multiple of four
function automatic void section_alignment();
  rv_li(9, SCRATCH_BASE + 32'h0900);
  rv_li(4, 32'hCAFE_F00D);
  rv_li(5, 32'h0000_9876);
  rv_sw(4, 3, 9);
  rv_lw(10, 1, 9);   put_result(10);
  rv_sh(5, 7, 9);
  rv_lh(10, 5, 9);   put_result(10);
  rv_lhu(10, 7, 9);  put_result(10);
  rv_lw(10, 6, 9);   put_result(10);
  rv_lbu(10, 6, 9);  put_result(10);

  // Link and target of a jump to an unaligned address
  rv_auipc(11, 0);
  rv_jalr(12, 11, 14);
  rv_j("fail");
  rv_addi(13, 0, 7);
  put_result(12);
  put_result(13);
  rv_sub(12, 12, 11);
  put_result(12);

  // Branch and jump offsets that are not a multiple of four
  rv_li(13, 0);
  asm_word({7'b0, 5'd0, 5'd0, 3'b000, 4'b0101, 1'b0, OP_BRANCH});
  rv_addi(13, 13, 1);
  rv_addi(13, 13, 2);
  asm_word({1'b0, 10'd5, 1'b0, 8'b0, 5'd1, OP_JAL});
  rv_addi(13, 13, 4);
  rv_addi(13, 13, 8);
  put_result(13);
  rv_auipc(12, 0);
  rv_sub(12, 12, 1);
  put_result(12);
endfunction

// Register numbers above x15, which name x0 to x15 with 16 registers
function automatic void section_upper_registers();
  int upper [$] = '{20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 31};
  foreach (upper[i])
    rv_li(upper[i], 32'h0101_0101 * (i + 3) ^ 32'h00F0_0F00);
  rv_addi(16, 0, 99);
  rv_add(4, 16, 20);
  put_result(4);
  rv_add(17, 21, 22);
  rv_add(5, 17, 1);
  put_result(5);
  for (int i = 0; i + 2 < upper.size(); i++) begin
    rv_xor(upper[i], upper[i + 1], upper[i + 2]);
    rv_mul(upper[i + 1], upper[i], upper[i + 2]);
    put_result(upper[i]);
    put_result(upper[i + 1]);
  end
  for (int r = 4; r < 16; r++)
    put_result(r);
endfunction

// Results that an instruction held in EX picks up from the forwarding paths
function automatic void section_held_operands();
  rv_li(9, SCRATCH_BASE + 32'h0A00);
  rv_li(15, DATA_INPUT);
  rv_li(4, 32'h0000_1357);
  rv_li(5, 32'h0002_468A);
  for (int producer = 0; producer < 3; producer++)
    for (int holder = 0; holder < 3; holder++)
      for (int distance = 0; distance < 3; distance++) begin
        int offset = 4 * (9 * producer + 3 * holder + distance);
        case (producer)
          0: rv_add(10, 4, 5);
          1: rv_lw(10, offset, 15);
          default: rv_mul(10, 4, 5);
        endcase
        for (int gap = 0; gap < distance; gap++)
          rv_addi(11, 4, gap);
        case (holder)
          0: rv_sw(5, offset, 9);
          1: begin
            rv_li(12, DATA_CONFLICT + 32'h1000 * (1 + (offset / 4) % 3) + 32'(offset % 64));
            rv_lw(12, 0, 12);
          end
          default: rv_mul(12, 5, 4);
        endcase
        rv_add(13, 10, 4);
        rv_sub(14, 10, 13);
        rv_addi(4, 13, 1);
        rv_sw(10, offset, 9);
        put_result(13);
        put_result(14);
      end
endfunction

// Lines whose addresses differ in one tag bit each
function automatic void build_probes();
  asm_data(DATA_PROBE, table_value(DATA_PROBE));
  asm_origin(CODE_PROBE);
  rv_addi(13, 13, 100);
  rv_jalr(0, 1, 0);
  for (int bit_index = 10; bit_index < 32; bit_index++) begin
    logic [31:0] flipped = 32'h1 << bit_index;
    asm_data(DATA_PROBE ^ flipped, table_value(DATA_PROBE ^ flipped));
    asm_origin(CODE_PROBE ^ flipped);
    rv_addi(13, 13, bit_index);
    rv_jalr(0, 1, 0);
  end
endfunction

// Look up each flipped line right after its neighbour
function automatic void section_tag_probes();
  rv_li(13, 0);
  for (int bit_index = 10; bit_index < 32; bit_index++) begin
    logic [31:0] flipped = 32'h1 << bit_index;
    rv_li(9, DATA_PROBE);
    rv_lw(10, 0, 9);
    rv_li(9, DATA_PROBE ^ flipped);
    rv_lw(11, 0, 9);
    rv_sub(10, 11, 10);
    put_result(10);
    rv_far_jump(1, 15, CODE_PROBE);
    rv_far_jump(1, 15, CODE_PROBE ^ flipped);
    rv_sw(13, 0, 2);
    rv_addi(2, 2, 4);
  end
  put_result(13);
endfunction

// Loops whose run time the bench bounds, each between two timing stores
function automatic void section_timed_loops();
  rv_li(15, TIMING_BASE);
  rv_li(11, DATA_INPUT + 32'h0040);
  rv_li(13, 32'h0001_0003);
  for (int loop = 0; loop < 3; loop++) begin
    string name = $sformatf("timed_loop_%0d", loop);
    rv_li(9, TIMED_COUNT);
    rv_li(10, 1);
    rv_li(12, 0);
    align_code(16);
    rv_sw(0, 8 * loop, 15);
    label(name);
    case (loop)
      0: rv_addi(12, 12, 1);
      1: begin
        rv_lw(10, 0, 11);
        rv_add(12, 12, 10);
      end
      default: begin
        rv_mul(10, 10, 13);
        rv_add(12, 12, 10);
      end
    endcase
    rv_addi(9, 9, -1);
    rv_bne(9, 0, name);
    rv_sw(12, 8 * loop + 4, 15);
    rv_add(3, 3, 12);
  end

  // Train a BTB entry with a taken jump, then run a loop on an address that
  // shares its index but not its partial tag, which must not be predicted
  rv_j("alias_train");
  align_code(1024);
  label("alias_train");
  rv_jal(0, "alias_trained");
  rv_addi(0, 0, 0);
  label("alias_trained");
  rv_li(9, TIMED_COUNT);
  rv_li(12, 0);
  rv_sw(0, 24, 15);
  rv_j("alias_loop");
  align_code(1024);
  label("alias_loop");
  rv_addi(12, 12, 1);
  rv_addi(9, 9, -1);
  rv_bne(9, 0, "alias_loop");
  rv_sw(12, 28, 15);
  rv_add(3, 3, 12);

  // Run a loop over two lines of one instruction cache set, with its two
  // jumps on different BTB entries
  rv_li(9, TIMED_COUNT);
  rv_li(12, 0);
  rv_sw(0, 32, 15);
  rv_j("set_loop");
  align_code(1024);
  label("set_loop");
  rv_addi(12, 12, 1);
  rv_j("set_loop_far");
  label("set_loop_exit");
  rv_sw(12, 36, 15);
  rv_add(3, 3, 12);
  rv_j("set_loop_done");
  align_code(2048);
  label("set_loop_far");
  rv_addi(9, 9, -1);
  rv_addi(0, 0, 0);
  rv_bne(9, 0, "set_loop");
  rv_j("set_loop_exit");
  label("set_loop_done");
endfunction

// Whole program
function automatic void build_program();
  image.delete();
  label_address.delete();
  program_errors = 0;
  far_branch_count = 0;
  build_state = 32'h1234_5679;

  build_tables();
  build_twins();
  build_probes();

  asm_origin(CODE_BASE);
  label("start");
  rv_li(2, MARKER_ADDRESS);
  rv_li(3, MARKER_VALUE);
  rv_sw(3, 0, 2);
  section_reset_state();
  rv_li(2, OUTPUT_BASE);
  rv_li(3, 0);

  section_alu();
  section_multiply();
  section_zero();
  section_noops();
  section_memory();
  section_alignment();
  section_held_operands();
  section_loops();
  section_timed_loops();
  section_store_burst();
  section_cache();
  section_far_code();
  section_tag_probes();
  section_upper_registers();
  section_random(400, 0, "common");
  if (register_limit == 32)
    section_random(250, 1, "full");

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

  if (asm_pc >= CODE_BASE + TWIN_OFFSET - 32'h1000)
    asm_error($sformatf("main code reaches %h and overlaps the twins", asm_pc));
  asm_link();
endfunction

// Restart cases of the branch target buffer, on warm code
// Each case stores x8 (the passes left) before and after its body, and the
// bench times the two word writes in the last pass, when the instruction cache
// and the buffer have seen the code twice.
localparam int          RESTART_PASSES   = 3;
localparam int          RESTART_COUNT    = 20;
localparam int          RESTART_SETTLE   = 12;
localparam int          RESTART_MIN_SPAN = 24;

string       restart_names [$];
int          restart_spans [$];
int          restart_bodies [$];

// Wait for the bus to go quiet, then store the start marker and run a lead of
// no-ops so that the span from marker to marker is even and long enough for the
// first word write to leave the bus before the second is made. The word after
// the lead lands at word first_word of its line, or anywhere for -1.
function automatic void restart_open(string name, int body_cycles, int first_word);
  int index = restart_names.size();
  int lead = RESTART_MIN_SPAN - 2 - body_cycles;
  string settle = $sformatf("restart_settle_%0d", index);
  if (lead < 1)
    lead = 1;
  if ((2 + lead + body_cycles) % 2 != 0)
    lead++;

  rv_addi(10, 0, RESTART_SETTLE);
  label(settle);
  rv_addi(10, 10, -1);
  rv_bne(10, 0, settle);
  while (first_word >= 0 && ((asm_pc >> 2) + 1 + lead) % 4 != first_word)
    rv_addi(0, 0, 0);
  rv_sw(8, 8 * index, 15);
  repeat (lead) rv_addi(0, 0, 0);

  // The store takes two cycles, each no-op one
  restart_names.push_back(name);
  restart_spans.push_back(2 + lead + body_cycles);
  restart_bodies.push_back(body_cycles);
endfunction

function automatic void restart_close();
  rv_sw(8, 8 * (restart_names.size() - 1) + 4, 15);
endfunction

// A loop of two instructions whose head sits at word head_word of its line.
// The first pass through its branch and the exit are mispredicted.
function automatic void restart_loop(int head_word);
  string head = $sformatf("restart_loop_%0d", head_word);
  restart_open($sformatf("loop with its head at word %0d", head_word), 1 + 2 * RESTART_COUNT + 2 + 2,
               (head_word + 3) % 4);
  rv_addi(11, 0, RESTART_COUNT);
  label(head);
  rv_addi(11, 11, -1);
  rv_bne(11, 0, head);
  restart_close();
endfunction

// A branch taken in the last pass only, whose target starts a chain of jumps
// that the earlier passes trained. Each jump is the first fetch after a restart,
// so none is predicted and each is mispredicted.
function automatic void restart_jumps(int jumps);
  string prefix = $sformatf("restart_jumps_%0d", jumps);
  restart_open(jumps == 1 ? "branch into one trained jump" : "branch into two trained jumps", 3 + 3 * jumps + 1, -1);
  rv_beq(8, 9, $sformatf("%s_0", prefix));
  rv_jal(0, $sformatf("%s_0", prefix));
  for (int jump = 0; jump < jumps; jump++) begin
    label($sformatf("%s_%0d", prefix, jump));
    rv_jal(0, jump + 1 < jumps ? $sformatf("%s_%0d", prefix, jump + 1) : $sformatf("%s_end", prefix));
    rv_j("fail");
  end
  label($sformatf("%s_end", prefix));
  rv_addi(0, 0, 0);
  restart_close();
endfunction

// Whole program of the restart test
function automatic void build_restart_program();
  image.delete();
  label_address.delete();
  program_errors = 0;
  far_branch_count = 0;
  restart_names.delete();
  restart_spans.delete();
  restart_bodies.delete();

  asm_origin(CODE_BASE);
  label("start");
  rv_li(15, RESTART_BASE);
  rv_addi(9, 0, 1);
  rv_addi(8, 0, RESTART_PASSES);
  label("restart_pass");
  for (int head_word = 0; head_word < 4; head_word++)
    restart_loop(head_word);
  restart_jumps(1);
  restart_jumps(2);
  rv_addi(8, 8, -1);
  rv_bne(8, 0, "restart_pass");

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

  // Keep every branch on an entry of its own
  if (asm_pc > CODE_BASE + 1024)
    asm_error($sformatf("restart program reaches %h, so two of its branches can share a buffer entry", asm_pc));
  asm_link();
endfunction
