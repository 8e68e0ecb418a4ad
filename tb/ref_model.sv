`timescale 1ns / 1ps

package ref_model_pkg;

  import memory_image_pkg::*;
  import device_model_pkg::*;

  localparam logic [31:0] UNCACHED_BASE = 32'hf000_0000;

  typedef enum int {
    CAUSE_NONE = 0,
    CAUSE_EBREAK = 1,
    CAUSE_ECALL = 2,
    CAUSE_ILLEGAL = 3,
    CAUSE_LOAD_MISALIGNED = 4,
    CAUSE_STORE_MISALIGNED = 5,
    CAUSE_BUS_ERROR = 6,
    CAUSE_REQUEST = 7,
    CAUSE_TARGET_MISALIGNED = 8
  } cause_t;

  class ref_model;

    memory_image memory;
    device_model device;
    logic [31:0] regs [32];
    bit written [32];
    logic [31:0] pc;
    bit halted;
    cause_t cause;
    logic [31:0] halt_pc;
    int unsigned executed;
    int unsigned loads;
    logic [31:0] error_base;
    logic [31:0] error_limit;
    logic [31:0] device_error;

    function new(memory_image image, device_model device_copy, logic [31:0] start_pc);
      memory = image;
      device = device_copy;
      foreach (regs[index]) begin
        regs[index] = '0;
        written[index] = 0;
      end
      pc = start_pc;
      halted = 0;
      cause = CAUSE_NONE;
      executed = 0;
      loads = 0;
      error_base = 32'hffff_ffff;
      error_limit = 32'hffff_ffff;
      device_error = 32'hffff_ffff;
    endfunction

    function void restart(logic [31:0] start_pc);
      pc = start_pc;
      halted = 0;
      cause = CAUSE_NONE;
    endfunction

    function void halt(cause_t reason);
      halted = 1;
      cause = reason;
      halt_pc = pc;
    endfunction

    // a bus error halts imprecisely once the issued instructions have run: a load of a failing line
    // leaves its register undefined, a store to one is discarded, and PC_t reads the next PC on the
    // resolved path, or the PC of an issued instruction that halted precisely
    function void error_halt(int unsigned issued);
      while (executed < issued) begin
        if (!step(1))
          break;
      end
      if (!halted)
        halt(CAUSE_BUS_ERROR);
      cause = CAUSE_BUS_ERROR;
    endfunction

    // a taken transfer to a target that is 2 mod 4 is issued and counted, then halts precisely at its PC
    function bit misaligned_target(logic [31:0] target);
      if (target[1] == 1'b0)
        return 0;
      executed++;
      halt(CAUSE_TARGET_MISALIGNED);
      return 1;
    endfunction

    function void set_reg(int index, logic [31:0] value);
      if (index != 0) begin
        regs[index] = value;
        written[index] = 1;
      end
    endfunction

    function bit in_error_range(logic [31:0] address);
      return address >= error_base && address < error_limit || address[31:8] == device_error[31:8];
    endfunction

    function logic [31:0] load(logic [31:0] address, int bytes);
      if (address >= UNCACHED_BASE) begin
        logic [7:0] strobe = device_model::strobe_of(address, bytes);
        logic [63:0] lanes = device.access(0, address, strobe, '0);
        logic [63:0] shifted = lanes >> (8 * address[2:0]);
        return shifted[31:0] & (bytes == 4 ? 32'hffff_ffff : 32'((1 << (8 * bytes)) - 1));
      end
      return memory.read(address, bytes);
    endfunction

    function void store(logic [31:0] address, logic [31:0] value, int bytes);
      if (address >= UNCACHED_BASE) begin
        logic [7:0] strobe = device_model::strobe_of(address, bytes);
        logic [63:0] lanes = {32'b0, value} << (8 * address[2:0]);
        void'(device.access(1, address, strobe, lanes));
      end else begin
        memory.write(address, value, bytes);
      end
    endfunction

    function logic [31:0] divide(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
      logic signed [31:0] sa = a;
      logic signed [31:0] sb = b;
      case (funct3)
        3'b100: begin
          if (b == 0) return 32'hffff_ffff;
          if (a == 32'h8000_0000 && b == 32'hffff_ffff) return a;
          return sa / sb;
        end
        3'b101: begin
          if (b == 0) return 32'hffff_ffff;
          return a / b;
        end
        3'b110: begin
          if (b == 0) return a;
          if (a == 32'h8000_0000 && b == 32'hffff_ffff) return 0;
          return sa % sb;
        end
        default: begin
          if (b == 0) return a;
          return a % b;
        end
      endcase
    endfunction

    function logic [31:0] multiply(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
      logic signed [63:0] wide_a;
      logic signed [63:0] wide_b;
      logic [63:0] product;
      case (funct3)
        3'b000: return a * b;
        3'b001: begin
          wide_a = {{32{a[31]}}, a};
          wide_b = {{32{b[31]}}, b};
        end
        3'b010: begin
          wide_a = {{32{a[31]}}, a};
          wide_b = {32'b0, b};
        end
        default: begin
          wide_a = {32'b0, a};
          wide_b = {32'b0, b};
        end
      endcase
      product = wide_a * wide_b;
      return product[63:32];
    endfunction

    // one instruction; returns 0 once halted
    function bit step(bit dropping = 0);
      logic [31:0] instruction;
      logic [6:0] opcode;
      logic [2:0] funct3;
      logic [6:0] funct7;
      int rd;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] next_pc;
      logic [31:0] address;
      logic [31:0] result;
      bit taken;
      int bytes;

      if (halted)
        return 0;

      instruction = memory.read(pc, 4);
      opcode = instruction[6:0];
      funct3 = instruction[14:12];
      funct7 = instruction[31:25];
      rd = int'(instruction[11:7]);
      a = regs[instruction[19:15]];
      b = regs[instruction[24:20]];
      imm_i = {{20{instruction[31]}}, instruction[31:20]};
      imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      imm_u = {instruction[31:12], 12'b0};
      imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
      next_pc = pc + 4;

      case (opcode)
        rv32::OP_LUI:
          set_reg(rd, imm_u);

        rv32::OP_AUIPC:
          set_reg(rd, pc + imm_u);

        rv32::OP_JAL: begin
          next_pc = pc + imm_j;
          if (misaligned_target(next_pc))
            return 0;
          set_reg(rd, pc + 4);
        end

        rv32::OP_JALR: begin
          if (funct3 != 0) begin
            halt(CAUSE_ILLEGAL);
            return 0;
          end
          next_pc = (a + imm_i) & ~32'h1;
          if (misaligned_target(next_pc))
            return 0;
          set_reg(rd, pc + 4);
        end

        rv32::OP_BRANCH: begin
          case (funct3)
            3'b000: taken = a == b;
            3'b001: taken = a != b;
            3'b100: taken = $signed(a) < $signed(b);
            3'b101: taken = $signed(a) >= $signed(b);
            3'b110: taken = a < b;
            3'b111: taken = a >= b;
            default: begin
              halt(CAUSE_ILLEGAL);
              return 0;
            end
          endcase
          if (taken)
            next_pc = pc + imm_b;
          if (taken && misaligned_target(next_pc))
            return 0;
        end

        rv32::OP_LOAD: begin
          address = a + imm_i;
          case (funct3)
            3'b000, 3'b100: bytes = 1;
            3'b001, 3'b101: bytes = 2;
            3'b010: bytes = 4;
            default: begin
              halt(CAUSE_ILLEGAL);
              return 0;
            end
          endcase
          if ((address & (bytes - 1)) != 0) begin
            halt(CAUSE_LOAD_MISALIGNED);
            return 0;
          end
          if (in_error_range(address) && !dropping) begin
            halt(CAUSE_BUS_ERROR);
            return 0;
          end
          result = in_error_range(address) ? 'x : load(address, bytes);
          loads++;
          case (funct3)
            3'b000: result = {{24{result[7]}}, result[7:0]};
            3'b001: result = {{16{result[15]}}, result[15:0]};
            default: ;
          endcase
          set_reg(rd, result);
        end

        rv32::OP_STORE: begin
          address = a + imm_s;
          case (funct3)
            3'b000: bytes = 1;
            3'b001: bytes = 2;
            3'b010: bytes = 4;
            default: begin
              halt(CAUSE_ILLEGAL);
              return 0;
            end
          endcase
          if ((address & (bytes - 1)) != 0) begin
            halt(CAUSE_STORE_MISALIGNED);
            return 0;
          end
          if (in_error_range(address) && !dropping) begin
            halt(CAUSE_BUS_ERROR);
            return 0;
          end
          if (!in_error_range(address))
            store(address, b, bytes);
        end

        rv32::OP_IMM: begin
          case (funct3)
            3'b000: result = a + imm_i;
            3'b010: result = 32'($signed(a) < $signed(imm_i));
            3'b011: result = 32'(a < imm_i);
            3'b100: result = a ^ imm_i;
            3'b110: result = a | imm_i;
            3'b111: result = a & imm_i;
            3'b001: begin
              if (funct7 != 0) begin
                halt(CAUSE_ILLEGAL);
                return 0;
              end
              result = a << instruction[24:20];
            end
            default: begin
              if (funct7 == 7'b0000000)
                result = a >> instruction[24:20];
              else if (funct7 == 7'b0100000)
                result = $unsigned($signed(a) >>> instruction[24:20]);
              else begin
                halt(CAUSE_ILLEGAL);
                return 0;
              end
            end
          endcase
          set_reg(rd, result);
        end

        rv32::OP_REG: begin
          if (funct7 == 7'b0000001) begin
            if (funct3[2])
              result = divide(funct3, a, b);
            else
              result = multiply(funct3, a, b);
          end else if (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101))) begin
            case (funct3)
              3'b000: result = funct7[5] ? a - b : a + b;
              3'b001: result = a << b[4:0];
              3'b010: result = 32'($signed(a) < $signed(b));
              3'b011: result = 32'(a < b);
              3'b100: result = a ^ b;
              3'b101: result = funct7[5] ? $unsigned($signed(a) >>> b[4:0]) : a >> b[4:0];
              3'b110: result = a | b;
              default: result = a & b;
            endcase
          end else begin
            halt(CAUSE_ILLEGAL);
            return 0;
          end
          set_reg(rd, result);
        end

        rv32::OP_FENCE: begin
          if (funct3 > 1) begin
            halt(CAUSE_ILLEGAL);
            return 0;
          end
        end

        rv32::OP_SYSTEM: begin
          if (instruction == rv32::ecall())
            halt(CAUSE_ECALL);
          else if (instruction == rv32::ebreak())
            halt(CAUSE_EBREAK);
          else
            halt(CAUSE_ILLEGAL);
          return 0;
        end

        default: begin
          halt(CAUSE_ILLEGAL);
          return 0;
        end
      endcase

      executed++;
      pc = next_pc;
      return 1;
    endfunction

    function void run(int unsigned limit);
      for (int unsigned count = 0; count < limit; count++)
        if (!step())
          return;
    endfunction

  endclass

endpackage
