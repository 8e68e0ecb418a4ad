`timescale 1ns / 1ps

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  int gap_percent = 0;
  int timeout_cycles = 400;
  int unsigned random_state = 32'h0bad_5eed;

  // the master leaves reset through its own two-stage release, as the node does
  logic [1:0] release_stages;
  wire in_reset = release_stages[1] !== 1'b1;

  logic [7:0] received [$];
  int unsigned accesses = 0;
  int unsigned not_done = 0;
  int unsigned first_cycle_accesses = 0;
  longint edges = 0;
  longint request_edge = 0;
  longint answer_edge = 0;
  longint most_latency = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  always @(posedge ring_clk) begin
    edges++;
    if (in_reset) begin
      received.delete();
      if (ring_out_valid === 1'b1)
        check::fail("ring: ring_out_valid asserted while the ring is in reset");
    end else begin
      if ($isunknown(ring_out_valid))
        check::fail("ring: unknown ring_out_valid");
      else if (ring_out_valid) begin
        received.push_back(ring_out_data);
        if (received.size() == 2)
          answer_edge = edges;
      end
    end
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // inputs change shortly after the edge, so the order of processes at the edge never matters
  task automatic step();
    @(posedge ring_clk);
    #1;
  endtask

  // bytes sent whatever the reset state, for the refusal test
  task automatic send_raw(input logic [7:0] bytes [7]);
    step();
    foreach (bytes[index]) begin
      ring_in_valid = 1;
      ring_in_data = bytes[index];
      step();
    end
    ring_in_valid = 0;
  endtask

  // returns just after an edge, and in reset just after the edge that releases it, so that
  // the first byte goes out in the first cycle after the reset ends
  task automatic wait_release();
    step();
    while (in_reset)
      step();
  endtask

  task automatic transfer(input logic [7:0] hops, input logic [7:0] command, input logic [7:0] address,
                          input logic [31:0] data, output logic [7:0] packet [7], output bit answered);
    logic [7:0] bytes [7] = '{hops, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    int waited = 0;

    answered = 0;
    if (in_reset)
      first_cycle_accesses++;
    wait_release();
    received.delete();
    accesses++;
    foreach (bytes[index]) begin
      while (index > 0 && check::chance(random_state, gap_percent)) begin
        ring_in_valid = 0;
        step();
      end
      if (in_reset) begin
        ring_in_valid = 0;
        return;
      end
      ring_in_valid = 1;
      ring_in_data = bytes[index];
      step();
    end
    ring_in_valid = 0;
    request_edge = edges;

    while (received.size() < 7 && waited < timeout_cycles && !in_reset) begin
      step();
      waited++;
    end
    if (received.size() < 7)
      return;
    answered = 1;
    foreach (packet[index])
      packet[index] = received.pop_front();
  endtask

  // register access at hop count 0, with done low for a not-done answer
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit done);
    logic [7:0] packet [7];
    logic [7:0] command = write ? WRITE : READ;
    bit answered;
    longint latency;

    transfer(8'd0, command, address, data, packet, answered);
    done = 0;
    result = 'x;
    if (!answered) begin
      check::fail($sformatf("ring: no answer to %s of register %h", write ? "write" : "read", address));
      return;
    end
    if (packet[0] != 0 || packet[2] != address || (packet[1] != (command | 8'h80) && packet[1] != (command | 8'hc0))) begin
      check::fail($sformatf("ring: malformed answer %h %h %h to %s of register %h", packet[0], packet[1], packet[2],
                            write ? "write" : "read", address));
      return;
    end
    result = {packet[6], packet[5], packet[4], packet[3]};
    done = packet[1] == (command | 8'h80);
    if (!done)
      not_done++;
    if (write && result != data || !write && !done && result != 0)
      check::fail($sformatf("ring: %s of register %h returned %h", write ? "write" : "read", address, result));

    // the node answers within 10 cycles, and the master samples one edge later
    latency = answer_edge - request_edge;
    if (latency > most_latency)
      most_latency = latency;
    if (latency > 11)
      check::fail($sformatf("ring: answer to register %h after %0d cycles", address, latency));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] result);
    bit done;
    access(0, address, '0, result, done);
    if (!done)
      check::fail($sformatf("ring: read of register %h not done", address));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit done;
    access(1, address, data, result, done);
    if (!done)
      check::fail($sformatf("ring: write of register %h not done", address));
  endtask

endmodule
