module core
  import core_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fetch_valid,
  output logic [THREADS-1:0]  fetch_ready,
  input  logic [1:0]          fetch_thread,
  input  logic [31:0]         fetch_pc,
  input  logic [31:0]         fetch_instr0,
  input  logic [31:0]         fetch_instr1,
  input  logic [2:0]          fetch_pred,

  output logic                redirect_valid,
  output logic [1:0]          redirect_thread,
  output logic [31:0]         redirect_pc,

  output logic                bus_req_valid,
  input  logic                bus_req_ready,
  output logic                bus_req_write,
  output logic [2:0]          bus_req_id,
  output logic [31:0]         bus_req_addr,
  output logic [63:0]         bus_req_data,
  output logic [7:0]          bus_req_strobe,
  output logic                bus_req_last,
  input  logic                bus_resp_valid,
  output logic                bus_resp_ready,
  input  logic [2:0]          bus_resp_id,
  input  logic [63:0]         bus_resp_data,
  input  logic                bus_resp_last,
  input  logic                bus_resp_error,

  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // reset release per domain
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // memory side interface
  logic        mreq_valid;
  logic [1:0]  mreq_thread;
  logic [8:0]  mreq_seq;
  logic        mreq_store;
  logic [1:0]  mreq_size;
  logic        mreq_unsigned;
  logic [31:0] mreq_addr;
  logic [4:0]  mreq_rd;
  logic        mreq_to_ldb;
  logic [2:0]  mreq_ldb_idx;
  logic [2:0]  mreq_sb_idx;
  logic [31:0] mreq_wdata;
  logic        mreq_wdata_valid;
  logic        mreq_dependent;
  logic        sdata_valid;
  logic [2:0]  sdata_sb_idx;
  logic [31:0] sdata_data;
  logic        lres_valid;
  logic [1:0]  lres_thread;
  logic [8:0]  lres_seq;
  logic [4:0]  lres_rd;
  logic [31:0] lres_data;
  logic [31:0] lres_bypass_data;
  logic        lres_to_ldb;
  logic [2:0]  lres_ldb_idx;
  logic        lres_replay;
  logic        lmiss_valid;
  logic [1:0]  lmiss_thread;
  logic [8:0]  lmiss_seq;
  logic [4:0]  lmiss_rd;
  logic        lmiss_to_ldb;
  logic        sb_free_valid;
  logic [2:0]  sb_free_idx;
  logic [1:0]  sb_free_thread;
  logic [8:0]  sb_free_seq;
  logic        mem_ok;
  logic        mem_stop;
  logic        init_done;
  logic [THREADS-1:0] err_halt;
  logic        clean_start;
  logic        clean_busy;
  logic        wb_error;
  logic [26:0] wb_error_line;
  logic        wb_error_clear;
  logic        pipe_idle;
  logic [THREADS-1:0] thr_mem_idle;
  logic        cnt_load_miss;
  logic [1:0]  cnt_miss_class;

  // debug interface
  logic [THREADS-1:0]       thr_halted;
  logic [THREADS-1:0]       thr_drained;
  logic [THREADS-1:0][3:0]  thr_cause;
  logic [THREADS-1:0][31:0] thr_pc;
  logic [THREADS-1:0]       thr_running;
  logic [THREADS-1:0][1:0]  cnt_issued;
  logic [THREADS-1:0]       thr_restart;
  logic [31:0]              thr_restart_pc;
  logic [THREADS-1:0]       thr_halt_req;
  logic                     dbg_reg_req;
  logic                     dbg_reg_write;
  logic [1:0]               dbg_reg_thread;
  logic [4:0]               dbg_reg_idx;
  logic [31:0]              dbg_reg_wdata;
  logic                     dbg_reg_ack;
  logic [31:0]              dbg_reg_rdata;

  pipeline #(.THREADS(THREADS)) u_pipe (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_thread     (fetch_thread),
    .fetch_pc         (fetch_pc),
    .fetch_instr0     (fetch_instr0),
    .fetch_instr1     (fetch_instr1),
    .fetch_pred       (fetch_pred),
    .redirect_valid   (redirect_valid),
    .redirect_thread  (redirect_thread),
    .redirect_pc      (redirect_pc),
    .mreq_valid       (mreq_valid),
    .mreq_thread      (mreq_thread),
    .mreq_seq         (mreq_seq),
    .mreq_store       (mreq_store),
    .mreq_size        (mreq_size),
    .mreq_unsigned    (mreq_unsigned),
    .mreq_addr        (mreq_addr),
    .mreq_rd          (mreq_rd),
    .mreq_to_ldb      (mreq_to_ldb),
    .mreq_ldb_idx     (mreq_ldb_idx),
    .mreq_sb_idx      (mreq_sb_idx),
    .mreq_wdata       (mreq_wdata),
    .mreq_wdata_valid (mreq_wdata_valid),
    .mreq_dependent   (mreq_dependent),
    .sdata_valid      (sdata_valid),
    .sdata_sb_idx     (sdata_sb_idx),
    .sdata_data       (sdata_data),
    .lres_valid       (lres_valid),
    .lres_thread      (lres_thread),
    .lres_seq         (lres_seq),
    .lres_rd          (lres_rd),
    .lres_data        (lres_data),
    .lres_bypass_data (lres_bypass_data),
    .lres_to_ldb      (lres_to_ldb),
    .lres_ldb_idx     (lres_ldb_idx),
    .lres_replay      (lres_replay),
    .lmiss_valid      (lmiss_valid),
    .lmiss_thread     (lmiss_thread),
    .lmiss_seq        (lmiss_seq),
    .lmiss_rd         (lmiss_rd),
    .lmiss_to_ldb     (lmiss_to_ldb),
    .sb_free_valid    (sb_free_valid),
    .sb_free_idx      (sb_free_idx),
    .sb_free_thread   (sb_free_thread),
    .sb_free_seq      (sb_free_seq),
    .mem_ok           (mem_ok),
    .mem_stop         (mem_stop),
    .init_done        (init_done),
    .err_halt         (err_halt),
    .pipe_idle        (pipe_idle),
    .thr_mem_idle     (thr_mem_idle),
    .thr_halted       (thr_halted),
    .thr_drained      (thr_drained),
    .thr_cause        (thr_cause),
    .thr_pc           (thr_pc),
    .thr_running      (thr_running),
    .cnt_issued       (cnt_issued),
    .thr_restart      (thr_restart),
    .thr_restart_pc   (thr_restart_pc),
    .thr_halt_req     (thr_halt_req),
    .dbg_reg_req      (dbg_reg_req),
    .dbg_reg_write    (dbg_reg_write),
    .dbg_reg_thread   (dbg_reg_thread),
    .dbg_reg_idx      (dbg_reg_idx),
    .dbg_reg_wdata    (dbg_reg_wdata),
    .dbg_reg_ack      (dbg_reg_ack),
    .dbg_reg_rdata    (dbg_reg_rdata)
  );

  dcache #(.THREADS(THREADS)) u_dcache (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mreq_valid       (mreq_valid),
    .mreq_thread      (mreq_thread),
    .mreq_seq         (mreq_seq),
    .mreq_store       (mreq_store),
    .mreq_size        (mreq_size),
    .mreq_unsigned    (mreq_unsigned),
    .mreq_addr        (mreq_addr),
    .mreq_rd          (mreq_rd),
    .mreq_to_ldb      (mreq_to_ldb),
    .mreq_ldb_idx     (mreq_ldb_idx),
    .mreq_sb_idx      (mreq_sb_idx),
    .mreq_wdata       (mreq_wdata),
    .mreq_wdata_valid (mreq_wdata_valid),
    .mreq_dependent   (mreq_dependent),
    .sdata_valid      (sdata_valid),
    .sdata_sb_idx     (sdata_sb_idx),
    .sdata_data       (sdata_data),
    .lres_valid       (lres_valid),
    .lres_thread      (lres_thread),
    .lres_seq         (lres_seq),
    .lres_rd          (lres_rd),
    .lres_data        (lres_data),
    .lres_bypass_data (lres_bypass_data),
    .lres_to_ldb      (lres_to_ldb),
    .lres_ldb_idx     (lres_ldb_idx),
    .lres_replay      (lres_replay),
    .lmiss_valid      (lmiss_valid),
    .lmiss_thread     (lmiss_thread),
    .lmiss_seq        (lmiss_seq),
    .lmiss_rd         (lmiss_rd),
    .lmiss_to_ldb     (lmiss_to_ldb),
    .sb_free_valid    (sb_free_valid),
    .sb_free_idx      (sb_free_idx),
    .sb_free_thread   (sb_free_thread),
    .sb_free_seq      (sb_free_seq),
    .mem_ok           (mem_ok),
    .mem_stop         (mem_stop),
    .init_done        (init_done),
    .err_halt         (err_halt),
    .clean_start      (clean_start),
    .clean_busy       (clean_busy),
    .wb_error         (wb_error),
    .wb_error_line    (wb_error_line),
    .wb_error_clear   (wb_error_clear),
    .pipe_idle        (pipe_idle),
    .thr_mem_idle     (thr_mem_idle),
    .cnt_load_miss    (cnt_load_miss),
    .cnt_miss_class   (cnt_miss_class),
    .bus_req_valid    (bus_req_valid),
    .bus_req_ready    (bus_req_ready),
    .bus_req_write    (bus_req_write),
    .bus_req_id       (bus_req_id),
    .bus_req_addr     (bus_req_addr),
    .bus_req_data     (bus_req_data),
    .bus_req_strobe   (bus_req_strobe),
    .bus_req_last     (bus_req_last),
    .bus_resp_valid   (bus_resp_valid),
    .bus_resp_ready   (bus_resp_ready),
    .bus_resp_id      (bus_resp_id),
    .bus_resp_data    (bus_resp_data),
    .bus_resp_last    (bus_resp_last),
    .bus_resp_error   (bus_resp_error)
  );

  ring_node #(.THREADS(THREADS)) u_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .thr_halted       (thr_halted),
    .thr_drained      (thr_drained),
    .thr_cause        (thr_cause),
    .thr_pc           (thr_pc),
    .thr_running      (thr_running),
    .cnt_issued       (cnt_issued),
    .cnt_load_miss    (cnt_load_miss),
    .cnt_miss_class   (cnt_miss_class),
    .thr_restart      (thr_restart),
    .thr_restart_pc   (thr_restart_pc),
    .thr_halt_req     (thr_halt_req),
    .dbg_reg_req      (dbg_reg_req),
    .dbg_reg_write    (dbg_reg_write),
    .dbg_reg_thread   (dbg_reg_thread),
    .dbg_reg_idx      (dbg_reg_idx),
    .dbg_reg_wdata    (dbg_reg_wdata),
    .dbg_reg_ack      (dbg_reg_ack),
    .dbg_reg_rdata    (dbg_reg_rdata),
    .clean_start      (clean_start),
    .clean_busy       (clean_busy),
    .wb_error         (wb_error),
    .wb_error_line    (wb_error_line),
    .wb_error_clear   (wb_error_clear)
  );

  // scan chains are stitched in layout; the ports stay tied until then
  assign scan_out = '0;

endmodule
