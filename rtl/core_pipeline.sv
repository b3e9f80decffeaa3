// Five-stage integer pipeline

module core_pipeline #(
  parameter int          REGISTERS            = 32,
  parameter bit          MULTIPLIER_PIPELINED = 1'b1,
  parameter bit          BTB_ENABLE           = 1'b1,
  parameter logic [31:0] RESET_PC             = 32'h0200_0000
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,

  output logic [9:2]  fetch_index,
  output logic [31:4] fetch_address,
  output logic        fetch_flush,
  input  logic        fetch_ready,
  input  logic [31:0] fetch_instruction,

  input  logic        predict_taken,
  input  logic [31:2] predict_target,
  output logic        update_valid,
  output logic [24:2] update_pc,
  output logic [31:2] update_target,
  output logic        update_taken,

  output logic [9:2]  execute_index,
  output logic        memory_access,
  output logic        memory_store,
  output logic [31:2] memory_address,
  output logic [31:0] memory_store_data,
  output logic [3:0]  memory_store_strobe,
  input  logic        memory_stall,
  input  logic [31:0] memory_load_word
);
  localparam int INDEX_BITS = $clog2(REGISTERS);

  // Encode as {funct7[5], funct3}
  typedef enum logic [3:0] {
    ALU_ADD  = 4'b0000,
    ALU_SLL  = 4'b0001,
    ALU_SLT  = 4'b0010,
    ALU_SLTU = 4'b0011,
    ALU_XOR  = 4'b0100,
    ALU_SRL  = 4'b0101,
    ALU_OR   = 4'b0110,
    ALU_AND  = 4'b0111,
    ALU_SUB  = 4'b1000,
    ALU_SRA  = 4'b1101
  } alu_t;

  typedef struct packed {
    alu_t                  alu;
    logic                  a_pc;
    logic                  a_zero;
    logic                  b_immediate;
    logic [31:0]           immediate;
    logic [INDEX_BITS-1:0] rs1;
    logic [INDEX_BITS-1:0] rs2;
    logic [INDEX_BITS-1:0] rd;
    logic                  write_rd;
    logic                  uses_rs1;
    logic                  uses_rs2;
    logic                  load;
    logic                  store;
    logic                  branch;
    logic                  jal;
    logic                  jalr;
    logic                  multiply;
    logic [2:0]            funct3;
  } control_t;

  // Stage handshakes
  logic        decode_hold;
  logic        execute_hold;
  logic        memory_hold;
  logic        hazard;
  logic        redirect;
  logic [31:2] redirect_target;

  // Fetch
  logic [31:2] fetch_pc;
  logic [31:2] fetch_next;
  logic [31:2] predicted_next;
  logic        fetch_hold;
  logic        fetch_clock;

  // Decode
  logic        decode_valid;
  logic [31:0] decode_instruction;
  logic [31:2] decode_pc;
  logic [31:2] decode_predicted;
  logic        decode_clock;
  control_t    decoded;
  logic [31:0] register_a;
  logic [31:0] register_b;

  // Execute
  logic        execute_valid;
  // The operand-use bits are read in decode only.
  /* verilator lint_off UNUSEDSIGNAL */
  control_t    execute;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:2] execute_pc;
  logic [31:2] execute_predicted;
  logic [31:0] execute_operand_a;
  logic [31:0] execute_operand_b;
  logic        execute_clock;
  logic        operand_clock;
  logic [31:0] forward_a;
  logic [31:0] forward_b;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic [31:0] execute_result;
  logic        subtract;
  logic [32:0] sum;
  logic [31:0] shift_in;
  logic [31:0] shifted;
  logic [31:0] alu_a_reversed;
  logic [31:0] shifted_reversed;
  logic        less_signed;
  logic        less_unsigned;
  logic        taken;
  logic        condition;
  logic [31:2] target;
  logic [31:2] actual_next;
  logic        multiplier_busy;
  logic [31:0] multiplier_result;

  // Memory
  logic                  memory_valid;
  logic                  memory_load;
  logic                  memory_multiply;
  logic                  memory_write_rd;
  logic [INDEX_BITS-1:0] memory_rd;
  logic [2:0]            memory_funct3;
  logic [31:0]           memory_result;
  logic [31:0]           memory_final;
  logic [31:0]           load_value;
  logic                  memory_clock;

  // Writeback
  logic                  writeback_write;
  logic [INDEX_BITS-1:0] writeback_rd;
  logic [31:0]           writeback_result;
  logic                  writeback_clock;

  // Stall and flush decisions
  assign memory_hold  = memory_stall;
  assign execute_hold = memory_hold || multiplier_busy;
  assign hazard       = decode_valid && execute_valid && (execute.load || execute.multiply)
                        && execute.rd != '0
                        && ((decoded.uses_rs1 && decoded.rs1 == execute.rd)
                            || (decoded.uses_rs2 && decoded.rs2 == execute.rd));
  assign decode_hold  = execute_hold || hazard;
  assign redirect     = execute_valid && !execute_hold
                        && (BTB_ENABLE ? actual_next != execute_predicted : taken);
  assign redirect_target = actual_next;

  // Choose the next fetch address
  assign predicted_next = predict_taken ? predict_target : fetch_pc + 30'd1;
  assign fetch_hold     = decode_hold || !fetch_ready;
  assign fetch_next     = redirect ? redirect_target : fetch_hold ? fetch_pc : predicted_next;
  assign fetch_index    = fetch_next[9:2];
  assign fetch_address  = fetch_pc[31:4];
  assign fetch_flush    = redirect;

  // Every clock gate is also open during reset. A simulation that starts with
  // the reset already low sees no reset edge, and a gated register would keep
  // its initial value (the reset address here) without a clock.
  sg13g2_slgcp_1 u_gate_fetch (
    .GATE (redirect || !fetch_hold || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge reset_n)
    if (!reset_n) fetch_pc <= RESET_PC[31:2];
    else          fetch_pc <= fetch_next;

  // Register the fetched word
  sg13g2_slgcp_1 u_gate_decode (
    .GATE (!decode_hold && fetch_ready || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (decode_clock)
  );

  always_ff @(posedge decode_clock or negedge reset_n)
    if (!reset_n) begin
      decode_instruction <= '0;
      decode_pc          <= '0;
      decode_predicted   <= '0;
    end else begin
      decode_instruction <= fetch_instruction;
      decode_pc          <= fetch_pc;
      decode_predicted   <= predicted_next;
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)          decode_valid <= 1'b0;
    else if (redirect)     decode_valid <= 1'b0;
    else if (!decode_hold) decode_valid <= fetch_ready;

  // Decode the instruction, anything unlisted is a no-op
  always_comb begin
    logic [6:0] opcode;
    logic [2:0] funct3;
    logic [6:0] funct7;

    opcode = decode_instruction[6:0];
    funct3 = decode_instruction[14:12];
    funct7 = decode_instruction[31:25];

    decoded             = '0;
    decoded.rs1         = decode_instruction[15 +: INDEX_BITS];
    decoded.rs2         = decode_instruction[20 +: INDEX_BITS];
    decoded.rd          = decode_instruction[7 +: INDEX_BITS];
    decoded.funct3      = funct3;
    decoded.alu         = ALU_ADD;

    case (opcode)
      7'b0110111: begin
        decoded.write_rd    = 1'b1;
        decoded.a_zero      = 1'b1;
        decoded.b_immediate = 1'b1;
        decoded.immediate   = {decode_instruction[31:12], 12'd0};
      end
      7'b0010111: begin
        decoded.write_rd    = 1'b1;
        decoded.a_pc        = 1'b1;
        decoded.b_immediate = 1'b1;
        decoded.immediate   = {decode_instruction[31:12], 12'd0};
      end
      7'b1101111: begin
        decoded.write_rd  = 1'b1;
        decoded.jal       = 1'b1;
        decoded.immediate = {{12{decode_instruction[31]}}, decode_instruction[19:12],
                             decode_instruction[20], decode_instruction[30:21], 1'b0};
      end
      7'b1100111:
        if (funct3 == 3'd0) begin
          decoded.write_rd    = 1'b1;
          decoded.jalr        = 1'b1;
          decoded.uses_rs1    = 1'b1;
          decoded.b_immediate = 1'b1;
          decoded.immediate   = {{20{decode_instruction[31]}}, decode_instruction[31:20]};
        end
      7'b1100011:
        if (funct3 != 3'd2 && funct3 != 3'd3) begin
          decoded.branch    = 1'b1;
          decoded.uses_rs1  = 1'b1;
          decoded.uses_rs2  = 1'b1;
          decoded.immediate = {{20{decode_instruction[31]}}, decode_instruction[7],
                               decode_instruction[30:25], decode_instruction[11:8], 1'b0};
        end
      7'b0000011:
        if (funct3 != 3'd3 && funct3 < 3'd6) begin
          decoded.write_rd    = 1'b1;
          decoded.load        = 1'b1;
          decoded.uses_rs1    = 1'b1;
          decoded.b_immediate = 1'b1;
          decoded.immediate   = {{20{decode_instruction[31]}}, decode_instruction[31:20]};
        end
      7'b0100011:
        if (funct3 < 3'd3) begin
          decoded.store       = 1'b1;
          decoded.uses_rs1    = 1'b1;
          decoded.uses_rs2    = 1'b1;
          decoded.b_immediate = 1'b1;
          decoded.immediate   = {{20{decode_instruction[31]}}, decode_instruction[31:25],
                                 decode_instruction[11:7]};
        end
      7'b0010011:
        if (funct3 != 3'd1 && funct3 != 3'd5 || funct7 == 7'd0
            || funct3 == 3'd5 && funct7 == 7'b0100000) begin
          decoded.write_rd    = 1'b1;
          decoded.uses_rs1    = 1'b1;
          decoded.b_immediate = 1'b1;
          decoded.immediate   = {{20{decode_instruction[31]}}, decode_instruction[31:20]};
          decoded.alu         = alu_t'({funct3 == 3'd5 && funct7[5], funct3});
        end
      7'b0110011:
        if (funct7 == 7'd0 || funct7 == 7'b0100000 && (funct3 == 3'd0 || funct3 == 3'd5)) begin
          decoded.write_rd = 1'b1;
          decoded.uses_rs1 = 1'b1;
          decoded.uses_rs2 = 1'b1;
          decoded.alu      = alu_t'({funct7[5], funct3});
        end else if (funct7 == 7'b0000001 && !funct3[2]) begin
          decoded.write_rd = 1'b1;
          decoded.uses_rs1 = 1'b1;
          decoded.uses_rs2 = 1'b1;
          decoded.multiply = 1'b1;
        end
      default: ;
    endcase

    if (decoded.rd == '0) decoded.write_rd = 1'b0;
  end

  core_regfile #(
    .REGISTERS (REGISTERS)
  ) u_regfile (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .read_index_a (decoded.rs1),
    .read_index_b (decoded.rs2),
    .read_data_a  (register_a),
    .read_data_b  (register_b),
    .write_enable (writeback_write),
    .write_index  (writeback_rd),
    .write_data   (writeback_result)
  );

  // Register the decoded instruction
  sg13g2_slgcp_1 u_gate_execute (
    .GATE (!execute_hold && decode_valid || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (execute_clock)
  );

  always_ff @(posedge execute_clock or negedge reset_n)
    if (!reset_n) begin
      execute           <= '0;
      execute_pc        <= '0;
      execute_predicted <= '0;
    end else begin
      execute           <= decoded;
      execute_pc        <= decode_pc;
      execute_predicted <= decode_predicted;
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)           execute_valid <= 1'b0;
    else if (!execute_hold) execute_valid <= decode_valid && !hazard && !redirect;

  // Keep the operands current while execute is held
  // A held instruction would otherwise lose a value that leaves writeback
  // before it does, so the forwarded operands are written back every cycle.
  sg13g2_slgcp_1 u_gate_operand (
    .GATE ((execute_hold ? execute_valid : decode_valid) || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge reset_n)
    if (!reset_n) begin
      execute_operand_a <= '0;
      execute_operand_b <= '0;
    end else if (execute_hold) begin
      execute_operand_a <= forward_a;
      execute_operand_b <= forward_b;
    end else begin
      execute_operand_a <= register_a;
      execute_operand_b <= register_b;
    end

  // Forward from memory and writeback
  always_comb begin
    forward_a = execute_operand_a;
    forward_b = execute_operand_b;
    if (writeback_write && writeback_rd == execute.rs1) forward_a = writeback_result;
    if (writeback_write && writeback_rd == execute.rs2) forward_b = writeback_result;
    if (memory_valid && memory_write_rd && !memory_load && !memory_multiply) begin
      if (memory_rd == execute.rs1) forward_a = memory_result;
      if (memory_rd == execute.rs2) forward_b = memory_result;
    end
  end

  // Execute
  // One adder serves addition, subtraction, set-less-than and branch compares.
  assign alu_a    = execute.a_pc ? {execute_pc, 2'b00} : execute.a_zero ? 32'd0 : forward_a;
  assign alu_b    = execute.b_immediate ? execute.immediate : forward_b;
  assign subtract = execute.branch || execute.alu == ALU_SUB || execute.alu == ALU_SLT
                    || execute.alu == ALU_SLTU;
  assign sum      = {1'b0, alu_a} + {1'b0, subtract ? ~alu_b : alu_b} + {32'd0, subtract};

  assign less_unsigned = !sum[32];
  assign less_signed   = alu_a[31] != alu_b[31] ? alu_a[31] : sum[31];

  // Shift right, reversing the bits for a left shift
  always_comb
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      alu_a_reversed[bit_index]   = alu_a[31 - bit_index];
      shifted_reversed[bit_index] = shifted[31 - bit_index];
    end

  assign shift_in = execute.alu == ALU_SLL ? alu_a_reversed : alu_a;
  assign shifted  = 32'($signed({execute.alu == ALU_SRA && alu_a[31], shift_in}) >>> alu_b[4:0]);

  always_comb
    case (execute.alu)
      ALU_SLL:  alu_result = shifted_reversed;
      ALU_SLT:  alu_result = {31'd0, less_signed};
      ALU_SLTU: alu_result = {31'd0, less_unsigned};
      ALU_XOR:  alu_result = alu_a ^ alu_b;
      ALU_SRL:  alu_result = shifted;
      ALU_SRA:  alu_result = shifted;
      ALU_OR:   alu_result = alu_a | alu_b;
      ALU_AND:  alu_result = alu_a & alu_b;
      default:  alu_result = sum[31:0];
    endcase

  // Resolve branches and jumps
  always_comb
    case (execute.funct3)
      3'd0:    condition = forward_a == forward_b;
      3'd1:    condition = forward_a != forward_b;
      3'd4:    condition = less_signed;
      3'd5:    condition = !less_signed;
      3'd6:    condition = less_unsigned;
      default: condition = !less_unsigned;
    endcase

  assign taken       = execute.jal || execute.jalr || execute.branch && condition;
  assign target      = execute.jalr ? sum[31:2] : execute_pc + execute.immediate[31:2];
  assign actual_next = taken ? target : execute_pc + 30'd1;

  assign execute_result = execute.jal || execute.jalr ? {execute_pc + 30'd1, 2'b00} : alu_result;
  assign execute_index = sum[9:2];

  assign update_valid  = redirect;
  assign update_pc     = execute_pc[24:2];
  assign update_target = target;
  assign update_taken  = taken;

  core_multiplier #(
    .PIPELINED (MULTIPLIER_PIPELINED)
  ) u_multiplier (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .execute_request (execute_valid && execute.multiply),
    .execute_advance (!memory_hold),
    .operand_a       (forward_a),
    .operand_b       (forward_b),
    .operation       (execute.funct3[1:0]),
    .busy            (multiplier_busy),
    .result          (multiplier_result)
  );

  // Register the execute results
  sg13g2_slgcp_1 u_gate_memory (
    .GATE (!execute_hold && execute_valid || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (memory_clock)
  );

  always_ff @(posedge memory_clock or negedge reset_n)
    if (!reset_n) begin
      memory_load         <= 1'b0;
      memory_store        <= 1'b0;
      memory_multiply     <= 1'b0;
      memory_write_rd     <= 1'b0;
      memory_rd           <= '0;
      memory_funct3       <= '0;
      memory_result       <= '0;
      memory_store_data   <= '0;
      memory_store_strobe <= '0;
    end else begin
      memory_load     <= execute.load;
      memory_store    <= execute.store;
      memory_multiply <= execute.multiply;
      memory_write_rd <= execute.write_rd;
      memory_rd       <= execute.rd;
      memory_funct3   <= execute.funct3;
      memory_result   <= execute_result;
      case (execute.funct3[1:0])
        2'd0: begin
          memory_store_data   <= {4{forward_b[7:0]}};
          memory_store_strobe <= 4'b0001 << sum[1:0];
        end
        2'd1: begin
          memory_store_data   <= {2{forward_b[15:0]}};
          memory_store_strobe <= sum[1] ? 4'b1100 : 4'b0011;
        end
        default: begin
          memory_store_data   <= forward_b;
          memory_store_strobe <= 4'b1111;
        end
      endcase
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)          memory_valid <= 1'b0;
    else if (!memory_hold) memory_valid <= execute_valid && !multiplier_busy;

  assign memory_access  = memory_valid && (memory_load || memory_store);
  assign memory_address = memory_result[31:2];

  // Align the load data
  always_comb begin
    logic [7:0]  load_byte;
    logic [15:0] load_half;

    load_byte = memory_load_word[8*memory_result[1:0] +: 8];
    load_half = memory_result[1] ? memory_load_word[31:16] : memory_load_word[15:0];
    case (memory_funct3)
      3'd0:    load_value = {{24{load_byte[7]}}, load_byte};
      3'd1:    load_value = {{16{load_half[15]}}, load_half};
      3'd4:    load_value = {24'd0, load_byte};
      3'd5:    load_value = {16'd0, load_half};
      default: load_value = memory_load_word;
    endcase
  end

  assign memory_final = memory_load ? load_value : memory_multiply ? multiplier_result : memory_result;

  // Register the results to write back
  sg13g2_slgcp_1 u_gate_writeback (
    .GATE (memory_valid && memory_write_rd && !memory_hold || !reset_n),
    .SCE  (test_mode),
    .CLK  (clock),
    .GCLK (writeback_clock)
  );

  always_ff @(posedge writeback_clock or negedge reset_n)
    if (!reset_n) begin
      writeback_rd     <= '0;
      writeback_result <= '0;
    end else begin
      writeback_rd     <= memory_rd;
      writeback_result <= memory_final;
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) writeback_write <= 1'b0;
    else          writeback_write <= memory_valid && memory_write_rd && !memory_hold;
endmodule
