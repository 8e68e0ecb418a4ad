`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;

  logic                fetch_valid = 1'b0;
  logic [1:0]          fetch_ready;
  logic [1:0]          fetch_thread = '0;
  logic [31:0]         fetch_pc = '0;
  logic [31:0]         fetch_instr0 = '0;
  logic [31:0]         fetch_instr1 = '0;
  logic [2:0]          fetch_pred = '0;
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

  logic                ring_out_valid;
  logic [7:0]          ring_out_data;

  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  core dut (
    .clk             (clk),
    .rst_n           (1'b1),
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
    .bus_req_ready   (1'b0),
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
    .ring_rst_n      (1'b1),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both domains shift at the same 25 MHz clock, in phase
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int longest;
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // scan_out at the falling edge shows the bit that entered length shifts before
    for (int shift = 0; shift < 2 * longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][shift - length[chain]]) begin
            if (mismatches[chain] < 4)
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], sent[chain][shift - length[chain]]);
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d: %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < longest)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
