module delay_queue
  import core_pkg::*;
  import pipe_pkg::*;
#(
  parameter int THREADS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [THREADS-1:0]               clear,

  // rows are reserved at issue and written at the end of A1
  input  logic                             row_reserve,
  input  logic [1:0]                       row_reserve_thread,
  output logic [THREADS-1:0]               queue_available,
  output logic [THREADS-1:0]               queue_empty,
  input  logic                             row_write,
  input  logic [1:0]                       row_thread,
  input  queue_entry_t                     row_lane0,
  input  queue_entry_t                     row_lane1,

  // head rows for E1
  output logic [THREADS-1:0]               head_valid,
  output queue_entry_t [THREADS-1:0]       head_lane0,
  output queue_entry_t [THREADS-1:0]       head_lane1,
  input  logic                             pop,
  input  logic [1:0]                       pop_thread,

  // load data buffers
  output logic [THREADS-1:0]               ldb_available,
  output logic [THREADS-1:0][2:0]          ldb_index,
  input  logic                             ldb_allocate,
  input  logic [1:0]                       ldb_allocate_thread,
  input  logic [2:0]                       ldb_allocate_index,
  input  logic                             lres_valid,
  input  logic [1:0]                       lres_thread,
  input  logic                             lres_to_ldb,
  input  logic [2:0]                       lres_ldb_idx,
  input  logic [31:0]                      lres_data,
  input  logic                             lres_replay,
  output logic [THREADS-1:0][1:0]          head_ldb_ready,
  output logic [THREADS-1:0][1:0][31:0]    head_ldb_data,
  output logic [THREADS-1:0][1:0]          head_ldb_replay,
  input  logic                             ldb_release,
  input  logic [1:0]                       ldb_release_thread,
  input  logic [2:0]                       ldb_release_index
);

  // each thread owns a fixed slice of the 256 rows
  localparam int ROWS    = 256 / THREADS;
  localparam int ROW_W   = $clog2(ROWS + 1);
  localparam int DEPTH   = 3;

  logic [THREADS-1:0][ROW_W-1:0] used;
  logic [THREADS-1:0][ROW_W-1:0] unread;
  logic [THREADS-1:0][7:0]       write_pointer;
  logic [THREADS-1:0][7:0]       read_pointer;

  function automatic logic [7:0] row_base(input int thread);
    return 8'(thread * ROWS);
  endfunction

  function automatic logic [7:0] row_next(input logic [7:0] pointer, input int thread);
    return (pointer == row_base(thread) + 8'(ROWS - 1)) ? row_base(thread) : pointer + 1'b1;
  endfunction

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      queue_available[thread] = used[thread] < ROW_W'(ROWS);
      queue_empty[thread]     = used[thread] == '0;
    end
  end

  // macro ports
  logic        sram_write;
  logic [7:0]  sram_write_address;
  logic        sram_read;
  logic [7:0]  sram_read_address;
  logic [1:0]  read_thread;
  logic [63:0] read_lane0;
  logic [63:0] read_lane1;

  always_comb begin
    sram_write_address = write_pointer[0];
    for (int thread = 1; thread < THREADS; thread++) begin
      if (row_thread == 2'(thread)) begin
        sram_write_address = write_pointer[thread];
      end
    end
  end

  assign sram_write = row_write;

  sram_queue u_sram_lane0_low (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (row_lane0[31:0]),
    .read_enable   (sram_read),
    .read_address  (sram_read_address),
    .read_data     (read_lane0[31:0])
  );

  sram_queue u_sram_lane0_high (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (row_lane0[63:32]),
    .read_enable   (sram_read),
    .read_address  (sram_read_address),
    .read_data     (read_lane0[63:32])
  );

  sram_queue u_sram_lane1_low (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (row_lane1[31:0]),
    .read_enable   (sram_read),
    .read_address  (sram_read_address),
    .read_data     (read_lane1[31:0])
  );

  sram_queue u_sram_lane1_high (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (row_lane1[63:32]),
    .read_enable   (sram_read),
    .read_address  (sram_read_address),
    .read_data     (read_lane1[63:32])
  );

  // rows read from the macros are registered at their pins, because the lane 0 macros stand far
  // from the head buffers. That costs a cycle, so a row whose thread has nothing waiting in the
  // macros goes to the head buffer through two registers instead, and still reaches E1 at t+4.
  queue_entry_t [THREADS-1:0][DEPTH-1:0] buffer_lane0;
  queue_entry_t [THREADS-1:0][DEPTH-1:0] buffer_lane1;
  logic [THREADS-1:0][1:0]               buffer_count;
  logic                                  arriving;
  logic [1:0]                            arriving_thread;
  logic                                  landing;
  logic [1:0]                            landing_thread;
  queue_entry_t                          landing_lane0;
  queue_entry_t                          landing_lane1;
  logic [1:0]                            young;
  logic [1:0][1:0]                       young_thread;
  queue_entry_t [1:0]                    young_lane0;
  queue_entry_t [1:0]                    young_lane1;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      head_valid[thread] = buffer_count[thread] != 2'd0;
      head_lane0[thread] = buffer_lane0[thread][0];
      head_lane1[thread] = buffer_lane1[thread][0];
    end
  end

  // rows of each thread in the head buffer or on their way to it, counted in a register so that
  // no adder stands in front of the read launch
  logic [THREADS-1:0][2:0] occupied;
  logic [THREADS-1:0]      room;
  logic [THREADS-1:0]      pop_mine;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      room[thread]     = occupied[thread] < 3'(DEPTH);
      pop_mine[thread] = pop && (pop_thread == 2'(thread));
    end
  end

  // a thread with room in its head buffer gets the read first, because its read always counts. A
  // read for a full head buffer counts only if the head row leaves in this cycle, so the macro pins
  // see no E1 signal, and it is repeated otherwise. A thread whose read did not count comes last
  // until its head row leaves, so that a row waiting on a miss holds up no other thread.
  logic [1:0]         last_read;
  logic [THREADS-1:0] read_wanted;
  logic [THREADS-1:0] read_dropped;
  logic [THREADS-1:0] read_first;
  logic [THREADS-1:0] read_second;
  logic [THREADS-1:0] read_candidate;
  logic               read_taken;
  logic               bypass;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      read_wanted[thread] = (unread[thread] != '0) && !clear[thread];
    end
    read_first  = read_wanted & room;
    read_second = read_wanted & ~read_dropped;
    if (read_first != '0) begin
      read_candidate = read_first;
    end else if (read_second != '0) begin
      read_candidate = read_second;
    end else begin
      read_candidate = read_wanted;
    end
    sram_read   = 1'b0;
    read_thread = '0;
    for (int step = 1; step <= THREADS; step++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!sram_read && (thread == (int'(last_read) + step) % THREADS) && read_candidate[thread]) begin
          sram_read   = 1'b1;
          read_thread = 2'(thread);
        end
      end
    end
    sram_read_address = read_pointer[0];
    for (int thread = 1; thread < THREADS; thread++) begin
      if (read_thread == 2'(thread)) begin
        sram_read_address = read_pointer[thread];
      end
    end
  end

  always_comb begin
    read_taken = 1'b0;
    bypass     = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (sram_read && (read_thread == 2'(thread))) begin
        read_taken = room[thread] || pop_mine[thread];
      end
      if (row_write && (row_thread == 2'(thread))) begin
        bypass = (unread[thread] == '0) && (room[thread] || pop_mine[thread]);
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used            <= '0;
      unread          <= '0;
      last_read       <= 2'(THREADS - 1);
      occupied        <= '0;
      read_dropped    <= '0;
      arriving        <= 1'b0;
      arriving_thread <= '0;
      landing         <= 1'b0;
      landing_thread  <= '0;
      young           <= '0;
      young_thread    <= '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        write_pointer[thread] <= row_base(thread);
        read_pointer[thread]  <= row_base(thread);
      end
    end else begin
      arriving        <= read_taken;
      arriving_thread <= read_thread;
      landing         <= arriving;
      landing_thread  <= arriving_thread;
      young           <= {young[0], bypass};
      young_thread    <= {young_thread[0], row_thread};
      if (sram_read) begin
        last_read <= read_thread;
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        logic reserve_here;
        logic write_here;
        logic read_here;
        logic bypass_here;
        logic entering;
        logic [ROW_W-1:0] reserved;
        reserve_here = row_reserve && (row_reserve_thread == 2'(thread));
        write_here   = row_write && (row_thread == 2'(thread));
        read_here    = read_taken && (read_thread == 2'(thread));
        bypass_here  = bypass && (row_thread == 2'(thread));
        entering     = (sram_read && (read_thread == 2'(thread))) || (write_here && (unread[thread] == '0));
        // the pop comes late from the E1 thread pick, so it only selects between two sums
        reserved     = used[thread] + ROW_W'(reserve_here);
        if (clear[thread]) begin
          used[thread]          <= '0;
          unread[thread]        <= '0;
          occupied[thread]      <= '0;
          read_dropped[thread]  <= 1'b0;
          write_pointer[thread] <= row_base(thread);
          read_pointer[thread]  <= row_base(thread);
        end else begin
          used[thread] <= pop_mine[thread] ? reserved - 1'b1 : reserved;
          occupied[thread] <= pop_mine[thread] ? occupied[thread] + 3'(entering) - 3'd1 :
                                                 occupied[thread] + 3'(entering && room[thread]);
          unread[thread] <= unread[thread] + ROW_W'(write_here && !bypass_here) - ROW_W'(read_here);
          read_dropped[thread] <= !pop_mine[thread] &&
                                  (read_dropped[thread] || (sram_read && (read_thread == 2'(thread)) && !room[thread]));
          if (write_here) begin
            write_pointer[thread] <= row_next(write_pointer[thread], thread);
          end
          // a row that bypasses is still written to the macros, and its read is skipped
          if (read_here || bypass_here) begin
            read_pointer[thread] <= row_next(read_pointer[thread], thread);
          end
        end
      end
    end
  end

  // output registers of the macros, with nothing between the pins and them
  always_ff @(posedge clk) begin
    landing_lane0 <= read_lane0;
    landing_lane1 <= read_lane1;
  end

  always_ff @(posedge clk) begin
    young_lane0 <= {young_lane0[0], row_lane0};
    young_lane1 <= {young_lane1[0], row_lane1};
  end

  // head buffer shift and fill, at most one row per thread and cycle
  logic [THREADS-1:0] fill;
  logic [THREADS-1:0] fill_young;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      fill_young[thread] = young[1] && (young_thread[1] == 2'(thread));
      fill[thread]       = fill_young[thread] || (landing && (landing_thread == 2'(thread)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (clear[thread]) begin
          buffer_count[thread] <= '0;
        end else begin
          buffer_count[thread] <= buffer_count[thread] - 2'(pop_mine[thread]) + 2'(fill[thread]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      queue_entry_t arrival_lane0;
      queue_entry_t arrival_lane1;
      arrival_lane0 = fill_young[thread] ? young_lane0[1] : landing_lane0;
      arrival_lane1 = fill_young[thread] ? young_lane1[1] : landing_lane1;
      for (int slot = 0; slot < DEPTH; slot++) begin
        logic take;
        take = fill[thread] && (pop_mine[thread] ? (buffer_count[thread] == 2'(slot + 1)) : (buffer_count[thread] == 2'(slot)));
        if (take) begin
          buffer_lane0[thread][slot] <= arrival_lane0;
          buffer_lane1[thread][slot] <= arrival_lane1;
        end else if (pop_mine[thread] && (slot + 1 < DEPTH)) begin
          buffer_lane0[thread][slot] <= buffer_lane0[thread][(slot + 1) % DEPTH];
          buffer_lane1[thread][slot] <= buffer_lane1[thread][(slot + 1) % DEPTH];
        end
      end
    end
  end

  // load data buffers
  logic [THREADS-1:0][LDB_ENTRIES-1:0]       ldb_busy;
  logic [THREADS-1:0][LDB_ENTRIES-1:0]       ldb_valid;
  logic [THREADS-1:0][LDB_ENTRIES-1:0][31:0] ldb_data;
  logic [THREADS-1:0][LDB_ENTRIES-1:0]       ldb_replay;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      ldb_available[thread] = !(&ldb_busy[thread]);
      ldb_index[thread]     = '0;
      for (int entry = LDB_ENTRIES - 1; entry >= 0; entry--) begin
        if (!ldb_busy[thread][entry]) begin
          ldb_index[thread] = 3'(entry);
        end
      end
    end
  end

  // load data of the head lanes
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < 2; index++) begin
        logic [2:0] entry;
        entry = (index == 0) ? head_lane0[thread].rs_b[2:0] : head_lane1[thread].rs_b[2:0];
        head_ldb_ready[thread][index] = ldb_valid[thread][entry];
        head_ldb_data[thread][index]  = ldb_data[thread][entry];
        head_ldb_replay[thread][index] = ldb_replay[thread][entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldb_busy  <= '0;
      ldb_valid <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int entry = 0; entry < LDB_ENTRIES; entry++) begin
          if (clear[thread]) begin
            ldb_busy[thread][entry]  <= 1'b0;
            ldb_valid[thread][entry] <= 1'b0;
          end else if (ldb_allocate && (ldb_allocate_thread == 2'(thread)) && (ldb_allocate_index == 3'(entry))) begin
            ldb_busy[thread][entry]  <= 1'b1;
            ldb_valid[thread][entry] <= 1'b0;
          end else if (ldb_release && (ldb_release_thread == 2'(thread)) && (ldb_release_index == 3'(entry))) begin
            ldb_busy[thread][entry]  <= 1'b0;
            ldb_valid[thread][entry] <= 1'b0;
          end else if (lres_valid && lres_to_ldb && (lres_thread == 2'(thread)) && (lres_ldb_idx == 3'(entry)) &&
                       ldb_busy[thread][entry]) begin
            ldb_valid[thread][entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int entry = 0; entry < LDB_ENTRIES; entry++) begin
        if (lres_valid && lres_to_ldb && (lres_thread == 2'(thread)) && (lres_ldb_idx == 3'(entry))) begin
          ldb_data[thread][entry]   <= lres_data;
          ldb_replay[thread][entry] <= lres_replay;
        end
      end
    end
  end

endmodule
