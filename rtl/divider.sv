module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [16:0] in_tag,
  output logic        busy,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_result,
  output logic [16:0] out_tag
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    DIVIDE,
    FINISH,
    DONE
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        op_signed;
  logic        op_remainder;
  logic        negate_quotient;
  logic        negate_remainder;
  logic [31:0] quotient;
  logic [31:0] remainder;
  logic [31:0] divisor;

  // one restoring step
  logic [32:0] shifted;
  logic [32:0] difference;

  assign shifted    = {remainder, quotient[31]};
  assign difference = shifted - {1'b0, divisor};

  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      step      <= '0;
      out_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          step  <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd31) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          out_valid <= 1'b1;
          state     <= DONE;
        end
        DONE: begin
          if (out_ready) begin
            out_valid <= 1'b0;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operands are taken raw and made positive in the next cycle, so that no
  // arithmetic follows the E1 operand select
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        op_signed    <= !in_op[0];
        op_remainder <= in_op[1];
        quotient     <= in_a;
        divisor      <= in_b;
        out_tag      <= in_tag;
      end
      PREPARE: begin
        negate_quotient  <= op_signed && (quotient[31] ^ divisor[31]) && (divisor != '0);
        negate_remainder <= op_signed && quotient[31];
        quotient         <= (op_signed && quotient[31]) ? -quotient : quotient;
        divisor          <= (op_signed && divisor[31]) ? -divisor : divisor;
        remainder        <= '0;
      end
      DIVIDE: begin
        if (!difference[32]) begin
          remainder <= difference[31:0];
          quotient  <= {quotient[30:0], 1'b1};
        end else begin
          remainder <= shifted[31:0];
          quotient  <= {quotient[30:0], 1'b0};
        end
      end
      FINISH: begin
        if (op_remainder) begin
          out_result <= negate_remainder ? -remainder : remainder;
        end else begin
          out_result <= negate_quotient ? -quotient : quotient;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
