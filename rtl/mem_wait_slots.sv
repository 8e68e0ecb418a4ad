module mem_wait_slots #(
  parameter int THREADS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        put_valid,
  input  logic        put_new,
  input  logic [2:0]  put_slot,
  input  logic [2:0]  put_kind,
  input  logic [2:0]  put_index,
  input  logic        put_covers,
  input  logic        put_counted,
  input  logic [7:0]  put_older_stores,
  input  logic [1:0]  put_thread,
  input  logic [8:0]  put_seq,
  input  logic [4:0]  put_rd,
  input  logic        put_to_ldb,
  input  logic        put_dependent,
  input  logic [2:0]  put_ldb_idx,
  input  logic [1:0]  put_size,
  input  logic        put_unsigned,
  input  logic [31:0] put_addr,

  input  logic        release_valid,
  input  logic [2:0]  release_slot,
  input  logic        retry_take,
  input  logic [2:0]  retry_take_slot,
  input  logic        uncached_take,
  input  logic        uncached_data_valid,
  input  logic [2:0]  uncached_data_slot,
  input  logic [THREADS-1:0] kill,

  input  logic [7:0]  sb_valid,
  input  logic [7:0]  sb_ready,
  input  logic [THREADS-1:0][7:0] sb_thread_entries,
  input  logic [5:0]  mb_done,
  input  logic        mb_has_free,
  input  logic        wb_busy,
  input  logic        wb_error,
  input  logic        error_valid,
  input  logic [2:0]  error_entry,

  output logic [3:0]  used,
  output logic        empty,
  output logic [7:0]  valid_slots,
  output logic [7:0]  generation,

  output logic        retry_valid,
  output logic [2:0]  retry_slot,
  output logic        retry_uncached,
  output logic        retry_counted,
  output logic [1:0]  retry_thread,
  output logic [8:0]  retry_seq,
  output logic [4:0]  retry_rd,
  output logic        retry_to_ldb,
  output logic        retry_dependent,
  output logic [2:0]  retry_ldb_idx,
  output logic [1:0]  retry_size,
  output logic        retry_unsigned,
  output logic [31:0] retry_addr,
  output logic [7:0]  retry_stores,

  output logic        uncached_valid,
  output logic [2:0]  uncached_slot,
  output logic [1:0]  uncached_thread,
  output logic [1:0]  uncached_size,
  output logic [31:0] uncached_addr,

  output logic [5:0]  mb_hold,
  output logic [7:0]  store_block,
  output logic [THREADS-1:0] error_threads,
  output logic [THREADS-1:0] thread_busy
);

  localparam logic [2:0] KIND_MISS = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_WRITE_BACK = 3'd2;
  localparam logic [2:0] KIND_FULL = 3'd3;
  localparam logic [2:0] KIND_UNCACHED = 3'd4;
  localparam logic [2:0] KIND_SENT = 3'd5;
  localparam logic [2:0] KIND_DATA = 3'd6;

  logic [7:0]       valid;
  logic [7:0]       ready;
  logic [7:0]       inflight;
  logic [7:0]       counted;
  logic [7:0]       covers;
  logic [7:0][2:0]  kind;
  logic [7:0][2:0]  index;
  logic [7:0][7:0]  stores;
  logic [7:0][7:0]  older;
  logic [7:0][1:0]  thread;
  logic [7:0][8:0]  seq;
  logic [7:0][4:0]  rd;
  logic [7:0]       to_ldb;
  logic [7:0]       dependent;
  logic [7:0][2:0]  ldb_idx;
  logic [7:0][1:0]  size;
  logic [7:0]       is_unsigned;
  logic [7:0][31:0] addr;
  logic [2:0]       free_slot;

  // allocation
  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < 8; i++) begin
      used = used + 4'(valid[i]);
    end
  end

  assign empty = valid == 8'b0;
  assign valid_slots = valid;

  logic [2:0] put_target;
  logic [7:0] put_onehot;
  logic [7:0] release_onehot;
  logic [7:0] killed;

  assign put_target = put_new ? free_slot : put_slot;
  assign put_onehot = put_valid ? (8'b1 << put_target) : 8'b0;
  assign release_onehot = release_valid ? (8'b1 << release_slot) : 8'b0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      killed[i] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        if (valid[i] && kill[t] && thread[i] == 2'(t)) begin
          killed[i] = 1'b1;
        end
      end
    end
  end

  // wake conditions
  logic [7:0] wake;
  logic [7:0] done_entries;

  assign done_entries = {2'b00, mb_done};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (kind[i])
        KIND_MISS: wake[i] = done_entries[index[i]];
        KIND_STORE: wake[i] = !sb_valid[index[i]] || (covers[i] && sb_ready[index[i]]);
        KIND_WRITE_BACK: wake[i] = !wb_busy;
        KIND_FULL: wake[i] = mb_has_free;
        KIND_DATA: wake[i] = 1'b1;
        default: wake[i] = 1'b0;
      endcase
    end
  end

  // choose one slot to repeat its access
  logic [7:0] candidate;

  assign candidate = valid & ready & ~inflight & ~(retry_take ? (8'b1 << retry_take_slot) : 8'b0);

  always_comb begin
    retry_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidate[i]) begin
        retry_slot = 3'(i);
      end
    end
  end

  assign retry_valid = candidate != 8'b0;
  assign retry_uncached = kind[retry_slot] == KIND_DATA;
  assign retry_counted = counted[retry_slot];
  assign retry_thread = thread[retry_slot];
  assign retry_seq = seq[retry_slot];
  assign retry_rd = rd[retry_slot];
  assign retry_to_ldb = to_ldb[retry_slot];
  assign retry_dependent = dependent[retry_slot];
  assign retry_ldb_idx = ldb_idx[retry_slot];
  assign retry_size = size[retry_slot];
  assign retry_unsigned = is_unsigned[retry_slot];
  assign retry_addr = addr[retry_slot];
  assign retry_stores = stores[retry_slot];

  // uncached loads leave in program order, after their older stores
  logic [7:0] uncached_waiting;
  logic [7:0] uncached_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      uncached_waiting[i] = valid[i] && kind[i] == KIND_UNCACHED;
    end
    for (int i = 0; i < 8; i++) begin
      uncached_ready[i] = uncached_waiting[i] && (stores[i] & sb_valid) == 8'b0
                          && (older[i] & uncached_waiting) == 8'b0;
    end
  end

  always_comb begin
    uncached_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (uncached_ready[i]) begin
        uncached_slot = 3'(i);
      end
    end
  end

  assign uncached_valid = uncached_ready != 8'b0;
  assign uncached_thread = thread[uncached_slot];
  assign uncached_size = size[uncached_slot];
  assign uncached_addr = addr[uncached_slot];

  // slot state
  logic [7:0] same_thread;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      same_thread[i] = thread[i] == put_thread;
    end
  end

  // a slot's generation flips at each allocation, so that an access holding the slot's index
  // from an earlier cycle can tell a reused slot from its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= '0;
    end else if (put_new) begin
      generation <= generation ^ put_onehot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      inflight <= '0;
      kind <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (killed[i] || release_onehot[i]) begin
          valid[i] <= 1'b0;
          inflight[i] <= 1'b0;
          ready[i] <= 1'b0;
        end else if (put_onehot[i]) begin
          valid[i] <= 1'b1;
          inflight[i] <= 1'b0;
          ready[i] <= 1'b0;
          kind[i] <= put_kind;
        end else begin
          if (retry_take && retry_take_slot == 3'(i)) begin
            inflight[i] <= 1'b1;
            ready[i] <= 1'b0;
          end else begin
            ready[i] <= ready[i] || (valid[i] && wake[i]);
          end
          if (uncached_take && uncached_slot == 3'(i)) begin
            kind[i] <= KIND_SENT;
          end
          if (uncached_data_valid && uncached_data_slot == 3'(i)) begin
            kind[i] <= KIND_DATA;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (put_onehot[i]) begin
        index[i] <= put_index;
        covers[i] <= put_covers;
        counted[i] <= put_counted;
      end
      if (put_onehot[i] && put_new) begin
        stores[i] <= put_older_stores & sb_valid;
        older[i] <= valid & same_thread & ~release_onehot;
        thread[i] <= put_thread;
        seq[i] <= put_seq;
        rd[i] <= put_rd;
        to_ldb[i] <= put_to_ldb;
        dependent[i] <= put_dependent;
        ldb_idx[i] <= put_ldb_idx;
        size[i] <= put_size;
        is_unsigned[i] <= put_unsigned;
        addr[i] <= put_addr;
      end else begin
        stores[i] <= stores[i] & sb_valid;
        older[i] <= older[i] & valid & ~(put_new ? put_onehot : 8'b0);
      end
    end
  end

  // loads parked on a failed write-back halt their thread one cycle later
  logic [THREADS-1:0] write_back_threads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_threads <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        write_back_threads[t] <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (valid[i] && kind[i] == KIND_WRITE_BACK && wb_error && thread[i] == 2'(t)) begin
            write_back_threads[t] <= 1'b1;
          end
        end
      end
    end
  end

  // miss buffer entries that still have loads to repeat
  always_comb begin
    mb_hold = '0;
    error_threads = write_back_threads;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 6; k++) begin
        if (valid[i] && kind[i] == KIND_MISS && index[i] == 3'(k)) begin
          mb_hold[k] = 1'b1;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (valid[i] && kind[i] == KIND_MISS && error_valid && index[i] == error_entry && thread[i] == 2'(t)) begin
          error_threads[t] = 1'b1;
        end
      end
    end
  end

  // loads of each thread parked here
  always_comb begin
    thread_busy = '0;
    for (int i = 0; i < 8; i++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (valid[i] && thread[i] == 2'(t)) begin
          thread_busy[t] = 1'b1;
        end
      end
    end
  end

  // younger stores of a thread wait while one of its older loads is parked here
  always_comb begin
    store_block = '0;
    for (int i = 0; i < 8; i++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (valid[i] && thread[i] == 2'(t)) begin
          store_block = store_block | (~stores[i] & sb_thread_entries[t]);
        end
      end
    end
  end

endmodule
