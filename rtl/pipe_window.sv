module pipe_window
  import core_pkg::*;
#(
  parameter int CLEARS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear_all,

  input  logic [1:0]                   set_enable,
  input  logic [1:0][SEQ_W-1:0]        set_seq,
  input  logic [CLEARS-1:0]            clear_enable,
  input  logic [CLEARS-1:0][SEQ_W-1:0] clear_seq,

  input  logic [SEQ_W-1:0]             next_seq,
  output logic                         full_first,
  output logic                         full_second,

  output logic                         empty
);

  localparam int SLOTS = 1 << (SEQ_W - 1);

  // one bit per sequence number modulo 256, set while its instruction is outstanding
  logic [SLOTS-1:0] outstanding;
  logic [SEQ_W-2:0] second_index;

  assign second_index = next_seq[SEQ_W-2:0] + 1'b1;
  assign full_first   = outstanding[next_seq[SEQ_W-2:0]];
  assign full_second  = outstanding[second_index];
  assign empty        = !(|outstanding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (clear_all) begin
      outstanding <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic set_slot;
        logic clear_slot;
        set_slot   = 1'b0;
        clear_slot = 1'b0;
        for (int port = 0; port < 2; port++) begin
          if (set_enable[port] && (set_seq[port][SEQ_W-2:0] == (SEQ_W-1)'(slot))) begin
            set_slot = 1'b1;
          end
        end
        for (int port = 0; port < CLEARS; port++) begin
          if (clear_enable[port] && (clear_seq[port][SEQ_W-2:0] == (SEQ_W-1)'(slot))) begin
            clear_slot = 1'b1;
          end
        end
        if (set_slot) begin
          outstanding[slot] <= 1'b1;
        end else if (clear_slot) begin
          outstanding[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
