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

  // shift out the issued slots and append the new pair behind the rest
  logic [COUNT_W-1:0] remaining;
  logic [1:0]         pushed;

  assign remaining = count - COUNT_W'(pop);
  assign pushed    = !push ? 2'd0 : (push_second.valid ? 2'd2 : 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      slot_valid <= '0;
    end else if (flush) begin
      count      <= '0;
      slot_valid <= '0;
    end else begin
      count <= remaining + COUNT_W'(pushed);
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= COUNT_W'(slot) < remaining + COUNT_W'(pushed);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (COUNT_W'(slot) < remaining) begin
        slots[slot] <= shift_source[slot + int'(pop)];
      end else if (COUNT_W'(slot) == remaining) begin
        slots[slot] <= push_first;
      end else if (COUNT_W'(slot) == remaining + 1'b1) begin
        slots[slot] <= push_second;
      end
    end
  end

endmodule
