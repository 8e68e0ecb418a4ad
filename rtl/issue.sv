module issue
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // fetch link
  input  logic                             fetch_valid,
  output logic [THREADS-1:0]               fetch_ready,
  input  logic [1:0]                       fetch_thread,
  input  logic [31:0]                      fetch_pc,
  input  logic [31:0]                      fetch_instr0,
  input  logic [31:0]                      fetch_instr1,
  input  logic [2:0]                       fetch_pred,

  output logic                             redirect_valid,
  output logic [1:0]                       redirect_thread,
  output logic [31:0]                      redirect_pc,

  // memory side state
  input  logic                             mem_ok,
  input  logic                             mem_stop,
  input  logic                             init_done,
  input  logic [THREADS-1:0]               err_halt,

  input  logic                             sb_free_valid,
  input  logic [2:0]                       sb_free_idx,
  input  logic [1:0]                       sb_free_thread,
  input  logic [SEQ_W-1:0]                 sb_free_seq,

  input  logic                             lres_valid,
  input  logic [1:0]                       lres_thread,
  input  logic [SEQ_W-1:0]                 lres_seq,
  input  logic [4:0]                       lres_rd,
  input  logic                             lres_to_ldb,
  output logic [THREADS-1:0]               load_accept,

  // queue rows and load data buffers
  input  logic [THREADS-1:0]               queue_available,
  input  logic [THREADS-1:0]               drained,
  input  logic [THREADS-1:0]               ldb_available,
  input  logic [THREADS-1:0][2:0]          ldb_index,
  output logic                             row_reserve,
  output logic [1:0]                       row_thread,
  output logic                             ldb_allocate,
  output logic [1:0]                       ldb_allocate_thread,
  output logic [2:0]                       ldb_allocate_index,
  output logic [THREADS-1:0]               thread_clear,

  // A1 feedback
  input  logic [1:0]                       a1_valid,
  input  logic [1:0]                       a1_write,
  input  logic [1:0][1:0]                  a1_thread,
  input  logic [1:0][4:0]                  a1_rd,
  input  logic                             a1_resolve_valid,
  input  logic [1:0]                       a1_resolve_thread,
  input  logic                             a1_resolve_mispredict,
  input  logic [31:0]                      a1_resolve_next_pc,
  input  logic                             misalign_valid,
  input  logic [1:0]                       misalign_thread,
  input  logic [31:0]                      misalign_pc,
  input  logic [3:0]                       misalign_cause,
  input  logic [1:0]                       kill_valid,
  input  logic [1:0][1:0]                  kill_thread,
  input  logic [1:0][SEQ_W-1:0]            kill_seq,
  input  logic                             store_release_valid,
  input  logic [1:0]                       store_release_thread,
  input  logic [2:0]                       store_release_index,

  // E-pipe feedback
  input  logic                             e1_resolve_valid,
  input  logic [1:0]                       e1_resolve_thread,
  input  logic                             e1_resolve_mispredict,
  input  logic                             e1_resolve_fault,
  input  logic [31:0]                      e1_resolve_next_pc,
  input  logic [1:0]                       e1_done_valid,
  input  logic [1:0][1:0]                  e1_done_thread,
  input  logic [1:0][SEQ_W-1:0]            e1_done_seq,
  input  logic [1:0][4:0]                  e1_done_rd,
  input  logic [1:0]                       e1_done_window,
  input  logic [1:0][4:0]                  e1_done_rs_a,
  input  logic [1:0][4:0]                  e1_done_rs_b,
  input  logic                             md_done_valid,
  input  logic [1:0]                       md_done_thread,
  input  logic [SEQ_W-1:0]                 md_done_seq,
  input  logic [4:0]                       md_done_rd,

  // to the A-pipe
  output issue_t                           issue_lane0,
  output issue_t                           issue_lane1,

  // register files
  output logic [THREADS-1:0][3:0][4:0]     read_index,
  output logic [THREADS-1:0][31:1]         live,
  output logic [THREADS-1:0][31:1]         live_start,
  output logic [THREADS-1:0][31:1]         fill_pending,
  output logic [THREADS-1:0][31:1]         owner_load,

  // thread status and control
  output logic [THREADS-1:0]               thr_halted,
  output logic [THREADS-1:0][3:0]          thr_cause,
  output logic [THREADS-1:0][31:0]         thr_pc,
  output logic [THREADS-1:0]               thr_running,
  output logic [THREADS-1:0][1:0]          cnt_issued,
  input  logic [THREADS-1:0]               thr_restart,
  input  logic [31:0]                      thr_restart_pc,
  input  logic [THREADS-1:0]               thr_halt_req,
  output logic [THREADS-1:0]               flushing
);

  // input register, nothing ahead of it
  logic                     input_valid;
  logic [1:0]               input_thread;
  logic [31:0]              input_pc;
  logic [31:0]              input_instr0;
  logic [31:0]              input_instr1;
  logic [2:0]               input_pred;
  logic [THREADS-1:0]       ready_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      ready_before <= '0;
    end else begin
      input_valid  <= fetch_valid;
      ready_before <= fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_thread <= fetch_thread;
    input_pc     <= fetch_pc;
    input_instr0 <= fetch_instr0;
    input_instr1 <= fetch_instr1;
    input_pred   <= fetch_pred;
  end

  // predecode of the pair on its way into the buffer
  logic     pair_valid;
  decoded_t pair_first;
  decoded_t pair_second;

  always_comb begin
    pair_valid = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (input_valid && (input_thread == 2'(thread)) && ready_before[thread]) begin
        pair_valid = 1'b1;
      end
    end
  end

  pipe_decode u_decode_first (
    .valid     (1'b1),
    .instr     (input_instr0),
    .pc        (input_pc),
    .predicted (input_pred[0]),
    .op        (pair_first)
  );

  pipe_decode u_decode_second (
    .valid     (input_pred[2] && !input_pred[0]),
    .instr     (input_instr1),
    .pc        (input_pc + 32'd4),
    .predicted (input_pred[1]),
    .op        (pair_second)
  );

  // redirects and the drop window
  logic [THREADS-1:0]       redirect_request;
  logic [THREADS-1:0][31:0] redirect_target;
  logic [THREADS-1:0]       redirect_sent;
  logic [THREADS-1:0]       dropping;
  logic [THREADS-1:0]       dropping_before;

  pipe_redirect #(.THREADS(THREADS)) u_redirect (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (redirect_request),
    .target          (redirect_target),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .redirect_pc     (redirect_pc),
    .sent            (redirect_sent),
    .dropping        (dropping),
    .dropping_before (dropping_before)
  );

  // store buffer entries, shared, at most SB_PER_THREAD per thread
  logic [SB_ENTRIES-1:0]     sb_busy;
  logic [THREADS-1:0][2:0]   sb_count;
  logic                      sb_any_free;
  logic [2:0]                sb_next;

  always_comb begin
    sb_any_free = 1'b0;
    sb_next     = '0;
    for (int entry = SB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!sb_busy[entry]) begin
        sb_any_free = 1'b1;
        sb_next     = 3'(entry);
      end
    end
  end

  // per-thread issue logic
  logic [THREADS-1:0]         push;
  logic [THREADS-1:0][3:0]    buffer_count;
  logic [THREADS-1:0]         accepting;
  logic [THREADS-1:0]         store_available;
  logic [THREADS-1:0]         selected;
  logic [THREADS-1:0]         can_issue;
  logic [THREADS-1:0][1:0]    issue_count;
  issue_t                     thread_lane0 [THREADS];
  issue_t                     thread_lane1 [THREADS];
  logic [THREADS-1:0]         row_needed;
  logic [THREADS-1:0]         store_needed;
  logic [THREADS-1:0]         ldb_needed;
  logic [THREADS-1:0]         flush;
  logic [THREADS-1:0][31:0]   halt_pc;
  logic                       issue_enable;

  assign issue_enable = init_done && !mem_stop;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic input_mine;
    logic drop;

    assign input_mine = pair_valid && (input_thread == 2'(thread));
    assign drop       = dropping[thread] || dropping_before[thread] || flush[thread] || !accepting[thread];
    assign push[thread] = input_mine && !drop;
    assign store_available[thread] = sb_any_free && (sb_count[thread] < 3'(SB_PER_THREAD));

    pipe_thread #(.THREAD(2'(thread))) u_thread (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .push                  (push[thread]),
      .push_first            (pair_first),
      .push_second           (pair_second),
      .buffer_count          (buffer_count[thread]),
      .accepting             (accepting[thread]),
      .issue_enable          (issue_enable),
      .mem_ok                (mem_ok),
      .store_available       (store_available[thread]),
      .store_index           (sb_next),
      .queue_available       (queue_available[thread]),
      .ldb_available         (ldb_available[thread]),
      .ldb_index             (ldb_index[thread]),
      .a1_valid              (a1_valid),
      .a1_write              (a1_write),
      .a1_thread             (a1_thread),
      .a1_rd                 (a1_rd),
      .lres_valid            (lres_valid),
      .lres_thread           (lres_thread),
      .lres_seq              (lres_seq),
      .lres_rd               (lres_rd),
      .lres_to_ldb           (lres_to_ldb),
      .load_accept           (load_accept[thread]),
      .selected              (selected[thread]),
      .can_issue             (can_issue[thread]),
      .issue_count           (issue_count[thread]),
      .lane0                 (thread_lane0[thread]),
      .lane1                 (thread_lane1[thread]),
      .row_needed            (row_needed[thread]),
      .store_needed          (store_needed[thread]),
      .ldb_needed            (ldb_needed[thread]),
      .read_index            (read_index[thread]),
      .a1_resolve_valid      (a1_resolve_valid),
      .a1_resolve_thread     (a1_resolve_thread),
      .a1_resolve_mispredict (a1_resolve_mispredict),
      .a1_resolve_next_pc    (a1_resolve_next_pc),
      .e1_resolve_valid      (e1_resolve_valid),
      .e1_resolve_thread     (e1_resolve_thread),
      .e1_resolve_mispredict (e1_resolve_mispredict),
      .e1_resolve_fault      (e1_resolve_fault),
      .e1_resolve_next_pc    (e1_resolve_next_pc),
      .misalign_valid        (misalign_valid),
      .misalign_thread       (misalign_thread),
      .misalign_pc           (misalign_pc),
      .misalign_cause        (misalign_cause),
      .kill_valid            (kill_valid),
      .kill_thread           (kill_thread),
      .kill_seq              (kill_seq),
      .e1_done_valid         (e1_done_valid),
      .e1_done_thread        (e1_done_thread),
      .e1_done_seq           (e1_done_seq),
      .e1_done_rd            (e1_done_rd),
      .e1_done_window        (e1_done_window),
      .e1_done_rs_a          (e1_done_rs_a),
      .e1_done_rs_b          (e1_done_rs_b),
      .md_done_valid         (md_done_valid),
      .md_done_thread        (md_done_thread),
      .md_done_seq           (md_done_seq),
      .md_done_rd            (md_done_rd),
      .sb_free_valid         (sb_free_valid),
      .sb_free_thread        (sb_free_thread),
      .sb_free_seq           (sb_free_seq),
      .boot                  (init_done),
      .error_halt            (err_halt[thread]),
      .restart               (thr_restart[thread]),
      .restart_pc            (thr_restart_pc),
      .drained               (drained[thread]),
      .halt_request          (thr_halt_req[thread]),
      .redirect_sent         (redirect_sent[thread]),
      .redirect_request      (redirect_request[thread]),
      .redirect_target       (redirect_target[thread]),
      .flush                 (flush[thread]),
      .clear                 (thread_clear[thread]),
      .halted                (thr_halted[thread]),
      .cause                 (thr_cause[thread]),
      .halt_pc               (halt_pc[thread]),
      .running               (thr_running[thread]),
      .flushing              (flushing[thread]),
      .live                  (live[thread]),
      .live_start            (live_start[thread]),
      .fill_pending          (fill_pending[thread]),
      .owner_load            (owner_load[thread])
    );

    assign thr_pc[thread] = halt_pc[thread];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cnt_issued[thread] <= '0;
      end else begin
        cnt_issued[thread] <= selected[thread] ? issue_count[thread] : 2'd0;
      end
    end
  end

  // fetch ready counts the pair in the input register and one more that may be on the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ready <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [4:0] committed;
        committed = 5'(buffer_count[thread]) +
                    ((pair_valid && (input_thread == 2'(thread))) ? 5'd2 : 5'd0) +
                    (fetch_ready[thread] ? 5'd2 : 5'd0) + 5'd2;
        fetch_ready[thread] <= accepting[thread] && !flush[thread] && (committed <= 5'd8);
      end
    end
  end

  // thread select, round robin over threads that can issue
  logic [1:0] last_thread;
  logic       any_issue;
  logic [1:0] chosen;

  always_comb begin
    any_issue = 1'b0;
    chosen    = '0;
    for (int step = 1; step <= THREADS; step++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!any_issue && (thread == (int'(last_thread) + step) % THREADS) && can_issue[thread]) begin
          any_issue = 1'b1;
          chosen    = 2'(thread);
        end
      end
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      selected[thread] = any_issue && (chosen == 2'(thread));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_thread <= 2'(THREADS - 1);
    end else if (any_issue) begin
      last_thread <= chosen;
    end
  end

  always_comb begin
    issue_lane0         = thread_lane0[0];
    issue_lane1         = thread_lane1[0];
    row_reserve         = 1'b0;
    ldb_allocate        = 1'b0;
    ldb_allocate_index  = ldb_index[0];
    for (int thread = 0; thread < THREADS; thread++) begin
      if (chosen == 2'(thread)) begin
        issue_lane0        = thread_lane0[thread];
        issue_lane1        = thread_lane1[thread];
        row_reserve        = selected[thread] && row_needed[thread];
        ldb_allocate       = selected[thread] && ldb_needed[thread];
        ldb_allocate_index = ldb_index[thread];
      end
    end
    issue_lane0.valid   = any_issue && issue_lane0.valid;
    issue_lane1.valid   = any_issue && issue_lane1.valid;
    row_thread          = chosen;
    ldb_allocate_thread = chosen;
  end

  // store buffer allocation
  logic store_allocate;

  always_comb begin
    store_allocate = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (selected[thread] && store_needed[thread]) begin
        store_allocate = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_busy  <= '0;
      sb_count <= '0;
    end else begin
      for (int entry = 0; entry < SB_ENTRIES; entry++) begin
        if (store_allocate && (sb_next == 3'(entry))) begin
          sb_busy[entry] <= 1'b1;
        end else if ((sb_free_valid && (sb_free_idx == 3'(entry))) ||
                     (store_release_valid && (store_release_index == 3'(entry)))) begin
          sb_busy[entry] <= 1'b0;
        end
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [2:0] count_next;
        count_next = sb_count[thread];
        if (store_allocate && (chosen == 2'(thread))) begin
          count_next = count_next + 1'b1;
        end
        if (sb_free_valid && (sb_free_thread == 2'(thread))) begin
          count_next = count_next - 1'b1;
        end
        if (store_release_valid && (store_release_thread == 2'(thread))) begin
          count_next = count_next - 1'b1;
        end
        sb_count[thread] <= count_next;
      end
    end
  end

endmodule
