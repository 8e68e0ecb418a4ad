module apipe
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // from issue, with the register reads of every thread
  input  issue_t                           issue_lane0,
  input  issue_t                           issue_lane1,
  input  logic [THREADS-1:0][3:0][31:0]    read_data,
  input  logic [THREADS-1:0][3:0]          read_replayed,

  input  logic [31:0]                      lres_data,
  input  logic                             lres_replay,

  // stage contents for the issue bypass selection
  output logic [1:0]                       a1_valid,
  output logic [1:0]                       a1_write,
  output logic [1:0][1:0]                  a1_thread,
  output logic [1:0][4:0]                  a1_rd,

  // register writes
  output logic [1:0]                       write_enable,
  output logic [1:0][1:0]                  write_thread,
  output logic [1:0][4:0]                  write_index,
  output logic [1:0][31:0]                 write_data,
  output logic [1:0][SEQ_W-1:0]            write_seq,
  output logic [1:0]                       write_replay,

  // queue row
  output logic                             row_write,
  output logic [1:0]                       row_thread,
  output queue_entry_t                     row_lane0,
  output queue_entry_t                     row_lane1,

  // memory request
  output logic                             mreq_valid,
  output logic [1:0]                       mreq_thread,
  output logic [SEQ_W-1:0]                 mreq_seq,
  output logic                             mreq_store,
  output logic [1:0]                       mreq_size,
  output logic                             mreq_unsigned,
  output logic [31:0]                      mreq_addr,
  output logic [4:0]                       mreq_rd,
  output logic                             mreq_to_ldb,
  output logic [2:0]                       mreq_ldb_idx,
  output logic [2:0]                       mreq_sb_idx,
  output logic [31:0]                      mreq_wdata,
  output logic                             mreq_wdata_valid,
  output logic                             mreq_dependent,

  // control transfers resolved here
  output logic                             resolve_valid,
  output logic [1:0]                       resolve_thread,
  output logic                             resolve_mispredict,
  output logic [31:0]                      resolve_next_pc,

  // misaligned access or transfer target, and the instructions killed behind it
  output logic                             misalign_valid,
  output logic [1:0]                       misalign_thread,
  output logic [31:0]                      misalign_pc,
  output logic [3:0]                       misalign_cause,
  output logic [1:0]                       kill_valid,
  output logic [1:0][1:0]                  kill_thread,
  output logic [1:0][SEQ_W-1:0]            kill_seq,
  output logic                             store_release_valid,
  output logic [1:0]                       store_release_thread,
  output logic [2:0]                       store_release_index
);

  // I to A1 registers
  issue_t             lane [2];
  issue_t             lane_data [2];
  logic [1:0]         lane_valid;
  logic [1:0][31:0]   read_rs1;
  logic [1:0][31:0]   read_rs2;
  logic [31:0]        load_result;
  logic               load_replay;
  logic [1:0]         replayed_rs1;
  logic [1:0]         replayed_rs2;
  logic [1:0][31:0]   result_last;
  logic [1:0]         result_replayed_last;
  logic [THREADS-1:0] kill_pending;
  logic [1:0]         lane_killed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {issue_lane1.valid, issue_lane0.valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_data[0] <= issue_lane0;
    lane_data[1] <= issue_lane1;
    read_rs1[0]  <= read_data[0][0];
    read_rs2[0]  <= read_data[0][1];
    read_rs1[1]  <= read_data[0][2];
    read_rs2[1]  <= read_data[0][3];
    replayed_rs1 <= {read_replayed[0][2], read_replayed[0][0]};
    replayed_rs2 <= {read_replayed[0][3], read_replayed[0][1]};
    for (int thread = 1; thread < THREADS; thread++) begin
      if (issue_lane0.thread == 2'(thread)) begin
        read_rs1[0]  <= read_data[thread][0];
        read_rs2[0]  <= read_data[thread][1];
        read_rs1[1]  <= read_data[thread][2];
        read_rs2[1]  <= read_data[thread][3];
        replayed_rs1 <= {read_replayed[thread][2], read_replayed[thread][0]};
        replayed_rs2 <= {read_replayed[thread][3], read_replayed[thread][1]};
      end
    end
    load_result <= lres_data;
    load_replay <= lres_replay;
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      lane[index]       = lane_data[index];
      lane[index].valid = lane_valid[index];
      lane_killed[index] = 1'b0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (kill_pending[thread] && (lane_data[index].thread == 2'(thread))) begin
          lane_killed[index] = 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_view
    assign a1_valid[index]  = lane[index].valid;
    assign a1_write[index]  = lane[index].a_write;
    assign a1_thread[index] = lane[index].thread;
    assign a1_rd[index]     = lane[index].op.rd;
  end

  // two ALU lanes
  logic [1:0][31:0] value_rs1;
  logic [1:0][31:0] value_rs2;
  logic [1:0][31:0] sum;
  logic [1:0][31:0] result;
  logic [1:0][31:0] link;
  logic [1:0]       replayed_a;
  logic [1:0]       replayed_b;
  logic [1:0]       result_replayed;
  logic [1:0]       memory;
  logic [1:0]       misaligned;
  logic [1:0]       dead;
  logic [1:0]       taken;
  logic [1:0][1:0]  target_low;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [31:0] operand_a;
      logic [31:0] operand_b;
      logic [3:0]  func;
      decoded_t    op;
      op = lane[index].op;

      case (lane[index].bypass_rs1)
        BYPASS_A1_LANE0: value_rs1[index] = result_last[0];
        BYPASS_A1_LANE1: value_rs1[index] = result_last[1];
        BYPASS_LOAD:     value_rs1[index] = load_result;
        default:         value_rs1[index] = read_rs1[index];
      endcase
      case (lane[index].bypass_rs2)
        BYPASS_A1_LANE0: value_rs2[index] = result_last[0];
        BYPASS_A1_LANE1: value_rs2[index] = result_last[1];
        BYPASS_LOAD:     value_rs2[index] = load_result;
        default:         value_rs2[index] = read_rs2[index];
      endcase

      // miss-derived bits of the operands, from the same sources as their values
      case (lane[index].bypass_rs1)
        BYPASS_A1_LANE0: replayed_a[index] = result_replayed_last[0];
        BYPASS_A1_LANE1: replayed_a[index] = result_replayed_last[1];
        BYPASS_LOAD:     replayed_a[index] = load_replay;
        default:         replayed_a[index] = replayed_rs1[index];
      endcase
      case (lane[index].bypass_rs2)
        BYPASS_A1_LANE0: replayed_b[index] = result_replayed_last[0];
        BYPASS_A1_LANE1: replayed_b[index] = result_replayed_last[1];
        BYPASS_LOAD:     replayed_b[index] = load_replay;
        default:         replayed_b[index] = replayed_rs2[index];
      endcase
      replayed_a[index]      = replayed_a[index] && op.use_rs1;
      replayed_b[index]      = replayed_b[index] && op.use_rs2;
      result_replayed[index] = replayed_a[index] || replayed_b[index];

      operand_a   = op.a_zero ? 32'd0 : (op.a_pc ? op.pc : value_rs1[index]);
      operand_b   = op.b_imm ? op.imm : value_rs2[index];
      func        = (op.kind == CLASS_ALU) ? op.func : 4'b0000;
      sum[index]  = alu_result(operand_a, operand_b, func);
      link[index] = op.pc + 32'd4;
      result[index] = (op.kind == CLASS_JUMP) ? link[index] : sum[index];

      memory[index] = (op.kind == CLASS_LOAD) || (op.kind == CLASS_STORE);

      taken[index] = (op.kind == CLASS_JUMP) ||
                     ((op.kind == CLASS_BRANCH) && branch_taken(value_rs1[index], value_rs2[index], op.func[2:0]));

      // the target's low bits from their own small adder, so that its alignment is known early
      target_low[index] = operand_a[1:0] + op.imm[1:0];
    end
  end

  // address generation on its own adder, off the ALU result select
  logic        memory_lane;
  logic [31:0] address;
  logic        address_misaligned;

  assign memory_lane = lane[1].valid && memory[1];
  assign address     = (memory_lane ? value_rs1[1] : value_rs1[0]) + (memory_lane ? lane[1].op.imm : lane[0].op.imm);

  always_comb begin
    case (memory_lane ? lane[1].op.size : lane[0].op.size)
      2'd1:    address_misaligned = address[0];
      2'd2:    address_misaligned = address[1:0] != 2'b00;
      default: address_misaligned = 1'b0;
    endcase
    for (int index = 0; index < 2; index++) begin
      misaligned[index] = address_misaligned && lane[index].valid && memory[index] && !lane_killed[index] &&
                          ((index == 1) == memory_lane);
    end
  end

  // a taken transfer to a target that is not word aligned halts its thread like a misaligned access
  logic [1:0] jump_fault;
  logic [1:0] target_fault;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      jump_fault[index]   = lane[index].valid && !lane_killed[index] && (lane[index].op.kind == CLASS_JUMP) &&
                            target_low[index][1];
      target_fault[index] = jump_fault[index] ||
                            (lane[index].valid && lane[index].resolve && !lane_killed[index] &&
                             (lane[index].op.kind == CLASS_BRANCH) && taken[index] && target_low[index][1]);
    end
  end

  // a misaligned access halts its thread precisely, so the younger lane and the next group are dropped.
  // A faulting jump is dead so that it writes no link. A branch writes nothing, which keeps its compare
  // out of the write and request enables.
  assign dead[0] = lane[0].valid && (lane_killed[0] || misaligned[0] || jump_fault[0]);
  assign dead[1] = lane[1].valid && (lane_killed[1] || misaligned[1] || misaligned[0] || jump_fault[1]);

  always_ff @(posedge clk) begin
    result_last          <= result;
    result_replayed_last <= result_replayed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_pending <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        kill_pending[thread] <= misalign_valid && (misalign_thread == 2'(thread));
      end
    end
  end

  // nothing of the thread pairs behind a transfer, so the lane is picked without the branch compare
  always_comb begin
    int index;
    index           = (misaligned[0] || lane[0].op.control) ? 0 : 1;
    misalign_valid  = misaligned[0] || misaligned[1] || target_fault[0] || target_fault[1];
    misalign_thread = lane[index].thread;
    misalign_pc     = lane[index].op.pc;
    case (lane[index].op.kind)
      CLASS_STORE: misalign_cause = CAUSE_STORE_ALIGN;
      CLASS_LOAD:  misalign_cause = CAUSE_LOAD_ALIGN;
      default:     misalign_cause = CAUSE_TARGET_ALIGN;
    endcase
  end

  always_comb begin
    store_release_valid  = 1'b0;
    store_release_thread = lane[0].thread;
    store_release_index  = lane[0].sb_index;
    for (int index = 0; index < 2; index++) begin
      kill_valid[index]  = dead[index] && lane[index].outstanding;
      kill_thread[index] = lane[index].thread;
      kill_seq[index]    = lane[index].seq;
      if (dead[index] && (lane[index].op.kind == CLASS_STORE)) begin
        store_release_valid  = 1'b1;
        store_release_thread = lane[index].thread;
        store_release_index  = lane[index].sb_index;
      end
    end
  end

  // register writes
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      write_enable[index] = lane[index].valid && lane[index].a_write && !dead[index];
      write_thread[index] = lane[index].thread;
      write_index[index]  = lane[index].op.rd;
      write_data[index]   = result[index];
      write_seq[index]    = lane[index].seq;
      write_replay[index] = result_replayed[index];
    end
  end

  // control transfers, at most one per group
  always_comb begin
    int          index;
    logic [31:0] target;
    logic [31:0] actual;
    index = (lane[1].valid && lane[1].resolve) ? 1 : 0;
    target = lane[index].op.jalr ? {sum[index][31:1], 1'b0} : sum[index];
    actual = taken[index] ? target : link[index];
    resolve_valid      = lane[index].valid && lane[index].resolve && !dead[index];
    resolve_thread     = lane[index].thread;
    resolve_next_pc    = actual;
    resolve_mispredict = !target_fault[index] && (lane[index].op.jalr || (taken[index] != lane[index].op.predicted));
  end

  // queue entries
  queue_entry_t [1:0] entry;
  queue_entry_t [1:0] companion;
  logic [1:0]         entry_replayed;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      decoded_t op;
      op = lane[index].op;
      entry[index]       = '0;
      entry[index].valid = lane[index].valid && lane[index].slip && !dead[index];
      entry[index].kind  = lane[index].queue_kind;
      entry[index].func  = op.func;
      // a slipped branch has no destination, so rd takes its target's low bits to E1
      case (lane[index].queue_kind)
        QUEUE_STORE:  entry[index].rd = {2'b00, lane[index].sb_index};
        QUEUE_BRANCH: entry[index].rd = {3'b000, target_low[index]};
        default:      entry[index].rd = op.rd;
      endcase
      entry[index].rs_a  = lane[index].queue_rs_a;
      entry[index].rs_b  = (lane[index].queue_kind == QUEUE_LDB) ? {2'b00, lane[index].ldb_index} : lane[index].queue_rs_b;
      entry[index].seq   = lane[index].seq;
      case (lane[index].queue_value)
        VALUE_RS1:    entry[index].value = value_rs1[index];
        VALUE_RS2:    entry[index].value = value_rs2[index];
        VALUE_IMM:    entry[index].value = op.imm;
        VALUE_ALT_PC: entry[index].value = op.predicted ? link[index] : sum[index];
        default:      entry[index].value = result[index];
      endcase
      case (lane[index].queue_value)
        VALUE_RS1:    entry_replayed[index] = replayed_a[index];
        VALUE_RS2:    entry_replayed[index] = replayed_b[index];
        VALUE_RESULT: entry_replayed[index] = result_replayed[index];
        default:      entry_replayed[index] = 1'b0;
      endcase
      companion[index]       = '0;
      companion[index].value = value_rs2[index];
    end
  end

  // a multiply or divide takes both lanes of its row, the second holding its other operand.
  // Lane 1's sequence number is always lane 0's plus one, so the macros do not keep it, and its
  // field carries the miss-derived bits of the two captured values instead.
  logic [1:0] double_lane;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      double_lane[index] = lane[index].valid && lane[index].slip && (lane[index].queue_kind == QUEUE_MULDIV);
    end
    row_write  = (lane[0].valid && lane[0].slip) || (lane[1].valid && lane[1].slip);
    row_thread = (lane[0].valid && lane[0].slip) ? lane[0].thread : lane[1].thread;
    if (double_lane[0]) begin
      row_lane0          = entry[0];
      row_lane1          = companion[0];
      row_lane1.seq      = SEQ_W'({replayed_b[0], entry_replayed[0]});
    end else if (double_lane[1]) begin
      row_lane0          = entry[1];
      row_lane1          = companion[1];
      row_lane1.seq      = SEQ_W'({replayed_b[1], entry_replayed[1]});
    end else begin
      row_lane0          = entry[0];
      row_lane1          = entry[1];
      row_lane1.seq      = SEQ_W'(entry_replayed);
    end
  end

  // memory request
  always_comb begin
    int index;
    index = memory_lane ? 1 : 0;
    mreq_valid       = lane[index].valid && memory[index] && !dead[index];
    mreq_thread      = lane[index].thread;
    mreq_seq         = lane[index].seq;
    mreq_store       = lane[index].op.kind == CLASS_STORE;
    mreq_size        = lane[index].op.size;
    mreq_unsigned    = lane[index].op.load_unsigned;
    mreq_addr        = address;
    mreq_rd          = lane[index].op.rd;
    mreq_to_ldb      = lane[index].to_ldb;
    mreq_ldb_idx     = lane[index].ldb_index;
    mreq_sb_idx      = lane[index].sb_index;
    mreq_wdata       = value_rs2[index];
    mreq_wdata_valid = lane[index].store_data_ready;
  end

  // an address derived from a replayed load makes the access a dependent miss
  assign mreq_dependent = memory_lane ? replayed_a[1] : replayed_a[0];

endmodule
