`timescale 1ns / 1ps

module fetch_model #(
  parameter int THREADS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               fetch_valid,
  input  logic [THREADS-1:0] fetch_ready,
  output logic [1:0]         fetch_thread,
  output logic [31:0]        fetch_pc,
  output logic [31:0]        fetch_instr0,
  output logic [31:0]        fetch_instr1,
  output logic [2:0]         fetch_pred,
  input  logic               redirect_valid,
  input  logic [1:0]         redirect_thread,
  input  logic [31:0]        redirect_pc
);

  import memory_image_pkg::*;

  memory_image code;
  int unsigned random_state = 32'h1234_5678;
  int stall_percent = 0;
  bit offer_unready = 0;

  // a poisoned pair offered through reset and in the first cycle after it, which the core must refuse
  bit probe_after_reset = 0;
  logic [31:0] probe_instruction = rv32::addi(31, 0, 1365);

  bit active [THREADS];
  logic [31:0] next_pc [THREADS];
  logic [31:0] offer_next;
  int last_thread = 0;

  int unsigned pairs_offered = 0;
  int unsigned pairs_accepted = 0;
  int unsigned redirects [THREADS];
  longint last_accept [THREADS];
  longint cycle = 0;
  int unsigned redirects_back_to_back = 0;
  int unsigned stale_pairs_taken = 0;
  int unsigned cycles_since_redirect = 1000;
  int last_redirect_thread = 0;
  bit ready_before_boot_seen = 0;

  // static prediction: backward branches and JAL taken, forward branches and JALR not
  function automatic bit predict_taken(logic [31:0] instruction);
    if (rv32::is_jal(instruction))
      return 1;
    if (rv32::is_branch(instruction))
      return rv32::branch_offset(instruction) < 0;
    return 0;
  endfunction

  function automatic logic [31:0] taken_target(logic [31:0] pc, logic [31:0] instruction);
    if (rv32::is_jal(instruction))
      return pc + rv32::jump_offset(instruction);
    return pc + rv32::branch_offset(instruction);
  endfunction

  task automatic offer(int thread);
    logic [31:0] pc = next_pc[thread];
    logic [31:0] first = code.read(pc, 4);
    logic [31:0] second = code.read(pc + 4, 4);
    bit first_taken = predict_taken(first);
    bit second_taken = predict_taken(second);

    fetch_valid <= 1;
    fetch_thread <= 2'(thread);
    fetch_pc <= pc;
    fetch_instr0 <= first;
    fetch_instr1 <= second;
    pairs_offered++;
    if (first_taken) begin
      fetch_pred <= 3'b001;
      offer_next = taken_target(pc, first);
    end else if (second_taken) begin
      fetch_pred <= 3'b110;
      offer_next = taken_target(pc + 4, second);
    end else begin
      fetch_pred <= 3'b100;
      offer_next = pc + 8;
    end
  endtask

  // the fetch unit leaves reset through its own two-stage release, as the core does
  logic [1:0] release_stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  always @(posedge clk)
    if (release_stages[1] !== 1'b1 && (|fetch_ready) === 1'b1)
      check::fail("fetch: fetch_ready asserted in reset");

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || release_stages[1] !== 1'b1) begin
      fetch_valid <= probe_after_reset;
      fetch_thread <= 0;
      fetch_pc <= 32'h0000_fff0;
      fetch_instr0 <= probe_instruction;
      fetch_instr1 <= probe_instruction;
      fetch_pred <= 3'b100;
      foreach (active[thread]) begin
        active[thread] = 0;
        next_pc[thread] = 0;
      end
    end else begin

      // accepted pair
      cycle++;
      if (fetch_valid && fetch_thread < THREADS && fetch_ready[fetch_thread]) begin
        pairs_accepted++;
        last_accept[fetch_thread] = cycle;
        if (redirect_valid && redirect_thread == fetch_thread)
          stale_pairs_taken++;
        if (fetch_instr0 == probe_instruction && fetch_pc == 32'h0000_fff0)
          check::fail("fetch: the pair offered in the first cycle after reset was accepted");
        else
          next_pc[fetch_thread] = offer_next;
      end

      // redirects
      cycles_since_redirect++;
      if (redirect_valid) begin
        if (redirect_thread >= THREADS || redirect_pc[1:0] != 0) begin
          check::fail($sformatf("fetch: bad redirect thread %0d pc %h", redirect_thread, redirect_pc));
        end else begin
          if (cycles_since_redirect == 1 && last_redirect_thread != int'(redirect_thread))
            redirects_back_to_back++;
          cycles_since_redirect = 0;
          last_redirect_thread = int'(redirect_thread);
          next_pc[redirect_thread] = redirect_pc;
          active[redirect_thread] = 1;
          redirects[redirect_thread]++;
        end
      end

      // readiness before the boot redirect
      for (int thread = 0; thread < THREADS; thread++)
        if (fetch_ready[thread] && !active[thread] && !ready_before_boot_seen) begin
          ready_before_boot_seen = 1;
          check::fail($sformatf("fetch: fetch_ready[%0d] before its boot redirect", thread));
        end

      // next offer
      fetch_valid <= 0;
      if (!check::chance(random_state, stall_percent)) begin
        automatic int chosen = -1;
        for (int step = 1; step <= THREADS; step++) begin
          automatic int thread = (last_thread + step) % THREADS;
          if (active[thread] && chosen < 0 && (fetch_ready[thread] || offer_unready && check::chance(random_state, 30)))
            chosen = thread;
        end
        if (chosen >= 0) begin
          last_thread = chosen;
          offer(chosen);
        end
      end
    end
  end

endmodule
