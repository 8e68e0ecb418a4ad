`timescale 1ns / 1ps

module xcheck_tb;

  localparam int THREADS = 2;
  localparam int CHECK_CYCLES = 4000;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'bx;
  logic                ring_rst_n = 1'bx;

  logic                fetch_valid = 1'b0;
  logic [THREADS-1:0]  fetch_ready;
  logic [1:0]          fetch_thread = '0;
  logic [31:0]         fetch_pc = '0;
  logic [31:0]         fetch_instr0 = '0;
  logic [31:0]         fetch_instr1 = '0;
  logic [2:0]          fetch_pred = '0;
  logic                redirect_valid;
  logic [1:0]          redirect_thread;
  logic [31:0]         redirect_pc;

  logic                bus_req_valid;
  logic                bus_req_ready = 1'b1;
  logic                bus_req_write;
  logic [2:0]          bus_req_id;
  logic [31:0]         bus_req_addr;
  logic [63:0]         bus_req_data;
  logic [7:0]          bus_req_strobe;
  logic                bus_req_last;
  logic                bus_resp_valid = 1'b0;
  logic                bus_resp_ready;
  logic [2:0]          bus_resp_id = '0;
  logic [63:0]         bus_resp_data = '0;
  logic                bus_resp_last = 1'b0;
  logic                bus_resp_error = 1'b0;

  logic                ring_in_valid = 1'b0;
  logic [7:0]          ring_in_data = '0;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;

  logic [15:0]         scan_out;

  core #(.THREADS(THREADS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_thread    (fetch_thread),
    .fetch_pc        (fetch_pc),
    .fetch_instr0    (fetch_instr0),
    .fetch_instr1    (fetch_instr1),
    .fetch_pred      (fetch_pred),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .redirect_pc     (redirect_pc),
    .bus_req_valid   (bus_req_valid),
    .bus_req_ready   (bus_req_ready),
    .bus_req_write   (bus_req_write),
    .bus_req_id      (bus_req_id),
    .bus_req_addr    (bus_req_addr),
    .bus_req_data    (bus_req_data),
    .bus_req_strobe  (bus_req_strobe),
    .bus_req_last    (bus_req_last),
    .bus_resp_valid  (bus_resp_valid),
    .bus_resp_ready  (bus_resp_ready),
    .bus_resp_id     (bus_resp_id),
    .bus_resp_data   (bus_resp_data),
    .bus_resp_last   (bus_resp_last),
    .bus_resp_error  (bus_resp_error),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // the ring clock is offset so that its edges drift against clk
  always #3.90625 clk = !clk;

  initial begin
    #7.3;
    forever #25 ring_clk = !ring_clk;
  end

  // unknown outputs, counted per port group
  int unknown_clk = 0;
  int unknown_ring = 0;
  int checked_cycles = 0;
  int redirects = 0;
  int request_cycles = 0;
  int ring_bytes = 0;
  bit checking = 1'b0;

  task automatic report(input string name);
    if (unknown_clk + unknown_ring < 20) begin
      $display("xcheck: %s unknown at %0t", name, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;

      if ($isunknown(fetch_ready)) begin
        report("fetch_ready");
        unknown_clk++;
      end

      if ($isunknown(redirect_valid)) begin
        report("redirect_valid");
        unknown_clk++;
      end else if (redirect_valid) begin
        redirects++;
        if ($isunknown({redirect_thread, redirect_pc})) begin
          report("redirect_thread or redirect_pc");
          unknown_clk++;
        end
      end

      if ($isunknown(bus_req_valid)) begin
        report("bus_req_valid");
        unknown_clk++;
      end else if (bus_req_valid) begin
        request_cycles++;
        if ($isunknown({bus_req_write, bus_req_id, bus_req_addr, bus_req_strobe, bus_req_last})) begin
          report("bus_req fields");
          unknown_clk++;
        end
        if (bus_req_write && $isunknown(bus_req_data)) begin
          report("bus_req_data of a write");
          unknown_clk++;
        end
      end

      if ($isunknown(bus_resp_ready)) begin
        report("bus_resp_ready");
        unknown_clk++;
      end

      if ($isunknown(scan_out)) begin
        report("scan_out");
        unknown_clk++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        report("ring_out_valid");
        unknown_ring++;
      end else if (ring_out_valid) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) begin
          report("ring_out_data");
          unknown_ring++;
        end
      end
    end
  end

  // line reads get four zero beats, writes one beat
  logic [2:0] pending_id [$];
  logic       pending_read [$];
  int         beat = 0;

  always @(posedge clk) begin
    logic taken;
    taken = bus_resp_valid && bus_resp_ready === 1'b1;
    if (rst_n && bus_req_valid === 1'b1 && bus_req_ready && bus_req_last === 1'b1) begin
      pending_id.push_back(bus_req_id);
      pending_read.push_back(!bus_req_write);
    end

    #1;
    if (taken && bus_resp_last) begin
      void'(pending_id.pop_front());
      void'(pending_read.pop_front());
      beat = 0;
    end else if (taken) begin
      beat++;
    end
    bus_resp_valid = (pending_id.size() != 0);
    if (bus_resp_valid) begin
      bus_resp_id   = pending_id[0];
      bus_resp_last = !(pending_read[0] && bus_resp_id != 3'd7) || (beat == 3);
    end
  end

  // a few pairs per thread: arithmetic, one load and its use
  logic [31:0] program_words [8] = '{
    32'h0010_0093,   // addi x1, x0, 1
    32'h0020_8113,   // addi x2, x1, 2
    32'h0400_2183,   // lw   x3, 64(x0)
    32'h0000_0013,   // nop
    32'h0011_8233,   // add  x4, x3, x1
    32'h0220_82b3,   // mul  x5, x1, x2
    32'h0000_0013,   // nop
    32'h0000_0013    // nop
  };
  int sent_pairs [THREADS];

  // the fetch link opens only after the cache has been invalidated
  task automatic feed(input int pairs);
    int thread;
    int accepted;
    thread = 0;
    accepted = 0;
    for (int cycle = 0; cycle < 3000 && accepted < pairs * THREADS; cycle++) begin
      @(posedge clk);
      if (fetch_valid && fetch_ready[fetch_thread] === 1'b1) begin
        sent_pairs[fetch_thread]++;
        accepted++;
      end
      #1;
      fetch_valid = 1'b0;
      thread = (thread + 1) % THREADS;
      if (sent_pairs[thread] < pairs) begin
        fetch_valid  = 1'b1;
        fetch_thread = 2'(thread);
        fetch_pc     = 32'(thread) * 32'h0001_0000 + 32'(sent_pairs[thread]) * 8;
        fetch_instr0 = program_words[(2 * sent_pairs[thread]) % 8];
        fetch_instr1 = program_words[(2 * sent_pairs[thread] + 1) % 8];
        fetch_pred   = 3'b100;
      end
    end
    @(posedge clk);
    #1;
    fetch_valid = 1'b0;
  endtask

  // ring reads of ID and STATUS_0, each answered by seven bytes
  task automatic ring_read(input logic [7:0] address);
    logic [7:0] packet [7];
    packet = '{8'h00, 8'h01, address, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[index]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (20) @(posedge ring_clk);
  endtask

  initial begin
    foreach (sent_pairs[thread]) begin
      sent_pairs[thread] = 0;
    end

    // both resets asserted before the first clock edge, released apart
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    #2 ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1.7 rst_n = 1'b1;

    fork
      feed(6);
      // the ring master leaves reset with the same two-stage release as the node
      begin
        repeat (3) @(posedge ring_clk);
        ring_read(8'h00);
        ring_read(8'h10);
      end
    join

    repeat (CHECK_CYCLES) @(posedge clk);

    $display("xcheck: %0d clk cycles checked, %0d redirects, %0d bus request cycles, %0d ring bytes",
             checked_cycles, redirects, request_cycles, ring_bytes);
    $display("xcheck: pairs accepted per thread %p", sent_pairs);
    if (unknown_clk + unknown_ring != 0) begin
      $error("XCHECK FAIL: %0d unknown clk-domain and %0d unknown ring outputs", unknown_clk, unknown_ring);
    end else if (ring_bytes != 14) begin
      $error("XCHECK FAIL: %0d ring bytes returned, 14 expected", ring_bytes);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
