module store_buffer #(
  parameter int THREADS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_valid,
  input  logic [2:0]  alloc_index,
  input  logic [1:0]  alloc_thread,
  input  logic [8:0]  alloc_seq,
  input  logic [1:0]  alloc_size,
  input  logic [31:0] alloc_addr,
  input  logic [31:0] alloc_data,
  input  logic        alloc_data_valid,

  input  logic        data_valid,
  input  logic [2:0]  data_index,
  input  logic [31:0] data_value,

  input  logic        query_valid,
  input  logic [1:0]  query_thread,
  input  logic        query_repeat,
  input  logic [7:0]  query_stores,
  input  logic [31:2] query_addr,
  input  logic [3:0]  query_mask,
  output logic [7:0]  query_older,
  output logic        query_match,
  output logic [2:0]  query_index,
  output logic        query_covers,
  output logic        query_ready,
  output logic [31:0] query_data,

  input  logic [7:0]  retire,
  input  logic        discard_valid,
  input  logic [26:0] discard_line,
  output logic [7:0]  discard_mask,

  output logic [7:0]             entry_valid,
  output logic [7:0]             entry_ready,
  output logic [7:0][1:0]        entry_thread,
  output logic [7:0][31:0]       entry_addr,
  output logic [7:0][3:0]        entry_mask,
  output logic [7:0][31:0]       entry_data,
  output logic [THREADS-1:0][7:0] thread_entries,
  output logic [THREADS-1:0][7:0] head,
  output logic [THREADS-1:0]      thread_busy,
  output logic                   empty,

  output logic        sb_free_valid,
  output logic [2:0]  sb_free_idx,
  output logic [1:0]  sb_free_thread,
  output logic [8:0]  sb_free_seq
);

  logic [7:0]       valid;
  logic [7:0]       ready;
  logic [7:0]       report;
  logic [7:0]       dead;
  logic [7:0][1:0]  thread;
  logic [7:0][8:0]  seq;
  logic [7:0][1:0]  size;
  logic [7:0][31:0] addr;
  logic [7:0][31:0] data;
  logic [7:0][7:0]  older;

  function automatic logic [31:0] replicate(input logic [1:0] width, input logic [31:0] value);
    case (width)
      2'd0: return {4{value[7:0]}};
      2'd1: return {2{value[15:0]}};
      default: return value;
    endcase
  endfunction

  function automatic logic [3:0] byte_mask(input logic [1:0] width, input logic [1:0] offset);
    case (width)
      2'd0: return 4'b0001 << offset;
      2'd1: return 4'b0011 << offset;
      default: return 4'b1111;
    endcase
  endfunction

  // entry state
  logic [7:0] alloc_onehot;
  logic [7:0] data_onehot;
  logic [7:0] report_onehot;

  assign alloc_onehot = alloc_valid ? (8'b1 << alloc_index) : 8'b0;
  assign data_onehot = data_valid ? (8'b1 << data_index) : 8'b0;

  // a discarded store still waiting for its data from E1 is reported only when the data arrives,
  // so that issue cannot give its index to a new store before then
  logic [7:0] arriving;

  assign arriving = ready | data_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      report <= '0;
      dead <= '0;
    end else begin
      valid <= (valid & ~retire & ~discard_mask) | alloc_onehot;
      ready <= (ready & ~alloc_onehot) | data_onehot | (alloc_valid && alloc_data_valid ? alloc_onehot : 8'b0);
      report <= (report | (valid & retire) | (discard_mask & arriving) | (dead & data_onehot)) & ~report_onehot;
      dead <= (dead & ~data_onehot) | (discard_mask & ~arriving);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (alloc_onehot[i]) begin
        thread[i] <= alloc_thread;
        seq[i] <= alloc_seq;
        size[i] <= alloc_size;
        addr[i] <= alloc_addr;
        older[i] <= valid & ~retire & ~discard_mask;
      end else begin
        older[i] <= older[i] & ~alloc_onehot;
      end
      if (alloc_onehot[i] && alloc_data_valid) begin
        data[i] <= replicate(alloc_size, alloc_data);
      end else if (data_onehot[i]) begin
        data[i] <= replicate(size[i], data_value);
      end
    end
  end

  // stores of each thread not yet reported free, their last report included
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_busy[t] = sb_free_valid && sb_free_thread == 2'(t);
      for (int i = 0; i < 8; i++) begin
        if ((valid[i] || report[i] || dead[i]) && thread[i] == 2'(t)) begin
          thread_busy[t] = 1'b1;
        end
      end
    end
  end

  // per-thread order
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < 8; i++) begin
        thread_entries[t][i] = valid[i] && thread[i] == 2'(t);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < 8; i++) begin
        head[t][i] = thread_entries[t][i] && (older[i] & thread_entries[t]) == 8'b0;
      end
    end
  end

  // load lookup
  logic [7:0] overlap;
  logic [7:0] youngest;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      query_older[i] = query_valid && valid[i] && thread[i] == query_thread && (!query_repeat || query_stores[i]);
      overlap[i] = query_older[i] && addr[i][31:2] == query_addr[31:2]
                   && (byte_mask(size[i], addr[i][1:0]) & query_mask) != 4'b0;
    end
    for (int i = 0; i < 8; i++) begin
      youngest[i] = overlap[i];
      for (int j = 0; j < 8; j++) begin
        if (overlap[j] && older[j][i]) begin
          youngest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    query_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (youngest[i]) begin
        query_index = 3'(i);
      end
    end
  end

  assign query_match = |overlap;
  assign query_covers = (query_mask & ~byte_mask(size[query_index], addr[query_index][1:0])) == 4'b0;
  assign query_ready = ready[query_index];
  assign query_data = data[query_index];

  // stores to a failed line
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      discard_mask[i] = discard_valid && valid[i] && addr[i][31:5] == discard_line;
    end
  end

  // completion reports, one a cycle
  logic [2:0] report_index;

  always_comb begin
    report_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (report[i]) begin
        report_index = 3'(i);
      end
    end
  end

  assign report_onehot = (report != 8'b0) ? (8'b1 << report_index) : 8'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_free_valid <= 1'b0;
      sb_free_idx <= '0;
      sb_free_thread <= '0;
      sb_free_seq <= '0;
    end else begin
      sb_free_valid <= report != 8'b0;
      sb_free_idx <= report_index;
      sb_free_thread <= thread[report_index];
      sb_free_seq <= seq[report_index];
    end
  end

  // exports
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_mask[i] = byte_mask(size[i], addr[i][1:0]);
    end
  end

  assign entry_valid = valid;
  assign entry_ready = ready;
  assign entry_thread = thread;
  assign entry_addr = addr;
  assign entry_data = data;
  assign empty = valid == 8'b0 && report == 8'b0 && dead == 8'b0;

endmodule
