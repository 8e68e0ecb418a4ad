package pipe_pkg;

  // instruction classes
  localparam logic [2:0] CLASS_ALU    = 3'd0;
  localparam logic [2:0] CLASS_LOAD   = 3'd1;
  localparam logic [2:0] CLASS_STORE  = 3'd2;
  localparam logic [2:0] CLASS_BRANCH = 3'd3;
  localparam logic [2:0] CLASS_JUMP   = 3'd4;
  localparam logic [2:0] CLASS_MULDIV = 3'd5;
  localparam logic [2:0] CLASS_FENCE  = 3'd6;
  localparam logic [2:0] CLASS_HALT   = 3'd7;

  // halt causes as seen in the thread status
  localparam logic [3:0] CAUSE_NONE         = 4'd0;
  localparam logic [3:0] CAUSE_EBREAK       = 4'd1;
  localparam logic [3:0] CAUSE_ECALL        = 4'd2;
  localparam logic [3:0] CAUSE_ILLEGAL      = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_ALIGN   = 4'd4;
  localparam logic [3:0] CAUSE_STORE_ALIGN  = 4'd5;
  localparam logic [3:0] CAUSE_BUS_ERROR    = 4'd6;
  localparam logic [3:0] CAUSE_REQUEST      = 4'd7;
  localparam logic [3:0] CAUSE_TARGET_ALIGN = 4'd8;

  // A1 operand sources chosen at issue
  localparam logic [1:0] BYPASS_REGISTER = 2'd0;
  localparam logic [1:0] BYPASS_A1_LANE0 = 2'd1;
  localparam logic [1:0] BYPASS_A1_LANE1 = 2'd2;
  localparam logic [1:0] BYPASS_LOAD     = 2'd3;

  // what the A1 stage puts into the value field of a queue entry
  localparam logic [2:0] VALUE_RESULT = 3'd0;
  localparam logic [2:0] VALUE_RS1    = 3'd1;
  localparam logic [2:0] VALUE_RS2    = 3'd2;
  localparam logic [2:0] VALUE_IMM    = 3'd3;
  localparam logic [2:0] VALUE_ALT_PC = 3'd4;

  // queue entry kinds
  localparam logic [2:0] QUEUE_ALU    = 3'd0;
  localparam logic [2:0] QUEUE_WRITE  = 3'd1;
  localparam logic [2:0] QUEUE_LDB    = 3'd2;
  localparam logic [2:0] QUEUE_STORE  = 3'd3;
  localparam logic [2:0] QUEUE_BRANCH = 3'd4;
  localparam logic [2:0] QUEUE_MULDIV = 3'd5;

  // scoreboard owner kinds
  localparam logic [1:0] OWNER_ALU  = 2'd0;
  localparam logic [1:0] OWNER_LOAD = 2'd1;
  localparam logic [1:0] OWNER_SLIP = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [31:0] pc;
    logic [31:0] imm;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic        use_rs1;
    logic        use_rs2;
    logic        write;
    logic [2:0]  kind;
    logic        jalr;
    logic        a_pc;
    logic        a_zero;
    logic        b_imm;
    logic [3:0]  func;
    logic [1:0]  size;
    logic        load_unsigned;
    logic        predicted;
    logic        control;
    logic [3:0]  cause;
  } decoded_t;

  // one lane of a queue row, 64 bits over two macros
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [3:0]  func;
    logic [4:0]  rs_b;
    logic [4:0]  rs_a;
    logic [4:0]  rd;
    logic [8:0]  seq;
    logic [31:0] value;
  } queue_entry_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  thread;
    logic [8:0]  seq;
    decoded_t    op;
    logic [1:0]  bypass_rs1;
    logic [1:0]  bypass_rs2;
    logic        a_write;
    logic        slip;
    logic [2:0]  queue_kind;
    logic [4:0]  queue_rs_a;
    logic [4:0]  queue_rs_b;
    logic [2:0]  queue_value;
    logic        to_ldb;
    logic [2:0]  ldb_index;
    logic [2:0]  sb_index;
    logic        store_data_ready;
    logic        resolve;
    logic        outstanding;
  } issue_t;

  function automatic logic [31:0] alu_result(input logic [31:0] a, input logic [31:0] b, input logic [3:0] func);
    logic        subtract;
    logic [32:0] sum;
    logic        less_signed;
    logic        less_unsigned;
    subtract      = (func == 4'b1000) || (func[2:1] == 2'b01);
    sum           = {1'b0, a} + {1'b0, subtract ? ~b : b} + {32'd0, subtract};
    less_unsigned = !sum[32];
    less_signed   = (a[31] != b[31]) ? a[31] : sum[31];
    case (func[2:0])
      3'b000:  return sum[31:0];
      3'b001:  return a << b[4:0];
      3'b010:  return {31'd0, less_signed};
      3'b011:  return {31'd0, less_unsigned};
      3'b100:  return a ^ b;
      3'b101:  return func[3] ? 32'($signed(a) >>> b[4:0]) : (a >> b[4:0]);
      3'b110:  return a | b;
      default: return a & b;
    endcase
  endfunction

  function automatic logic branch_taken(input logic [31:0] a, input logic [31:0] b, input logic [2:0] funct3);
    logic equal;
    logic less_signed;
    logic less_unsigned;
    equal         = a == b;
    less_unsigned = a < b;
    less_signed   = $signed(a) < $signed(b);
    case (funct3)
      3'b000:  return equal;
      3'b001:  return !equal;
      3'b100:  return less_signed;
      3'b101:  return !less_signed;
      3'b110:  return less_unsigned;
      default: return !less_unsigned;
    endcase
  endfunction

endpackage
