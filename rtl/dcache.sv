module dcache
  import core_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mreq_valid,
  input  logic [1:0]  mreq_thread,
  input  logic [8:0]  mreq_seq,
  input  logic        mreq_store,
  input  logic [1:0]  mreq_size,
  input  logic        mreq_unsigned,
  input  logic [31:0] mreq_addr,
  input  logic [4:0]  mreq_rd,
  input  logic        mreq_to_ldb,
  input  logic        mreq_dependent,
  input  logic [2:0]  mreq_ldb_idx,
  input  logic [2:0]  mreq_sb_idx,
  input  logic [31:0] mreq_wdata,
  input  logic        mreq_wdata_valid,

  input  logic        sdata_valid,
  input  logic [2:0]  sdata_sb_idx,
  input  logic [31:0] sdata_data,

  output logic        lres_valid,
  output logic [1:0]  lres_thread,
  output logic [8:0]  lres_seq,
  output logic [4:0]  lres_rd,
  output logic [31:0] lres_data,
  output logic [31:0] lres_bypass_data,
  output logic        lres_to_ldb,
  output logic [2:0]  lres_ldb_idx,
  output logic        lres_replay,

  output logic        lmiss_valid,
  output logic [1:0]  lmiss_thread,
  output logic [8:0]  lmiss_seq,
  output logic [4:0]  lmiss_rd,
  output logic        lmiss_to_ldb,

  output logic        sb_free_valid,
  output logic [2:0]  sb_free_idx,
  output logic [1:0]  sb_free_thread,
  output logic [8:0]  sb_free_seq,

  output logic        mem_ok,
  output logic        mem_stop,
  output logic        init_done,
  output logic [THREADS-1:0] err_halt,

  input  logic        clean_start,
  output logic        clean_busy,
  output logic        wb_error,
  output logic [26:0] wb_error_line,
  input  logic        wb_error_clear,
  input  logic        pipe_idle,
  output logic [THREADS-1:0] thr_mem_idle,
  output logic        cnt_load_miss,
  output logic [1:0]  cnt_miss_class,

  output logic        bus_req_valid,
  input  logic        bus_req_ready,
  output logic        bus_req_write,
  output logic [2:0]  bus_req_id,
  output logic [31:0] bus_req_addr,
  output logic [63:0] bus_req_data,
  output logic [7:0]  bus_req_strobe,
  output logic        bus_req_last,
  input  logic        bus_resp_valid,
  output logic        bus_resp_ready,
  input  logic [2:0]  bus_resp_id,
  input  logic [63:0] bus_resp_data,
  input  logic        bus_resp_last,
  input  logic        bus_resp_error
);

  localparam logic [2:0] KIND_MISS = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_WRITE_BACK = 3'd2;
  localparam logic [2:0] KIND_FULL = 3'd3;
  localparam logic [2:0] KIND_UNCACHED = 3'd4;

  localparam logic [1:0] CLASS_PRIMARY = 2'd0;
  localparam logic [1:0] CLASS_SECONDARY = 2'd1;
  localparam logic [1:0] CLASS_DEPENDENT = 2'd2;

  typedef enum logic [2:0] {
    STAGE_NONE,
    STAGE_LOAD,
    STAGE_RETRY,
    STAGE_RETURN,
    STAGE_LOOKUP,
    STAGE_CHECK,
    STAGE_CAPTURE,
    STAGE_CLEAN
  } stage_t;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_LOOKUP,
    DRAIN_WRITE,
    DRAIN_WAIT_ENTRY,
    DRAIN_WAIT_WRITE_BACK,
    DRAIN_WAIT_FREE
  } drain_t;

  typedef enum logic [1:0] {
    UNCACHED_IDLE,
    UNCACHED_REQUEST,
    UNCACHED_WAIT
  } uncached_t;

  typedef enum logic [2:0] {
    CLEAN_IDLE,
    CLEAN_WAIT,
    CLEAN_CHECK,
    CLEAN_RESULT,
    CLEAN_COPY,
    CLEAN_INVALIDATE,
    CLEAN_FINISH
  } clean_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_INIT,
    OP_CLEAN,
    OP_MISS,
    OP_WRITE,
    OP_RETRY,
    OP_LOOKUP
  } op_t;

  function automatic logic [3:0] byte_mask(input logic [1:0] width, input logic [1:0] offset);
    case (width)
      2'd0: return 4'b0001 << offset;
      2'd1: return 4'b0011 << offset;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [63:0] bit_mask(input logic [7:0] strobe);
    logic [63:0] result;
    for (int i = 0; i < 8; i++) begin
      result[8*i +: 8] = {8{strobe[i]}};
    end
    return result;
  endfunction

  function automatic logic [7:0] lane_strobe(input logic [3:0] mask, input logic upper);
    return upper ? {mask, 4'b0} : {4'b0, mask};
  endfunction

  function automatic logic thread_in(input logic [THREADS-1:0] mask, input logic [1:0] thread);
    logic result;
    result = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (thread == 2'(t)) begin
        result = mask[t];
      end
    end
    return result;
  endfunction

  // store buffer
  logic [7:0]             sb_retire;
  logic [7:0]             sb_query_older;
  logic                   sb_query_match;
  logic [2:0]             sb_query_index;
  logic                   sb_query_covers;
  logic                   sb_query_ready;
  logic [31:0]            sb_query_data;
  logic [7:0]             sb_discard;
  logic [7:0]             sb_valid;
  logic [7:0]             sb_ready;
  logic [7:0][1:0]        sb_thread;
  logic [7:0][31:0]       sb_addr;
  logic [7:0][3:0]        sb_mask;
  logic [7:0][31:0]       sb_data;
  logic [THREADS-1:0][7:0] sb_thread_entries;
  logic [THREADS-1:0]      sb_thread_busy;
  logic [THREADS-1:0][7:0] sb_head;
  logic [7:0]             sb_uncached;
  logic                   sb_empty;

  // wait slots
  logic        slot_put;
  logic        slot_put_new;
  logic [2:0]  slot_put_kind;
  logic [2:0]  slot_put_index;
  logic        slot_put_counted;
  logic        slot_release;
  logic        slot_retry_take;
  logic [7:0]  slot_valid;
  logic [7:0]  slot_generation;
  logic        slot_uncached_take;
  logic        slot_uncached_data;
  logic [THREADS-1:0] kill;
  logic [3:0]  slot_used;
  logic        slot_empty;
  logic        retry_valid;
  logic [2:0]  retry_slot;
  logic        retry_uncached;
  logic        retry_counted;
  logic [1:0]  retry_thread;
  logic [8:0]  retry_seq;
  logic [4:0]  retry_rd;
  logic        retry_to_ldb;
  logic        retry_dependent;
  logic [2:0]  retry_ldb_idx;
  logic [1:0]  retry_size;
  logic        retry_unsigned;
  logic [31:0] retry_addr;
  logic [7:0]  retry_stores;
  logic        slot_uncached_valid;
  logic [2:0]  slot_uncached_slot;
  logic [1:0]  slot_uncached_thread;
  logic [1:0]  slot_uncached_size;
  logic [31:0] slot_uncached_addr;
  logic [5:0]  slot_mb_hold;
  logic [7:0]  store_block;
  logic [THREADS-1:0] slot_error_threads;
  logic [THREADS-1:0] slot_thread_busy;

  // miss buffer
  logic        mb_lookup_hit;
  logic [2:0]  mb_lookup_index;
  logic        mb_lookup_write_back;
  logic        mb_alloc;
  logic        mb_has_free;
  logic [2:0]  mb_free_index;
  logic [5:0]  mb_hold;
  logic [5:0]  mb_valid;
  logic [5:0]  mb_done;
  logic        mb_idle;
  logic        mb_touch;
  logic        drains_busy;
  logic        evict_lock;
  logic        evict_waiting;
  logic        mb_op_valid;
  logic        mb_op_check;
  logic        mb_op_capture;
  logic        mb_op_way;
  logic [7:0]  mb_op_set;
  logic [1:0]  mb_op_dword;
  logic        mb_op_tag_read;
  logic        mb_op_tag_write;
  logic [31:0] mb_op_tag_wdata;
  logic        mb_op_data_enable;
  logic        mb_op_data_write;
  logic [63:0] mb_op_data_wdata;
  logic        mb_op_grant;
  logic        mb_op_load;
  logic        mb_check_valid;
  logic        mb_capture_valid;
  logic [63:0] mb_capture_data;
  logic        clean_copy_valid;
  logic [18:0] clean_copy_tag;
  logic        clean_copy_taken;
  logic        copy_busy;
  logic        wb_busy;
  logic        uncached_req_valid;
  logic        uncached_req_taken;
  logic        uncached_resp_valid;
  logic [63:0] uncached_resp_data;
  logic        uncached_resp_error;
  logic        mb_error_valid;
  logic [2:0]  mb_error_entry;
  logic [26:0] mb_error_line;

  // pipeline registers
  stage_t      a2_kind;
  logic [1:0]  a2_thread;
  logic [8:0]  a2_seq;
  logic [4:0]  a2_rd;
  logic        a2_to_ldb;
  logic        a2_dependent;
  logic [2:0]  a2_ldb_idx;
  logic [1:0]  a2_size;
  logic        a2_unsigned;
  logic [31:0] a2_addr;
  logic [2:0]  a2_slot;
  logic        a2_counted;
  logic        a2_way;
  logic [1:0]  a2_dword;
  logic [7:0]  a2_stores;

  stage_t      a3_kind;
  logic [1:0]  a3_thread;
  logic [8:0]  a3_seq;
  logic [4:0]  a3_rd;
  logic        a3_to_ldb;
  logic        a3_dependent;
  logic [2:0]  a3_ldb_idx;
  logic [1:0]  a3_size;
  logic        a3_unsigned;
  logic [31:0] a3_addr;
  logic [2:0]  a3_slot;
  logic        a3_counted;
  logic        a3_way;
  logic [1:0]  a3_dword;
  logic        a3_forward;
  logic [31:0] a3_forward_word;
  logic        a3_sb_match;
  logic        a3_sb_covers;
  logic [2:0]  a3_sb_index;
  logic [7:0]  a3_sb_older;

  logic [1:0][31:0]       tag_rdata;
  logic [1:0][1:0][63:0]  data_rdata;
  logic [1:0][31:0]       tag_out;
  logic [1:0][1:0][63:0]  data_out;

  // control state
  logic                       initialized;
  logic [7:0]                 init_set;
  logic                       init_set_loaded;
  drain_t [THREADS-1:0]       drain_state;
  logic [THREADS-1:0]         drain_way;
  logic [THREADS-1:0]         drain_dirty;
  logic [THREADS-1:0][2:0]    drain_entry;
  logic [THREADS-1:0][2:0]    drain_wait_entry;
  uncached_t                  uncached_state;
  logic                       uncached_load;
  logic                       uncached_dropped;
  logic [2:0]                 uncached_slot;
  logic                       uncached_generation;
  logic [1:0]                 uncached_thread;
  logic [2:0]                 uncached_entry;
  logic                       uncached_write;
  logic [31:0]                uncached_addr;
  logic [63:0]                uncached_wdata;
  logic [7:0]                 uncached_strobe;
  logic                       uncached_held;
  logic [31:0]                uncached_word;
  clean_t                     clean_state;
  logic                       clean_request;
  logic [7:0]                 clean_set;
  logic [1:0]                 clean_dirty_ways;
  logic [1:0][18:0]           clean_tags;
  logic                       clean_way;
  logic [THREADS-1:0]         kill_late;

  // port register
  op_t         port_kind;
  logic        port_valid;
  logic        port_tag_read;
  logic [1:0]  port_tag_write;
  logic [31:0] port_tag_wdata;
  logic [1:0]  port_data_enable;
  logic        port_data_write;
  logic [63:0] port_data_wdata;
  logic [63:0] port_data_wmask;
  logic [7:0]  port_op_set;
  logic [1:0]  port_op_dword;
  logic        port_check;
  logic        port_capture;
  logic        port_way;
  logic [1:0]  port_thread;
  logic [2:0]  port_entry;
  logic [31:0] port_addr;
  logic [2:0]  port_slot;
  logic        port_generation;
  logic        port_live;
  logic        port_entry_live;
  logic        port_uncached;
  logic        port_counted;
  logic [8:0]  port_seq;
  logic [4:0]  port_rd;
  logic        port_to_ldb;
  logic        port_dependent;
  logic [2:0]  port_ldb_idx;
  logic [1:0]  port_size;
  logic        port_unsigned;
  logic [7:0]  port_stores;

  // port arbitration in A1
  logic        load_a1;
  op_t         pick;
  logic        pick_load;
  logic        grant;
  logic [1:0]  write_thread;
  logic [THREADS-1:0] write_ready;
  logic [THREADS-1:0] write_abort;
  logic        write_way;
  logic        write_dirty;
  logic [2:0]  write_entry;
  logic [1:0]  lookup_thread;
  logic [THREADS-1:0] lookup_ready;
  logic [2:0]  lookup_entry;

  assign load_a1 = mreq_valid && !mreq_store;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sb_uncached[i] = sb_addr[i] >= UNCACHED_BASE;
    end
  end

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  // a store does not write while a new load of its thread is in A3, because that load may still park
  always_comb begin
    write_ready = '0;
    write_abort = '0;
    lookup_ready = '0;
    for (int t = 0; t < THREADS; t++) begin
      write_abort[t] = !sb_valid[drain_entry[t]] || store_block[drain_entry[t]];
      write_ready[t] = drain_state[t] == DRAIN_WRITE && sb_valid[drain_entry[t]]
                       && !store_block[drain_entry[t]] && !(a3_kind == STAGE_LOAD && a3_thread == 2'(t))
                       && !(grant && port_kind == OP_WRITE && port_thread == 2'(t));
      lookup_ready[t] = drain_state[t] == DRAIN_IDLE
                        && (sb_head[t] & sb_ready & ~sb_uncached & ~store_block) != 8'b0
                        && !(grant && port_kind == OP_LOOKUP && port_thread == 2'(t));
    end
  end

  always_comb begin
    write_thread = '0;
    write_way = 1'b0;
    write_dirty = 1'b0;
    write_entry = '0;
    lookup_thread = '0;
    lookup_entry = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (write_ready[t]) begin
        write_thread = 2'(t);
        write_way = drain_way[t];
        write_dirty = drain_dirty[t];
        write_entry = drain_entry[t];
      end
      if (lookup_ready[t]) begin
        lookup_thread = 2'(t);
        lookup_entry = encode(sb_head[t]);
      end
    end
  end

  always_comb begin
    if (!initialized) begin
      pick = init_set_loaded ? OP_NONE : OP_INIT;
    end else if ((clean_state == CLEAN_CHECK || (clean_state == CLEAN_INVALIDATE && !copy_busy))
                 && !(grant && port_kind == OP_CLEAN)) begin
      pick = OP_CLEAN;
    end else if (mb_op_valid && !(grant && port_kind == OP_MISS)) begin
      pick = OP_MISS;
    end else if (write_ready != '0) begin
      pick = OP_WRITE;
    end else if (retry_valid) begin
      pick = OP_RETRY;
    end else if (lookup_ready != '0 && !evict_lock && !evict_waiting) begin
      pick = OP_LOOKUP;
    end else begin
      pick = OP_NONE;
    end
  end

  // operation fields
  logic        pick_tag_read;
  logic [1:0]  pick_tag_write;
  logic [31:0] pick_tag_wdata;
  logic [1:0]  pick_data_enable;
  logic        pick_data_write;
  logic [63:0] pick_data_wdata;
  logic [63:0] pick_data_wmask;
  logic [7:0]  pick_set;
  logic [1:0]  pick_dword;
  logic [31:2] write_addr;

  assign write_addr = sb_addr[write_entry][31:2];

  always_comb begin
    pick_tag_read = 1'b0;
    pick_tag_write = 2'b00;
    pick_tag_wdata = '0;
    pick_data_enable = 2'b00;
    pick_data_write = 1'b0;
    pick_data_wdata = {sb_data[write_entry], sb_data[write_entry]};
    pick_data_wmask = bit_mask(lane_strobe(sb_mask[write_entry], write_addr[2]));
    pick_set = '0;
    pick_dword = '0;
    case (pick)
      OP_INIT: begin
        pick_tag_write = 2'b11;
        pick_set = init_set;
      end
      OP_CLEAN: begin
        pick_tag_read = clean_state == CLEAN_CHECK;
        pick_tag_write = clean_state == CLEAN_INVALIDATE ? 2'b11 : 2'b00;
        pick_set = clean_set;
      end
      OP_MISS: begin
        pick_tag_read = mb_op_tag_read;
        pick_tag_write = mb_op_tag_write ? (mb_op_way ? 2'b10 : 2'b01) : 2'b00;
        pick_tag_wdata = mb_op_tag_wdata;
        pick_data_enable = mb_op_data_enable ? (mb_op_way ? 2'b10 : 2'b01) : 2'b00;
        pick_data_write = mb_op_data_write;
        pick_data_wdata = mb_op_data_wdata;
        pick_data_wmask = '1;
        pick_set = mb_op_set;
        pick_dword = mb_op_dword;
      end
      OP_WRITE: begin
        pick_tag_write = write_dirty ? (write_way ? 2'b10 : 2'b01) : 2'b00;
        pick_tag_wdata = {11'b0, 1'b1, 1'b1, write_addr[31:13]};
        pick_data_enable = write_way ? 2'b10 : 2'b01;
        pick_data_write = 1'b1;
        pick_set = write_addr[12:5];
        pick_dword = write_addr[4:3];
      end
      OP_RETRY: begin
        pick_tag_read = !retry_uncached;
        pick_data_enable = retry_uncached ? 2'b00 : 2'b11;
        pick_set = retry_addr[12:5];
        pick_dword = retry_addr[4:3];
      end
      OP_LOOKUP: begin
        pick_tag_read = 1'b1;
        pick_set = sb_addr[lookup_entry][12:5];
      end
      default: begin
      end
    endcase
  end

  // the chosen operation is registered a cycle ahead, so that only a 2:1 select stands between
  // mreq and the macro pins. a source whose operation is granted now is left out of the next
  // choice, because its state is still being updated.

  assign grant = port_valid && !load_a1;
  assign pick_load = pick != OP_NONE && (!port_valid || grant);
  assign mb_op_load = pick_load && pick == OP_MISS;
  assign mb_op_grant = grant && port_kind == OP_MISS;
  assign slot_retry_take = grant && port_kind == OP_RETRY && port_live;

  // a repeat acts only on the load that it was picked for: its slot may have been killed and
  // given to another load while the repeat waited in the port register
  assign port_live = slot_valid[port_slot] && slot_generation[port_slot] == port_generation;

  // likewise a store lookup whose entry a fill error discarded while it waited
  assign port_entry_live = sb_valid[port_entry] && !sb_discard[port_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_kind <= OP_NONE;
      init_set <= '0;
      init_set_loaded <= 1'b0;
    end else begin
      if (pick_load) begin
        port_valid <= 1'b1;
        port_kind <= pick;
      end else if (grant) begin
        port_valid <= 1'b0;
      end
      if (pick_load && pick == OP_INIT) begin
        init_set <= init_set + 8'd1;
        init_set_loaded <= init_set == 8'd255;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      port_tag_read <= pick_tag_read;
      port_tag_write <= pick_tag_write;
      port_tag_wdata <= pick_tag_wdata;
      port_data_enable <= pick_data_enable;
      port_data_write <= pick_data_write;
      port_data_wdata <= pick_data_wdata;
      port_data_wmask <= pick_data_wmask;
      port_op_set <= pick_set;
      port_op_dword <= pick_dword;
      port_check <= mb_op_check;
      port_capture <= mb_op_capture;
      port_way <= mb_op_way;
      port_thread <= pick == OP_WRITE ? write_thread : (pick == OP_LOOKUP ? lookup_thread : retry_thread);
      port_entry <= pick == OP_WRITE ? write_entry : lookup_entry;
      port_addr <= pick == OP_LOOKUP ? sb_addr[lookup_entry] : retry_addr;
      port_slot <= retry_slot;
      port_generation <= slot_generation[retry_slot];
      port_uncached <= retry_uncached;
      port_counted <= retry_counted;
      port_seq <= retry_seq;
      port_rd <= retry_rd;
      port_to_ldb <= retry_to_ldb;
      port_dependent <= retry_dependent;
      port_ldb_idx <= retry_ldb_idx;
      port_size <= retry_size;
      port_unsigned <= retry_unsigned;
      port_stores <= retry_stores;
    end
  end

  // SRAM pins
  logic [7:0] port_set;
  logic [1:0] port_dword;
  logic [1:0] tag_enable;
  logic [1:0] tag_write;
  logic [1:0][1:0] data_enable;
  logic       data_write;
  logic [31:0] op_tag_wdata;
  logic [63:0] op_data_wdata;
  logic [63:0] op_data_wmask;

  assign port_set = load_a1 ? mreq_addr[12:5] : port_op_set;
  assign port_dword = load_a1 ? mreq_addr[4:3] : port_op_dword;
  assign data_write = grant && port_data_write;
  assign op_tag_wdata = port_tag_wdata;
  assign op_data_wdata = port_data_wdata;
  assign op_data_wmask = port_data_wmask;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_write[w] = grant && port_tag_write[w];
      tag_enable[w] = load_a1 || (grant && (port_tag_read || port_tag_write[w]));
      for (int b = 0; b < 2; b++) begin
        data_enable[w][b] = port_set[7] == b[0] && (load_a1 || (grant && port_data_enable[w]));
      end
    end
  end

  sram_tag u_tag_way0 (
    .clk    (clk),
    .enable (tag_enable[0]),
    .write  (tag_write[0]),
    .addr   (port_set),
    .wdata  (op_tag_wdata),
    .rdata  (tag_rdata[0])
  );

  sram_tag u_tag_way1 (
    .clk    (clk),
    .enable (tag_enable[1]),
    .write  (tag_write[1]),
    .addr   (port_set),
    .wdata  (op_tag_wdata),
    .rdata  (tag_rdata[1])
  );

  sram_data u_data_way0_bank0 (
    .clk    (clk),
    .enable (data_enable[0][0]),
    .write  (data_write),
    .addr   ({port_set[6:0], port_dword}),
    .wdata  (op_data_wdata),
    .wmask  (op_data_wmask),
    .rdata  (data_rdata[0][0])
  );

  sram_data u_data_way0_bank1 (
    .clk    (clk),
    .enable (data_enable[0][1]),
    .write  (data_write),
    .addr   ({port_set[6:0], port_dword}),
    .wdata  (op_data_wdata),
    .wmask  (op_data_wmask),
    .rdata  (data_rdata[0][1])
  );

  sram_data u_data_way1_bank0 (
    .clk    (clk),
    .enable (data_enable[1][0]),
    .write  (data_write),
    .addr   ({port_set[6:0], port_dword}),
    .wdata  (op_data_wdata),
    .wmask  (op_data_wmask),
    .rdata  (data_rdata[1][0])
  );

  sram_data u_data_way1_bank1 (
    .clk    (clk),
    .enable (data_enable[1][1]),
    .write  (data_write),
    .addr   ({port_set[6:0], port_dword}),
    .wdata  (op_data_wdata),
    .wmask  (op_data_wmask),
    .rdata  (data_rdata[1][1])
  );

  // output registers at the macro pins, no reset and no enable
  always_ff @(posedge clk) begin
    tag_out <= tag_rdata;
    data_out <= data_rdata;
  end

  // A1 to A2
  stage_t a1_kind;

  always_comb begin
    a1_kind = STAGE_NONE;
    if (load_a1) begin
      if (!thread_in(kill | kill_late, mreq_thread)) begin
        a1_kind = STAGE_LOAD;
      end
    end else if (grant) begin
      case (port_kind)
        OP_CLEAN: a1_kind = port_tag_read ? STAGE_CLEAN : STAGE_NONE;
        OP_MISS: a1_kind = port_check ? STAGE_CHECK : (port_capture ? STAGE_CAPTURE : STAGE_NONE);
        OP_RETRY: begin
          if (!port_live || thread_in(kill, port_thread)) begin
            a1_kind = STAGE_NONE;
          end else begin
            a1_kind = port_uncached ? STAGE_RETURN : STAGE_RETRY;
          end
        end
        OP_LOOKUP: a1_kind = port_entry_live ? STAGE_LOOKUP : STAGE_NONE;
        default: a1_kind = STAGE_NONE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_kind <= STAGE_NONE;
    end else begin
      a2_kind <= a1_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a1) begin
      a2_thread <= mreq_thread;
      a2_seq <= mreq_seq;
      a2_rd <= mreq_rd;
      a2_to_ldb <= mreq_to_ldb;
      a2_dependent <= mreq_dependent;
      a2_ldb_idx <= mreq_ldb_idx;
      a2_size <= mreq_size;
      a2_unsigned <= mreq_unsigned;
      a2_addr <= mreq_addr;
      a2_counted <= 1'b0;
    end else begin
      a2_thread <= port_thread;
      a2_seq <= port_seq;
      a2_rd <= port_rd;
      a2_to_ldb <= port_to_ldb;
      a2_dependent <= port_dependent;
      a2_ldb_idx <= port_ldb_idx;
      a2_size <= port_size;
      a2_unsigned <= port_unsigned;
      a2_addr <= port_addr;
      a2_counted <= port_counted;
      if (port_kind == OP_MISS || port_kind == OP_CLEAN) begin
        a2_addr[12:5] <= port_op_set;
      end
    end
    a2_slot <= port_slot;
    a2_way <= port_way;
    a2_dword <= port_op_dword;
    a2_stores <= port_stores;
  end

  // store buffer match in A2
  logic a2_loads;
  logic a2_killed;

  assign a2_loads = (a2_kind == STAGE_LOAD || a2_kind == STAGE_RETRY) && a2_addr < UNCACHED_BASE;
  assign a2_killed = (a2_kind == STAGE_LOAD || a2_kind == STAGE_RETRY || a2_kind == STAGE_RETURN)
                     && thread_in(kill, a2_thread);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a3_kind <= STAGE_NONE;
    end else begin
      a3_kind <= a2_killed ? STAGE_NONE : a2_kind;
    end
  end

  always_ff @(posedge clk) begin
    a3_thread <= a2_thread;
    a3_seq <= a2_seq;
    a3_rd <= a2_rd;
    a3_to_ldb <= a2_to_ldb;
    a3_dependent <= a2_dependent;
    a3_ldb_idx <= a2_ldb_idx;
    a3_size <= a2_size;
    a3_unsigned <= a2_unsigned;
    a3_addr <= a2_addr;
    a3_slot <= a2_slot;
    a3_counted <= a2_counted;
    a3_way <= a2_way;
    a3_dword <= a2_dword;
    a3_sb_match <= a2_loads && sb_query_match;
    a3_sb_covers <= sb_query_covers;
    a3_sb_index <= sb_query_index;
    a3_sb_older <= sb_query_older;
    if (a2_kind == STAGE_RETURN) begin
      a3_forward <= 1'b1;
      a3_forward_word <= uncached_word;
    end else begin
      a3_forward <= a2_loads && sb_query_match && sb_query_covers && sb_query_ready;
      a3_forward_word <= sb_query_data;
    end
  end

  // compare, select and align in A3
  logic [1:0]  hit_way;
  logic        hit;
  logic [1:0][63:0] way_data;
  logic [63:0] hit_data;
  logic [31:0] load_word;
  logic [31:0] shifted;
  logic [31:0] load_value;
  logic        a3_uncached;
  logic        a3_is_load;
  logic        a3_killed;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit_way[w] = tag_out[w][19] && tag_out[w][18:0] == a3_addr[31:13];
      way_data[w] = a3_addr[12] ? data_out[w][1] : data_out[w][0];
    end
  end

  assign hit = hit_way != 2'b00;
  assign hit_data = hit_way[1] ? way_data[1] : way_data[0];
  assign load_word = a3_forward ? a3_forward_word : (a3_addr[2] ? hit_data[63:32] : hit_data[31:0]);
  assign shifted = load_word >> {a3_addr[1:0], 3'b000};

  always_comb begin
    case (a3_size)
      2'd0: load_value = {{24{!a3_unsigned && shifted[7]}}, shifted[7:0]};
      2'd1: load_value = {{16{!a3_unsigned && shifted[15]}}, shifted[15:0]};
      default: load_value = shifted;
    endcase
  end

  assign a3_uncached = a3_addr >= UNCACHED_BASE;
  assign a3_is_load = a3_kind == STAGE_LOAD || a3_kind == STAGE_RETRY || a3_kind == STAGE_RETURN;
  assign a3_killed = a3_is_load && thread_in(kill, a3_thread);

  // load outcome in A3
  logic       complete;
  logic       parked;
  logic [2:0] park_kind;
  logic [2:0] park_index;
  logic       park_miss;
  logic       joins_entry;

  always_comb begin
    complete = 1'b0;
    park_kind = KIND_MISS;
    park_index = '0;
    park_miss = 1'b0;
    joins_entry = 1'b0;
    mb_alloc = 1'b0;
    if (a3_kind == STAGE_RETURN || a3_forward) begin
      complete = 1'b1;
    end else if (a3_uncached) begin
      park_kind = KIND_UNCACHED;
    end else if (a3_sb_match) begin
      park_kind = KIND_STORE;
      park_index = a3_sb_index;
    end else if (hit) begin
      complete = 1'b1;
    end else begin
      park_miss = 1'b1;
      if (mb_lookup_hit) begin
        park_kind = KIND_MISS;
        park_index = mb_lookup_index;
        joins_entry = 1'b1;
      end else if (mb_lookup_write_back) begin
        park_kind = KIND_WRITE_BACK;
      end else if (mb_has_free) begin
        park_kind = KIND_MISS;
        park_index = mb_free_index;
        mb_alloc = 1'b1;
      end else begin
        park_kind = KIND_FULL;
      end
    end
    if (!a3_is_load || a3_killed) begin
      complete = 1'b0;
      park_miss = 1'b0;
      joins_entry = 1'b0;
      mb_alloc = 1'b0;
    end
    if (a3_kind == STAGE_LOOKUP && !mb_lookup_hit && !hit && !mb_lookup_write_back) begin
      mb_alloc = mb_has_free;
    end
  end

  assign parked = a3_is_load && !a3_killed && !complete;
  assign mb_touch = complete && !a3_forward && a3_kind != STAGE_RETURN;

  assign slot_put = parked;
  assign slot_put_new = a3_kind == STAGE_LOAD;
  assign slot_put_kind = park_kind;
  assign slot_put_index = park_index;
  assign slot_put_counted = a3_counted || park_miss;
  assign slot_release = complete && a3_kind != STAGE_LOAD;

  always_comb begin
    mb_hold = slot_mb_hold;
    if (joins_entry) begin
      mb_hold[mb_lookup_index] = 1'b1;
    end
  end

  assign mb_check_valid = a3_kind == STAGE_CHECK;
  assign mb_capture_valid = a3_kind == STAGE_CAPTURE;
  assign mb_capture_data = way_data[a3_way];

  // miss class, decided at the first cache miss of a load
  logic       miss_pending;
  logic [1:0] miss_class;

  assign miss_pending = |(mb_valid & ~mb_done);

  always_comb begin
    if (a3_dependent) begin
      miss_class = CLASS_DEPENDENT;
    end else if (joins_entry || miss_pending) begin
      miss_class = CLASS_SECONDARY;
    end else begin
      miss_class = CLASS_PRIMARY;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lres_valid <= 1'b0;
      lmiss_valid <= 1'b0;
      cnt_load_miss <= 1'b0;
    end else begin
      lres_valid <= complete;
      lmiss_valid <= parked && a3_kind == STAGE_LOAD;
      cnt_load_miss <= park_miss && !a3_counted;
    end
  end

  always_ff @(posedge clk) begin
    cnt_miss_class <= miss_class;
    // a hit whose address derives from a replayed load passes the mark on to its result
    lres_replay <= a3_counted || a3_dependent;
  end

  always_ff @(posedge clk) begin
    lres_thread <= a3_thread;
    lres_seq <= a3_seq;
    lres_rd <= a3_rd;
    lres_data <= load_value;
    // a second copy feeds only the E1 operand bypass, away from the register files' large load
    lres_bypass_data <= load_value;
    lres_to_ldb <= a3_to_ldb;
    lres_ldb_idx <= a3_ldb_idx;
    lmiss_thread <= a3_thread;
    lmiss_seq <= a3_seq;
    lmiss_rd <= a3_rd;
    lmiss_to_ldb <= a3_to_ldb;
  end

  // drains, one store in flight per thread
  logic [2:0] write_retire_entry;
  logic       write_retire;

  assign write_retire = grant && port_kind == OP_WRITE;
  assign write_retire_entry = port_entry;

  always_comb begin
    drains_busy = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (drain_state[t] == DRAIN_LOOKUP || drain_state[t] == DRAIN_WRITE) begin
        drains_busy = 1'b1;
      end
    end
  end

  logic [7:0] mb_valid_padded;

  assign mb_valid_padded = {2'b00, mb_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        drain_state[t] <= DRAIN_IDLE;
      end
      drain_way <= '0;
      drain_dirty <= '0;
      drain_entry <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (sb_discard[drain_entry[t]] && drain_state[t] != DRAIN_IDLE) begin
          drain_state[t] <= DRAIN_IDLE;
        end else begin
          case (drain_state[t])
            DRAIN_IDLE: begin
              if (grant && port_kind == OP_LOOKUP && port_thread == 2'(t) && port_entry_live) begin
                drain_state[t] <= DRAIN_LOOKUP;
                drain_entry[t] <= port_entry;
              end
            end
            DRAIN_LOOKUP: begin
              if (a3_kind == STAGE_LOOKUP && a3_thread == 2'(t)) begin
                if (mb_lookup_hit) begin
                  drain_state[t] <= DRAIN_WAIT_ENTRY;
                end else if (hit) begin
                  drain_state[t] <= DRAIN_WRITE;
                end else if (mb_lookup_write_back) begin
                  drain_state[t] <= DRAIN_WAIT_WRITE_BACK;
                end else if (mb_has_free) begin
                  drain_state[t] <= DRAIN_WAIT_ENTRY;
                end else begin
                  drain_state[t] <= DRAIN_WAIT_FREE;
                end
                drain_way[t] <= hit_way[1];
                drain_dirty[t] <= !(hit_way[1] ? tag_out[1][20] : tag_out[0][20]);
              end
            end
            DRAIN_WRITE: begin
              if (grant && port_kind == OP_WRITE && port_thread == 2'(t)) begin
                drain_state[t] <= DRAIN_IDLE;
              end else if (write_abort[t] && !(port_valid && port_kind == OP_WRITE && port_thread == 2'(t))) begin
                drain_state[t] <= DRAIN_IDLE;
              end
            end
            DRAIN_WAIT_ENTRY: begin
              if (!mb_valid_padded[drain_wait_entry[t]]) begin
                drain_state[t] <= DRAIN_IDLE;
              end
            end
            DRAIN_WAIT_WRITE_BACK: begin
              if (!wb_busy) begin
                drain_state[t] <= DRAIN_IDLE;
              end
            end
            default: begin
              if (mb_has_free) begin
                drain_state[t] <= DRAIN_IDLE;
              end
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (drain_state[t] == DRAIN_LOOKUP && a3_kind == STAGE_LOOKUP && a3_thread == 2'(t)) begin
        drain_wait_entry[t] <= mb_lookup_hit ? mb_lookup_index : mb_free_index;
      end
    end
  end

  // uncached accesses, one on the bus at a time
  logic [THREADS-1:0] uncached_store_ready;
  logic               uncached_store_start;
  logic [1:0]         uncached_store_thread;
  logic               uncached_load_start;
  logic [2:0]         uncached_store_entry;

  always_comb begin
    uncached_store_ready = '0;
    for (int t = 0; t < THREADS; t++) begin
      uncached_store_ready[t] = (sb_head[t] & sb_ready & sb_uncached & ~store_block) != 8'b0
                          && !(a3_kind == STAGE_LOAD && a3_thread == 2'(t));
    end
  end

  always_comb begin
    uncached_store_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (uncached_store_ready[t]) begin
        uncached_store_thread = 2'(t);
      end
    end
  end

  always_comb begin
    uncached_store_entry = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (uncached_store_thread == 2'(t)) begin
        uncached_store_entry = encode(sb_head[t]);
      end
    end
  end
  assign uncached_store_start = uncached_state == UNCACHED_IDLE && uncached_store_ready != '0;
  assign uncached_load_start = uncached_state == UNCACHED_IDLE && uncached_store_ready == '0 && slot_uncached_valid && !uncached_held
                               && !thread_in(kill, slot_uncached_thread);
  assign slot_uncached_take = uncached_load_start;
  assign uncached_req_valid = uncached_state == UNCACHED_REQUEST;

  logic uncached_response;
  logic uncached_response_error;

  assign uncached_response = uncached_state == UNCACHED_WAIT && uncached_resp_valid;
  assign uncached_response_error = uncached_response && uncached_resp_error && !(uncached_load && uncached_dropped);
  assign slot_uncached_data = uncached_response && uncached_load && !uncached_dropped && !uncached_resp_error && !thread_in(kill, uncached_thread)
                              && slot_valid[uncached_slot] && slot_generation[uncached_slot] == uncached_generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncached_state <= UNCACHED_IDLE;
      uncached_dropped <= 1'b0;
      uncached_held <= 1'b0;
    end else begin
      case (uncached_state)
        UNCACHED_IDLE: begin
          if (uncached_store_start || uncached_load_start) begin
            uncached_state <= UNCACHED_REQUEST;
            uncached_dropped <= 1'b0;
          end
        end
        UNCACHED_REQUEST: begin
          if (uncached_req_taken) begin
            uncached_state <= UNCACHED_WAIT;
          end
        end
        default: begin
          if (uncached_resp_valid) begin
            uncached_state <= UNCACHED_IDLE;
          end
        end
      endcase
      if (uncached_state != UNCACHED_IDLE && uncached_load && thread_in(kill, uncached_thread)) begin
        uncached_dropped <= 1'b1;
      end
      if (slot_uncached_data) begin
        uncached_held <= 1'b1;
      end else if ((slot_retry_take && port_uncached) || !slot_valid[uncached_slot]
                   || slot_generation[uncached_slot] != uncached_generation) begin
        uncached_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (uncached_store_start) begin
      uncached_load <= 1'b0;
      uncached_thread <= sb_thread[uncached_store_entry];
      uncached_entry <= uncached_store_entry;
      uncached_write <= 1'b1;
      uncached_addr <= sb_addr[uncached_store_entry];
      uncached_wdata <= {sb_data[uncached_store_entry], sb_data[uncached_store_entry]};
      uncached_strobe <= lane_strobe(sb_mask[uncached_store_entry], sb_addr[uncached_store_entry][2]);
    end else if (uncached_load_start) begin
      uncached_load <= 1'b1;
      uncached_slot <= slot_uncached_slot;
      uncached_generation <= slot_generation[slot_uncached_slot];
      uncached_thread <= slot_uncached_thread;
      uncached_write <= 1'b0;
      uncached_addr <= slot_uncached_addr;
      uncached_strobe <= lane_strobe(byte_mask(slot_uncached_size, slot_uncached_addr[1:0]), slot_uncached_addr[2]);
    end
    if (slot_uncached_data) begin
      uncached_word <= uncached_addr[2] ? uncached_resp_data[63:32] : uncached_resp_data[31:0];
    end
  end

  // store buffer retirement
  always_comb begin
    sb_retire = '0;
    if (write_retire) begin
      sb_retire[write_retire_entry] = 1'b1;
    end
    if (uncached_response && !uncached_load) begin
      sb_retire[uncached_entry] = 1'b1;
    end
  end

  // bus errors halt the threads involved
  always_comb begin
    kill = slot_error_threads;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < 8; i++) begin
        if (sb_discard[i] && sb_thread[i] == 2'(t)) begin
          kill[t] = 1'b1;
        end
      end
      if (uncached_response_error && uncached_thread == 2'(t)) begin
        kill[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_halt <= '0;
      kill_late <= '0;
    end else begin
      err_halt <= kill;
      kill_late <= kill;
    end
  end

  // nothing of a thread is left that could still write its state or clear one of its sequence numbers
  // The restart waits for this through the settled status register, which samples it a cycle earlier.
  // A load result is written in the cycle it leaves A3's result register, so sampling A3 covers it.
  // A repeat in the port register, a load in A1 and an uncached load on the bus count as well, since
  // each acts some cycles after the state that allowed it was sampled.
  function automatic logic stage_holds(input stage_t kind, input logic [1:0] owner, input int t);
    return (kind == STAGE_LOAD || kind == STAGE_RETRY || kind == STAGE_RETURN) && owner == 2'(t);
  endfunction

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thr_mem_idle[t] = !sb_thread_busy[t] && !slot_thread_busy[t]
                        && !stage_holds(a2_kind, a2_thread, t) && !stage_holds(a3_kind, a3_thread, t)
                        && !(port_valid && port_kind == OP_RETRY && port_thread == 2'(t))
                        && !(load_a1 && mreq_thread == 2'(t))
                        && !(uncached_state != UNCACHED_IDLE && uncached_load && uncached_thread == 2'(t));
    end
  end

  // invalidation after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized <= 1'b0;
    end else if (grant && port_kind == OP_INIT && port_op_set == 8'd255) begin
      initialized <= 1'b1;
    end
  end

  // clean and invalidate
  logic clean_empty;

  assign clean_empty = pipe_idle && sb_empty && mb_idle && slot_empty && uncached_state == UNCACHED_IDLE
                       && !uncached_held && a2_kind == STAGE_NONE && a3_kind == STAGE_NONE
                       && !drains_busy;
  assign clean_copy_valid = clean_state == CLEAN_COPY && clean_dirty_ways[clean_way];
  assign clean_copy_tag = clean_tags[clean_way];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_state <= CLEAN_IDLE;
      clean_request <= 1'b0;
      clean_set <= '0;
      clean_way <= 1'b0;
    end else begin
      if (clean_start) begin
        clean_request <= 1'b1;
      end
      case (clean_state)
        CLEAN_IDLE: begin
          if ((clean_request || clean_start) && initialized) begin
            clean_state <= CLEAN_WAIT;
            clean_request <= 1'b0;
          end
        end
        CLEAN_WAIT: begin
          if (clean_empty) begin
            clean_state <= CLEAN_CHECK;
            clean_set <= '0;
          end
        end
        CLEAN_CHECK: begin
          if (grant) begin
            clean_state <= CLEAN_RESULT;
          end
        end
        CLEAN_RESULT: begin
          if (a3_kind == STAGE_CLEAN) begin
            clean_state <= CLEAN_COPY;
            clean_way <= 1'b0;
          end
        end
        CLEAN_COPY: begin
          if (clean_copy_taken || !clean_dirty_ways[clean_way]) begin
            clean_way <= 1'b1;
            if (clean_way) begin
              clean_state <= CLEAN_INVALIDATE;
            end
          end
        end
        CLEAN_INVALIDATE: begin
          if (grant) begin
            clean_set <= clean_set + 8'd1;
            clean_state <= clean_set == 8'd255 ? CLEAN_FINISH : CLEAN_CHECK;
          end
        end
        default: begin
          if (mb_idle) begin
            clean_state <= CLEAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (a3_kind == STAGE_CLEAN) begin
      for (int w = 0; w < 2; w++) begin
        clean_dirty_ways[w] <= tag_out[w][19] && tag_out[w][20];
        clean_tags[w] <= tag_out[w][18:0];
      end
    end
  end

  assign clean_busy = clean_request || clean_state != CLEAN_IDLE;

  // issue control
  logic [4:0] reserved;

  assign reserved = 5'(slot_used) + 5'(load_a1) + 5'(a2_kind == STAGE_LOAD) + 5'(a3_kind == STAGE_LOAD)
                    + 5'(mem_ok) + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ok <= 1'b0;
      mem_stop <= 1'b1;
      init_done <= 1'b0;
    end else begin
      mem_ok <= initialized && !clean_busy && !clean_start && !(port_valid && load_a1) && reserved <= 5'd8;
      mem_stop <= !initialized || clean_busy || clean_start;
      init_done <= initialized;
    end
  end

  store_buffer #(.THREADS(THREADS)) u_store_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (mreq_valid && mreq_store),
    .alloc_index      (mreq_sb_idx),
    .alloc_thread     (mreq_thread),
    .alloc_seq        (mreq_seq),
    .alloc_size       (mreq_size),
    .alloc_addr       (mreq_addr),
    .alloc_data       (mreq_wdata),
    .alloc_data_valid (mreq_wdata_valid),
    .data_valid       (sdata_valid),
    .data_index       (sdata_sb_idx),
    .data_value       (sdata_data),
    .query_valid      (a2_kind == STAGE_LOAD || a2_kind == STAGE_RETRY),
    .query_thread     (a2_thread),
    .query_repeat     (a2_kind == STAGE_RETRY),
    .query_stores     (a2_stores),
    .query_addr       (a2_addr[31:2]),
    .query_mask       (byte_mask(a2_size, a2_addr[1:0])),
    .query_older      (sb_query_older),
    .query_match      (sb_query_match),
    .query_index      (sb_query_index),
    .query_covers     (sb_query_covers),
    .query_ready      (sb_query_ready),
    .query_data       (sb_query_data),
    .retire           (sb_retire),
    .discard_valid    (mb_error_valid),
    .discard_line     (mb_error_line),
    .discard_mask     (sb_discard),
    .entry_valid      (sb_valid),
    .entry_ready      (sb_ready),
    .entry_thread     (sb_thread),
    .entry_addr       (sb_addr),
    .entry_mask       (sb_mask),
    .entry_data       (sb_data),
    .thread_entries   (sb_thread_entries),
    .thread_busy      (sb_thread_busy),
    .head             (sb_head),
    .empty            (sb_empty),
    .sb_free_valid    (sb_free_valid),
    .sb_free_idx      (sb_free_idx),
    .sb_free_thread   (sb_free_thread),
    .sb_free_seq      (sb_free_seq)
  );

  mem_wait_slots #(.THREADS(THREADS)) u_wait_slots (
    .clk                  (clk),
    .rst_n                (rst_n),
    .put_valid            (slot_put),
    .put_new              (slot_put_new),
    .put_slot             (a3_slot),
    .put_kind             (slot_put_kind),
    .put_index            (slot_put_index),
    .put_covers           (a3_sb_covers),
    .put_counted          (slot_put_counted),
    .put_older_stores     (a3_sb_older),
    .put_thread           (a3_thread),
    .put_seq              (a3_seq),
    .put_rd               (a3_rd),
    .put_to_ldb           (a3_to_ldb),
    .put_dependent        (a3_dependent),
    .put_ldb_idx          (a3_ldb_idx),
    .put_size             (a3_size),
    .put_unsigned         (a3_unsigned),
    .put_addr             (a3_addr),
    .release_valid        (slot_release),
    .release_slot         (a3_slot),
    .retry_take           (slot_retry_take),
    .retry_take_slot      (port_slot),
    .uncached_take        (slot_uncached_take),
    .uncached_data_valid  (slot_uncached_data),
    .uncached_data_slot   (uncached_slot),
    .kill                 (kill),
    .sb_valid             (sb_valid),
    .sb_ready             (sb_ready),
    .sb_thread_entries    (sb_thread_entries),
    .mb_done              (mb_done),
    .mb_has_free          (mb_has_free),
    .wb_busy              (wb_busy),
    .wb_error             (wb_error),
    .error_valid          (mb_error_valid),
    .error_entry          (mb_error_entry),
    .used                 (slot_used),
    .empty                (slot_empty),
    .valid_slots          (slot_valid),
    .generation           (slot_generation),
    .retry_valid          (retry_valid),
    .retry_slot           (retry_slot),
    .retry_uncached       (retry_uncached),
    .retry_counted        (retry_counted),
    .retry_thread         (retry_thread),
    .retry_seq            (retry_seq),
    .retry_rd             (retry_rd),
    .retry_to_ldb         (retry_to_ldb),
    .retry_dependent      (retry_dependent),
    .retry_ldb_idx        (retry_ldb_idx),
    .retry_size           (retry_size),
    .retry_unsigned       (retry_unsigned),
    .retry_addr           (retry_addr),
    .retry_stores         (retry_stores),
    .uncached_valid       (slot_uncached_valid),
    .uncached_slot        (slot_uncached_slot),
    .uncached_thread      (slot_uncached_thread),
    .uncached_size        (slot_uncached_size),
    .uncached_addr        (slot_uncached_addr),
    .mb_hold              (slot_mb_hold),
    .store_block          (store_block),
    .error_threads        (slot_error_threads),
    .thread_busy          (slot_thread_busy)
  );

  miss_buffer u_miss_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_line        (a3_addr[31:5]),
    .lookup_hit         (mb_lookup_hit),
    .lookup_index       (mb_lookup_index),
    .lookup_write_back  (mb_lookup_write_back),
    .alloc_valid        (mb_alloc),
    .alloc_line         (a3_addr[31:5]),
    .has_free           (mb_has_free),
    .free_index         (mb_free_index),
    .hold               (mb_hold),
    .entry_valid        (mb_valid),
    .entry_done         (mb_done),
    .idle               (mb_idle),
    .touch_valid        (mb_touch),
    .touch_set          (a3_addr[12:5]),
    .touch_way          (hit_way[1]),
    .drains_busy        (drains_busy || (grant && port_kind == OP_LOOKUP)),
    .evict_lock         (evict_lock),
    .evict_waiting      (evict_waiting),
    .op_valid           (mb_op_valid),
    .op_check           (mb_op_check),
    .op_capture         (mb_op_capture),
    .op_way             (mb_op_way),
    .op_set             (mb_op_set),
    .op_dword              (mb_op_dword),
    .op_tag_read        (mb_op_tag_read),
    .op_tag_write       (mb_op_tag_write),
    .op_tag_wdata       (mb_op_tag_wdata),
    .op_data_enable     (mb_op_data_enable),
    .op_data_write      (mb_op_data_write),
    .op_data_wdata      (mb_op_data_wdata),
    .op_load            (mb_op_load),
    .op_grant           (mb_op_grant),
    .check_valid        (mb_check_valid),
    .check_tags         (tag_out),
    .capture_valid      (mb_capture_valid),
    .capture_dword         (a3_dword),
    .capture_data       (mb_capture_data),
    .clean_copy_valid   (clean_copy_valid),
    .clean_copy_set     (clean_set),
    .clean_copy_way     (clean_way),
    .clean_copy_tag     (clean_copy_tag),
    .clean_copy_taken   (clean_copy_taken),
    .copy_busy          (copy_busy),
    .wb_busy            (wb_busy),
    .wb_error           (wb_error),
    .wb_error_line      (wb_error_line),
    .wb_error_clear     (wb_error_clear),
    .uncached_req_valid       (uncached_req_valid),
    .uncached_req_write       (uncached_write),
    .uncached_req_addr        (uncached_addr),
    .uncached_req_data        (uncached_wdata),
    .uncached_req_strobe      (uncached_strobe),
    .uncached_req_taken       (uncached_req_taken),
    .uncached_resp_valid      (uncached_resp_valid),
    .uncached_resp_data       (uncached_resp_data),
    .uncached_resp_error      (uncached_resp_error),
    .error_valid        (mb_error_valid),
    .error_entry        (mb_error_entry),
    .error_line         (mb_error_line),
    .bus_req_valid      (bus_req_valid),
    .bus_req_ready      (bus_req_ready),
    .bus_req_write      (bus_req_write),
    .bus_req_id         (bus_req_id),
    .bus_req_addr       (bus_req_addr),
    .bus_req_data       (bus_req_data),
    .bus_req_strobe     (bus_req_strobe),
    .bus_req_last       (bus_req_last),
    .bus_resp_valid     (bus_resp_valid),
    .bus_resp_ready     (bus_resp_ready),
    .bus_resp_id        (bus_resp_id),
    .bus_resp_data      (bus_resp_data),
    .bus_resp_last      (bus_resp_last),
    .bus_resp_error     (bus_resp_error)
  );

endmodule
