`timescale 1ns / 1ps

module ring_reset_tb;

  localparam int THREADS = 2;
  localparam int ANSWER_CYCLES = 40;

  localparam logic [7:0]  READ = 8'h01;
  localparam logic [7:0]  WRITE = 8'h02;
  localparam logic [7:0]  ID = 8'h00;
  localparam logic [7:0]  REG_SELECT = 8'h20;
  localparam logic [7:0]  CYCLES = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h4c56_4b01;

  // state encodings of the node's two handshake machines
  localparam logic [1:0] RELEASE = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] EXECUTE = 2'd2;
  localparam logic [1:0] RECEIVE = 2'd0;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;

  logic [THREADS-1:0]  fetch_ready;
  logic                redirect_valid;
  logic [1:0]          redirect_thread;
  logic [31:0]         redirect_pc;

  logic                bus_req_valid;
  logic                bus_req_write;
  logic [2:0]          bus_req_id;
  logic [31:0]         bus_req_addr;
  logic [63:0]         bus_req_data;
  logic [7:0]          bus_req_strobe;
  logic                bus_req_last;
  logic                bus_resp_ready;

  logic                ring_in_valid;
  logic [7:0]          ring_in_data;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;

  logic [15:0]         scan_out;

  core #(.THREADS(THREADS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_valid     (1'b0),
    .fetch_ready     (fetch_ready),
    .fetch_thread    (2'd0),
    .fetch_pc        (32'd0),
    .fetch_instr0    (32'd0),
    .fetch_instr1    (32'd0),
    .fetch_pred      (3'd0),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .redirect_pc     (redirect_pc),
    .bus_req_valid   (bus_req_valid),
    .bus_req_ready   (1'b1),
    .bus_req_write   (bus_req_write),
    .bus_req_id      (bus_req_id),
    .bus_req_addr    (bus_req_addr),
    .bus_req_data    (bus_req_data),
    .bus_req_strobe  (bus_req_strobe),
    .bus_req_last    (bus_req_last),
    .bus_resp_valid  (1'b0),
    .bus_resp_ready  (bus_resp_ready),
    .bus_resp_id     (3'd0),
    .bus_resp_data   (64'd0),
    .bus_resp_last   (1'b0),
    .bus_resp_error  (1'b0),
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

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // the ring clock is offset so that its edges drift against clk
  always #3.90625 clk = !clk;

  initial begin
    #7.3;
    forever #25 ring_clk = !ring_clk;
  end

  int unanswered = 0;
  int splits_made = 0;
  longint most_latency = 0;

  // both domains from a common reset, so that every case starts from idle handshakes
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    #11 rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // byte 1 of an answer leaves at most 10 ring cycles after the last byte of the request, and the
  // master samples it one edge later
  function automatic void check_latency(string label);
    longint latency;
    latency = ring.answer_edge - ring.request_edge;
    if (latency > most_latency)
      most_latency = latency;
    check::truth($sformatf("%s: answer after %0d ring cycles", label, latency), latency <= 11);
  endfunction

  // one register access at hop count 0, answered done or not done within ANSWER_CYCLES
  task automatic access(input string label, input bit write, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] result, output bit done,
                        output bit answered);
    logic [7:0] packet [7];
    logic [7:0] command;

    command = write ? WRITE : READ;
    ring.transfer(8'd0, command, address, data, packet, answered);
    done = 1'b0;
    result = 'x;
    if (!answered) begin
      unanswered++;
      check::fail($sformatf("%s: %s of register %h unanswered after %0d ring cycles", label,
                            write ? "write" : "read", address, ANSWER_CYCLES));
      return;
    end
    if (packet[0] != 8'd0 || packet[2] != address || (packet[1] & 8'hbf) != (command | 8'h80)) begin
      check::fail($sformatf("%s: malformed answer %h %h %h to register %h", label, packet[0], packet[1],
                            packet[2], address));
      answered = 1'b0;
      return;
    end
    done = !packet[1][6];
    result = {packet[6], packet[5], packet[4], packet[3]};
    check_latency(label);
  endtask

  // the ring must answer the clk domain, its own registers and forward a packet for the next node
  task automatic serve(input string label);
    logic [7:0] packet [7];
    logic [31:0] value;
    logic [31:0] first;
    bit answered;
    bit done;
    int earlier;

    earlier = unanswered;

    access(label, 0, CYCLES, '0, first, done, answered);
    if (answered)
      check::truth($sformatf("%s: first CYCLES read answered not done", label), done);

    access(label, 1, REG_SELECT, 32'h0000_0107, value, done, answered);
    if (answered)
      check::truth($sformatf("%s: REG_SELECT write answered not done", label), done);
    access(label, 0, REG_SELECT, '0, value, done, answered);
    if (answered)
      check::truth($sformatf("%s: REG_SELECT read back as %h, done %b", label, value, done),
                   done && value == 32'h0000_0107);

    ring.transfer(8'd1, READ, CYCLES, 32'h1234_5678, packet, answered);
    if (!answered) begin
      unanswered++;
      check::fail($sformatf("%s: packet for the next node not forwarded within %0d ring cycles", label,
                            ANSWER_CYCLES));
    end else begin
      check::truth($sformatf("%s: forwarded packet %h %h %h %h", label, packet[0], packet[1], packet[2], packet[3]),
                   packet[0] == 8'd0 && packet[1] == READ && packet[2] == CYCLES && packet[3] == 8'h78);
    end

    access(label, 0, ID, '0, value, done, answered);
    if (answered)
      check::truth($sformatf("%s: ID read as %h, done %b", label, value, done), done && value == ID_VALUE);

    access(label, 0, CYCLES, '0, value, done, answered);
    if (answered)
      check::truth($sformatf("%s: second CYCLES read answered not done", label), done);

    if (unanswered != earlier)
      $display("ring_reset: %s: %0d of 6 ring accesses unanswered", label, unanswered - earlier);
  endtask

  function automatic void note_hold(string label, string name, logic [1:0] held, logic [1:0] after);
    if (after !== held) begin
      splits_made++;
      $display("ring_reset: %s: %s took %0d at the edge and is given %0d", label, name, after, held);
    end else begin
      $display("ring_reset: %s: %s took %0d at the edge, so the hold changes nothing", label, name, held);
    end
  endfunction

  // ring reset while the clk side holds acknowledge in RELEASE
  task automatic release_split();
    logic [7:0] packet [7];
    logic held;
    bit answered;

    reset_both();
    fork
      ring.transfer(8'd0, READ, CYCLES, '0, packet, answered);
      begin
        do
          @(negedge clk);
        while (!(dut.u_ring.u_registers.state == RELEASE && dut.u_ring.u_registers.acknowledge === 1'b1 &&
                 dut.u_ring.request_seen === 1'b1));
        ring_rst_n = 1'b0;
        held = dut.u_ring.u_registers.acknowledge;
        @(posedge clk);
        #0.1;
        note_hold("RELEASE split", "acknowledge", 2'(held), 2'(dut.u_ring.u_registers.acknowledge));
        force dut.u_ring.u_registers.acknowledge = held;
        #0.1;
        release dut.u_ring.u_registers.acknowledge;
      end
    join
    check::truth("RELEASE split: access in flight at the ring reset answered", !answered);

    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    serve("RELEASE split");
  endtask

  // clk reset just after the ring side has raised request and entered WAIT
  task automatic wait_split();
    logic [7:0] packet [7];
    logic held;
    bit answered;

    reset_both();
    fork
      ring.transfer(8'd0, READ, CYCLES, '0, packet, answered);
      begin
        @(posedge dut.u_ring.u_packet.request);
        #1;
        rst_n = 1'b0;
        held = dut.u_ring.u_packet.request;
        @(posedge ring_clk);
        #0.1;
        note_hold("WAIT split", "request", 2'(held), 2'(dut.u_ring.u_packet.request));
        force dut.u_ring.u_packet.request = held;
        #0.1;
        release dut.u_ring.u_packet.request;
      end
    join
    check::truth("WAIT split: access in flight at the clk reset unanswered", answered);
    if (answered)
      check_latency("WAIT split");
    check::truth($sformatf("WAIT split: access in flight at the clk reset answered %h, not done expected", packet[1]),
                 !answered || packet[1] == (READ | 8'hc0));

    repeat (3) @(posedge ring_clk);
    #5 rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    serve("WAIT split");
  endtask

  // ring reset in the cycle before the clk side takes a new request in IDLE
  task automatic idle_split();
    logic [7:0] packet [7];
    logic [31:0] value;
    logic [1:0] held;
    bit answered;
    bit done;

    reset_both();
    access("IDLE split", 1, REG_SELECT, 32'h0000_0003, value, done, answered);
    check::truth("IDLE split: REG_SELECT write before the split answered done", answered && done);

    fork
      ring.transfer(8'd0, READ, CYCLES, '0, packet, answered);
      begin
        do
          @(negedge clk);
        while (!(dut.u_ring.u_registers.state == IDLE && dut.u_ring.request_seen === 1'b1));
        ring_rst_n = 1'b0;

        // the state register takes the step that the request seen before the edge calls for
        held = EXECUTE;
        @(posedge clk);
        #0.1;
        note_hold("IDLE split", "state", held, dut.u_ring.u_registers.state);
        force dut.u_ring.u_registers.state = type(dut.u_ring.u_registers.state)'(held);
        #0.1;
        release dut.u_ring.u_registers.state;

        @(negedge clk);
        check::truth($sformatf("IDLE split: clk side executes address %h write %b data %h, ring holds %h %b %h",
                               dut.u_ring.u_registers.command_address, dut.u_ring.u_registers.command_write,
                               dut.u_ring.u_registers.command_data, dut.u_ring.u_packet.request_address,
                               dut.u_ring.u_packet.request_write, dut.u_ring.u_packet.request_data),
                     dut.u_ring.u_registers.state != EXECUTE ||
                     dut.u_ring.u_registers.command_address === dut.u_ring.u_packet.request_address &&
                     dut.u_ring.u_registers.command_write === dut.u_ring.u_packet.request_write &&
                     dut.u_ring.u_registers.command_data === dut.u_ring.u_packet.request_data);
      end
    join
    check::truth("IDLE split: access in flight at the ring reset answered", !answered);

    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    serve("IDLE split");
  endtask

  // clk reset between two ring edges, so that core_up may never fall while the ring side waits
  task automatic short_clk_reset();
    logic [7:0] packet [7];
    bit answered;

    reset_both();
    fork
      ring.transfer(8'd0, READ, CYCLES, '0, packet, answered);
      begin
        @(posedge dut.u_ring.u_packet.request);
        #1;
        rst_n = 1'b0;
        #2;
        rst_n = 1'b1;
      end
    join
    check::truth("short clk reset: access in flight unanswered", answered);
    if (answered)
      check_latency("short clk reset");
    check::truth($sformatf("short clk reset: access in flight answered %h %h, not done expected", packet[1], packet[3]),
                 !answered || (packet[1] == (READ | 8'hc0) && {packet[6], packet[5], packet[4], packet[3]} == 0));
    serve("short clk reset");
  endtask

  // clk reset that core_up samples low once and that ends before the clk side samples the request
  // raised at the next ring edge. the write must be answered done exactly when it was applied.
  task automatic clk_reset_seen_once();
    logic [7:0] packet [7];
    logic [31:0] value;
    bit answered;
    bit done;

    reset_both();
    access("clk reset seen once", 1, REG_SELECT, 32'h0000_0001, value, done, answered);
    check::truth("clk reset seen once: REG_SELECT write before the reset answered done", answered && done);

    fork
      ring.transfer(8'd0, WRITE, REG_SELECT, 32'h0000_0102, packet, answered);
      begin
        do
          @(posedge ring_clk);
        while (!(dut.u_ring.u_packet.state == RECEIVE && dut.u_ring.u_packet.position == 3'd5 &&
                 dut.u_ring.u_packet.in_valid === 1'b1 && dut.u_ring.u_packet.take === 1'b1));
        #10 rst_n = 1'b0;
        #35 rst_n = 1'b1;
      end
    join
    check::truth("clk reset seen once: write in flight unanswered", answered);
    if (answered)
      check_latency("clk reset seen once");
    access("clk reset seen once", 0, REG_SELECT, '0, value, done, answered);
    $display("ring_reset: clk reset seen once: write answered %s, REG_SELECT reads %h",
             (packet[1] == (WRITE | 8'h80)) ? "done" : "not done", value);
    check::truth("clk reset seen once: write answered done exactly when applied",
                 answered && (packet[1] == (WRITE | 8'h80)) == (value == 32'h0000_0102));
    serve("clk reset seen once");
  endtask

  // clk reset shortly after the clk side has acknowledged a read, at several offsets and of two
  // lengths. a done answer carries the value read and a not done answer carries 0.
  task automatic clk_reset_after_acknowledge();
    logic [7:0] packet [7];
    logic [31:0] value;
    bit answered;
    bit done;
    int done_count;

    done_count = 0;
    for (int step = 0; step < 20; step++) begin
      int offset;
      int length;
      offset = 1 + 6 * (step % 10);
      length = (step < 10) ? 20 : 300;
      reset_both();
      access("clk reset after acknowledge", 1, REG_SELECT, 32'h0000_0105, value, done, answered);
      fork
        ring.transfer(8'd0, READ, REG_SELECT, '0, packet, answered);
        begin
          @(posedge dut.u_ring.acknowledge);
          #(offset);
          rst_n = 1'b0;
          #(length);
          rst_n = 1'b1;
        end
      join
      value = {packet[6], packet[5], packet[4], packet[3]};
      if (answered)
        check_latency("clk reset after acknowledge");
      check::truth($sformatf("clk reset of %0d ns %0d ns after acknowledge: answered %b, code %h, data %h",
                             length, offset, answered, packet[1], value),
                   answered && (packet[1] == (READ | 8'h80) && value == 32'h0000_0105 ||
                                packet[1] == (READ | 8'hc0) && value == 32'd0));
      if (answered && packet[1] == (READ | 8'h80))
        done_count++;
      repeat (4) @(posedge ring_clk);
      serve($sformatf("clk reset of %0d ns %0d ns after acknowledge", length, offset));
    end
    $display("ring_reset: clk reset after acknowledge: %0d of 20 reads answered done", done_count);
  endtask

  initial begin
    ring.timeout_cycles = ANSWER_CYCLES;

    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_both();
    serve("power-up");

    release_split();
    wait_split();
    idle_split();
    short_clk_reset();
    clk_reset_seen_once();
    clk_reset_after_acknowledge();

    $display("ring_reset: %0d splits made, %0d accesses unanswered, longest answer %0d ring cycles",
             splits_made, unanswered, most_latency);
    $display("ring_reset: %0d checks passed, %0d failed", check::passes, check::failures);
    if (check::failures != 0)
      $fatal(1, "RING RESET FAIL: %0d failures", check::failures);
    $display("RING RESET PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "RING RESET FAIL: time limit");
  end

endmodule
