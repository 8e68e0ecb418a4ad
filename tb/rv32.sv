`timescale 1ns / 1ps

package rv32;

  typedef logic [31:0] word_t;

  // opcodes
  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  // instruction formats
  function automatic word_t r_type(logic [6:0] funct7, int rs2, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic word_t i_type(int imm, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    logic [11:0] field = 12'(imm);
    return {field, 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic word_t s_type(int imm, int rs2, int rs1, logic [2:0] funct3, logic [6:0] opcode);
    logic [11:0] field = 12'(imm);
    return {field[11:5], 5'(rs2), 5'(rs1), funct3, field[4:0], opcode};
  endfunction

  function automatic word_t b_type(int offset, int rs2, int rs1, logic [2:0] funct3);
    logic [12:0] field = 13'(offset);
    return {field[12], field[10:5], 5'(rs2), 5'(rs1), funct3, field[4:1], field[11], OP_BRANCH};
  endfunction

  function automatic word_t u_type(int imm20, int rd, logic [6:0] opcode);
    logic [19:0] field = 20'(imm20);
    return {field, 5'(rd), opcode};
  endfunction

  function automatic word_t j_type(int offset, int rd);
    logic [20:0] field = 21'(offset);
    return {field[20], field[10:1], field[11], field[19:12], 5'(rd), OP_JAL};
  endfunction

  // upper immediates and jumps
  function automatic word_t lui(int rd, int imm20);
    return u_type(imm20, rd, OP_LUI);
  endfunction

  function automatic word_t auipc(int rd, int imm20);
    return u_type(imm20, rd, OP_AUIPC);
  endfunction

  function automatic word_t jal(int rd, int offset);
    return j_type(offset, rd);
  endfunction

  function automatic word_t jalr(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b000, rd, OP_JALR);
  endfunction

  // branches, offsets in bytes from the branch
  function automatic word_t beq(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b000);
  endfunction

  function automatic word_t bne(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b001);
  endfunction

  function automatic word_t blt(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b100);
  endfunction

  function automatic word_t bge(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b101);
  endfunction

  function automatic word_t bltu(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b110);
  endfunction

  function automatic word_t bgeu(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 3'b111);
  endfunction

  // loads and stores
  function automatic word_t lb(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b000, rd, OP_LOAD);
  endfunction

  function automatic word_t lh(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b001, rd, OP_LOAD);
  endfunction

  function automatic word_t lw(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b010, rd, OP_LOAD);
  endfunction

  function automatic word_t lbu(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b100, rd, OP_LOAD);
  endfunction

  function automatic word_t lhu(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b101, rd, OP_LOAD);
  endfunction

  function automatic word_t sb(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 3'b000, OP_STORE);
  endfunction

  function automatic word_t sh(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 3'b001, OP_STORE);
  endfunction

  function automatic word_t sw(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 3'b010, OP_STORE);
  endfunction

  // register and immediate arithmetic
  function automatic word_t addi(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b000, rd, OP_IMM);
  endfunction

  function automatic word_t slti(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b010, rd, OP_IMM);
  endfunction

  function automatic word_t sltiu(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b011, rd, OP_IMM);
  endfunction

  function automatic word_t xori(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b100, rd, OP_IMM);
  endfunction

  function automatic word_t ori(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b110, rd, OP_IMM);
  endfunction

  function automatic word_t andi(int rd, int rs1, int imm);
    return i_type(imm, rs1, 3'b111, rd, OP_IMM);
  endfunction

  function automatic word_t slli(int rd, int rs1, int shamt);
    return r_type(7'b0000000, shamt, rs1, 3'b001, rd, OP_IMM);
  endfunction

  function automatic word_t srli(int rd, int rs1, int shamt);
    return r_type(7'b0000000, shamt, rs1, 3'b101, rd, OP_IMM);
  endfunction

  function automatic word_t srai(int rd, int rs1, int shamt);
    return r_type(7'b0100000, shamt, rs1, 3'b101, rd, OP_IMM);
  endfunction

  function automatic word_t add(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b000, rd, OP_REG);
  endfunction

  function automatic word_t sub(int rd, int rs1, int rs2);
    return r_type(7'b0100000, rs2, rs1, 3'b000, rd, OP_REG);
  endfunction

  function automatic word_t sll(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b001, rd, OP_REG);
  endfunction

  function automatic word_t slt(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b010, rd, OP_REG);
  endfunction

  function automatic word_t sltu(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b011, rd, OP_REG);
  endfunction

  function automatic word_t xor_(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b100, rd, OP_REG);
  endfunction

  function automatic word_t srl(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b101, rd, OP_REG);
  endfunction

  function automatic word_t sra(int rd, int rs1, int rs2);
    return r_type(7'b0100000, rs2, rs1, 3'b101, rd, OP_REG);
  endfunction

  function automatic word_t or_(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b110, rd, OP_REG);
  endfunction

  function automatic word_t and_(int rd, int rs1, int rs2);
    return r_type(7'b0000000, rs2, rs1, 3'b111, rd, OP_REG);
  endfunction

  // multiply and divide
  function automatic word_t mul(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b000, rd, OP_REG);
  endfunction

  function automatic word_t mulh(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b001, rd, OP_REG);
  endfunction

  function automatic word_t mulhsu(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b010, rd, OP_REG);
  endfunction

  function automatic word_t mulhu(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b011, rd, OP_REG);
  endfunction

  function automatic word_t div(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b100, rd, OP_REG);
  endfunction

  function automatic word_t divu(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b101, rd, OP_REG);
  endfunction

  function automatic word_t rem(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b110, rd, OP_REG);
  endfunction

  function automatic word_t remu(int rd, int rs1, int rs2);
    return r_type(7'b0000001, rs2, rs1, 3'b111, rd, OP_REG);
  endfunction

  // system
  function automatic word_t fence();
    return 32'h0ff0_000f;
  endfunction

  function automatic word_t ecall();
    return 32'h0000_0073;
  endfunction

  function automatic word_t ebreak();
    return 32'h0010_0073;
  endfunction

  function automatic word_t nop();
    return addi(0, 0, 0);
  endfunction

  // decode helpers for the fetch model
  function automatic int branch_offset(word_t instruction);
    return int'($signed({instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0}));
  endfunction

  function automatic int jump_offset(word_t instruction);
    return int'($signed({instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0}));
  endfunction

  function automatic bit is_branch(word_t instruction);
    return instruction[6:0] == OP_BRANCH;
  endfunction

  function automatic bit is_jal(word_t instruction);
    return instruction[6:0] == OP_JAL;
  endfunction

endpackage
