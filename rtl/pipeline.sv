module pipeline
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // fetch link and redirects
  input  logic                      fetch_valid,
  output logic [THREADS-1:0]        fetch_ready,
  input  logic [1:0]                fetch_thread,
  input  logic [31:0]               fetch_pc,
  input  logic [31:0]               fetch_instr0,
  input  logic [31:0]               fetch_instr1,
  input  logic [2:0]                fetch_pred,
  output logic                      redirect_valid,
  output logic [1:0]                redirect_thread,
  output logic [31:0]               redirect_pc,

  // memory side
  output logic                      mreq_valid,
  output logic [1:0]                mreq_thread,
  output logic [SEQ_W-1:0]          mreq_seq,
  output logic                      mreq_store,
  output logic [1:0]                mreq_size,
  output logic                      mreq_unsigned,
  output logic [31:0]               mreq_addr,
  output logic [4:0]                mreq_rd,
  output logic                      mreq_to_ldb,
  output logic [2:0]                mreq_ldb_idx,
  output logic [2:0]                mreq_sb_idx,
  output logic [31:0]               mreq_wdata,
  output logic                      mreq_wdata_valid,
  output logic                      mreq_dependent,
  output logic                      sdata_valid,
  output logic [2:0]                sdata_sb_idx,
  output logic [31:0]               sdata_data,
  input  logic                      lres_valid,
  input  logic [1:0]                lres_thread,
  input  logic [SEQ_W-1:0]          lres_seq,
  input  logic [4:0]                lres_rd,
  input  logic [31:0]               lres_data,
  input  logic [31:0]               lres_bypass_data,
  input  logic                      lres_to_ldb,
  input  logic [2:0]                lres_ldb_idx,
  input  logic                      lres_replay,
  input  logic                      lmiss_valid,
  input  logic [1:0]                lmiss_thread,
  input  logic [SEQ_W-1:0]          lmiss_seq,
  input  logic [4:0]                lmiss_rd,
  input  logic                      lmiss_to_ldb,
  input  logic                      sb_free_valid,
  input  logic [2:0]                sb_free_idx,
  input  logic [1:0]                sb_free_thread,
  input  logic [SEQ_W-1:0]          sb_free_seq,
  input  logic                      mem_ok,
  input  logic                      mem_stop,
  input  logic                      init_done,
  input  logic [THREADS-1:0]        err_halt,
  output logic                      pipe_idle,
  input  logic [THREADS-1:0]        thr_mem_idle,

  // debug
  output logic [THREADS-1:0]        thr_halted,
  output logic [THREADS-1:0]        thr_drained,
  output logic [THREADS-1:0][3:0]   thr_cause,
  output logic [THREADS-1:0][31:0]  thr_pc,
  output logic [THREADS-1:0]        thr_running,
  output logic [THREADS-1:0][1:0]   cnt_issued,
  input  logic [THREADS-1:0]        thr_restart,
  input  logic [31:0]               thr_restart_pc,
  input  logic [THREADS-1:0]        thr_halt_req,
  input  logic                      dbg_reg_req,
  input  logic                      dbg_reg_write,
  input  logic [1:0]                dbg_reg_thread,
  input  logic [4:0]                dbg_reg_idx,
  input  logic [31:0]               dbg_reg_wdata,
  output logic                      dbg_reg_ack,
  output logic [31:0]               dbg_reg_rdata
);

  // issue
  issue_t                          issue_lane0;
  issue_t                          issue_lane1;
  logic [THREADS-1:0]              load_accept;
  logic [THREADS-1:0]              queue_available;
  logic [THREADS-1:0]              queue_empty;
  logic [THREADS-1:0]              md_idle;
  logic [THREADS-1:0]              drained;
  logic [THREADS-1:0]              flushing;
  logic [THREADS-1:0]              ldb_available;
  logic [THREADS-1:0][2:0]         ldb_index;
  logic                            row_reserve;
  logic [1:0]                      row_reserve_thread;
  logic                            ldb_allocate;
  logic [1:0]                      ldb_allocate_thread;
  logic [2:0]                      ldb_allocate_index;
  logic [THREADS-1:0]              thread_clear;
  logic [THREADS-1:0][3:0][4:0]    issue_read_index;
  logic [THREADS-1:0][31:1]        live;
  logic [THREADS-1:0][31:1]        live_start;
  logic [THREADS-1:0][31:1]        fill_pending;
  logic [THREADS-1:0][31:1]        owner_load;

  // A-pipe
  logic [1:0]                      a1_valid;
  logic [1:0]                      a1_write;
  logic [1:0][1:0]                 a1_thread;
  logic [1:0][4:0]                 a1_rd;
  logic [1:0]                      a_write_enable;
  logic [1:0][1:0]                 a_write_thread;
  logic [1:0][4:0]                 a_write_index;
  logic [1:0][31:0]                a_write_data;
  logic [1:0][SEQ_W-1:0]           a_write_seq;
  logic [1:0]                      a_write_replay;
  logic                            row_write;
  logic [1:0]                      row_thread;
  queue_entry_t                    row_lane0;
  queue_entry_t                    row_lane1;
  logic                            a1_resolve_valid;
  logic [1:0]                      a1_resolve_thread;
  logic                            a1_resolve_mispredict;
  logic [31:0]                     a1_resolve_next_pc;
  logic                            misalign_valid;
  logic [1:0]                      misalign_thread;
  logic [31:0]                     misalign_pc;
  logic [3:0]                      misalign_cause;
  logic [1:0]                      kill_valid;
  logic [1:0][1:0]                 kill_thread;
  logic [1:0][SEQ_W-1:0]           kill_seq;
  logic                            store_release_valid;
  logic [1:0]                      store_release_thread;
  logic [2:0]                      store_release_index;

  // queue and E-pipe
  logic [THREADS-1:0]              head_valid;
  queue_entry_t [THREADS-1:0]      head_lane0;
  queue_entry_t [THREADS-1:0]      head_lane1;
  logic [THREADS-1:0][1:0]         head_ldb_ready;
  logic [THREADS-1:0][1:0][31:0]   head_ldb_data;
  logic [THREADS-1:0][1:0]         head_ldb_replay;
  logic                            pop;
  logic [1:0]                      pop_thread;
  logic                            ldb_release;
  logic [1:0]                      ldb_release_thread;
  logic [2:0]                      ldb_release_index;
  logic [THREADS-1:0][3:0][4:0]    e_read_index;
  logic [THREADS-1:0][3:0][31:0]   e_read_data;
  logic [THREADS-1:0][3:0]         e_read_replayed;
  logic [1:0]                      e_write_enable;
  logic [1:0][1:0]                 e_write_thread;
  logic [1:0][4:0]                 e_write_index;
  logic [1:0][31:0]                e_write_data;
  logic [1:0][SEQ_W-1:0]           e_write_seq;
  logic [1:0]                      sdata_thread;
  logic [1:0]                      e_write_replay;
  logic                            md_write_enable;
  logic [1:0]                      md_write_thread;
  logic [4:0]                      md_write_index;
  logic [31:0]                     md_write_data;
  logic [SEQ_W-1:0]                md_write_seq;
  logic                            md_write_replay;
  logic [1:0]                      e1_done_valid;
  logic [1:0][1:0]                 e1_done_thread;
  logic [1:0][SEQ_W-1:0]           e1_done_seq;
  logic [1:0][4:0]                 e1_done_rd;
  logic [1:0]                      e1_done_window;
  logic [1:0][4:0]                 e1_done_rs_a;
  logic [1:0][4:0]                 e1_done_rs_b;
  logic                            md_done_valid;
  logic [1:0]                      md_done_thread;
  logic [SEQ_W-1:0]                md_done_seq;
  logic [4:0]                      md_done_rd;
  logic                            e1_resolve_valid;
  logic [1:0]                      e1_resolve_thread;
  logic                            e1_resolve_mispredict;
  logic                            e1_resolve_fault;
  logic [31:0]                     e1_resolve_next_pc;

  // register files
  logic [THREADS-1:0][3:0][31:0]   issue_read_data;
  logic [THREADS-1:0][3:0]         issue_read_replayed;

  issue #(.THREADS(THREADS)) u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_thread          (fetch_thread),
    .fetch_pc              (fetch_pc),
    .fetch_instr0          (fetch_instr0),
    .fetch_instr1          (fetch_instr1),
    .fetch_pred            (fetch_pred),
    .redirect_valid        (redirect_valid),
    .redirect_thread       (redirect_thread),
    .redirect_pc           (redirect_pc),
    .mem_ok                (mem_ok),
    .mem_stop              (mem_stop),
    .init_done             (init_done),
    .err_halt              (err_halt),
    .sb_free_valid         (sb_free_valid),
    .sb_free_idx           (sb_free_idx),
    .sb_free_thread        (sb_free_thread),
    .sb_free_seq           (sb_free_seq),
    .lres_valid            (lres_valid),
    .lres_thread           (lres_thread),
    .lres_seq              (lres_seq),
    .lres_rd               (lres_rd),
    .lres_to_ldb           (lres_to_ldb),
    .load_accept           (load_accept),
    .queue_available       (queue_available),
    .drained               (drained & thr_drained),
    .ldb_available         (ldb_available),
    .ldb_index             (ldb_index),
    .row_reserve           (row_reserve),
    .row_thread            (row_reserve_thread),
    .ldb_allocate          (ldb_allocate),
    .ldb_allocate_thread   (ldb_allocate_thread),
    .ldb_allocate_index    (ldb_allocate_index),
    .thread_clear          (thread_clear),
    .a1_valid              (a1_valid),
    .a1_write              (a1_write),
    .a1_thread             (a1_thread),
    .a1_rd                 (a1_rd),
    .a1_resolve_valid      (a1_resolve_valid),
    .a1_resolve_thread     (a1_resolve_thread),
    .a1_resolve_mispredict (a1_resolve_mispredict),
    .a1_resolve_next_pc    (a1_resolve_next_pc),
    .misalign_valid        (misalign_valid),
    .misalign_thread       (misalign_thread),
    .misalign_pc           (misalign_pc),
    .misalign_cause        (misalign_cause),
    .kill_valid            (kill_valid),
    .kill_thread           (kill_thread),
    .kill_seq              (kill_seq),
    .store_release_valid   (store_release_valid),
    .store_release_thread  (store_release_thread),
    .store_release_index   (store_release_index),
    .e1_resolve_valid      (e1_resolve_valid),
    .e1_resolve_thread     (e1_resolve_thread),
    .e1_resolve_mispredict (e1_resolve_mispredict),
    .e1_resolve_fault      (e1_resolve_fault),
    .e1_resolve_next_pc    (e1_resolve_next_pc),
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
    .issue_lane0           (issue_lane0),
    .issue_lane1           (issue_lane1),
    .read_index            (issue_read_index),
    .live                  (live),
    .live_start            (live_start),
    .fill_pending          (fill_pending),
    .owner_load            (owner_load),
    .thr_halted            (thr_halted),
    .thr_cause             (thr_cause),
    .thr_pc                (thr_pc),
    .thr_running           (thr_running),
    .cnt_issued            (cnt_issued),
    .thr_restart           (thr_restart),
    .thr_restart_pc        (thr_restart_pc),
    .thr_halt_req          (thr_halt_req),
    .flushing              (flushing)
  );

  apipe #(.THREADS(THREADS)) u_apipe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .issue_lane0          (issue_lane0),
    .issue_lane1          (issue_lane1),
    .read_data            (issue_read_data),
    .read_replayed        (issue_read_replayed),
    .lres_data            (lres_data),
    .lres_replay          (lres_replay),
    .a1_valid             (a1_valid),
    .a1_write             (a1_write),
    .a1_thread            (a1_thread),
    .a1_rd                (a1_rd),
    .write_enable         (a_write_enable),
    .write_thread         (a_write_thread),
    .write_index          (a_write_index),
    .write_data           (a_write_data),
    .write_seq            (a_write_seq),
    .write_replay         (a_write_replay),
    .row_write            (row_write),
    .row_thread           (row_thread),
    .row_lane0            (row_lane0),
    .row_lane1            (row_lane1),
    .mreq_valid           (mreq_valid),
    .mreq_thread          (mreq_thread),
    .mreq_seq             (mreq_seq),
    .mreq_store           (mreq_store),
    .mreq_size            (mreq_size),
    .mreq_unsigned        (mreq_unsigned),
    .mreq_addr            (mreq_addr),
    .mreq_rd              (mreq_rd),
    .mreq_to_ldb          (mreq_to_ldb),
    .mreq_ldb_idx         (mreq_ldb_idx),
    .mreq_sb_idx          (mreq_sb_idx),
    .mreq_wdata           (mreq_wdata),
    .mreq_wdata_valid     (mreq_wdata_valid),
    .mreq_dependent       (mreq_dependent),
    .resolve_valid        (a1_resolve_valid),
    .resolve_thread       (a1_resolve_thread),
    .resolve_mispredict   (a1_resolve_mispredict),
    .resolve_next_pc      (a1_resolve_next_pc),
    .misalign_valid       (misalign_valid),
    .misalign_thread      (misalign_thread),
    .misalign_pc          (misalign_pc),
    .misalign_cause       (misalign_cause),
    .kill_valid           (kill_valid),
    .kill_thread          (kill_thread),
    .kill_seq             (kill_seq),
    .store_release_valid  (store_release_valid),
    .store_release_thread (store_release_thread),
    .store_release_index  (store_release_index)
  );

  delay_queue #(.THREADS(THREADS)) u_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (thread_clear),
    .row_reserve         (row_reserve),
    .row_reserve_thread  (row_reserve_thread),
    .queue_available     (queue_available),
    .queue_empty         (queue_empty),
    .row_write           (row_write),
    .row_thread          (row_thread),
    .row_lane0           (row_lane0),
    .row_lane1           (row_lane1),
    .head_valid          (head_valid),
    .head_lane0          (head_lane0),
    .head_lane1          (head_lane1),
    .pop                 (pop),
    .pop_thread          (pop_thread),
    .ldb_available       (ldb_available),
    .ldb_index           (ldb_index),
    .ldb_allocate        (ldb_allocate),
    .ldb_allocate_thread (ldb_allocate_thread),
    .ldb_allocate_index  (ldb_allocate_index),
    .lres_valid          (lres_valid),
    .lres_thread         (lres_thread),
    .lres_to_ldb         (lres_to_ldb),
    .lres_ldb_idx        (lres_ldb_idx),
    .lres_data           (lres_data),
    .lres_replay         (lres_replay),
    .head_ldb_ready      (head_ldb_ready),
    .head_ldb_data       (head_ldb_data),
    .head_ldb_replay     (head_ldb_replay),
    .ldb_release         (ldb_release),
    .ldb_release_thread  (ldb_release_thread),
    .ldb_release_index   (ldb_release_index)
  );

  // a restart also waits for the multiplier and divider, which the queue no longer sees
  assign drained = queue_empty & md_idle;

  // the ring sees a halt only after the thread's last register write, so a debug write is never overwritten
  // Loads and stores of a thread halted on a bus error can outlive the halt in the data cache. A restart
  // waits for this settled status, so that none of them acts on the next run, and a halted thread starts
  // no new access, so the status registered a cycle earlier still holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_drained <= '0;
    end else begin
      thr_drained <= drained & thr_halted & thr_mem_idle;
    end
  end

  epipe #(.THREADS(THREADS)) u_epipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (thread_clear),
    .flushing           (flushing),
    .head_valid         (head_valid),
    .head_lane0         (head_lane0),
    .head_lane1         (head_lane1),
    .head_ldb_ready     (head_ldb_ready),
    .head_ldb_data      (head_ldb_data),
    .head_ldb_replay    (head_ldb_replay),
    .pop                (pop),
    .pop_thread         (pop_thread),
    .ldb_release        (ldb_release),
    .ldb_release_thread (ldb_release_thread),
    .ldb_release_index  (ldb_release_index),
    .read_index         (e_read_index),
    .read_data          (e_read_data),
    .read_replayed      (e_read_replayed),
    .fill_pending       (fill_pending),
    .owner_load         (owner_load),
    .load_accept        (load_accept),
    .lres_rd            (lres_rd),
    .lres_data          (lres_bypass_data),
    .lres_replay        (lres_replay),
    .write_enable       (e_write_enable),
    .write_thread       (e_write_thread),
    .write_index        (e_write_index),
    .write_data         (e_write_data),
    .write_seq          (e_write_seq),
    .write_replay       (e_write_replay),
    .md_write_enable    (md_write_enable),
    .md_write_thread    (md_write_thread),
    .md_write_index     (md_write_index),
    .md_write_data      (md_write_data),
    .md_write_seq       (md_write_seq),
    .md_write_replay    (md_write_replay),
    .done_valid         (e1_done_valid),
    .done_thread        (e1_done_thread),
    .done_seq           (e1_done_seq),
    .done_rd            (e1_done_rd),
    .done_window        (e1_done_window),
    .done_rs_a          (e1_done_rs_a),
    .done_rs_b          (e1_done_rs_b),
    .md_done_valid      (md_done_valid),
    .md_done_thread     (md_done_thread),
    .md_done_seq        (md_done_seq),
    .md_done_rd         (md_done_rd),
    .md_idle            (md_idle),
    .resolve_valid      (e1_resolve_valid),
    .resolve_thread     (e1_resolve_thread),
    .resolve_mispredict (e1_resolve_mispredict),
    .resolve_fault      (e1_resolve_fault),
    .resolve_next_pc    (e1_resolve_next_pc),
    .sdata_valid        (sdata_valid),
    .sdata_thread       (sdata_thread),
    .sdata_sb_idx       (sdata_sb_idx),
    .sdata_data         (sdata_data)
  );

  // debug access to a halted thread's registers, through its first issue read port
  logic        debug_active;
  logic [1:0]  debug_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_active <= 1'b0;
      dbg_reg_ack  <= 1'b0;
    end else begin
      debug_active <= dbg_reg_req;
      dbg_reg_ack  <= debug_active;
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_reg_req) begin
      debug_thread <= dbg_reg_thread;
    end
    if (debug_active) begin
      dbg_reg_rdata <= issue_read_data[0][0];
      for (int thread = 1; thread < THREADS; thread++) begin
        if (debug_thread == 2'(thread)) begin
          dbg_reg_rdata <= issue_read_data[thread][0];
        end
      end
    end
  end

  // one register file per thread
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_regfile
    logic [7:0][4:0]        read_index;
    logic [7:0][31:0]       read_data;
    logic [7:0]             read_replayed;
    logic [5:0]             write_enable;
    logic [5:0][4:0]        write_index;
    logic [5:0][31:0]       write_data;
    logic [5:0][SEQ_W-1:0]  write_seq;
    logic [5:0]             write_replay;
    logic                   debug_here;
    logic                   debug_write;
    logic [4:0]             debug_index;
    logic [31:0]            debug_data;

    assign debug_here = debug_active && (debug_thread == 2'(thread));

    // each register file takes its own copy of the debug write, which reaches all its registers
    always_ff @(posedge clk) begin
      if (dbg_reg_req) begin
        debug_write <= dbg_reg_write;
        debug_index <= dbg_reg_idx;
        debug_data  <= dbg_reg_wdata;
      end
    end

    always_comb begin
      read_index[3:0] = issue_read_index[thread];
      read_index[7:4] = e_read_index[thread];
      if (debug_here) begin
        read_index[0] = debug_index;
      end
    end

    assign issue_read_data[thread] = read_data[3:0];
    assign e_read_data[thread]     = read_data[7:4];
    assign issue_read_replayed[thread] = read_replayed[3:0];
    assign e_read_replayed[thread]     = read_replayed[7:4];

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        write_enable[lane]     = a_write_enable[lane] && (a_write_thread[lane] == 2'(thread));
        write_index[lane]      = a_write_index[lane];
        write_data[lane]       = a_write_data[lane];
        write_seq[lane]        = a_write_seq[lane];
        write_replay[lane]     = a_write_replay[lane];
        write_enable[2 + lane] = e_write_enable[lane] && (e_write_thread[lane] == 2'(thread));
        write_index[2 + lane]  = e_write_index[lane];
        write_data[2 + lane]   = e_write_data[lane];
        write_seq[2 + lane]    = e_write_seq[lane];
        write_replay[2 + lane] = e_write_replay[lane];
      end
      write_enable[4] = load_accept[thread] && (lres_rd != 5'd0);
      write_index[4]  = lres_rd;
      write_data[4]   = lres_data;
      write_seq[4]    = lres_seq;
      write_replay[4] = lres_replay;
      write_enable[5] = md_write_enable && (md_write_thread == 2'(thread));
      write_index[5]  = md_write_index;
      write_data[5]   = md_write_data;
      write_seq[5]    = md_write_seq;
      write_replay[5] = md_write_replay;
    end

    regfile u_regfile (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_index    (read_index),
      .read_data     (read_data),
      .read_replayed (read_replayed),
      .write_enable  (write_enable),
      .write_index   (write_index),
      .write_data    (write_data),
      .write_seq     (write_seq),
      .write_replay  (write_replay),
      .live          (live[thread]),
      .live_start    (live_start[thread]),
      .debug_write   (debug_here && debug_write),
      .debug_index   (debug_index),
      .debug_data    (debug_data)
    );
  end

  // slipped stores still owe their data, per thread
  logic [THREADS-1:0][7:0] store_data_owed;
  logic                    idle_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data_owed <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [7:0] count_next;
        count_next = store_data_owed[thread];
        if (row_write && (row_thread == 2'(thread))) begin
          count_next = count_next + 8'((row_lane0.valid && (row_lane0.kind == QUEUE_STORE)) ||
                                       (row_lane1.valid && (row_lane1.kind == QUEUE_STORE)));
        end
        if (sdata_valid && (sdata_thread == 2'(thread))) begin
          count_next = count_next - 1'b1;
        end
        store_data_owed[thread] <= thread_clear[thread] ? 8'd0 : count_next;
      end
    end
  end

  always_comb begin
    idle_now = !(|a1_valid) && !issue_lane0.valid && !issue_lane1.valid;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (store_data_owed[thread] != 8'd0) begin
        idle_now = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_idle <= 1'b0;
    end else begin
      pipe_idle <= idle_now;
    end
  end

endmodule
