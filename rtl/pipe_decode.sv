module pipe_decode
  import pipe_pkg::*;
(
  input  logic        valid,
  input  logic [31:0] instr,
  input  logic [31:0] pc,
  input  logic        predicted,
  output decoded_t    op
);

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign imm_i  = {{20{instr[31]}}, instr[31:20]};
  assign imm_s  = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b  = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u  = {instr[31:12], 12'd0};
  assign imm_j  = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  logic reads_rs1;
  logic reads_rs2;
  logic writes_rd;
  logic legal;

  always_comb begin
    op           = '0;
    op.valid     = valid;
    op.pc        = pc;
    op.rd        = instr[11:7];
    op.rs1       = instr[19:15];
    op.rs2       = instr[24:20];
    op.predicted = predicted;
    op.kind      = CLASS_ALU;
    reads_rs1    = 1'b0;
    reads_rs2    = 1'b0;
    writes_rd    = 1'b0;
    legal        = 1'b0;

    case (opcode)
      7'b0110111: begin
        legal     = 1'b1;
        writes_rd = 1'b1;
        op.a_zero = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_u;
      end
      7'b0010111: begin
        legal     = 1'b1;
        writes_rd = 1'b1;
        op.a_pc   = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_u;
      end
      7'b1101111: begin
        legal     = 1'b1;
        writes_rd = 1'b1;
        op.kind   = CLASS_JUMP;
        op.a_pc   = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_j;
      end
      7'b1100111: begin
        legal     = funct3 == 3'b000;
        writes_rd = 1'b1;
        reads_rs1 = 1'b1;
        op.kind   = CLASS_JUMP;
        op.jalr   = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_i;
      end
      7'b1100011: begin
        legal     = funct3[2:1] != 2'b01;
        reads_rs1 = 1'b1;
        reads_rs2 = 1'b1;
        op.kind   = CLASS_BRANCH;
        op.a_pc   = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_b;
        op.func   = {predicted, funct3};
      end
      7'b0000011: begin
        legal            = (funct3[1:0] != 2'b11) && !(funct3[2] && funct3[1]);
        writes_rd        = 1'b1;
        reads_rs1        = 1'b1;
        op.kind          = CLASS_LOAD;
        op.b_imm         = 1'b1;
        op.imm           = imm_i;
        op.size          = funct3[1:0];
        op.load_unsigned = funct3[2];
      end
      7'b0100011: begin
        legal     = !funct3[2] && (funct3[1:0] != 2'b11);
        reads_rs1 = 1'b1;
        reads_rs2 = 1'b1;
        op.kind   = CLASS_STORE;
        op.b_imm  = 1'b1;
        op.imm    = imm_s;
        op.size   = funct3[1:0];
      end
      7'b0010011: begin
        writes_rd = 1'b1;
        reads_rs1 = 1'b1;
        op.b_imm  = 1'b1;
        op.imm    = imm_i;
        op.func   = {1'b0, funct3};
        if (funct3 == 3'b001) begin
          legal = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          legal   = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
          op.func = {funct7[5], funct3};
        end else begin
          legal = 1'b1;
        end
      end
      7'b0110011: begin
        writes_rd = 1'b1;
        reads_rs1 = 1'b1;
        reads_rs2 = 1'b1;
        op.func   = {funct7[5], funct3};
        if (funct7 == 7'b0000001) begin
          legal   = 1'b1;
          op.kind = CLASS_MULDIV;
          op.func = {1'b0, funct3};
        end else if (funct7 == 7'b0100000) begin
          legal = (funct3 == 3'b000) || (funct3 == 3'b101);
        end else begin
          legal = funct7 == 7'b0000000;
        end
      end
      7'b0001111: begin
        legal   = funct3[2:1] == 2'b00;
        op.kind = CLASS_FENCE;
      end
      7'b1110011: begin
        op.kind = CLASS_HALT;
        if (instr == 32'h0000_0073) begin
          legal    = 1'b1;
          op.cause = CAUSE_ECALL;
        end else if (instr == 32'h0010_0073) begin
          legal    = 1'b1;
          op.cause = CAUSE_EBREAK;
        end
      end
      default: legal = 1'b0;
    endcase

    // compressed encodings are not part of RV32IM
    if (instr[1:0] != 2'b11) begin
      legal = 1'b0;
    end

    op.use_rs1 = reads_rs1 && (op.rs1 != 5'd0);
    op.use_rs2 = reads_rs2 && (op.rs2 != 5'd0);
    op.write   = writes_rd && (op.rd != 5'd0);

    if (!legal) begin
      op.kind    = CLASS_HALT;
      op.cause   = CAUSE_ILLEGAL;
      op.use_rs1 = 1'b0;
      op.use_rs2 = 1'b0;
      op.write   = 1'b0;
    end

    // a taken prediction on anything but a branch or jump is resolved as a mispredicted fall-through
    op.control = (op.kind == CLASS_BRANCH) || (op.kind == CLASS_JUMP) || (predicted && (op.kind != CLASS_HALT));
  end

endmodule
