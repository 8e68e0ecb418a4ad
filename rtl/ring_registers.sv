module ring_registers #(
  parameter int THREADS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      request_seen,
  input  logic                      request_write,
  input  logic [7:0]                request_address,
  input  logic [31:0]               request_data,
  output logic                      acknowledge,
  output logic                      acknowledge_ok,
  output logic [31:0]               acknowledge_data,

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

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    EXECUTE,
    DEBUG
  } state_t;

  // counters
  logic [31:0]              cycles;
  logic [THREADS-1:0][31:0] issued;
  logic [31:0]              load_misses;
  logic [2:0][31:0]         class_misses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles       <= '0;
      issued       <= '0;
      load_misses  <= '0;
      class_misses <= '0;
    end else begin
      cycles      <= cycles + 32'(|thr_running);
      load_misses <= load_misses + 32'(cnt_load_miss);
      for (int c = 0; c < 3; c++) begin
        class_misses[c] <= class_misses[c] + 32'(cnt_load_miss && (cnt_miss_class == 2'(c)));
      end
      for (int t = 0; t < THREADS; t++) begin
        issued[t] <= issued[t] + 32'(cnt_issued[t]);
      end
    end
  end

  // command taken over from the ring domain
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  // per-thread inputs widened to the four addresses of each group
  logic [3:0]       halted;
  logic [3:0]       settled;
  logic [3:0][3:0]  cause;
  logic [3:0][31:0] pc;
  logic [3:0]       running;
  logic [3:0][31:0] issued_count;

  always_comb begin
    halted       = '0;
    settled      = '0;
    cause        = '0;
    pc           = '0;
    running      = '0;
    issued_count = '0;
    for (int t = 0; t < THREADS; t++) begin
      halted[t]       = thr_halted[t];
      settled[t]      = thr_halted[t] && thr_drained[t];
      cause[t]        = thr_cause[t];
      pc[t]           = thr_pc[t];
      running[t]      = thr_running[t];
      issued_count[t] = issued[t];
    end
  end

  // address decode
  logic       thread_valid;
  logic [1:0] thread;
  logic [1:0] issued_thread;
  logic       issued_valid;
  logic       select_valid;
  logic       is_status;
  logic       is_pc;
  logic       is_control;
  logic       is_select;
  logic       is_register;
  logic       is_cycles;
  logic       is_issued;
  logic       is_misses;
  logic       is_class;
  logic       is_cache;
  logic       is_cache_error;

  assign thread        = command_address[1:0];
  assign thread_valid  = 32'(thread) < THREADS;
  assign issued_thread = command_address[1:0] - 2'd1;
  assign issued_valid  = (command_address[1:0] != 2'd0) && (32'(issued_thread) < THREADS);
  assign select_valid  = (32'(dbg_reg_thread) < THREADS) && settled[dbg_reg_thread];

  assign is_status   = (command_address[7:2] == 6'h04) && thread_valid;
  assign is_pc       = (command_address[7:2] == 6'h05) && thread_valid;
  assign is_control  = (command_address[7:2] == 6'h06) && thread_valid;
  assign is_select   = (command_address == 8'h20);
  assign is_register = (command_address == 8'h21);
  assign is_cycles   = (command_address == 8'h30);
  assign is_issued   = (command_address[7:2] == 6'h0C) && issued_valid;
  assign is_misses   = (command_address == 8'h38);
  assign is_class    = (command_address[7:2] == 6'h0E) && (command_address[1:0] != 2'd0);
  assign is_cache    = (command_address == 8'h40);
  assign is_cache_error = (command_address == 8'h41);

  // read data and completion of everything but REG_DATA
  logic [31:0] read_data;
  logic        read_ok;
  logic        write_ok;

  always_comb begin
    read_data = '0;
    read_ok   = 1'b1;
    if (is_status) begin
      read_data[0]   = settled[thread];
      read_data[3:1] = cause[thread][2:0];
      read_data[4]   = running[thread];
      read_data[5]   = cause[thread][3];
    end else if (is_pc) begin
      read_data = pc[thread];
    end else if (is_select) begin
      read_data[4:0] = dbg_reg_idx;
      read_data[9:8] = dbg_reg_thread;
    end else if (is_cycles) begin
      read_data = cycles;
    end else if (is_issued) begin
      read_data = issued_count[issued_thread];
    end else if (is_misses) begin
      read_data = load_misses;
    end else if (is_class) begin
      case (command_address[1:0])
        2'd1:    read_data = class_misses[0];
        2'd2:    read_data = class_misses[1];
        default: read_data = class_misses[2];
      endcase
    end else if (is_cache) begin
      read_data[0] = clean_busy;
      read_data[1] = wb_error;
    end else if (is_cache_error) begin
      read_data = {wb_error_line, 5'b0};
    end else begin
      read_ok = 1'b0;
    end
  end

  // restart only a halted thread, and start no clean while one runs
  always_comb begin
    if (is_pc || is_select) begin
      write_ok = 1'b1;
    end else if (is_control) begin
      write_ok = !command_data[0] || halted[thread];
    end else if (is_cache) begin
      write_ok = !command_data[0] || !clean_busy;
    end else begin
      write_ok = 1'b0;
    end
  end

  // request_seen is cleared with this domain and reads 0 for two cycles after its
  // reset, whatever the ring side holds
  logic [1:0] request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[0], 1'b1};
    end
  end

  // handshake with the ring domain
  state_t                   state;
  logic [THREADS-1:0][31:0] restart_pc;

  assign dbg_reg_write = command_write;
  assign dbg_reg_wdata = command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= RELEASE;
      acknowledge    <= 1'b0;
      command_write  <= 1'b0;
      dbg_reg_req    <= 1'b0;
      dbg_reg_thread <= '0;
      dbg_reg_idx    <= '0;
      thr_restart    <= '0;
      thr_halt_req   <= '0;
      clean_start    <= 1'b0;
      wb_error_clear <= 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        restart_pc[t] <= 32'(t) << 16;
      end
    end else begin
      dbg_reg_req  <= 1'b0;
      thr_restart  <= '0;
      thr_halt_req <= '0;
      clean_start  <= 1'b0;
      wb_error_clear <= 1'b0;

      case (state)
        // a request left standing from before a reset of this domain is answered not
        // done, because the ring side may have seen too little of the reset to drop it
        RELEASE: begin
          if (request_valid[1] && !request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end else if (request_valid[1]) begin
            acknowledge <= 1'b1;
          end
        end

        IDLE: begin
          if (request_seen) begin
            command_write <= request_write;
            state         <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (is_register && select_valid) begin
            dbg_reg_req <= 1'b1;
            state       <= DEBUG;
          end else begin
            acknowledge <= 1'b1;
            state       <= RELEASE;
          end

          if (command_write && write_ok) begin
            for (int t = 0; t < THREADS; t++) begin
              if (32'(thread) == t) begin
                restart_pc[t]   <= is_pc ? command_data : restart_pc[t];
                thr_restart[t]  <= is_control && command_data[0];
                thr_halt_req[t] <= is_control && !command_data[0] && command_data[1];
              end
            end
            if (is_select) begin
              dbg_reg_idx    <= command_data[4:0];
              dbg_reg_thread <= command_data[9:8];
            end
            if (is_cache && command_data[0]) begin
              clean_start <= 1'b1;
            end
            if (is_cache && command_data[1]) begin
              wb_error_clear <= 1'b1;
            end
          end
        end

        DEBUG: begin
          if (dbg_reg_ack) begin
            acknowledge <= 1'b1;
            state       <= RELEASE;
          end
        end
      endcase
    end
  end

  // held data for both directions
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      command_address <= request_address;
      command_data    <= request_data;
    end

    // acknowledge_ok has no reset and falls at the first edge of one, so an acknowledge
    // that the ring side takes after that edge is answered not done
    if (state == RELEASE && !acknowledge) begin
      acknowledge_ok <= 1'b0;
    end

    if (state == EXECUTE) begin
      acknowledge_ok   <= command_write ? write_ok : read_ok;
      acknowledge_data <= read_data;
      for (int t = 0; t < THREADS; t++) begin
        if (32'(thread) == t) begin
          thr_restart_pc <= restart_pc[t];
        end
      end
    end

    if (state == DEBUG) begin
      acknowledge_ok   <= 1'b1;
      acknowledge_data <= dbg_reg_rdata;
    end
  end

endmodule
