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
  output logic [THREADS-1:0][1:0]          head_ldb_ready,
  output logic [THREADS-1:0][1:0][31:0]    head_ldb_data,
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

  // head buffers, filled from the macro outputs one cycle after each read
  queue_entry_t [THREADS-1:0][DEPTH-1:0] buffer_lane0;
  queue_entry_t [THREADS-1:0][DEPTH-1:0] buffer_lane1;
  logic [THREADS-1:0][1:0]               buffer_count;
  logic                                  arriving;
  logic [1:0]                            arriving_thread;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      head_valid[thread] = buffer_count[thread] != 2'd0;
      head_lane0[thread] = buffer_lane0[thread][0];
      head_lane1[thread] = buffer_lane1[thread][0];
    end
  end

  // one macro read per cycle, round robin over threads with unread rows and head space
  logic [1:0]         last_read;
  logic [THREADS-1:0] read_wanted;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [2:0] in_flight;
      in_flight = 3'(buffer_count[thread]) + ((arriving && (arriving_thread == 2'(thread))) ? 3'd1 : 3'd0);
      read_wanted[thread] = (unread[thread] != '0) && (in_flight < 3'(DEPTH)) && !clear[thread];
    end
    sram_read   = 1'b0;
    read_thread = '0;
    for (int step = 1; step <= THREADS; step++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!sram_read && (thread == (int'(last_read) + step) % THREADS) && read_wanted[thread]) begin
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

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used            <= '0;
      unread          <= '0;
      last_read       <= 2'(THREADS - 1);
      arriving        <= 1'b0;
      arriving_thread <= '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        write_pointer[thread] <= row_base(thread);
        read_pointer[thread]  <= row_base(thread);
      end
    end else begin
      arriving        <= sram_read;
      arriving_thread <= read_thread;
      if (sram_read) begin
        last_read <= read_thread;
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        logic reserve_here;
        logic pop_here;
        logic write_here;
        logic read_here;
        reserve_here = row_reserve && (row_reserve_thread == 2'(thread));
        pop_here     = pop && (pop_thread == 2'(thread));
        write_here   = row_write && (row_thread == 2'(thread));
        read_here    = sram_read && (read_thread == 2'(thread));
        if (clear[thread]) begin
          used[thread]          <= '0;
          unread[thread]        <= '0;
          write_pointer[thread] <= row_base(thread);
          read_pointer[thread]  <= row_base(thread);
        end else begin
          used[thread]   <= used[thread] + ROW_W'(reserve_here) - ROW_W'(pop_here);
          unread[thread] <= unread[thread] + ROW_W'(write_here) - ROW_W'(read_here);
          if (write_here) begin
            write_pointer[thread] <= row_next(write_pointer[thread], thread);
          end
          if (read_here) begin
            read_pointer[thread] <= row_next(read_pointer[thread], thread);
          end
        end
      end
    end
  end

  // head buffer shift and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        logic pop_here;
        logic fill_here;
        pop_here  = pop && (pop_thread == 2'(thread));
        fill_here = arriving && (arriving_thread == 2'(thread));
        if (clear[thread]) begin
          buffer_count[thread] <= '0;
        end else begin
          buffer_count[thread] <= buffer_count[thread] - 2'(pop_here) + 2'(fill_here);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic       pop_here;
      logic       fill_here;
      logic [1:0] remaining;
      pop_here  = pop && (pop_thread == 2'(thread));
      fill_here = arriving && (arriving_thread == 2'(thread));
      remaining = buffer_count[thread] - 2'(pop_here);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (fill_here && (2'(slot) == remaining)) begin
          buffer_lane0[thread][slot] <= read_lane0;
          buffer_lane1[thread][slot] <= read_lane1;
        end else if (pop_here && (slot + 1 < DEPTH)) begin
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
          ldb_data[thread][entry] <= lres_data;
        end
      end
    end
  end

endmodule
