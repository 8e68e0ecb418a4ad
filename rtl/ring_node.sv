module ring_node #(
  parameter int THREADS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,

  input  logic [THREADS-1:0]        thr_halted,
  input  logic [THREADS-1:0]        thr_drained,
  input  logic [THREADS-1:0][3:0]   thr_cause,
  input  logic [THREADS-1:0][31:0]  thr_pc,
  input  logic [THREADS-1:0]        thr_running,
  input  logic [THREADS-1:0][1:0]   cnt_issued,
  input  logic                      cnt_load_miss,
  input  logic [1:0]                cnt_miss_class,
  output logic [THREADS-1:0]        thr_restart,
  output logic [31:0]               thr_restart_pc,
  output logic [THREADS-1:0]        thr_halt_req,
  output logic                      dbg_reg_req,
  output logic                      dbg_reg_write,
  output logic [1:0]                dbg_reg_thread,
  output logic [4:0]                dbg_reg_idx,
  output logic [31:0]               dbg_reg_wdata,
  input  logic                      dbg_reg_ack,
  input  logic [31:0]               dbg_reg_rdata,
  output logic                      clean_start,
  input  logic                      clean_busy,
  input  logic                      wb_error,
  input  logic [26:0]               wb_error_line,
  output logic                      wb_error_clear
);

  logic        core_up;
  logic        request;
  logic        request_seen;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        acknowledge_ok;
  logic [31:0] acknowledge_data;

  // every synchronizer is cleared by the reset of the clock that samples it. the
  // other domain's reset arrives as data: the ring reset clears request, and the
  // clk domain's reset is sampled here as core_up.
  sync_cell u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_up)
  );

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  ring_packet #(.THREADS(THREADS)) u_packet (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_up          (core_up),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge_seen (acknowledge_seen),
    .acknowledge_ok   (acknowledge_ok),
    .acknowledge_data (acknowledge_data)
  );

  ring_registers #(.THREADS(THREADS)) u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_seen     (request_seen),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_ok   (acknowledge_ok),
    .acknowledge_data (acknowledge_data),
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

endmodule
