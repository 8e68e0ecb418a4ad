module pipe_thread
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter logic [1:0] THREAD = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // pair entry
  input  logic                   push,
  input  decoded_t               push_first,
  input  decoded_t               push_second,
  output logic [3:0]             buffer_count,
  output logic                   accepting,

  // shared resources
  input  logic                   issue_enable,
  input  logic                   mem_ok,
  input  logic                   store_available,
  input  logic [2:0]             store_index,
  input  logic                   queue_available,
  input  logic                   ldb_available,
  input  logic [2:0]             ldb_index,

  // A1 contents for operand bypass
  input  logic [1:0]             a1_valid,
  input  logic [1:0]             a1_write,
  input  logic [1:0][1:0]        a1_thread,
  input  logic [1:0][4:0]        a1_rd,

  // load results this cycle
  input  logic                   lres_valid,
  input  logic [1:0]             lres_thread,
  input  logic [SEQ_W-1:0]       lres_seq,
  input  logic [4:0]             lres_rd,
  input  logic                   lres_to_ldb,
  output logic                   load_accept,

  // issue
  input  logic                   selected,
  output logic                   can_issue,
  output logic [1:0]             issue_count,
  output issue_t                 lane0,
  output issue_t                 lane1,
  output logic                   row_needed,
  output logic                   store_needed,
  output logic                   ldb_needed,
  output logic [3:0][4:0]        read_index,

  // control transfer resolution
  input  logic                   a1_resolve_valid,
  input  logic [1:0]             a1_resolve_thread,
  input  logic                   a1_resolve_mispredict,
  input  logic [31:0]            a1_resolve_next_pc,
  input  logic                   e1_resolve_valid,
  input  logic [1:0]             e1_resolve_thread,
  input  logic                   e1_resolve_mispredict,
  input  logic                   e1_resolve_fault,
  input  logic [31:0]            e1_resolve_next_pc,

  // precise halt from a misaligned access or transfer target, and the instructions killed behind it
  input  logic                   misalign_valid,
  input  logic [1:0]             misalign_thread,
  input  logic [31:0]            misalign_pc,
  input  logic [3:0]             misalign_cause,
  input  logic [1:0]             kill_valid,
  input  logic [1:0][1:0]        kill_thread,
  input  logic [1:0][SEQ_W-1:0]  kill_seq,

  // E-pipe completions
  input  logic [1:0]             e1_done_valid,
  input  logic [1:0][1:0]        e1_done_thread,
  input  logic [1:0][SEQ_W-1:0]  e1_done_seq,
  input  logic [1:0][4:0]        e1_done_rd,
  input  logic [1:0]             e1_done_window,
  input  logic [1:0][4:0]        e1_done_rs_a,
  input  logic [1:0][4:0]        e1_done_rs_b,
  input  logic                   md_done_valid,
  input  logic [1:0]             md_done_thread,
  input  logic [SEQ_W-1:0]       md_done_seq,
  input  logic [4:0]             md_done_rd,

  // store completions
  input  logic                   sb_free_valid,
  input  logic [1:0]             sb_free_thread,
  input  logic [SEQ_W-1:0]       sb_free_seq,

  // thread control
  input  logic                   boot,
  input  logic                   error_halt,
  input  logic                   restart,
  input  logic [31:0]            restart_pc,
  input  logic                   drained,
  input  logic                   halt_request,
  input  logic                   redirect_sent,
  output logic                   redirect_request,
  output logic [31:0]            redirect_target,
  output logic                   flush,
  output logic                   clear,

  // status
  output logic                   halted,
  output logic [3:0]             cause,
  output logic [31:0]            halt_pc,
  output logic                   running,
  output logic                   flushing,

  // scoreboard views
  output logic [31:1]            live,
  output logic [31:1]            live_start,
  output logic [31:1]            fill_pending,
  output logic [31:1]            owner_load
);

  localparam logic [1:0] STATE_BOOT   = 2'd0;
  localparam logic [1:0] STATE_RUN    = 2'd1;
  localparam logic [1:0] STATE_DRAIN  = 2'd2;
  localparam logic [1:0] STATE_HALTED = 2'd3;

  logic [1:0]       state;
  logic             boot_requested;
  logic             control_block;
  logic             branch_wait;
  logic [SEQ_W-1:0] next_seq;
  logic [31:0]      next_pc;

  // pair buffer
  decoded_t   head_first;
  decoded_t   head_second;
  logic [1:0] pop;

  pipe_pair_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_first  (push_first),
    .push_second (push_second),
    .pop         (pop),
    .flush       (flush),
    .head_first  (head_first),
    .head_second (head_second),
    .count       (buffer_count)
  );

  assign read_index[0] = head_first.rs1;
  assign read_index[1] = head_first.rs2;
  assign read_index[2] = head_second.rs1;
  assign read_index[3] = head_second.rs2;

  // scoreboard state
  logic [31:0][SEQ_W-1:0] owner_seq;
  logic [31:0][1:0]       owner_kind;
  logic [31:0]            owner_done;
  logic [31:0]            fill;
  logic [31:0]            reader_valid;
  logic [31:0][SEQ_W-1:0] reader_seq;

  // window of outstanding sequence numbers
  logic       window_empty;
  logic       full_first;
  logic       full_second;
  logic [6:0] window_clear;
  logic [6:0][SEQ_W-1:0] window_clear_seq;
  logic [1:0] window_set;
  logic [1:0][SEQ_W-1:0] window_set_seq;

  pipe_window #(.CLEARS(7)) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_all    (clear),
    .set_enable   (window_set),
    .set_seq      (window_set_seq),
    .clear_enable (window_clear),
    .clear_seq    (window_clear_seq),
    .next_seq     (next_seq),
    .full_first   (full_first),
    .full_second  (full_second),
    .empty        (window_empty)
  );

  // a direct load result of this thread
  logic [31:0] load_now;

  assign load_accept = lres_valid && (lres_thread == THREAD) && !lres_to_ldb;

  always_comb begin
    load_now[0] = 1'b0;
    for (int index = 1; index < 32; index++) begin
      load_now[index] = load_accept && (lres_rd == 5'(index));
    end
  end

  // scoreboard views
  always_comb begin
    for (int index = 1; index < 32; index++) begin
      live[index]         = fill[index] || (!owner_done[index] && (owner_kind[index] != OWNER_ALU));
      fill_pending[index] = fill[index];
      owner_load[index]   = (owner_kind[index] == OWNER_LOAD) && !owner_done[index];
    end
  end

  // candidate evaluation
  decoded_t         candidate [2];
  issue_t           packet [2];
  logic [1:0]       fits;
  logic [1:0]       slips;
  logic [1:0]       memory;
  logic [1:0]       double_lane;
  logic [1:0]       slipped_branch;
  logic             eligible;
  logic             pair_allowed;

  assign candidate[0] = head_first;
  assign candidate[1] = head_second;
  assign eligible     = (state == STATE_RUN) && issue_enable && !control_block && !branch_wait && !error_halt;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      decoded_t   op;
      logic [4:0] rs1;
      logic [4:0] rs2;
      logic       ready1;
      logic       ready2;
      logic       dest_blocked;
      logic       dest_fill;
      logic [1:0] bypass1;
      logic [1:0] bypass2;

      op  = candidate[lane];
      rs1 = op.use_rs1 ? op.rs1 : 5'd0;
      rs2 = op.use_rs2 ? op.rs2 : 5'd0;

      ready1       = (rs1 == 5'd0) || owner_done[rs1] || (load_now[rs1] && (owner_kind[rs1] == OWNER_LOAD));
      ready2       = (rs2 == 5'd0) || owner_done[rs2] || (load_now[rs2] && (owner_kind[rs2] == OWNER_LOAD));
      dest_blocked = op.write && (reader_valid[op.rd] ||
                     (!owner_done[op.rd] && (owner_kind[op.rd] == OWNER_SLIP)) ||
                     (!owner_done[op.rd] && (owner_kind[op.rd] == OWNER_LOAD) && !load_now[op.rd]));
      dest_fill    = op.write && fill[op.rd] && !load_now[op.rd];

      // bypass source for each operand, youngest first
      bypass1 = BYPASS_REGISTER;
      bypass2 = BYPASS_REGISTER;
      if (rs1 != 5'd0) begin
        if (a1_valid[1] && a1_write[1] && (a1_thread[1] == THREAD) && (a1_rd[1] == rs1)) begin
          bypass1 = BYPASS_A1_LANE1;
        end else if (a1_valid[0] && a1_write[0] && (a1_thread[0] == THREAD) && (a1_rd[0] == rs1)) begin
          bypass1 = BYPASS_A1_LANE0;
        end else if (load_now[rs1] && (owner_kind[rs1] == OWNER_LOAD)) begin
          bypass1 = BYPASS_LOAD;
        end
      end
      if (rs2 != 5'd0) begin
        if (a1_valid[1] && a1_write[1] && (a1_thread[1] == THREAD) && (a1_rd[1] == rs2)) begin
          bypass2 = BYPASS_A1_LANE1;
        end else if (a1_valid[0] && a1_write[0] && (a1_thread[0] == THREAD) && (a1_rd[0] == rs2)) begin
          bypass2 = BYPASS_A1_LANE0;
        end else if (load_now[rs2] && (owner_kind[rs2] == OWNER_LOAD)) begin
          bypass2 = BYPASS_LOAD;
        end
      end

      packet[lane]            = '0;
      packet[lane].valid      = op.valid;
      packet[lane].thread     = THREAD;
      packet[lane].seq        = next_seq + SEQ_W'(lane);
      packet[lane].op         = op;
      packet[lane].bypass_rs1 = bypass1;
      packet[lane].bypass_rs2 = bypass2;
      packet[lane].sb_index    = store_index;
      packet[lane].ldb_index  = ldb_index;

      fits[lane]           = 1'b1;
      slips[lane]          = 1'b0;
      memory[lane]         = 1'b0;
      double_lane[lane]    = 1'b0;
      slipped_branch[lane] = 1'b0;

      case (op.kind)
        CLASS_ALU: begin
          if (ready1 && ready2 && !dest_blocked) begin
            packet[lane].a_write = op.write;
          end else begin
            slips[lane]                = 1'b1;
            packet[lane].queue_kind    = (ready1 && ready2) ? QUEUE_WRITE : QUEUE_ALU;
            packet[lane].queue_rs_a    = ready1 ? 5'd0 : rs1;
            packet[lane].queue_rs_b    = ready2 ? 5'd0 : rs2;
            if (ready1 && ready2) begin
              packet[lane].queue_value = VALUE_RESULT;
            end else if (!ready1) begin
              packet[lane].queue_value = op.b_imm ? VALUE_IMM : VALUE_RS2;
            end else begin
              packet[lane].queue_value = VALUE_RS1;
            end
          end
        end
        CLASS_JUMP: begin
          fits[lane] = !op.jalr || ready1;
          if (dest_blocked) begin
            slips[lane]             = 1'b1;
            packet[lane].queue_kind = QUEUE_WRITE;
            packet[lane].queue_value = VALUE_RESULT;
          end else begin
            packet[lane].a_write = op.write;
          end
        end
        CLASS_BRANCH: begin
          if (!(ready1 && ready2)) begin
            slips[lane]              = 1'b1;
            slipped_branch[lane]     = 1'b1;
            packet[lane].queue_kind  = QUEUE_BRANCH;
            packet[lane].queue_rs_a  = rs1;
            packet[lane].queue_rs_b  = rs2;
            packet[lane].queue_value = VALUE_ALT_PC;
          end
        end
        CLASS_LOAD: begin
          memory[lane]        = 1'b1;
          packet[lane].to_ldb = dest_blocked || dest_fill;
          fits[lane]          = ready1 && mem_ok && (!packet[lane].to_ldb || ldb_available);
          if (packet[lane].to_ldb) begin
            slips[lane]             = 1'b1;
            packet[lane].queue_kind = QUEUE_LDB;
          end
        end
        CLASS_STORE: begin
          memory[lane]                  = 1'b1;
          fits[lane]                    = ready1 && mem_ok && store_available;
          packet[lane].store_data_ready = ready2;
          if (!ready2) begin
            slips[lane]             = 1'b1;
            packet[lane].queue_kind = QUEUE_STORE;
            packet[lane].queue_rs_b = rs2;
          end
        end
        CLASS_MULDIV: begin
          slips[lane]              = 1'b1;
          double_lane[lane]        = 1'b1;
          packet[lane].queue_kind  = QUEUE_MULDIV;
          packet[lane].queue_rs_a  = ready1 ? 5'd0 : rs1;
          packet[lane].queue_rs_b  = ready2 ? 5'd0 : rs2;
          packet[lane].queue_value = VALUE_RS1;
        end
        CLASS_FENCE: begin
          fits[lane] = window_empty;
        end
        default: begin
          fits[lane] = 1'b0;
        end
      endcase

      packet[lane].slip        = slips[lane];
      packet[lane].resolve     = op.control && !slipped_branch[lane];
      packet[lane].outstanding = slips[lane] || memory[lane];
      if (slips[lane] && !queue_available) begin
        fits[lane] = 1'b0;
      end
    end
  end

  // rules for taking the second instruction with the first
  always_comb begin
    decoded_t first;
    decoded_t second;
    first  = candidate[0];
    second = candidate[1];
    pair_allowed = !first.control &&
                   (first.kind != CLASS_FENCE) &&
                   (second.kind != CLASS_FENCE) &&
                   (second.kind != CLASS_HALT) &&
                   !(memory[0] && memory[1]) &&
                   !(slips[0] && slips[1] && (double_lane[0] || double_lane[1]));
    if (first.write) begin
      if ((second.use_rs1 && (second.rs1 == first.rd)) ||
          (second.use_rs2 && (second.rs2 == first.rd)) ||
          (second.write && (second.rd == first.rd))) begin
        pair_allowed = 1'b0;
      end
    end
  end

  logic take_first;
  logic take_second;

  assign take_first  = eligible && candidate[0].valid && fits[0] && !full_first;
  assign take_second = take_first && candidate[1].valid && fits[1] && !full_second && pair_allowed;
  assign can_issue   = take_first;
  assign issue_count = {1'b0, take_first} + {1'b0, take_second};

  always_comb begin
    lane0       = packet[0];
    lane1       = packet[1];
    lane0.valid = take_first;
    lane1.valid = take_second;
  end

  assign row_needed   = (take_first && slips[0]) || (take_second && slips[1]);
  assign store_needed = (take_first && (candidate[0].kind == CLASS_STORE)) ||
                        (take_second && (candidate[1].kind == CLASS_STORE));
  assign ldb_needed   = (take_first && (candidate[0].kind == CLASS_LOAD) && packet[0].to_ldb) ||
                        (take_second && (candidate[1].kind == CLASS_LOAD) && packet[1].to_ldb);
  assign pop          = selected ? issue_count : 2'd0;

  // events of this thread
  logic        a1_mine;
  logic        e1_mine;
  logic        e1_fault;
  logic        misalign_mine;
  logic        fault;
  logic [31:0] fault_pc;
  logic [3:0]  fault_cause;
  logic        mispredict;
  logic        halt_trigger;
  logic [31:0] branch_pc;

  assign a1_mine       = a1_resolve_valid && (a1_resolve_thread == THREAD);
  assign e1_mine       = e1_resolve_valid && (e1_resolve_thread == THREAD);
  assign e1_fault      = e1_mine && e1_resolve_fault;
  assign misalign_mine = misalign_valid && (misalign_thread == THREAD);
  assign fault         = misalign_mine || e1_fault;
  assign fault_pc      = e1_fault ? branch_pc : misalign_pc;
  assign fault_cause   = e1_fault ? CAUSE_TARGET_ALIGN : misalign_cause;
  assign mispredict    = ((a1_mine && a1_resolve_mispredict) || (e1_mine && e1_resolve_mispredict)) &&
                         ((state == STATE_RUN) || (state == STATE_DRAIN));
  assign halt_trigger  = eligible && candidate[0].valid && (candidate[0].kind == CLASS_HALT);

  // after a bus error the E-pipe empties the thread's queue first, so every issued store gets its data
  logic        restart_waiting;
  logic [31:0] restart_target;
  logic [31:0] restart_word;

  // the two low bits of the restart PC are ignored, so a thread never runs from a PC that is not word aligned
  assign restart_word = {restart_pc[31:2], 2'b00};

  assign clear    = (restart || restart_waiting) && (state == STATE_HALTED) && drained;
  assign flush = mispredict || clear || (state == STATE_HALTED) || (state == STATE_BOOT);

  assign redirect_request = mispredict || clear || (boot && !boot_requested && (state == STATE_BOOT));
  always_comb begin
    if (clear) begin
      redirect_target = restart_waiting ? restart_target : restart_word;
    end else if (state == STATE_BOOT) begin
      redirect_target = {14'd0, THREAD, 16'd0};
    end else if (a1_mine) begin
      redirect_target = a1_resolve_next_pc;
    end else begin
      redirect_target = e1_resolve_next_pc;
    end
  end

  assign accepting = (state == STATE_RUN) || (state == STATE_DRAIN);
  assign halted    = state == STATE_HALTED;
  assign running   = (state == STATE_RUN) || (state == STATE_DRAIN);

  // thread state
  logic [31:0] issued_next_pc;

  // the predicted path, so that a late branch resolved as predicted leaves it correct
  logic [1:0][31:0] predicted_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (candidate[lane].predicted &&
          ((candidate[lane].kind == CLASS_BRANCH) || ((candidate[lane].kind == CLASS_JUMP) && !candidate[lane].jalr))) begin
        predicted_next[lane] = candidate[lane].pc + candidate[lane].imm;
      end else begin
        predicted_next[lane] = candidate[lane].pc + 32'd4;
      end
    end
    issued_next_pc = take_second ? predicted_next[1] : predicted_next[0];
  end

  // a bus error halt resumes at an instruction faulting now, or on the resolved path of a transfer
  // resolving now, because the buffer head is then on the predicted path
  logic [31:0] error_pc;

  always_comb begin
    if (fault) begin
      error_pc = fault_pc;
    end else if (e1_mine && e1_resolve_mispredict) begin
      error_pc = e1_resolve_next_pc;
    end else if (a1_mine) begin
      error_pc = a1_resolve_next_pc;
    end else if (head_first.valid) begin
      error_pc = head_first.pc;
    end else begin
      error_pc = next_pc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_BOOT;
      boot_requested <= 1'b0;
      control_block  <= 1'b0;
      branch_wait    <= 1'b0;
      next_seq       <= '0;
      next_pc        <= '0;
      cause          <= CAUSE_NONE;
      halt_pc        <= '0;
      branch_pc      <= '0;
      restart_waiting <= 1'b0;
      restart_target  <= '0;
      flushing        <= 1'b0;
    end else begin
      flushing <= (state == STATE_HALTED) && (cause == CAUSE_BUS_ERROR) && !clear;
      control_block <= selected && ((take_first && packet[0].resolve) || (take_second && packet[1].resolve));

      if (selected && take_first) begin
        next_seq <= next_seq + SEQ_W'(issue_count);
        next_pc  <= issued_next_pc;
      end
      if (a1_mine) begin
        next_pc <= a1_resolve_next_pc;
      end
      if (e1_mine && e1_resolve_mispredict) begin
        next_pc <= e1_resolve_next_pc;
      end

      if (selected && ((take_first && slipped_branch[0]) || (take_second && slipped_branch[1]))) begin
        branch_wait <= 1'b1;
        branch_pc   <= (take_second && slipped_branch[1]) ? candidate[1].pc : candidate[0].pc;
      end else if (e1_mine) begin
        branch_wait <= 1'b0;
      end

      case (state)
        STATE_BOOT: begin
          if (boot && !boot_requested) begin
            boot_requested <= 1'b1;
            next_pc        <= {14'd0, THREAD, 16'd0};
          end
          if (boot_requested && redirect_sent) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (error_halt) begin
            state   <= STATE_HALTED;
            cause   <= CAUSE_BUS_ERROR;
            halt_pc <= error_pc;
          end else if (fault) begin
            state   <= STATE_DRAIN;
            cause   <= fault_cause;
            halt_pc <= fault_pc;
          end else if (halt_trigger) begin
            state   <= STATE_DRAIN;
            cause   <= candidate[0].cause;
            halt_pc <= candidate[0].pc;
          end else if (halt_request) begin
            state <= STATE_DRAIN;
            cause <= CAUSE_REQUEST;
          end
        end
        STATE_DRAIN: begin
          // a precise halt keeps the PC of its own instruction, and one found while a halt request
          // drains replaces the request
          if (error_halt) begin
            state <= STATE_HALTED;
            cause <= CAUSE_BUS_ERROR;
            if (cause == CAUSE_REQUEST) begin
              halt_pc <= error_pc;
            end
          end else if (fault) begin
            cause   <= fault_cause;
            halt_pc <= fault_pc;
          end else if (window_empty && !branch_wait &&
                       !(a1_valid[0] && (a1_thread[0] == THREAD)) &&
                       !(a1_valid[1] && (a1_thread[1] == THREAD))) begin
            state <= STATE_HALTED;
            if (cause == CAUSE_REQUEST) begin
              halt_pc <= head_first.valid ? head_first.pc : next_pc;
            end
          end
        end
        default: begin
          if (clear) begin
            state           <= STATE_RUN;
            cause           <= CAUSE_NONE;
            next_pc         <= redirect_target;
            branch_wait     <= 1'b0;
            restart_waiting <= 1'b0;
          end else if (restart) begin
            restart_waiting <= 1'b1;
            restart_target  <= restart_word;
          end

          // a slipped branch that resolves after a bus error halt moves the PC onto the actual path
          if (e1_fault) begin
            halt_pc <= branch_pc;
          end else if (e1_mine && e1_resolve_mispredict) begin
            halt_pc <= e1_resolve_next_pc;
          end
        end
      endcase
    end
  end

  // window updates
  always_comb begin
    window_set[0]     = selected && take_first && packet[0].outstanding;
    window_set[1]     = selected && take_second && packet[1].outstanding;
    window_set_seq[0] = packet[0].seq;
    window_set_seq[1] = packet[1].seq;

    window_clear[0]     = load_accept;
    window_clear_seq[0] = lres_seq;
    window_clear[1]     = sb_free_valid && (sb_free_thread == THREAD);
    window_clear_seq[1] = sb_free_seq;
    for (int lane = 0; lane < 2; lane++) begin
      window_clear[2 + lane]     = e1_done_valid[lane] && e1_done_window[lane] && (e1_done_thread[lane] == THREAD);
      window_clear_seq[2 + lane] = e1_done_seq[lane];
      window_clear[4 + lane]     = kill_valid[lane] && (kill_thread[lane] == THREAD);
      window_clear_seq[4 + lane] = kill_seq[lane];
    end
    window_clear[6]     = md_done_valid && (md_done_thread == THREAD);
    window_clear_seq[6] = md_done_seq;
  end

  // scoreboard updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_seq    <= '0;
      owner_kind   <= '0;
      owner_done   <= '1;
      fill         <= '0;
      reader_valid <= '0;
      reader_seq   <= '0;
      live_start   <= '0;
    end else if (clear) begin
      owner_kind   <= '0;
      owner_done   <= '1;
      fill         <= '0;
      reader_valid <= '0;
      live_start   <= '0;
    end else begin
      for (int index = 1; index < 32; index++) begin
        logic       issue_write;
        logic       issue_read;
        logic       completes;
        logic       reader_done;
        logic [SEQ_W-1:0] write_seq;
        logic [1:0] write_kind;
        logic       write_done;
        logic       write_fill;
        logic [SEQ_W-1:0] read_seq;

        issue_write = 1'b0;
        issue_read  = 1'b0;
        write_seq   = '0;
        write_kind  = OWNER_ALU;
        write_done  = 1'b1;
        write_fill  = 1'b0;
        read_seq    = '0;

        for (int lane = 0; lane < 2; lane++) begin
          if (selected && ((lane == 0) ? take_first : take_second)) begin
            if (packet[lane].op.write && (packet[lane].op.rd == 5'(index))) begin
              issue_write = 1'b1;
              write_seq   = packet[lane].seq;
              write_done  = packet[lane].a_write;
              write_fill  = (packet[lane].op.kind == CLASS_LOAD) && !packet[lane].to_ldb;
              if (packet[lane].a_write) begin
                write_kind = OWNER_ALU;
              end else if (write_fill) begin
                write_kind = OWNER_LOAD;
              end else begin
                write_kind = OWNER_SLIP;
              end
            end
            if (packet[lane].slip && ((packet[lane].queue_rs_a == 5'(index)) || (packet[lane].queue_rs_b == 5'(index)))) begin
              issue_read = 1'b1;
              read_seq   = packet[lane].seq;
            end
          end
        end

        completes = load_now[index] && (owner_kind[index] == OWNER_LOAD);
        for (int lane = 0; lane < 2; lane++) begin
          if (e1_done_valid[lane] && (e1_done_thread[lane] == THREAD) && (e1_done_rd[lane] == 5'(index)) &&
              (owner_kind[index] == OWNER_SLIP) && (owner_seq[index] == e1_done_seq[lane])) begin
            completes = 1'b1;
          end
        end
        if (md_done_valid && (md_done_thread == THREAD) && (md_done_rd == 5'(index)) &&
            (owner_kind[index] == OWNER_SLIP) && (owner_seq[index] == md_done_seq)) begin
          completes = 1'b1;
        end

        reader_done = 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
          if (e1_done_valid[lane] && (e1_done_thread[lane] == THREAD) && (reader_seq[index] == e1_done_seq[lane]) &&
              ((e1_done_rs_a[lane] == 5'(index)) || (e1_done_rs_b[lane] == 5'(index)))) begin
            reader_done = 1'b1;
          end
        end

        if (issue_write) begin
          owner_seq[index]  <= write_seq;
          owner_kind[index] <= write_kind;
          owner_done[index] <= write_done;
        end else if (completes) begin
          owner_done[index] <= 1'b1;
        end

        // a direct load starts a new run of live writers even when it takes over from the
        // previous load in the cycle of that load's result, so live never drops in between
        live_start[index] <= issue_write && (write_kind != OWNER_ALU) && (write_fill || !live[index]);

        if (issue_write && write_fill) begin
          fill[index] <= 1'b1;
        end else if (load_now[index]) begin
          fill[index] <= 1'b0;
        end

        if (issue_read) begin
          reader_valid[index] <= 1'b1;
          reader_seq[index]   <= read_seq;
        end else if (reader_done) begin
          reader_valid[index] <= 1'b0;
        end
      end
    end
  end

endmodule
