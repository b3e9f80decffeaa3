// Instruction encoders and ISA model

typedef struct packed {
  logic [31:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
} bus_write_t;

// A load miss's line read and the count of stores that precede it in program order
typedef struct packed {
  logic [31:0] address;
  int          writes_before;
} data_read_t;

// Memory image shared by the bus model and the ISA model
logic [31:0] image [logic [29:0]];

function automatic logic [31:0] fill_word(logic [31:0] address);
  // Give unwritten memory an address-dependent value so that a wrong address shows in the data.
  return {address[31:2], 2'b00} ^ 32'h9E37_79B9;
endfunction

function automatic logic [31:0] image_read(logic [31:0] address);
  if (image.exists(address[31:2]))
    return image[address[31:2]];
  return fill_word(address);
endfunction

function automatic logic [31:0] merge_word(logic [31:0] old_word, logic [31:0] data, logic [3:0] strobe);
  logic [31:0] merged = old_word;
  for (int lane = 0; lane < 4; lane++)
    if (strobe[lane])
      merged[lane*8 +: 8] = data[lane*8 +: 8];
  return merged;
endfunction

// Opcodes
localparam logic [6:0] OP_LUI    = 7'b0110111;
localparam logic [6:0] OP_AUIPC  = 7'b0010111;
localparam logic [6:0] OP_JAL    = 7'b1101111;
localparam logic [6:0] OP_JALR   = 7'b1100111;
localparam logic [6:0] OP_BRANCH = 7'b1100011;
localparam logic [6:0] OP_LOAD   = 7'b0000011;
localparam logic [6:0] OP_STORE  = 7'b0100011;
localparam logic [6:0] OP_IMM    = 7'b0010011;
localparam logic [6:0] OP_REG    = 7'b0110011;

// Field encoders
function automatic logic [31:0] encode_r(logic [6:0] funct7, int rs2, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
  return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
endfunction

function automatic logic [31:0] encode_i(int immediate, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
  logic [31:0] value = immediate;
  return {value[11:0], 5'(rs1), funct3, 5'(rd), opcode};
endfunction

function automatic logic [31:0] encode_s(int immediate, int rs2, int rs1, logic [2:0] funct3);
  logic [31:0] value = immediate;
  return {value[11:5], 5'(rs2), 5'(rs1), funct3, value[4:0], OP_STORE};
endfunction

function automatic logic [31:0] encode_b_offset(int offset);
  logic [31:0] value = offset;
  return {value[12], value[10:5], 13'b0, value[4:1], value[11], 7'b0};
endfunction

function automatic logic [31:0] encode_j_offset(int offset);
  logic [31:0] value = offset;
  return {value[20], value[10:1], value[11], value[19:12], 12'b0};
endfunction

// Assembler state
logic [31:0] asm_pc;
logic [31:0] label_address [string];
logic [31:0] fixup_pc [$];
string       fixup_label [$];
int          register_limit;
int          program_errors;

function automatic void asm_error(string message);
  $display("BENCH ERROR: program build: %s", message);
  program_errors++;
endfunction

function automatic void asm_origin(logic [31:0] address);
  asm_pc = address;
endfunction

// Lines holding code, and the line after each, which a fetch can read ahead
bit          code_line [logic [31:4]];

function automatic void asm_word(logic [31:0] word);
  if (image.exists(asm_pc[31:2]))
    asm_error($sformatf("address %h written twice", asm_pc));
  image[asm_pc[31:2]] = word;
  code_line[asm_pc[31:4]] = 1;
  code_line[asm_pc[31:4] + 1] = 1;
  asm_pc += 4;
endfunction

function automatic void asm_data(logic [31:0] address, logic [31:0] word);
  image[address[31:2]] = word;
endfunction

function automatic void label(string name);
  if (label_address.exists(name))
    asm_error($sformatf("label %s defined twice", name));
  label_address[name] = asm_pc;
endfunction

function automatic void asm_reference(string name, logic [31:0] word);
  fixup_pc.push_back(asm_pc);
  fixup_label.push_back(name);
  asm_word(word);
endfunction

// Resolve branch and jump targets
function automatic void asm_link();
  foreach (fixup_pc[i]) begin
    logic [31:0] pc = fixup_pc[i];
    logic [31:0] word = image[pc[31:2]];
    int offset;
    if (!label_address.exists(fixup_label[i])) begin
      asm_error($sformatf("undefined label %s", fixup_label[i]));
      continue;
    end
    offset = int'(label_address[fixup_label[i]] - pc);
    if (word[6:0] == OP_BRANCH) begin
      if (offset < -4096 || offset > 4094)
        asm_error($sformatf("branch to %s out of range", fixup_label[i]));
      image[pc[31:2]] = word | encode_b_offset(offset);
    end else begin
      if (offset < -(1 << 20) || offset >= (1 << 20))
        asm_error($sformatf("jump to %s out of range", fixup_label[i]));
      image[pc[31:2]] = word | encode_j_offset(offset);
    end
  end
  fixup_pc.delete();
  fixup_label.delete();
endfunction

// Register and immediate instructions
function automatic void rv_lui(int rd, logic [31:0] upper);
  asm_word({upper[31:12], 5'(rd), OP_LUI});
endfunction

function automatic void rv_auipc(int rd, logic [31:0] upper);
  asm_word({upper[31:12], 5'(rd), OP_AUIPC});
endfunction

function automatic void rv_imm(logic [2:0] funct3, int rd, int rs1, int immediate);
  if (immediate < -2048 || immediate > 2047)
    asm_error($sformatf("immediate %0d out of range", immediate));
  asm_word(encode_i(immediate, rs1, funct3, rd, OP_IMM));
endfunction

function automatic void rv_addi(int rd, int rs1, int immediate);  rv_imm(3'b000, rd, rs1, immediate); endfunction
function automatic void rv_slti(int rd, int rs1, int immediate);  rv_imm(3'b010, rd, rs1, immediate); endfunction
function automatic void rv_sltiu(int rd, int rs1, int immediate); rv_imm(3'b011, rd, rs1, immediate); endfunction
function automatic void rv_xori(int rd, int rs1, int immediate);  rv_imm(3'b100, rd, rs1, immediate); endfunction
function automatic void rv_ori(int rd, int rs1, int immediate);   rv_imm(3'b110, rd, rs1, immediate); endfunction
function automatic void rv_andi(int rd, int rs1, int immediate);  rv_imm(3'b111, rd, rs1, immediate); endfunction

function automatic void rv_shift(logic [2:0] funct3, logic [6:0] funct7, int rd, int rs1, int amount);
  asm_word(encode_r(funct7, amount & 31, rs1, funct3, rd, OP_IMM));
endfunction

function automatic void rv_slli(int rd, int rs1, int amount); rv_shift(3'b001, 7'b0000000, rd, rs1, amount); endfunction
function automatic void rv_srli(int rd, int rs1, int amount); rv_shift(3'b101, 7'b0000000, rd, rs1, amount); endfunction
function automatic void rv_srai(int rd, int rs1, int amount); rv_shift(3'b101, 7'b0100000, rd, rs1, amount); endfunction

function automatic void rv_reg(logic [6:0] funct7, logic [2:0] funct3, int rd, int rs1, int rs2);
  asm_word(encode_r(funct7, rs2, rs1, funct3, rd, OP_REG));
endfunction

function automatic void rv_add(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b000, rd, rs1, rs2); endfunction
function automatic void rv_sub(int rd, int rs1, int rs2);    rv_reg(7'b0100000, 3'b000, rd, rs1, rs2); endfunction
function automatic void rv_sll(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b001, rd, rs1, rs2); endfunction
function automatic void rv_slt(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b010, rd, rs1, rs2); endfunction
function automatic void rv_sltu(int rd, int rs1, int rs2);   rv_reg(7'b0000000, 3'b011, rd, rs1, rs2); endfunction
function automatic void rv_xor(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b100, rd, rs1, rs2); endfunction
function automatic void rv_srl(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b101, rd, rs1, rs2); endfunction
function automatic void rv_sra(int rd, int rs1, int rs2);    rv_reg(7'b0100000, 3'b101, rd, rs1, rs2); endfunction
function automatic void rv_or(int rd, int rs1, int rs2);     rv_reg(7'b0000000, 3'b110, rd, rs1, rs2); endfunction
function automatic void rv_and(int rd, int rs1, int rs2);    rv_reg(7'b0000000, 3'b111, rd, rs1, rs2); endfunction
function automatic void rv_mul(int rd, int rs1, int rs2);    rv_reg(7'b0000001, 3'b000, rd, rs1, rs2); endfunction
function automatic void rv_mulh(int rd, int rs1, int rs2);   rv_reg(7'b0000001, 3'b001, rd, rs1, rs2); endfunction
function automatic void rv_mulhsu(int rd, int rs1, int rs2); rv_reg(7'b0000001, 3'b010, rd, rs1, rs2); endfunction
function automatic void rv_mulhu(int rd, int rs1, int rs2);  rv_reg(7'b0000001, 3'b011, rd, rs1, rs2); endfunction

// Loads and stores
function automatic void rv_load(logic [2:0] funct3, int rd, int offset, int rs1);
  asm_word(encode_i(offset, rs1, funct3, rd, OP_LOAD));
endfunction

function automatic void rv_lb(int rd, int offset, int rs1);  rv_load(3'b000, rd, offset, rs1); endfunction
function automatic void rv_lh(int rd, int offset, int rs1);  rv_load(3'b001, rd, offset, rs1); endfunction
function automatic void rv_lw(int rd, int offset, int rs1);  rv_load(3'b010, rd, offset, rs1); endfunction
function automatic void rv_lbu(int rd, int offset, int rs1); rv_load(3'b100, rd, offset, rs1); endfunction
function automatic void rv_lhu(int rd, int offset, int rs1); rv_load(3'b101, rd, offset, rs1); endfunction

function automatic void rv_store(logic [2:0] funct3, int rs2, int offset, int rs1);
  asm_word(encode_s(offset, rs2, rs1, funct3));
endfunction

function automatic void rv_sb(int rs2, int offset, int rs1); rv_store(3'b000, rs2, offset, rs1); endfunction
function automatic void rv_sh(int rs2, int offset, int rs1); rv_store(3'b001, rs2, offset, rs1); endfunction
function automatic void rv_sw(int rs2, int offset, int rs1); rv_store(3'b010, rs2, offset, rs1); endfunction

// Control transfer
function automatic void rv_branch(logic [2:0] funct3, int rs1, int rs2, string target);
  asm_reference(target, {7'b0, 5'(rs2), 5'(rs1), funct3, 5'b0, OP_BRANCH});
endfunction

function automatic void rv_beq(int rs1, int rs2, string target);  rv_branch(3'b000, rs1, rs2, target); endfunction
function automatic void rv_bne(int rs1, int rs2, string target);  rv_branch(3'b001, rs1, rs2, target); endfunction
function automatic void rv_blt(int rs1, int rs2, string target);  rv_branch(3'b100, rs1, rs2, target); endfunction
function automatic void rv_bge(int rs1, int rs2, string target);  rv_branch(3'b101, rs1, rs2, target); endfunction
function automatic void rv_bltu(int rs1, int rs2, string target); rv_branch(3'b110, rs1, rs2, target); endfunction
function automatic void rv_bgeu(int rs1, int rs2, string target); rv_branch(3'b111, rs1, rs2, target); endfunction

function automatic void rv_jal(int rd, string target);
  asm_reference(target, {20'b0, 5'(rd), OP_JAL});
endfunction

function automatic void rv_jalr(int rd, int rs1, int offset);
  asm_word(encode_i(offset, rs1, 3'b000, rd, OP_JALR));
endfunction

// Branch to a distant label
int far_branch_count;

function automatic void rv_branch_far(logic [2:0] funct3, int rs1, int rs2, string target);
  string skip = $sformatf("far_branch_%0d", far_branch_count++);
  rv_branch(funct3 ^ 3'b001, rs1, rs2, skip);
  rv_jal(0, target);
  label(skip);
endfunction

function automatic void rv_j(string target);
  rv_jal(0, target);
endfunction

// Load a 32-bit constant
function automatic void rv_li(int rd, logic [31:0] value);
  logic [31:0] upper = value + 32'h800;
  if ($signed(value) >= -2048 && $signed(value) <= 2047) begin
    rv_addi(rd, 0, int'($signed(value)));
    return;
  end
  rv_lui(rd, upper);
  if (value[11:0] != 0)
    rv_addi(rd, rd, int'($signed(value[11:0])));
endfunction

// Jump to an absolute address through a register
function automatic void rv_far_jump(int rd, int scratch, logic [31:0] target);
  logic [31:0] upper = target + 32'h800;
  rv_lui(scratch, upper);
  rv_jalr(rd, scratch, int'($signed(target[11:0])));
endfunction

// ISA model state
logic [31:0] model_registers [32];
logic [31:0] model_pc;
logic [31:0] model_memory [logic [29:0]];
bus_write_t  model_writes [$];
int          model_retired;

// Data cache model, which predicts every line read that a load miss makes
int          dcache_ways;
logic [31:10] dcache_tag [64][2];
bit          dcache_valid [64][2];
bit          dcache_unused [64];
data_read_t  model_data_reads [$];

function automatic void dcache_access(logic [31:0] address, bit store);
  int set = address[9:4];
  for (int way = 0; way < dcache_ways; way++)
    if (dcache_valid[set][way] && dcache_tag[set][way] == address[31:10]) begin
      dcache_unused[set] = way == 0;
      return;
    end
  if (store)
    return;

  // Refill the way not used last, with no write allocate
  model_data_reads.push_back('{address: {address[31:4], 4'b0}, writes_before: model_writes.size()});
  begin
    int victim = dcache_ways == 2 ? int'(dcache_unused[set]) : 0;
    dcache_valid[set][victim] = 1;
    dcache_tag[set][victim] = address[31:10];
    dcache_unused[set] = victim == 0;
  end
endfunction

// Bytes stored by the program, and bytes it loaded before storing them
bit          model_stored [logic [31:0]];
bit          model_loaded_early [logic [31:0]];

function automatic logic [31:0] model_read(logic [31:0] address);
  if (model_memory.exists(address[31:2]))
    return model_memory[address[31:2]];
  return fill_word(address);
endfunction

function automatic void model_reset(logic [31:0] start_pc);
  model_memory = image;
  foreach (model_registers[i])
    model_registers[i] = 0;
  model_pc = start_pc;
  model_writes.delete();
  model_retired = 0;
  model_stored.delete();
  model_loaded_early.delete();
  model_data_reads.delete();
  foreach (dcache_valid[set]) begin
    dcache_valid[set] = '{0, 0};
    dcache_unused[set] = 0;
  end
endfunction

function automatic logic [31:0] multiply_high(logic [31:0] a, logic [31:0] b, bit a_signed, bit b_signed);
  logic signed [65:0] wide_a = a_signed ? {{34{a[31]}}, a} : {34'b0, a};
  logic signed [65:0] wide_b = b_signed ? {{34{b[31]}}, b} : {34'b0, b};
  logic signed [65:0] product = wide_a * wide_b;
  return product[63:32];
endfunction

// Reject a program whose loads could see its own earlier run. After a core reset the
// program starts over on memory that it already wrote, so every byte it loads must be
// either never stored or stored earlier in the same run.
function automatic int model_restart_safe();
  int violations = 0;
  foreach (model_loaded_early[address])
    if (model_stored.exists(address)) begin
      if (violations < 4)
        $display("BENCH ERROR: model: byte %h is loaded before the program stores it", address);
      violations++;
    end
  return violations;
endfunction

// With 16 registers only the four low bits of a register number count
function automatic int register_number(logic [4:0] field);
  return register_limit == 16 ? int'(field[3:0]) : int'(field);
endfunction

// Run the model until its last write goes to the finish address; returns 0 on success
function automatic int model_run(logic [31:0] finish_address, int step_limit);
  for (int step = 0; step < step_limit; step++) begin
    logic [31:0] instruction = model_read(model_pc);
    logic [6:0]  opcode = instruction[6:0];
    logic [2:0]  funct3 = instruction[14:12];
    logic [6:0]  funct7 = instruction[31:25];
    int          rd = register_number(instruction[11:7]);
    logic [31:0] a = model_registers[register_number(instruction[19:15])];
    logic [31:0] b = model_registers[register_number(instruction[24:20])];
    logic [31:0] imm_i = {{20{instruction[31]}}, instruction[31:20]};
    logic [31:0] imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    logic [31:0] imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    logic [31:0] imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
    logic [31:0] next_pc = model_pc + 4;
    logic [31:0] result = 0;
    bit          writes_rd = 0;
    bit          stores = 0;
    logic [31:0] address = 0;
    logic [31:0] word;
    bus_write_t  write;

    // Decode as the specification's table, every other word is a no-op
    case (opcode)
      OP_LUI: begin
        result = {instruction[31:12], 12'b0};
        writes_rd = 1;
      end
      OP_AUIPC: begin
        result = model_pc + {instruction[31:12], 12'b0};
        writes_rd = 1;
      end
      OP_JAL: begin
        result = model_pc + 4;
        writes_rd = 1;
        next_pc = (model_pc + imm_j) & ~32'd3;
      end
      OP_JALR: if (funct3 == 3'b000) begin
        result = model_pc + 4;
        writes_rd = 1;
        next_pc = (a + imm_i) & ~32'd3;
      end
      OP_BRANCH: begin
        bit taken = 0;
        case (funct3)
          3'b000: taken = a == b;
          3'b001: taken = a != b;
          3'b100: taken = $signed(a) < $signed(b);
          3'b101: taken = $signed(a) >= $signed(b);
          3'b110: taken = a < b;
          3'b111: taken = a >= b;
          default: ;
        endcase
        if (taken)
          next_pc = (model_pc + imm_b) & ~32'd3;
      end
      OP_LOAD: if (funct3 inside {3'b000, 3'b001, 3'b010, 3'b100, 3'b101}) begin
        address = a + imm_i;
        address &= ~((32'd1 << funct3[1:0]) - 1);
        word = model_read(address) >> (8 * address[1:0]);
        writes_rd = 1;
        case (funct3)
          3'b000: result = {{24{word[7]}}, word[7:0]};
          3'b001: result = {{16{word[15]}}, word[15:0]};
          3'b100: result = {24'b0, word[7:0]};
          3'b101: result = {16'b0, word[15:0]};
          default: result = word;
        endcase
        for (int offset = 0; offset < (1 << funct3[1:0]); offset++)
          if (!model_stored.exists(address + offset))
            model_loaded_early[address + offset] = 1;
        if (code_line.exists(address[31:4])) begin
          $display("BENCH ERROR: model: load from %h, a line the fetch may read, at %h", address, model_pc);
          return 1;
        end
        dcache_access(address, 0);
      end
      OP_STORE: if (funct3 inside {3'b000, 3'b001, 3'b010}) begin
        address = a + imm_s;
        address &= ~((32'd1 << funct3[1:0]) - 1);
        write.address = {address[31:2], 2'b00};
        case (funct3)
          3'b000: begin
            write.strobe = 4'b0001 << address[1:0];
            write.data = {4{b[7:0]}};
          end
          3'b001: begin
            write.strobe = 4'b0011 << address[1:0];
            write.data = {2{b[15:0]}};
          end
          default: begin
            write.strobe = 4'b1111;
            write.data = b;
          end
        endcase
        model_memory[address[31:2]] = merge_word(model_read(address), write.data, write.strobe);
        for (int lane = 0; lane < 4; lane++)
          if (write.strobe[lane])
            model_stored[{address[31:2], 2'(lane)}] = 1;
        model_writes.push_back(write);
        dcache_access(address, 1);
        stores = 1;
      end
      OP_IMM: begin
        writes_rd = 1;
        case (funct3)
          3'b000: result = a + imm_i;
          3'b010: result = 32'($signed(a) < $signed(imm_i));
          3'b011: result = 32'(a < imm_i);
          3'b100: result = a ^ imm_i;
          3'b110: result = a | imm_i;
          3'b111: result = a & imm_i;
          3'b001: begin
            result = a << instruction[24:20];
            writes_rd = funct7 == 7'b0000000;
          end
          default: begin
            result = funct7[5] ? 32'($signed(a) >>> instruction[24:20]) : a >> instruction[24:20];
            writes_rd = funct7 == 7'b0000000 || funct7 == 7'b0100000;
          end
        endcase
      end
      OP_REG: begin
        writes_rd = 1;
        if (funct7 == 7'b0000001) begin
          case (funct3)
            3'b000: result = a * b;
            3'b001: result = multiply_high(a, b, 1, 1);
            3'b010: result = multiply_high(a, b, 1, 0);
            3'b011: result = multiply_high(a, b, 0, 0);
            default: writes_rd = 0;
          endcase
        end else if (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101))) begin
          case (funct3)
            3'b000: result = funct7[5] ? a - b : a + b;
            3'b001: result = a << b[4:0];
            3'b010: result = 32'($signed(a) < $signed(b));
            3'b011: result = 32'(a < b);
            3'b100: result = a ^ b;
            3'b101: result = funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
            3'b110: result = a | b;
            default: result = a & b;
          endcase
        end else begin
          writes_rd = 0;
        end
      end
      default: ;
    endcase

    if (writes_rd && rd != 0)
      model_registers[rd] = result;
    model_pc = next_pc;
    model_retired++;

    if (stores && write.address == finish_address)
      return 0;
  end
  $display("BENCH ERROR: model: no store to %h within %0d instructions", finish_address, step_limit);
  return 1;
endfunction
