module miss_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [26:0] lookup_line,
  output logic        lookup_hit,
  output logic [2:0]  lookup_index,
  output logic        lookup_write_back,

  input  logic        alloc_valid,
  input  logic [26:0] alloc_line,
  output logic        has_free,
  output logic [2:0]  free_index,

  input  logic [5:0]  hold,
  output logic [5:0]  entry_valid,
  output logic [5:0]  entry_done,
  output logic        idle,

  input  logic        touch_valid,
  input  logic [7:0]  touch_set,
  input  logic        touch_way,

  input  logic        drains_busy,
  output logic        evict_lock,
  output logic        evict_waiting,

  output logic        op_valid,
  output logic        op_check,
  output logic        op_capture,
  output logic        op_way,
  output logic [7:0]  op_set,
  output logic [1:0]  op_dword,
  output logic        op_tag_read,
  output logic        op_tag_write,
  output logic [31:0] op_tag_wdata,
  output logic        op_data_enable,
  output logic        op_data_write,
  output logic [63:0] op_data_wdata,
  input  logic        op_load,
  input  logic        op_grant,

  input  logic        check_valid,
  input  logic [1:0][31:0] check_tags,
  input  logic        capture_valid,
  input  logic [1:0]  capture_dword,
  input  logic [63:0] capture_data,

  input  logic        clean_copy_valid,
  input  logic [7:0]  clean_copy_set,
  input  logic        clean_copy_way,
  input  logic [18:0] clean_copy_tag,
  output logic        clean_copy_taken,
  output logic        copy_busy,
  output logic        wb_busy,
  output logic        wb_error,
  output logic [26:0] wb_error_line,
  input  logic        wb_error_clear,

  input  logic        uncached_req_valid,
  input  logic        uncached_req_write,
  input  logic [31:0] uncached_req_addr,
  input  logic [63:0] uncached_req_data,
  input  logic [7:0]  uncached_req_strobe,
  output logic        uncached_req_taken,
  output logic        uncached_resp_valid,
  output logic [63:0] uncached_resp_data,
  output logic        uncached_resp_error,

  output logic        error_valid,
  output logic [2:0]  error_entry,
  output logic [26:0] error_line,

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

  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] CHOOSE = 4'd1;
  localparam logic [3:0] EVICT = 4'd2;
  localparam logic [3:0] CHECK = 4'd3;
  localparam logic [3:0] INVALIDATE = 4'd4;
  localparam logic [3:0] COPY = 4'd5;
  localparam logic [3:0] REQUEST = 4'd6;
  localparam logic [3:0] FILL = 4'd7;
  localparam logic [3:0] DONE = 4'd8;
  localparam logic [3:0] FAILED = 4'd9;

  localparam logic [1:0] WB_IDLE = 2'd0;
  localparam logic [1:0] WB_COLLECT = 2'd1;
  localparam logic [1:0] WB_SEND = 2'd2;
  localparam logic [1:0] WB_WAIT = 2'd3;

  function automatic logic [26:0] entry_line(input logic [5:0][26:0] lines, input logic [2:0] index);
    logic [26:0] result;
    result = '0;
    for (int k = 0; k < 6; k++) begin
      if (index == 3'(k)) begin
        result = lines[k];
      end
    end
    return result;
  endfunction

  function automatic logic entry_bit(input logic [5:0] bits, input logic [2:0] index);
    logic result;
    result = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (index == 3'(k)) begin
        result = bits[k];
      end
    end
    return result;
  endfunction

  logic [5:0][3:0]  state;
  logic [5:0][26:0] line;
  logic [5:0]       way;
  logic [5:0][1:0]  beat;
  logic [5:0]       failed;
  logic [5:0]       wait_wb;
  logic [255:0]     lru;

  logic [1:0]       wb_state;
  logic [26:0]      wb_line;
  logic [3:0][63:0] wb_data;
  logic [1:0]       wb_beat;

  logic             copy_active;
  logic             copy_way;
  logic [7:0]       copy_set;
  logic [1:0]       copy_next;

  assign wb_busy = wb_state != WB_IDLE;
  assign wb_error_line = wb_error ? wb_line : '0;
  assign copy_busy = copy_active;

  // lookup and allocation
  always_comb begin
    lookup_hit = 1'b0;
    lookup_index = '0;
    for (int k = 0; k < 6; k++) begin
      if (state[k] != FREE && state[k] != FAILED && line[k] == lookup_line) begin
        lookup_hit = 1'b1;
        lookup_index = 3'(k);
      end
    end
  end

  assign lookup_write_back = wb_busy && wb_line == lookup_line;

  always_comb begin
    has_free = 1'b0;
    free_index = '0;
    for (int k = 5; k >= 0; k--) begin
      if (state[k] == FREE) begin
        has_free = 1'b1;
        free_index = 3'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      entry_valid[k] = state[k] != FREE;
      entry_done[k] = state[k] == DONE;
    end
  end

  // way claims
  logic [5:0] claims;
  logic [5:0] choosable;
  logic [5:0][1:0] claimed;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      claims[k] = state[k] != FREE && state[k] != CHOOSE;
    end
    for (int k = 0; k < 6; k++) begin
      claimed[k] = 2'b00;
      for (int j = 0; j < 6; j++) begin
        if (j != k && claims[j] && line[j][7:0] == line[k][7:0]) begin
          claimed[k][way[j]] = 1'b1;
        end
      end
      choosable[k] = state[k] == CHOOSE && claimed[k] != 2'b11;
    end
  end

  // the victim is chosen over two cycles, one entry at a time, to keep the LRU read apart from
  // the claim compare
  logic       select_valid;
  logic [2:0] select_entry;
  logic       choose_valid;
  logic [2:0] choose_entry;
  logic [7:0] choose_set;
  logic [1:0] choose_claimed;
  logic       choose_lru;
  logic       choose_way;

  always_comb begin
    select_valid = 1'b0;
    select_entry = '0;
    for (int k = 5; k >= 0; k--) begin
      if (choosable[k]) begin
        select_valid = 1'b1;
        select_entry = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= select_valid && !choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    choose_entry <= select_entry;
    choose_set <= entry_line(line, select_entry)[7:0];
    choose_claimed <= 2'b00;
    for (int k = 0; k < 6; k++) begin
      if (select_entry == 3'(k)) begin
        choose_claimed <= claimed[k];
      end
    end
  end

  assign choose_lru = lru[choose_set];
  assign choose_way = choose_claimed[choose_lru] ? !choose_lru : choose_lru;

  // eviction order
  logic [5:0] check_ready;
  logic       check_candidate;
  logic [2:0] check_entry;
  logic       invalidate_candidate;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      check_ready[k] = state[k] == EVICT && !(wait_wb[k] && wb_busy);
    end
  end

  always_comb begin
    check_candidate = 1'b0;
    check_entry = '0;
    invalidate_candidate = 1'b0;
    evict_lock = 1'b0;
    for (int k = 5; k >= 0; k--) begin
      if (check_ready[k]) begin
        check_candidate = 1'b1;
        check_entry = 3'(k);
      end
      if (state[k] == INVALIDATE) begin
        invalidate_candidate = 1'b1;
      end
      if (state[k] == CHECK || state[k] == INVALIDATE) begin
        evict_lock = 1'b1;
      end
    end
  end

  assign evict_waiting = check_candidate;

  // response queue head
  logic [3:0][2:0]  queue_id;
  logic [3:0][63:0] queue_data;
  logic [3:0]       queue_error;
  logic [3:0]       queue_last;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             head_valid;
  logic [2:0]       head_id;
  logic             head_fill;
  logic             head_error;
  logic             head_last;

  assign head_valid = queue_count != 3'd0;
  assign head_id = queue_id[queue_head];
  assign head_error = queue_error[queue_head];
  assign head_last = queue_last[queue_head];
  assign head_fill = head_valid && head_id < 3'd6;

  // port operation, one a cycle
  typedef enum logic [2:0] {
    PICK_NONE,
    PICK_FILL,
    PICK_INVALIDATE,
    PICK_READ,
    PICK_CLEAN,
    PICK_CHECK
  } pick_t;

  pick_t      pick;
  logic [2:0] fill_entry;
  logic       fill_last;
  logic       fill_good;

  logic [26:0] fill_line;
  logic        fill_way;
  logic [1:0]  fill_beat;
  logic [2:0]  lock_entry;
  logic [7:0]  invalidate_set;
  logic        invalidate_way;
  logic        invalidate_copy;
  logic [18:0] invalidate_tag;

  assign fill_entry = head_id;
  assign fill_last = head_last;
  assign fill_good = !entry_bit(failed, fill_entry) && !head_error;
  assign fill_line = entry_line(line, fill_entry);
  assign fill_way = entry_bit(way, fill_entry);

  always_comb begin
    fill_beat = '0;
    for (int k = 0; k < 6; k++) begin
      if (fill_entry == 3'(k)) begin
        fill_beat = beat[k];
      end
    end
  end

  always_comb begin
    if (head_fill) begin
      pick = PICK_FILL;
    end else if (invalidate_candidate) begin
      pick = PICK_INVALIDATE;
    end else if (copy_active) begin
      pick = PICK_READ;
    end else if (clean_copy_valid && !wb_busy) begin
      pick = PICK_CLEAN;
    end else if (check_candidate && !evict_lock && !drains_busy) begin
      pick = PICK_CHECK;
    end else begin
      pick = PICK_NONE;
    end
  end

  always_comb begin
    op_valid = pick != PICK_NONE;
    op_check = 1'b0;
    op_capture = 1'b0;
    op_way = 1'b0;
    op_set = '0;
    op_dword = '0;
    op_tag_read = 1'b0;
    op_tag_write = 1'b0;
    op_tag_wdata = '0;
    op_data_enable = 1'b0;
    op_data_write = 1'b0;
    op_data_wdata = queue_data[queue_head];
    case (pick)
      PICK_FILL: begin
        op_way = fill_way;
        op_set = fill_line[7:0];
        op_dword = fill_beat;
        op_data_enable = 1'b1;
        op_data_write = 1'b1;
        op_tag_write = fill_last && fill_good;
        op_tag_wdata = {11'b0, 1'b0, 1'b1, fill_line[26:8]};
      end
      PICK_INVALIDATE: begin
        op_way = invalidate_way;
        op_set = invalidate_set;
        op_tag_write = 1'b1;
        op_data_enable = invalidate_copy;
        op_capture = invalidate_copy;
      end
      PICK_READ: begin
        op_way = copy_way;
        op_set = copy_set;
        op_dword = copy_next;
        op_data_enable = 1'b1;
        op_capture = 1'b1;
      end
      PICK_CLEAN: begin
        op_way = clean_copy_way;
        op_set = clean_copy_set;
        op_tag_write = 1'b1;
        op_data_enable = 1'b1;
        op_capture = 1'b1;
      end
      PICK_CHECK: begin
        op_way = entry_bit(way, check_entry);
        op_set = entry_line(line, check_entry)[7:0];
        op_tag_read = 1'b1;
        op_check = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // operation held in the port register
  pick_t      pick_held;
  logic [2:0] check_held;
  logic taken_fill;
  logic taken_invalidate;
  logic taken_read;
  logic taken_clean;
  logic taken_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_held <= PICK_NONE;
      check_held <= '0;
    end else if (op_load) begin
      pick_held <= pick;
      check_held <= check_entry;
    end
  end

  assign taken_fill = op_grant && pick_held == PICK_FILL;
  assign taken_invalidate = op_grant && pick_held == PICK_INVALIDATE;
  assign taken_read = op_grant && pick_held == PICK_READ;
  assign taken_clean = op_grant && pick_held == PICK_CLEAN;
  assign taken_check = op_grant && pick_held == PICK_CHECK;
  assign clean_copy_taken = taken_clean;

  // only one entry at a time is between its check and its invalidation
  logic [20:0] checked_word;

  always_ff @(posedge clk) begin
    if (taken_check) begin
      lock_entry <= check_held;
      invalidate_way <= entry_bit(way, check_held);
      invalidate_set <= entry_line(line, check_held)[7:0];
    end
    if (check_valid) begin
      invalidate_copy <= checked_word[19] && checked_word[20];
      invalidate_tag <= checked_word[18:0];
    end
  end

  assign checked_word = check_tags[invalidate_way][20:0];

  // bus request channel
  logic       request_load;
  logic       send_write_back;
  logic       send_uncached;
  logic       send_line;
  logic [2:0] line_entry;

  always_comb begin
    send_line = 1'b0;
    line_entry = '0;
    for (int k = 5; k >= 0; k--) begin
      if (state[k] == REQUEST) begin
        send_line = 1'b1;
        line_entry = 3'(k);
      end
    end
  end

  assign request_load = !bus_req_valid || bus_req_ready;
  assign send_write_back = wb_state == WB_SEND;
  assign send_uncached = !send_write_back && uncached_req_valid;
  assign uncached_req_taken = request_load && send_uncached;

  logic line_taken;

  assign line_taken = request_load && !send_write_back && !send_uncached && send_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req_valid <= 1'b0;
      bus_req_write <= 1'b0;
      bus_req_id <= '0;
      bus_req_addr <= '0;
      bus_req_data <= '0;
      bus_req_strobe <= '0;
      bus_req_last <= 1'b0;
    end else if (request_load) begin
      bus_req_valid <= send_write_back || uncached_req_valid || send_line;
      if (send_write_back) begin
        bus_req_write <= 1'b1;
        bus_req_id <= 3'd6;
        bus_req_addr <= {wb_line, 5'b0};
        bus_req_data <= wb_data[wb_beat];
        bus_req_strobe <= 8'hFF;
        bus_req_last <= wb_beat == 2'd3;
      end else if (uncached_req_valid) begin
        bus_req_write <= uncached_req_write;
        bus_req_id <= 3'd7;
        bus_req_addr <= uncached_req_addr;
        bus_req_data <= uncached_req_data;
        bus_req_strobe <= uncached_req_strobe;
        bus_req_last <= 1'b1;
      end else begin
        bus_req_write <= 1'b0;
        bus_req_id <= line_entry;
        bus_req_addr <= {entry_line(line, line_entry), 5'b0};
        bus_req_strobe <= 8'hFF;
        bus_req_last <= 1'b1;
      end
    end
  end

  // response input register and queue
  logic        in_valid;
  logic [2:0]  in_id;
  logic [63:0] in_data;
  logic        in_error;
  logic        in_last;
  logic        pop;
  logic [2:0]  count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bus_resp_valid && bus_resp_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_id <= bus_resp_id;
    in_data <= bus_resp_data;
    in_error <= bus_resp_error;
    in_last <= bus_resp_last;
  end

  assign pop = head_valid && (!head_fill || taken_fill);
  assign count_next = queue_count + 3'(in_valid) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      bus_resp_ready <= 1'b0;
    end else begin
      queue_count <= count_next;
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (in_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      bus_resp_ready <= 4'(count_next) + 4'(bus_resp_valid && bus_resp_ready) < 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_id[queue_tail] <= in_id;
      queue_data[queue_tail] <= in_data;
      queue_error[queue_tail] <= in_error;
      queue_last[queue_tail] <= in_last;
    end
  end

  assign uncached_resp_valid = head_valid && head_id == 3'd7;
  assign uncached_resp_data = queue_data[queue_head];
  assign uncached_resp_error = head_error;

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      wait_wb <= '0;
      failed <= '0;
      beat <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        case (state[k])
          FREE: begin
            if (alloc_valid && free_index == 3'(k)) begin
              state[k] <= CHOOSE;
              wait_wb[k] <= 1'b0;
              failed[k] <= 1'b0;
              beat[k] <= '0;
            end
          end
          CHOOSE: begin
            if (choose_valid && choose_entry == 3'(k)) begin
              state[k] <= EVICT;
            end
          end
          EVICT: begin
            if (taken_check && check_held == 3'(k)) begin
              state[k] <= CHECK;
            end
          end
          CHECK: begin
            if (check_valid) begin
              if (!checked_word[19]) begin
                state[k] <= REQUEST;
              end else if (checked_word[20] && wb_busy) begin
                state[k] <= EVICT;
                wait_wb[k] <= 1'b1;
              end else begin
                state[k] <= INVALIDATE;
              end
            end
          end
          INVALIDATE: begin
            if (taken_invalidate && lock_entry == 3'(k)) begin
              state[k] <= invalidate_copy ? COPY : REQUEST;
            end
          end
          COPY: begin
            if (taken_read && copy_next == 2'd3) begin
              state[k] <= REQUEST;
            end
          end
          REQUEST: begin
            if (line_taken && line_entry == 3'(k)) begin
              state[k] <= FILL;
            end
          end
          FILL: begin
            if (taken_fill && fill_entry == 3'(k)) begin
              beat[k] <= beat[k] + 2'd1;
              if (head_error) begin
                failed[k] <= 1'b1;
              end
              if (fill_last) begin
                state[k] <= fill_good ? DONE : FAILED;
              end
            end
          end
          DONE: begin
            if (!hold[k]) begin
              state[k] <= FREE;
            end
          end
          default: begin
            state[k] <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (state[k] == FREE && alloc_valid && free_index == 3'(k)) begin
        line[k] <= alloc_line;
      end
      if (state[k] == CHOOSE && choose_valid && choose_entry == 3'(k)) begin
        way[k] <= choose_way;
      end
    end
  end

  // victim copy into the write-back buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_way <= 1'b0;
      copy_set <= '0;
      copy_next <= '0;
    end else begin
      if (taken_invalidate && invalidate_copy) begin
        copy_active <= 1'b1;
        copy_way <= invalidate_way;
        copy_set <= invalidate_set;
        copy_next <= 2'd1;
      end else if (taken_clean) begin
        copy_active <= 1'b1;
        copy_way <= clean_copy_way;
        copy_set <= clean_copy_set;
        copy_next <= 2'd1;
      end else if (taken_read) begin
        copy_next <= copy_next + 2'd1;
        if (copy_next == 2'd3) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  // a failed write-back keeps the buffer and its line until the ring clears the error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_beat <= '0;
      wb_line <= '0;
      wb_error <= 1'b0;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (taken_invalidate && invalidate_copy) begin
            wb_state <= WB_COLLECT;
            wb_line <= {invalidate_tag, invalidate_set};
          end else if (taken_clean) begin
            wb_state <= WB_COLLECT;
            wb_line <= {clean_copy_tag, clean_copy_set};
          end
        end
        WB_COLLECT: begin
          if (capture_valid && capture_dword == 2'd3) begin
            wb_state <= WB_SEND;
            wb_beat <= '0;
          end
        end
        WB_SEND: begin
          if (request_load) begin
            wb_beat <= wb_beat + 2'd1;
            if (wb_beat == 2'd3) begin
              wb_state <= WB_WAIT;
            end
          end
        end
        default: begin
          if (head_valid && head_id == 3'd6) begin
            if (head_error) begin
              wb_error <= 1'b1;
            end else begin
              wb_state <= WB_IDLE;
            end
          end else if (wb_error && wb_error_clear) begin
            wb_state <= WB_IDLE;
            wb_error <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      wb_data[capture_dword] <= capture_data;
    end
  end

  // replacement order
  logic       install;
  logic [7:0] install_set;

  assign install = taken_fill && fill_last && fill_good;
  assign install_set = fill_line[7:0];

  // updates are applied a cycle late; the bit is only a hint
  logic       install_late;
  logic [7:0] install_set_late;
  logic       install_way_late;
  logic       touch_late;
  logic [7:0] touch_set_late;
  logic       touch_way_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      install_late <= 1'b0;
      touch_late <= 1'b0;
    end else begin
      install_late <= install;
      touch_late <= touch_valid;
    end
  end

  always_ff @(posedge clk) begin
    install_set_late <= install_set;
    install_way_late <= fill_way;
    touch_set_late <= touch_set;
    touch_way_late <= touch_way;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (install_late && install_set_late == 8'(s)) begin
          lru[s] <= !install_way_late;
        end else if (touch_late && touch_set_late == 8'(s)) begin
          lru[s] <= !touch_way_late;
        end
      end
    end
  end

  // failed fill
  always_comb begin
    error_valid = 1'b0;
    error_entry = '0;
    for (int k = 0; k < 6; k++) begin
      if (state[k] == FAILED) begin
        error_valid = 1'b1;
        error_entry = 3'(k);
      end
    end
  end

  assign error_line = entry_line(line, error_entry);
  assign idle = state == '0 && !wb_busy && !copy_active && !head_valid && !in_valid;

endmodule
