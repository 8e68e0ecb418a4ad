module regfile
  import core_pkg::*;
#(
  parameter int READS  = 8,
  parameter int WRITES = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [READS-1:0][4:0]        read_index,
  output logic [READS-1:0][31:0]       read_data,
  output logic [READS-1:0]             read_replayed,

  input  logic [WRITES-1:0]            write_enable,
  input  logic [WRITES-1:0][4:0]       write_index,
  input  logic [WRITES-1:0][31:0]      write_data,
  input  logic [WRITES-1:0][SEQ_W-1:0] write_seq,
  input  logic [WRITES-1:0]            write_replay,

  input  logic [31:1]                  live,
  input  logic [31:1]                  live_start,

  input  logic                         debug_write,
  input  logic [4:0]                   debug_index,
  input  logic [31:0]                  debug_data
);

  logic [31:0]            registers [1:31];
  logic [31:1][SEQ_W-1:0] last_seq;
  logic [31:1]            last_valid;
  logic [31:1]            replayed;

  // read ports
  always_comb begin
    for (int port = 0; port < READS; port++) begin
      read_data[port]     = '0;
      read_replayed[port] = 1'b0;
      for (int index = 1; index < 32; index++) begin
        if (read_index[port] == 5'(index)) begin
          read_data[port]     = registers[index];
          read_replayed[port] = replayed[index];
        end
      end
    end
  end

  // ordering of writes that meet in one cycle
  logic [WRITES-1:0][WRITES-1:0] younger_than;

  always_comb begin
    for (int port = 0; port < WRITES; port++) begin
      for (int other = 0; other < WRITES; other++) begin
        younger_than[port][other] = (port != other) && seq_younger(write_seq[port], write_seq[other]);
      end
    end
  end

  // gate against the last applied write of the target register
  logic [WRITES-1:0] passes_gate;

  always_comb begin
    for (int port = 0; port < WRITES; port++) begin
      logic [SEQ_W-1:0] target_seq;
      logic             compare;
      target_seq = '0;
      compare    = 1'b0;
      for (int index = 1; index < 32; index++) begin
        if (write_index[port] == 5'(index)) begin
          target_seq = last_seq[index];
          compare    = live[index] && last_valid[index];
        end
      end
      passes_gate[port] = !compare || seq_younger(write_seq[port], target_seq);
    end
  end

  // per register winner and update
  logic [31:1]            applied;
  logic [31:1][31:0]      applied_data;
  logic [31:1][SEQ_W-1:0] applied_seq;
  logic [31:1]            applied_replay;

  always_comb begin
    for (int index = 1; index < 32; index++) begin
      logic [WRITES-1:0] hit;
      applied[index]        = 1'b0;
      applied_data[index]   = write_data[0];
      applied_seq[index]    = write_seq[0];
      applied_replay[index] = 1'b0;
      for (int port = 0; port < WRITES; port++) begin
        hit[port] = write_enable[port] && (write_index[port] == 5'(index));
      end
      // only the youngest write can pass the gate if any does, so the data follows the youngest
      // write alone and the gate compare only decides the enable
      for (int port = 0; port < WRITES; port++) begin
        logic beaten;
        beaten = 1'b0;
        for (int other = 0; other < WRITES; other++) begin
          if (hit[other] && younger_than[other][port]) begin
            beaten = 1'b1;
          end
        end
        if (hit[port] && !beaten) begin
          applied[index]        = passes_gate[port];
          applied_data[index]   = write_data[port];
          applied_seq[index]    = write_seq[port];
          applied_replay[index] = write_replay[port];
        end
      end
    end
  end

  // bookkeeping of the gating, and whether the value derives from a replayed load.
  // the last-applied number is dropped at the end of the first cycle of a new live run unless a
  // write lands then, because a number kept from before the run can leave the window while live stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seq   <= '0;
      last_valid <= '0;
      replayed   <= '0;
    end else begin
      for (int index = 1; index < 32; index++) begin
        if (debug_write && (debug_index == 5'(index))) begin
          last_valid[index] <= 1'b0;
          replayed[index]   <= 1'b0;
        end else if (applied[index]) begin
          last_seq[index]   <= applied_seq[index];
          last_valid[index] <= 1'b1;
          replayed[index]   <= applied_replay[index];
        end else if (!live[index] || live_start[index]) begin
          last_valid[index] <= 1'b0;
        end
      end
    end
  end

  // each register is clocked only when it is written, which saves its hold multiplexer
  for (genvar index = 1; index < 32; index++) begin : g_register
    logic debug_here;
    logic gated_clock;

    assign debug_here = debug_write && (debug_index == 5'(index));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (applied[index] || debug_here),
      .test_en (scan_en),
      .gclk    (gated_clock)
    );

    logic [31:0] value;

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= debug_here ? debug_data : applied_data[index];
      end
    end

    assign registers[index] = value;
  end

endmodule
