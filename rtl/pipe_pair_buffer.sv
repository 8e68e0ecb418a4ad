module pipe_pair_buffer
  import pipe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     push,
  input  decoded_t                 push_first,
  input  decoded_t                 push_second,

  input  logic [1:0]               pop,
  input  logic                     flush,

  output decoded_t                 head_first,
  output decoded_t                 head_second,
  output logic [$clog2(SLOTS):0]   count
);

  localparam int COUNT_W = $clog2(SLOTS) + 1;

  decoded_t [SLOTS-1:0] slots;
  logic     [SLOTS-1:0] slot_valid;
  decoded_t [SLOTS+2:0] shift_source;

  assign shift_source = {decoded_t'(0), decoded_t'(0), decoded_t'(0), slots};

  always_comb begin
    head_first        = slots[0];
    head_first.valid  = slot_valid[0];
    head_second       = slots[1];
    head_second.valid = slot_valid[1];
  end

  // the next contents for each possible pop are formed from the count alone, and the pop,
  // known late in the issue cycle, only picks one of them
  logic [1:0]         pushed;
  logic [COUNT_W-1:0] count_next [3];
  decoded_t [SLOTS-1:0] slots_next [3];
  logic     [SLOTS-1:0] valid_next [3];

  assign pushed = !push ? 2'd0 : (push_second.valid ? 2'd2 : 2'd1);

  always_comb begin
    for (int shift = 0; shift < 3; shift++) begin
      logic [COUNT_W-1:0] remaining;
      remaining         = count - COUNT_W'(shift);
      count_next[shift] = remaining + COUNT_W'(pushed);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (COUNT_W'(slot) < remaining) begin
          slots_next[shift][slot] = shift_source[slot + shift];
        end else if (COUNT_W'(slot) == remaining) begin
          slots_next[shift][slot] = push_first;
        end else begin
          slots_next[shift][slot] = push_second;
        end
        valid_next[shift][slot] = COUNT_W'(slot) < count_next[shift];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      slot_valid <= '0;
    end else if (flush) begin
      count      <= '0;
      slot_valid <= '0;
    end else begin
      case (pop)
        2'd0:    {count, slot_valid} <= {count_next[0], valid_next[0]};
        2'd1:    {count, slot_valid} <= {count_next[1], valid_next[1]};
        default: {count, slot_valid} <= {count_next[2], valid_next[2]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (pop)
      2'd0:    slots <= slots_next[0];
      2'd1:    slots <= slots_next[1];
      default: slots <= slots_next[2];
    endcase
  end

endmodule
