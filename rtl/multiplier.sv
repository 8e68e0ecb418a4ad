module multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [16:0] in_tag,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [16:0] out_tag
);

  localparam logic [1:0] OP_MUL    = 2'd0;
  localparam logic [1:0] OP_MULH   = 2'd1;
  localparam logic [1:0] OP_MULHSU = 2'd2;

  // operands are registered before any logic, as the E1 operand select takes most of the cycle
  logic        operand_valid;
  logic [1:0]  operand_op;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [16:0] operand_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_op  <= in_op;
    operand_a   <= in_a;
    operand_b   <= in_b;
    operand_tag <= in_tag;
  end

  // partial products, a times each byte of b
  logic               a_signed;
  logic               b_signed;
  logic signed [32:0] a_extended;
  logic signed [8:0]  b_byte [4];
  logic signed [41:0] partial [4];

  assign a_signed   = (operand_op == OP_MULH) || (operand_op == OP_MULHSU);
  assign b_signed   = (operand_op == OP_MULH);
  assign a_extended = {a_signed & operand_a[31], operand_a};
  assign b_byte[0]  = {1'b0, operand_b[7:0]};
  assign b_byte[1]  = {1'b0, operand_b[15:8]};
  assign b_byte[2]  = {1'b0, operand_b[23:16]};
  assign b_byte[3]  = {b_signed & operand_b[31], operand_b[31:24]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partial[i] = 42'(a_extended * b_byte[i]);
    end
  end

  logic               partial_valid;
  logic               partial_high;
  logic signed [41:0] partial_q [4];
  logic [16:0]        partial_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_high <= (operand_op != OP_MUL);
    partial_tag  <= operand_tag;
    partial_q    <= partial;
  end

  // sum of the shifted partial products and high or low half
  logic [63:0] product;

  assign product = 64'(partial_q[0])
                 + (64'(partial_q[1]) << 8)
                 + (64'(partial_q[2]) << 16)
                 + (64'(partial_q[3]) << 24);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= partial_high ? product[63:32] : product[31:0];
    out_tag    <= partial_tag;
  end

endmodule
