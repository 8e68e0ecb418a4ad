module epipe
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [THREADS-1:0]               clear,
  input  logic [THREADS-1:0]               flushing,

  // queue heads
  input  logic [THREADS-1:0]               head_valid,
  input  queue_entry_t [THREADS-1:0]       head_lane0,
  input  queue_entry_t [THREADS-1:0]       head_lane1,
  input  logic [THREADS-1:0][1:0]          head_ldb_ready,
  input  logic [THREADS-1:0][1:0][31:0]    head_ldb_data,
  input  logic [THREADS-1:0][1:0]          head_ldb_replay,
  output logic                             pop,
  output logic [1:0]                       pop_thread,
  output logic                             ldb_release,
  output logic [1:0]                       ldb_release_thread,
  output logic [2:0]                       ldb_release_index,

  // E-pipe register reads
  output logic [THREADS-1:0][3:0][4:0]     read_index,
  input  logic [THREADS-1:0][3:0][31:0]    read_data,
  input  logic [THREADS-1:0][3:0]          read_replayed,

  // loads still owed to each register, and the load result of this cycle
  input  logic [THREADS-1:0][31:1]         fill_pending,
  input  logic [THREADS-1:0][31:1]         owner_load,
  input  logic [THREADS-1:0]               load_accept,
  input  logic [4:0]                       lres_rd,
  input  logic [31:0]                      lres_data,
  input  logic                             lres_replay,

  // register writes, two lanes and the multiply and divide port
  output logic [1:0]                       write_enable,
  output logic [1:0][1:0]                  write_thread,
  output logic [1:0][4:0]                  write_index,
  output logic [1:0][31:0]                 write_data,
  output logic [1:0][SEQ_W-1:0]            write_seq,
  output logic [1:0]                       write_replay,
  output logic                             md_write_enable,
  output logic [1:0]                       md_write_thread,
  output logic [4:0]                       md_write_index,
  output logic [31:0]                      md_write_data,
  output logic [SEQ_W-1:0]                 md_write_seq,
  output logic                             md_write_replay,

  // completions
  output logic [1:0]                       done_valid,
  output logic [1:0][1:0]                  done_thread,
  output logic [1:0][SEQ_W-1:0]            done_seq,
  output logic [1:0][4:0]                  done_rd,
  output logic [1:0]                       done_window,
  output logic [1:0][4:0]                  done_rs_a,
  output logic [1:0][4:0]                  done_rs_b,
  output logic                             md_done_valid,
  output logic [1:0]                       md_done_thread,
  output logic [SEQ_W-1:0]                 md_done_seq,
  output logic [4:0]                       md_done_rd,
  output logic [THREADS-1:0]               md_idle,

  // late branches, from E1 registers
  output logic                             resolve_valid,
  output logic [1:0]                       resolve_thread,
  output logic                             resolve_mispredict,
  output logic                             resolve_fault,
  output logic [31:0]                      resolve_next_pc,

  // slipped store data
  output logic                             sdata_valid,
  output logic [1:0]                       sdata_thread,
  output logic [2:0]                       sdata_sb_idx,
  output logic [31:0]                      sdata_data
);

  // multiply and divide results pending per register
  logic [THREADS-1:0][31:1] md_pending;

  // multiply and divide units
  logic        mul_start;
  logic        div_start;
  logic [1:0]  md_op;
  logic [31:0] md_a;
  logic [31:0] md_b;
  logic [16:0] md_tag;
  logic        mul_valid;
  logic [31:0] mul_result;
  logic [16:0] mul_tag;
  logic        div_busy;
  logic        div_valid;
  logic        div_ready;
  logic [31:0] div_result;
  logic [16:0] div_tag;

  multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (mul_start),
    .in_op      (md_op),
    .in_a       (md_a),
    .in_b       (md_b),
    .in_tag     (md_tag),
    .out_valid  (mul_valid),
    .out_result (mul_result),
    .out_tag    (mul_tag)
  );

  divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (div_start),
    .in_op      (md_op),
    .in_a       (md_a),
    .in_b       (md_b),
    .in_tag     (md_tag),
    .busy       (div_busy),
    .out_valid  (div_valid),
    .out_ready  (div_ready),
    .out_result (div_result),
    .out_tag    (div_tag)
  );

  // the multiplier owns the shared write port whenever it has a result
  logic [16:0] md_result_tag;

  assign div_ready       = !mul_valid;
  assign md_done_valid   = mul_valid || div_valid;
  assign md_result_tag   = mul_valid ? mul_tag : div_tag;
  assign md_write_data   = mul_valid ? mul_result : div_result;
  assign md_done_thread  = md_result_tag[15:14];
  assign md_done_rd      = md_result_tag[13:9];
  assign md_done_seq     = md_result_tag[8:0];
  assign md_write_enable = md_done_valid && (md_done_rd != 5'd0);
  assign md_write_thread = md_done_thread;
  assign md_write_index  = md_done_rd;
  assign md_write_seq    = md_done_seq;
  assign md_write_replay = md_result_tag[16];

  // readiness of every thread's head row. Everything but the load result of this cycle comes from
  // registers, and lres only meets a compare with each source at the end.
  logic [THREADS-1:0]       row_ready;
  logic [THREADS-1:0][31:0] waiting;
  logic [THREADS-1:0][31:0] fill_full;
  logic [THREADS-1:0][31:0] md_full;
  logic [THREADS-1:0][31:0] owner_load_full;

  // multiply results are due exactly three cycles after the start, so their arrival is known a cycle ahead
  logic [1:0]               mul_due;
  logic [1:0][1:0]          mul_due_thread;
  logic [1:0][4:0]          mul_due_rd;
  logic [THREADS-1:0][31:0] mul_now;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      md_full[thread]         = {md_pending[thread], 1'b0};
      owner_load_full[thread] = {owner_load[thread], 1'b0};
      // a thread halted by a bus error never gets its dropped loads, so its rows stop waiting for them
      fill_full[thread] = flushing[thread] ? '0 : {fill_pending[thread], 1'b0};
      waiting[thread]   = '0;
      for (int index = 1; index < 32; index++) begin
        waiting[thread][index] = md_pending[thread][index] && !mul_now[thread][index];
      end
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      queue_entry_t entry [2];
      logic         blocked;
      entry[0] = head_lane0[thread];
      entry[1] = head_lane1[thread];
      read_index[thread][0] = entry[0].rs_a;
      read_index[thread][1] = entry[0].rs_b;
      read_index[thread][2] = entry[1].rs_a;
      read_index[thread][3] = entry[1].rs_b;
      blocked = 1'b0;
      for (int index = 0; index < 2; index++) begin
        logic       need_a;
        logic       need_b;
        logic       writes;
        logic [1:0] need;
        logic [1:0][4:0] source;
        need_a = (entry[index].kind == QUEUE_ALU) || (entry[index].kind == QUEUE_BRANCH) ||
                 (entry[index].kind == QUEUE_MULDIV);
        need_b = need_a || (entry[index].kind == QUEUE_STORE);
        writes = (entry[index].kind == QUEUE_ALU) || (entry[index].kind == QUEUE_WRITE) ||
                 (entry[index].kind == QUEUE_LDB) || (entry[index].kind == QUEUE_MULDIV);
        need   = {need_b, need_a} & {2{entry[index].valid}};
        source = {entry[index].rs_b, entry[index].rs_a};
        for (int operand = 0; operand < 2; operand++) begin
          if (need[operand] && waiting[thread][source[operand]]) begin
            blocked = 1'b1;
          end
          // every source still owed by a load must be the register that lres writes now
          if (need[operand] && fill_full[thread][source[operand]] &&
              !(owner_load_full[thread][source[operand]] && load_accept[thread] && (lres_rd == source[operand]))) begin
            blocked = 1'b1;
          end
        end
        // a write waits behind an older multiply or divide to the same register
        if (entry[index].valid && writes && md_full[thread][entry[index].rd]) begin
          blocked = 1'b1;
        end
        if (entry[index].valid && (entry[index].kind == QUEUE_LDB) && !head_ldb_ready[thread][index] &&
            !flushing[thread]) begin
          blocked = 1'b1;
        end
        if (entry[index].valid && (entry[index].kind == QUEUE_MULDIV) && entry[index].func[2] && div_busy) begin
          blocked = 1'b1;
        end
      end
      row_ready[thread] = head_valid[thread] && !blocked;
    end
  end

  // thread pick, round robin over ready heads
  logic [1:0] last_pick;
  logic       picked;
  logic [1:0] pick;

  always_comb begin
    picked = 1'b0;
    pick   = '0;
    for (int step = 1; step <= THREADS; step++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!picked && (thread == (int'(last_pick) + step) % THREADS) && row_ready[thread]) begin
          picked = 1'b1;
          pick   = 2'(thread);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= 2'(THREADS - 1);
    end else if (picked) begin
      last_pick <= pick;
    end
  end

  assign pop        = picked;
  assign pop_thread = pick;

  // operands of every thread's head row, ahead of the pick
  logic [THREADS-1:0][1:0][31:0] thread_a;
  logic [THREADS-1:0][1:0][31:0] thread_b;
  logic [THREADS-1:0][1:0]       thread_a_replayed;
  logic [THREADS-1:0][1:0]       thread_b_replayed;

  // the register file takes E1 results a cycle late, so the next row of the thread gets them here
  logic [THREADS-1:0][1:0][1:0] written;
  logic [THREADS-1:0][1:0][1:0] written_lane;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < 2; index++) begin
        logic [1:0][4:0] source;
        source = (index == 0) ? {head_lane0[thread].rs_b, head_lane0[thread].rs_a} :
                                {head_lane1[thread].rs_b, head_lane1[thread].rs_a};
        for (int operand = 0; operand < 2; operand++) begin
          written[thread][index][operand]      = 1'b0;
          written_lane[thread][index][operand] = 1'b0;
          for (int lane = 0; lane < 2; lane++) begin
            if (write_enable[lane] && (write_thread[lane] == 2'(thread)) && (write_index[lane] == source[operand])) begin
              written[thread][index][operand]      = 1'b1;
              written_lane[thread][index][operand] = 1'(lane);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      queue_entry_t entry [2];
      entry[0] = head_lane0[thread];
      entry[1] = head_lane1[thread];
      for (int index = 0; index < 2; index++) begin
        logic [31:0] register_a;
        logic [31:0] register_b;
        logic        register_a_replayed;
        logic        register_b_replayed;
        logic [1:0]  value_replayed;
        if (mul_now[thread][entry[index].rs_a]) begin
          register_a          = mul_result;
          register_a_replayed = mul_tag[16];
        end else if (fill_full[thread][entry[index].rs_a]) begin
          register_a          = lres_data;
          register_a_replayed = lres_replay;
        end else if (written[thread][index][0]) begin
          register_a          = write_data[written_lane[thread][index][0]];
          register_a_replayed = write_replay[written_lane[thread][index][0]];
        end else begin
          register_a          = read_data[thread][2 * index];
          register_a_replayed = read_replayed[thread][2 * index];
        end
        if (mul_now[thread][entry[index].rs_b]) begin
          register_b          = mul_result;
          register_b_replayed = mul_tag[16];
        end else if (fill_full[thread][entry[index].rs_b]) begin
          register_b          = lres_data;
          register_b_replayed = lres_replay;
        end else if (written[thread][index][1]) begin
          register_b          = write_data[written_lane[thread][index][1]];
          register_b_replayed = write_replay[written_lane[thread][index][1]];
        end else begin
          register_b          = read_data[thread][2 * index + 1];
          register_b_replayed = read_replayed[thread][2 * index + 1];
        end
        // lane 1's seq field holds the bits of both captured values
        value_replayed = entry[1].seq[1:0];
        if ((entry[index].kind == QUEUE_BRANCH) || (entry[index].rs_a != 5'd0)) begin
          thread_a[thread][index]          = register_a;
          thread_a_replayed[thread][index] = register_a_replayed;
        end else begin
          thread_a[thread][index]          = entry[index].value;
          thread_a_replayed[thread][index] = value_replayed[index];
        end
        if ((entry[index].kind == QUEUE_BRANCH) || (entry[index].kind == QUEUE_STORE) || (entry[index].rs_b != 5'd0)) begin
          thread_b[thread][index]          = register_b;
          thread_b_replayed[thread][index] = register_b_replayed;
        end else if (entry[index].kind == QUEUE_MULDIV) begin
          thread_b[thread][index]          = entry[1].value;
          thread_b_replayed[thread][index] = value_replayed[1];
        end else begin
          thread_b[thread][index]          = entry[index].value;
          thread_b_replayed[thread][index] = value_replayed[index];
        end
      end
    end
  end

  // selected row
  queue_entry_t          row [2];
  logic [1:0][SEQ_W-1:0] row_seq;
  logic [1:0][31:0]      row_ldb;
  logic [1:0]            row_ldb_replay;
  logic [1:0][31:0]      operand_a;
  logic [1:0][31:0]      operand_b;
  logic [1:0]            operand_a_replayed;
  logic [1:0]            operand_b_replayed;

  always_comb begin
    row[0]             = head_lane0[0];
    row[1]             = head_lane1[0];
    row_ldb            = head_ldb_data[0];
    row_ldb_replay     = head_ldb_replay[0];
    operand_a          = thread_a[0];
    operand_b          = thread_b[0];
    operand_a_replayed = thread_a_replayed[0];
    operand_b_replayed = thread_b_replayed[0];
    for (int thread = 1; thread < THREADS; thread++) begin
      if (pick == 2'(thread)) begin
        row[0]             = head_lane0[thread];
        row[1]             = head_lane1[thread];
        row_ldb            = head_ldb_data[thread];
        row_ldb_replay     = head_ldb_replay[thread];
        operand_a          = thread_a[thread];
        operand_b          = thread_b[thread];
        operand_a_replayed = thread_a_replayed[thread];
        operand_b_replayed = thread_b_replayed[thread];
      end
    end
    row_seq[0] = row[0].seq;
    row_seq[1] = row[0].seq + 1'b1;
  end

  // multiply shadow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_due <= '0;
      mul_now <= '0;
    end else begin
      mul_due <= {mul_due[0], mul_start};
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int index = 0; index < 32; index++) begin
          mul_now[thread][index] <= mul_due[1] && (mul_due_thread[1] == 2'(thread)) &&
                                   (mul_due_rd[1] == 5'(index)) && (index != 0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mul_due_thread <= {mul_due_thread[0], pick};
    mul_due_rd     <= {mul_due_rd[0], row[0].rd};
  end

  // two ALU lanes
  logic [1:0][31:0] result;
  logic [1:0]       lane_valid;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      case (row[index].kind)
        QUEUE_WRITE: result[index] = row[index].value;
        QUEUE_LDB:   result[index] = row_ldb[index];
        default:     result[index] = alu_result(operand_a[index], operand_b[index], row[index].func);
      endcase
      lane_valid[index] = picked && row[index].valid;
    end
  end

  // register writes and completions leave E1 through registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      done_valid   <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        logic writes;
        writes = (row[index].kind == QUEUE_ALU) || (row[index].kind == QUEUE_WRITE) || (row[index].kind == QUEUE_LDB);
        write_enable[index] <= lane_valid[index] && writes && (row[index].rd != 5'd0);
        done_valid[index]   <= lane_valid[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      logic writes;
      logic reads;
      writes = (row[index].kind == QUEUE_ALU) || (row[index].kind == QUEUE_WRITE) || (row[index].kind == QUEUE_LDB);
      reads  = (row[index].kind == QUEUE_ALU) || (row[index].kind == QUEUE_BRANCH) || (row[index].kind == QUEUE_MULDIV);

      write_thread[index] <= pick;
      write_index[index]  <= row[index].rd;
      write_data[index]   <= result[index];
      write_seq[index]    <= row_seq[index];
      write_replay[index] <= (row[index].kind == QUEUE_LDB) ? row_ldb_replay[index] :
                             (operand_a_replayed[index] || operand_b_replayed[index]);

      done_thread[index] <= pick;
      done_seq[index]    <= row_seq[index];
      done_rd[index]     <= writes ? row[index].rd : 5'd0;
      done_window[index] <= writes || (row[index].kind == QUEUE_BRANCH);
      done_rs_a[index]   <= reads ? row[index].rs_a : 5'd0;
      done_rs_b[index]   <= (reads || (row[index].kind == QUEUE_STORE)) ? row[index].rs_b : 5'd0;
    end
  end

  // load data buffer release, store data, multiply and divide start
  logic        store_valid;
  logic [2:0]  store_index;
  logic [31:0] store_data;

  always_comb begin
    ldb_release        = 1'b0;
    ldb_release_thread = pick;
    ldb_release_index  = row[0].rs_b[2:0];
    store_valid        = 1'b0;
    store_index        = row[0].rd[2:0];
    store_data         = operand_b[0];
    for (int index = 0; index < 2; index++) begin
      if (lane_valid[index] && (row[index].kind == QUEUE_LDB)) begin
        ldb_release       = 1'b1;
        ldb_release_index = row[index].rs_b[2:0];
      end
      if (lane_valid[index] && (row[index].kind == QUEUE_STORE)) begin
        store_valid = 1'b1;
        store_index = row[index].rd[2:0];
        store_data  = operand_b[index];
      end
    end
    mul_start = lane_valid[0] && (row[0].kind == QUEUE_MULDIV) && !row[0].func[2];
    div_start = lane_valid[0] && (row[0].kind == QUEUE_MULDIV) && row[0].func[2];
    md_op     = row[0].func[1:0];
    md_a      = operand_a[0];
    md_b      = operand_b[0];
    md_tag    = {operand_a_replayed[0] || operand_b_replayed[0], pick, row[0].rd, row[0].seq};
  end

  // store data crosses to the store buffer in the next cycle, off the E1 path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdata_valid <= 1'b0;
    end else begin
      sdata_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    sdata_thread <= pick;
    sdata_sb_idx <= store_index;
    sdata_data   <= store_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_pending <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int index = 1; index < 32; index++) begin
          if (clear[thread]) begin
            md_pending[thread][index] <= 1'b0;
          end else if ((mul_start || div_start) && (pick == 2'(thread)) && (row[0].rd == 5'(index))) begin
            md_pending[thread][index] <= 1'b1;
          end else if (md_done_valid && (md_done_thread == 2'(thread)) && (md_done_rd == 5'(index))) begin
            md_pending[thread][index] <= 1'b0;
          end
        end
      end
    end
  end

  // multiply and divide operations in flight per thread, x0 included, so that a restart can wait for them
  logic [THREADS-1:0][2:0] md_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_flight <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        logic started;
        logic finished;
        started  = (mul_start || div_start) && (pick == 2'(thread));
        finished = md_done_valid && (md_done_thread == 2'(thread));
        if (started && !finished) begin
          md_flight[thread] <= md_flight[thread] + 3'd1;
        end else if (finished && !started) begin
          md_flight[thread] <= md_flight[thread] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      md_idle[thread] = md_flight[thread] == 3'd0;
    end
  end

  // late branches compare their registered operands in the next cycle, which keeps the
  // comparator off the E1 path and gives issue the outcome in the same cycle as before
  logic        branch_lane;
  logic        branch_valid;
  logic [1:0]  branch_thread;
  logic [31:0] branch_a;
  logic [31:0] branch_b;
  logic [3:0]  branch_func;
  logic [31:0] branch_target;
  logic        branch_misaligned;
  logic        taken;

  assign branch_lane = row[1].valid && (row[1].kind == QUEUE_BRANCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= (lane_valid[0] && (row[0].kind == QUEUE_BRANCH)) || (lane_valid[1] && (row[1].kind == QUEUE_BRANCH));
    end
  end

  always_ff @(posedge clk) begin
    branch_thread     <= pick;
    branch_a          <= operand_a[branch_lane];
    branch_b          <= operand_b[branch_lane];
    branch_func       <= row[branch_lane].func;
    branch_target     <= row[branch_lane].value;
    branch_misaligned <= row[branch_lane].rd[1];
  end

  // a taken branch to a target that is not word aligned halts its thread and is not redirected
  assign taken              = branch_taken(branch_a, branch_b, branch_func[2:0]);
  assign resolve_valid      = branch_valid;
  assign resolve_thread     = branch_thread;
  assign resolve_fault      = taken && branch_misaligned;
  assign resolve_mispredict = (taken != branch_func[3]) && !resolve_fault;
  assign resolve_next_pc    = branch_target;

endmodule
