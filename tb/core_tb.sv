`timescale 1ns / 1ps

module core_tb;

  import memory_image_pkg::*;
  import device_model_pkg::*;
  import ref_model_pkg::*;
  import program_builder_pkg::*;

  localparam int THREADS = 2;

  // ring registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] THREAD_COUNT = 8'h01;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] PC = 8'h14;
  localparam logic [7:0] CTRL = 8'h18;
  localparam logic [7:0] REG_SELECT = 8'h20;
  localparam logic [7:0] REG_DATA = 8'h21;
  localparam logic [7:0] CYCLES = 8'h30;
  localparam logic [7:0] ISSUED = 8'h31;
  localparam logic [7:0] LOAD_MISSES = 8'h38;
  localparam logic [7:0] PRIMARY_MISSES = 8'h39;
  localparam logic [7:0] SECONDARY_MISSES = 8'h3a;
  localparam logic [7:0] DEPENDENT_MISSES = 8'h3b;
  localparam logic [7:0] CACHE_CTRL = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h4c56_4b01;

  real period_ns = 7.8125;
  real ring_period_ns = 50.0;
  longint cycle_limit = 60000;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic               fetch_valid;
  logic [THREADS-1:0] fetch_ready;
  logic [1:0]         fetch_thread;
  logic [31:0]        fetch_pc;
  logic [31:0]        fetch_instr0;
  logic [31:0]        fetch_instr1;
  logic [2:0]         fetch_pred;
  logic               redirect_valid;
  logic [1:0]         redirect_thread;
  logic [31:0]        redirect_pc;
  logic               bus_req_valid;
  logic               bus_req_ready;
  logic               bus_req_write;
  logic [2:0]         bus_req_id;
  logic [31:0]        bus_req_addr;
  logic [63:0]        bus_req_data;
  logic [7:0]         bus_req_strobe;
  logic               bus_req_last;
  logic               bus_resp_valid;
  logic               bus_resp_ready;
  logic [2:0]         bus_resp_id;
  logic [63:0]        bus_resp_data;
  logic               bus_resp_last;
  logic               bus_resp_error;
  logic               ring_in_valid;
  logic [7:0]         ring_in_data;
  logic               ring_out_valid;
  logic [7:0]         ring_out_data;

  core dut (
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  fetch_model #(.THREADS(THREADS)) fetch (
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
    .redirect_pc     (redirect_pc)
  );

  bus_model bus (
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_req_valid  (bus_req_valid),
    .bus_req_ready  (bus_req_ready),
    .bus_req_write  (bus_req_write),
    .bus_req_id     (bus_req_id),
    .bus_req_addr   (bus_req_addr),
    .bus_req_data   (bus_req_data),
    .bus_req_strobe (bus_req_strobe),
    .bus_req_last   (bus_req_last),
    .bus_resp_valid (bus_resp_valid),
    .bus_resp_ready (bus_resp_ready),
    .bus_resp_id    (bus_resp_id),
    .bus_resp_data  (bus_resp_data),
    .bus_resp_last  (bus_resp_last),
    .bus_resp_error (bus_resp_error)
  );

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(ring_period_ns / 3.0);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // watchdog and port checks
  longint cycle = 0;
  logic [1:0] core_release;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_release <= 2'b00;
    else
      core_release <= {core_release[0], 1'b1};
  end

  // the redirect fields are 0 in every cycle without a redirect, once reset has acted
  bit reset_seen = 0;
  int unsigned idle_redirect_cycles = 0;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    if (reset_seen && redirect_valid !== 1'b1) begin
      idle_redirect_cycles++;
      if (redirect_valid !== 1'b0 || redirect_thread !== 2'd0 || redirect_pc !== 32'd0)
        check::fail($sformatf("ports: redirect_valid %b with thread %b and pc %h", redirect_valid,
                              redirect_thread, redirect_pc));
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      check::fail($sformatf("watchdog: %0d cycles", cycle));
      report_state();
      finish();
    end
    if (core_release[1] === 1'b1 && $isunknown({fetch_ready, redirect_valid, bus_req_valid, bus_resp_ready}))
      check::fail("ports: unknown control output after reset");
    if (core_release[1] !== 1'b1 && redirect_valid === 1'b1)
      check::fail("ports: redirect_valid asserted in reset");
  end

  // boot sequence, with cycle 1 the first cycle after the clk reset ends
  localparam int BOOT_REDIRECT = 260;
  localparam int BOOT_END = BOOT_REDIRECT + THREADS + 1;
  int boot_cycle = 0;
  int unsigned boots_checked = 0;

  function automatic void check_boot_cycle(int number);
    logic [THREADS-1:0] ready_expected;
    bit redirect_expected = number >= BOOT_REDIRECT && number < BOOT_REDIRECT + THREADS;
    for (int thread = 0; thread < THREADS; thread++)
      ready_expected[thread] = number >= BOOT_REDIRECT + thread + 2;
    if (bus_resp_ready !== (number >= 2))
      check::fail($sformatf("boot: bus_resp_ready %b in cycle %0d after the clk reset", bus_resp_ready, number));
    if (bus_req_valid !== 1'b0)
      check::fail($sformatf("boot: bus request in cycle %0d after the clk reset", number));
    if (fetch_ready !== ready_expected)
      check::fail($sformatf("boot: fetch_ready %b in cycle %0d after the clk reset, expected %b", fetch_ready, number, ready_expected));
    if (redirect_valid !== redirect_expected)
      check::fail($sformatf("boot: redirect_valid %b in cycle %0d after the clk reset", redirect_valid, number));
    else if (redirect_expected && (redirect_thread !== 2'(number - BOOT_REDIRECT) ||
                                   redirect_pc !== programs::boot_pc(number - BOOT_REDIRECT)))
      check::fail($sformatf("boot: redirect of thread %0d to %h in cycle %0d", redirect_thread, redirect_pc, number));
  endfunction

  always @(posedge clk) begin
    if (core_release[1] !== 1'b1) begin
      boot_cycle = 0;
    end else if (boot_cycle < BOOT_END) begin
      boot_cycle++;
      check_boot_cycle(boot_cycle);
      if (boot_cycle == BOOT_END)
        boots_checked++;
    end
  end

  memory_image image;
  ref_model reference [THREADS];
  bit exact_counts = 1;
  bit [31:0] skip [THREADS];

  task automatic finish();
    check::truth("no boot sequence was checked", boots_checked > 0);
    check::truth("no cycle without a redirect was checked", idle_redirect_cycles > 0);
    $display("boot sequence checked cycle by cycle after %0d clk resets", boots_checked);
    $display("checks passed %0d, failed %0d, %0d cycles, %0d ring accesses of which %0d not done",
             check::passes, check::failures, cycle, ring.accesses, ring.not_done);
    if (check::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // what the ports last saw, for a run that hangs
  function automatic void report_state();
    for (int thread = 0; thread < THREADS; thread++)
      $display("thread %0d: fetching at %h, last pair taken at cycle %0d, %0d redirects, reference %0d instructions to cause %0d",
               thread, fetch.next_pc[thread], fetch.last_accept[thread], fetch.redirects[thread],
               reference[thread].executed, reference[thread].cause);
    $display("bus: last request at cycle %0d, %0d beats pending, reads in flight %b%b%b%b%b%b, write-back %b, uncached %b",
             bus.last_request, bus.pending.size(), bus.read_busy[5], bus.read_busy[4], bus.read_busy[3],
             bus.read_busy[2], bus.read_busy[1], bus.read_busy[0], bus.writeback_busy, bus.uncached_busy);
  endfunction

  function automatic void say(string text);
    $display("CHECK %s", text);
  endfunction

  function automatic program_builder builder(int thread);
    program_builder p;
    logic [31:0] origin = programs::boot_pc(thread);
    p = new(image, origin);
    return p;
  endfunction

  // models and references from one image
  function automatic void prepare(int steps);
    bus.memory = image.copy();
    bus.device = new();
    fetch.code = image;
    for (int thread = 0; thread < THREADS; thread++) begin
      device_model own;
      memory_image own_memory = image.copy();
      logic [31:0] start = programs::boot_pc(thread);
      own = new();
      reference[thread] = new(own_memory, own, start);
      reference[thread].error_base = bus.error_base;
      reference[thread].error_limit = bus.error_limit;
      reference[thread].device_error = bus.device_error;
      reference[thread].run(steps);
      skip[thread] = '0;
    end
  endfunction

  task automatic power_up();
    #1;
    rst_n = 0;
    ring_rst_n = 0;
    #(4 * ring_period_ns + 0.3 * period_ns);
    ring_rst_n = 1;
    #(1.7 * period_ns);
    rst_n = 1;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic identify();
    logic [31:0] value;
    read(ID, value);
    check::equal("ID", value, ID_VALUE);
    read(THREAD_COUNT, value);
    check::equal("THREADS", value, THREADS);
  endtask

  task automatic wait_halted(bit [THREADS-1:0] mask, int polls);
    logic [31:0] status;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!mask[thread])
        continue;
      for (int poll = 0; poll < polls; poll++) begin
        read(STATUS + 8'(thread), status);
        if (status[0] === 1'b1)
          break;
        repeat (50) @(posedge clk);
      end
      if (status[0] !== 1'b1)
        check::fail($sformatf("thread %0d did not halt, STATUS %h, reference ran %0d instructions",
                              thread, status, reference[thread].executed));
    end
  endtask

  task automatic read_register(int thread, int index, output logic [31:0] value);
    ring.write(REG_SELECT, 32'(thread) << 8 | 32'(index));
    read(REG_DATA, value);
  endtask

  // halt state and every register that the reference wrote
  task automatic check_thread(int thread, bit compare_pc);
    logic [31:0] value;
    int compared = 0;
    read(STATUS + 8'(thread), value);
    check::equal($sformatf("thread %0d STATUS bits 5 and 3:0", thread), {value[5], value[3:0]},
                 {1'(reference[thread].cause >> 3), 3'(reference[thread].cause), 1'b1});
    if (compare_pc) begin
      read(PC + 8'(thread), value);
      check::equal($sformatf("thread %0d PC", thread), value, reference[thread].halt_pc);
    end
    for (int index = 1; index < 32; index++) begin
      if (!reference[thread].written[index] || skip[thread][index])
        continue;
      read_register(thread, index, value);
      check::equal($sformatf("thread %0d x%0d", thread, index), value, reference[thread].regs[index]);
      compared++;
    end
    if (compare_pc)
      say($sformatf("thread %0d halted with cause %0d at its PC, %0d registers against the reference", thread,
                    reference[thread].cause, compared));
    else
      say($sformatf("thread %0d halted with cause %0d, %0d registers against the reference", thread,
                    reference[thread].cause, compared));
  endtask

  task automatic clean();
    logic [31:0] value;
    ring.write(CACHE_CTRL, 1);
    for (int poll = 0; poll < 200; poll++) begin
      read(CACHE_CTRL, value);
      if (value[0] === 1'b0)
        return;
    end
    check::fail("clean and invalidate did not finish");
  endtask

  // memory after a clean against the merged references
  function automatic void check_memory(logic [31:0] skip_base = 0, logic [31:0] skip_limit = 0);
    bit indexes [int unsigned];
    int compared = 0;
    foreach (bus.memory.written[index])
      indexes[index] = 1;
    for (int thread = 0; thread < THREADS; thread++)
      foreach (reference[thread].memory.written[index])
        indexes[index] = 1;
    foreach (indexes[index]) begin
      logic [31:0] address = index << 3;
      logic [63:0] expected = image.read64(address);
      int writers = 0;
      if (address >= skip_base && address < skip_limit)
        continue;
      for (int thread = 0; thread < THREADS; thread++)
        if (reference[thread].memory.written.exists(index)) begin
          expected = reference[thread].memory.read64(address);
          writers++;
        end
      if (writers > 1)
        continue;
      check::equal($sformatf("memory %h", address), bus.memory.read64(address), expected);
      compared++;
    end
    say($sformatf("memory after clean and invalidate, %0d double words, %0d write-backs", compared, bus.writebacks));
  endfunction

  // every device access in order, block by block
  function automatic void check_device();
    for (int thread = 0; thread < THREADS; thread++) begin
      device_access_t actual [$] = bus.device.log[thread];
      device_access_t expected [$] = reference[thread].device.log[thread];
      check::equal($sformatf("device block %0d accesses", thread), actual.size(), expected.size());
      for (int index = 0; index < actual.size() && index < expected.size(); index++) begin
        if (actual[index] != expected[index])
          check::fail($sformatf("device block %0d access %0d: %s %h strobe %b data %h, expected %s %h strobe %b data %h",
                                thread, index, actual[index].write ? "write" : "read", actual[index].address,
                                actual[index].strobe, actual[index].data, expected[index].write ? "write" : "read",
                                expected[index].address, expected[index].strobe, expected[index].data));
        else
          check::passes++;
      end
      say($sformatf("device block %0d, %0d accesses in order with their strobes", thread, expected.size()));
    end
  endfunction

  task automatic restart(int thread, logic [31:0] address);
    ring.write(PC + 8'(thread), address);
    ring.write(CTRL + 8'(thread), 1);
  endtask

  // ISSUED_t counts every instruction issued, the halting EBREAK excluded
  task automatic check_issued();
    logic [31:0] issued;
    for (int thread = 0; thread < THREADS; thread++) begin
      read(ISSUED + 8'(thread), issued);
      check::equal($sformatf("thread %0d ISSUED", thread), issued, reference[thread].executed);
    end
    say("ISSUED of both threads against the reference instruction counts");
  endtask

  // load misses in all, then primary, secondary and dependent ones
  task automatic read_misses(output logic [31:0] counts [4]);
    read(LOAD_MISSES, counts[0]);
    read(PRIMARY_MISSES, counts[1]);
    read(SECONDARY_MISSES, counts[2]);
    read(DEPENDENT_MISSES, counts[3]);
  endtask

  task automatic check_miss_classes();
    logic [31:0] counts [4];
    read_misses(counts);
    check::equal("LOAD_MISSES against the sum of its classes", counts[1] + counts[2] + counts[3], counts[0]);
    say($sformatf("%0d load misses: %0d primary, %0d secondary, %0d dependent", counts[0], counts[1], counts[2], counts[3]));
  endtask

  task automatic finish_threads(bit compare_pc = 1);
    wait_halted('1, 2000);
    for (int thread = 0; thread < THREADS; thread++)
      check_thread(thread, compare_pc);
    if (exact_counts)
      check_issued();
    check_miss_classes();
    clean();
    check_memory();
    check_device();
  endtask

  // sustained workload and load-hit latency
  task automatic run_workload();
    program_builder p;
    logic [31:0] issued [THREADS];
    logic [31:0] cycles;
    logic [31:0] misses;
    logic [31:0] marks [3];
    logic [31:0] value;
    real ipc;
    real per_load;
    real rate;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    int loads = 0;
    int instructions = 0;

    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::workload(p, thread);
    end
    p.org(programs::CHAIN_CODE);
    programs::chain(p, 16);
    p.org(programs::CHAIN_CODE + 32'h400);
    programs::chain(p, 16);
    p.org(programs::CHAIN_CODE + 32'h800);
    programs::chain(p, 80);
    programs::chain_data(p);
    for (int block = 0; block < 4; block++) begin
      p.org(programs::CHAIN_CODE + 32'hc00 + 32'h400 * block);
      programs::alu_block(p, block % 2 ? 160 : 32, block >= 2);
    end
    p.org(programs::ADDRESS_CODE);
    programs::address_block(p, 16);
    p.org(programs::ADDRESS_CODE + 32'h800);
    programs::address_block(p, 48);
    prepare(100000);
    power_up();
    identify();
    finish_threads();

    read(CYCLES, cycles);
    read(LOAD_MISSES, misses);
    for (int thread = 0; thread < THREADS; thread++) begin
      read(ISSUED + 8'(thread), issued[thread]);
      instructions += issued[thread];
      loads += reference[thread].loads;
    end
    ipc = real'(instructions) / real'(cycles);
    $display("workload: %0d instructions in %0d cycles, %0d of %0d loads missed", instructions, cycles, misses, loads);
    $display("FIGURE ipc %.3f", ipc);
    check::truth($sformatf("ipc %.3f below 1.3", ipc), ipc >= 1.3);
    check::truth($sformatf("load miss rate %0d of %0d is not near 5%%", misses, loads),
                 misses * 100 >= loads * 3 && misses * 100 <= loads * 8);

    // a warming pass, then two chain lengths, so that restart and halt cancel out
    read_misses(counts_before);
    for (int segment = 0; segment < 3; segment++) begin
      restart(0, programs::CHAIN_CODE + 32'h400 * segment);
      wait_halted(1, 100);
      read(CYCLES, marks[segment]);
      if (segment == 0)
        read_misses(counts_after);
    end
    check::equal("misses of the cold chain", counts_after[0] - counts_before[0], programs::CHAIN_NODES);
    check::equal("primary misses of the cold chain", counts_after[1] - counts_before[1], 1);
    check::equal("secondary misses of the cold chain", counts_after[2] - counts_before[2], 0);
    check::equal("dependent misses of the cold chain", counts_after[3] - counts_before[3], programs::CHAIN_NODES - 1);
    read_register(0, 5, value);
    check::equal("chain end x5", value, programs::CHAIN_BASE);
    per_load = real'((marks[2] - marks[1]) - (marks[1] - marks[0])) / 64.0;
    $display("chain of 16 loads %0d cycles, of 80 loads %0d cycles", marks[1] - marks[0], marks[2] - marks[1]);
    $display("FIGURE load_hit_cycles %.2f", per_load);
    check::truth($sformatf("load hit %.2f cycles, more than 4", per_load), per_load <= 4.0);

    // one thread alone issues two independent instructions a cycle, and a dependent one each cycle
    issue_rate(programs::CHAIN_CODE + 32'hc00, programs::CHAIN_CODE + 32'h1000, 128, rate);
    $display("independent ALU instructions of one thread: %.2f cycles each", rate);
    check::truth($sformatf("independent ALU pairs take %.2f cycles per instruction", rate), rate <= 0.55);
    issue_rate(programs::CHAIN_CODE + 32'h1400, programs::CHAIN_CODE + 32'h1800, 128, rate);
    $display("dependent ALU instructions of one thread: %.2f cycles each", rate);
    check::truth($sformatf("dependent ALU operations take %.2f cycles each", rate), rate <= 1.05);

    // the pointer's slipped reader has executed, so its writes stay in the A-pipe and each load issues
    // in the cycle after the ALU operation that it depends on
    issue_rate(programs::ADDRESS_CODE, programs::ADDRESS_CODE + 32'h800, 128, rate);
    $display("pairs with a load addressed by the previous pair: %.2f cycles per instruction", rate);
    check::truth($sformatf("pairs with a load addressed by the previous pair take %.2f cycles per instruction", rate),
                 rate <= 0.55);
    say("sustained two-thread workload, dependent load-hit chain and its miss classes, single-thread issue rates");
  endtask

  // cycles per instruction of the long block beyond the short one, so that restart and halt cancel out
  task automatic issue_rate(logic [31:0] short_code, logic [31:0] long_code, int extra, output real rate);
    logic [31:0] start;
    logic [31:0] short_end;
    logic [31:0] long_end;
    read(CYCLES, start);
    restart(0, short_code);
    wait_halted(1, 100);
    read(CYCLES, short_end);
    restart(0, long_code);
    wait_halted(1, 100);
    read(CYCLES, long_end);
    rate = real'((long_end - short_end) - (short_end - start)) / real'(extra);
  endtask

  task automatic wait_for_traffic(int fills);
    while (bus.fills < fills)
      @(posedge clk);
  endtask

  // clk domain reset alone, with the ring running
  task automatic run_reset_core();
    program_builder p;
    logic [31:0] value;
    logic [31:0] cycles;
    bit done;
    longint released;
    int refused;

    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::traffic(p, thread, 80);
    end
    prepare(100000);
    power_up();
    identify();
    wait_for_traffic(12);

    fetch.probe_after_reset = 1;
    bus.probe_after_reset = 1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 0;
    $display("clk domain reset asserted at cycle %0d with %0d fills done", cycle, bus.fills);
    read(ID, value);
    check::equal("ID during clk reset", value, ID_VALUE);
    ring.access(0, STATUS, '0, value, done);
    check::truth("STATUS during clk reset answered done", !done);
    ring.access(1, PC, 32'h100, value, done);
    check::truth("PC write during clk reset answered done", !done);

    // every thread and line is lost, so the program starts again from its image
    bus.memory = image.copy();
    bus.device = new();
    fork
      ring.access(0, STATUS, '0, value, done);
      begin
        #(5.5 * ring_period_ns);
        rst_n = 1;
      end
    join
    $display("STATUS read crossing the end of the clk reset answered %s", done ? "done" : "not done");
    released = cycle;
    read(STATUS, value);
    check::equal("STATUS after clk reset", value[3:0], 4'b0000);
    read(CYCLES, cycles);
    check::truth($sformatf("CYCLES %0d not cleared by the clk reset", cycles), cycles <= cycle - released + 2);
    refused = bus.refused_in_reset;
    check::truth("bus response offered in reset", refused > 0);
    fetch.probe_after_reset = 0;
    bus.probe_after_reset = 0;
    say($sformatf("clk reset alone: ring answered ID and refused clk registers, %0d response beats refused in reset, pair in the first cycle after reset not taken", refused));
    finish_threads();
  endtask

  // ring reset alone, with the core running
  task automatic run_reset_ring();
    program_builder p;
    logic [31:0] value;
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic [7:0] packet [7];
    bit answered;
    bit done;
    int unsigned fills;
    int unsigned pairs;
    int unsigned first_cycle;

    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::traffic(p, thread, 200);
    end
    prepare(100000);
    power_up();
    identify();
    wait_for_traffic(8);
    read(CYCLES, start_count);

    fork
      ring.transfer(8'd0, 8'h01, CYCLES, '0, packet, answered);
      begin
        repeat (3) @(posedge ring_clk);
        #(0.3 * ring_period_ns);
        ring_rst_n = 0;
      end
    join
    check::truth("access in flight at the ring reset was answered", !answered);

    // a halt request sent while the ring is in reset must be ignored
    fills = bus.fills;
    pairs = fetch.pairs_accepted;
    ring.send_raw('{8'd0, 8'h02, CTRL, 8'h02, 8'h00, 8'h00, 8'h00});
    repeat (4) @(posedge ring_clk);
    check::truth("core stopped during the ring reset", bus.fills > fills && fetch.pairs_accepted > pairs);
    #(0.3 * ring_period_ns);
    ring_rst_n = 1;

    first_cycle = ring.first_cycle_accesses;
    ring.access(0, STATUS, '0, value, done);
    check::truth("first access after the ring reset answered done", done);
    check::truth("first access was not sent in the first cycle after the ring reset", ring.first_cycle_accesses == first_cycle + 1);
    check::truth($sformatf("halt request sent in ring reset was taken, STATUS %h", value), value[3:1] != 3'd7);
    read(CYCLES, end_count);
    check::truth($sformatf("CYCLES went from %0d to %0d across the ring reset", start_count, end_count), end_count > start_count);
    say("ring reset alone: access in flight lost, bytes in reset ignored, core kept running, access in the first cycle after reset answered");
    finish_threads();
  endtask

  // thread 0 takes gaps 252 and 253, thread 1 takes 254 and 255
  function automatic int wrap_gap(int round, int thread);
    return 252 + 2 * thread + round;
  endfunction

  // sequence numbers that wrap while a write is outstanding, the slip cases, then writes at the
  // far end of the window
  task automatic run_hazards();
    program_builder p;
    logic [31:0] stretched = programs::data_base(0) + 32'h600;
    logic [31:0] held = programs::data_base(0) + 32'h700;
    logic [31:0] array = programs::data_base(0) + 32'h2000;
    logic [31:0] base = programs::data_base(1);
    logic [31:0] second [THREADS];
    logic [31:0] wrap_code [2][THREADS];
    logic [31:0] meet_code [THREADS];

    p = builder(0);
    programs::sequence_first(p, stretched, held);
    second[0] = programs::boot_pc(0) + 32'h2000;
    p.org(second[0]);
    for (int index = 0; index < 64; index++)
      p.word(array + 4 * index, 3 * index + 1);
    programs::slip_first(p, array, 64);
    p = builder(1);
    programs::sequence_second(p, base + 32'h600);
    second[1] = programs::boot_pc(1) + 32'h2000;
    p.org(second[1]);
    programs::slip_second(p, base + 32'h2000, base + 32'h2800, base + 32'h2900, base + 32'h2a00);
    for (int round = 0; round < 2; round++)
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [31:0] line = programs::data_base(thread) + 32'h6000 + 32'h100 * round;
        wrap_code[round][thread] = programs::boot_pc(thread) + 32'h5000 + 32'h800 * round;
        p = builder(thread);
        p.org(wrap_code[round][thread]);
        programs::wrap_case(p, line, wrap_gap(round, thread));
        bus.stretch[line] = 1000;
      end
    for (int thread = 0; thread < THREADS; thread++) begin
      meet_code[thread] = programs::boot_pc(thread) + 32'h8000;
      p = builder(thread);
      p.org(meet_code[thread]);
      programs::fill_against_write(p, programs::data_base(thread) + 32'ha000, 56, 64);
    end
    bus.stretch[stretched] = 250;
    prepare(100000);
    power_up();
    identify();
    finish_threads();
    check::equal("stretched fills", bus.stretched, 1);
    say("DR-1: write, 300 unrelated instructions, write; fill held 280 cycles under 300 instructions; store held 300 instructions, then a load of its word");
    say("second review case 1: ALU write at sequence 10, 300 instructions, then a missing load and a slipped multiply to the same register");

    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, second[thread]);
      reference[thread].restart(second[thread]);
      reference[thread].run(100000);
    end
    finish_threads();
    say("DR-2: cold-array sum with every load slipping its write, then the same on cached lines");
    say("DR-3: slli and a dependent add in one row, multiply and divide with slipped and ready readers on both threads, load-ALU-ALU chains");
    say("DR-4: store with slipped data and a load of its word one cycle later, on a present and on a missing line");

    // gaps 252 to 255 between a held fill and the slipped write that must beat it
    for (int round = 0; round < 2; round++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        restart(thread, wrap_code[round][thread]);
        reference[thread].restart(wrap_code[round][thread]);
        reference[thread].run(100000);
        skip[thread] = ~(32'h1 << 24 | 32'h1 << 20 | 32'h3f << 9);
      end
      finish_threads();
      say($sformatf("fill held 1000 cycles, then %0d and %0d instructions to the slipped write of x24",
                    wrap_gap(round, 0), wrap_gap(round, 1)));
    end
    check::equal("stretched fills", bus.stretched, 5);

    // replayed fills against younger slipped writes of the same register, one thread at a time so
    // that each issues alone and the distance grows by half a cycle per round
    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, meet_code[thread]);
      reference[thread].restart(meet_code[thread]);
      reference[thread].run(100000);
      skip[thread] = ~(32'h1 << 24 | 32'h1 << 6 | 32'h1 << 20);
      finish_threads();
      say($sformatf("thread %0d: fill of x24 against a younger slipped write of x24 at 64 distances", thread));
    end
  endtask

  // precise halts, halt request, restarts, register writes over the ring, ring forwarding
  task automatic run_halts();
    program_builder p;
    logic [31:0] origin = programs::boot_pc(0);
    logic [31:0] value;
    logic [7:0] packet [7];
    bit answered;
    bit done;
    ref_model first;

    exact_counts = 0;
    p = builder(0);
    programs::halt_segments(p);
    p = builder(1);
    programs::conflict_loop(p, programs::data_base(1) + 32'h0e00, 150);
    programs::corners(p);
    prepare(10000);
    first = reference[0];
    power_up();
    identify();

    // forwarding by hop count, and an answer passed on unchanged
    ring.transfer(8'd1, 8'h01, ID, 32'h1234_5678, packet, answered);
    check::truth("request with hop count 1 came back", answered);
    check::truth($sformatf("request with hop count 1 came back as %h %h %h", packet[0], packet[1], packet[2]),
                 packet[0] == 0 && packet[1] == 8'h01 && packet[2] == ID && {packet[6], packet[5], packet[4], packet[3]} == 32'h1234_5678);
    ring.transfer(8'd0, 8'h81, 8'h77, 32'hcafe_0001, packet, answered);
    check::truth($sformatf("answer passed on as %h %h %h", packet[0], packet[1], packet[2]),
                 answered && packet[0] == 0 && packet[1] == 8'h81 && packet[2] == 8'h77 && {packet[6], packet[5], packet[4], packet[3]} == 32'hcafe_0001);
    ring.access(0, 8'h7f, '0, value, done);
    check::truth("read of an unknown register answered done", !done);
    ring.access(1, ID, 32'h1, value, done);
    check::truth("write of ID answered done", !done);

    // misaligned load, misaligned store, illegal instruction, ECALL, CSR access
    for (int segment = 0; segment < 5; segment++) begin
      if (segment > 0) begin
        restart(0, origin + programs::HALT_SEGMENT * segment);
        first.restart(origin + programs::HALT_SEGMENT * segment);
        first.run(1000);
      end
      wait_halted(1, 100);
      check_thread(0, 1);
    end

    // a restart to a running thread is refused, and the PC written then is used at the next one
    restart(0, origin + 5 * programs::HALT_SEGMENT);
    repeat (200) @(posedge clk);
    ring.write(PC, origin + 6 * programs::HALT_SEGMENT);
    ring.access(1, CTRL, 1, value, done);
    check::truth("restart of a running thread answered done", !done);
    ring.transfer(8'd0, 8'h05, STATUS, '0, packet, answered);
    check::truth($sformatf("unknown command answered %h", packet[1]), answered && packet[1] == 8'hc5);
    ring.access(0, REG_DATA, '0, value, done);
    check::truth("REG_DATA of a running thread answered done", !done);
    read(STATUS, value);
    check::equal("STATUS of the spinning thread", value[4:0], 5'b10000);
    ring.write(CTRL, 2);
    wait_halted(1, 100);
    read(STATUS, value);
    check::equal("STATUS after the halt request", value[3:0], {3'd7, 1'b1});

    // a register written over the ring is used after the restart
    ring.write(REG_SELECT, 32'd20);
    ring.write(REG_DATA, 32'h0001_2345);
    read_register(0, 20, value);
    check::equal("x20 written over the ring", value, 32'h0001_2345);
    ring.write(REG_SELECT, 32'd0);
    ring.write(REG_DATA, 32'hffff_ffff);
    read_register(0, 0, value);
    check::equal("x0 after a write over the ring", value, 0);
    ring.write(CTRL, 1);
    first.regs[6] = 'x;
    first.set_reg(20, 32'h0001_2345);
    first.restart(origin + 6 * programs::HALT_SEGMENT);
    first.run(1000);
    skip[0][6] = 1;
    finish_threads();
    $display("slowest ring answer %0d ring_clk cycles after the request", ring.most_latency);
    say("misaligned load and store, illegal instruction, ECALL, CSR access, each halted at its PC and restarted");
    say("halt request, restart of a running thread ignored, PC and register written over the ring, ring forwarding");
    say("M extension corner values and every branch both ways on thread 1");
  endtask

  task automatic run_uncached();
    program_builder p;
    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::uncached(p, thread, programs::data_base(thread) + 32'h2000);
    end
    prepare(100000);
    power_up();
    identify();
    finish_threads();
    check::truth("uncached reads and writes seen", bus.uncached_reads >= 30 && bus.uncached_writes >= 12);
    say("DR-5: device store then load, control write behind a store miss then status read, pop-counter reads in one block, single-beat responses");
    say("second review case 3: byte, half and word device accesses checked by strobe");
  endtask

  task automatic run_redirect();
    program_builder p;
    logic [31:0] far [2][THREADS];
    int unsigned back_to_back;

    for (int thread = 0; thread < THREADS; thread++) begin
      logic [31:0] array = programs::data_base(thread) + 32'h2800;
      p = builder(thread);
      for (int index = 0; index < 32; index++)
        p.word(array + 4 * index, (index * 7 + thread) % 3 == 0 ? 0 : index + 1);
      programs::redirect(p, thread, array, 32);
    end

    // one thread redirects from A1 every few cycles while the other resolves branches in E1, then
    // the other way round, all with code at addresses that have bits 31 and 30 set
    for (int section = 0; section < 2; section++)
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [31:0] data = programs::data_base(thread) + 32'h3c00 + 32'h40 * section;
        far[section][thread] = programs::far_code(thread) + 32'h1000 * section;
        p.org(far[section][thread]);
        programs::far_links(p);
        if ((thread + section) % 2 == 0)
          programs::far_early_branches(p, data, 200);
        else
          programs::far_late_branches(p, data, 24);
        programs::far_halt(p);
      end

    fetch.offer_unready = 1;
    prepare(100000);
    power_up();
    identify();
    finish_threads();
    $display("redirects: thread 0 %0d, thread 1 %0d, %0d times one thread right after the other",
             fetch.redirects[0], fetch.redirects[1], fetch.redirects_back_to_back);
    $display("old-path pairs taken in the cycle of their redirect: %0d", fetch.stale_pairs_taken);
    say("DR-6: mispredictions resolved in A1 and E1 on both threads with wrong-path stores and device writes, fetch streaming and stalling");

    for (int section = 0; section < 2; section++) begin
      back_to_back = fetch.redirects_back_to_back;
      for (int thread = 0; thread < THREADS; thread++) begin
        restart(thread, far[section][thread]);
        reference[thread].restart(far[section][thread]);
        reference[thread].run(100000);
      end
      finish_threads();
      check::truth($sformatf("far section %0d: no two threads redirected in adjacent cycles", section),
                   fetch.redirects_back_to_back > back_to_back);
      $display("far section %0d: %0d times one thread right after the other", section,
               fetch.redirects_back_to_back - back_to_back);
      say($sformatf("code at %h and %h: A1 redirects of thread %0d against E1 redirects of thread %0d, links, AUIPC, ECALL after a branch",
                    far[section][0], far[section][1], section, 1 - section));
    end
  endtask

  task automatic run_backpressure();
    program_builder p;
    p = builder(0);
    programs::sweep(p, 32'h0004_0000, 384);
    p = builder(1);
    programs::sweep(p, 32'h0005_0000, 384);
    bus.ready_percent = 50;
    bus.late_percent = 30;
    bus.late_max = 8;
    bus.interleave = 1;
    fetch.stall_percent = 20;
    ring.gap_percent = 30;
    prepare(100000);
    power_up();
    identify();
    while (bus.writebacks < 20)
      @(posedge clk);
    clean();
    $display("clean and invalidate during the store loops finished after %0d write-backs", bus.writebacks);
    finish_threads();
    check::truth("no write-back beat was refused", bus.writeback_beats_refused > 0);
    $display("%0d write-backs, %0d write-back beats refused, at most %0d line reads outstanding",
             bus.writebacks, bus.writeback_beats_refused, bus.most_reads);
    say("DR-7: write-backs under a random bus_req_ready, late and interleaved responses; DR-13: clean command during store loops");
  endtask

  task automatic run_bus_error();
    program_builder p;
    logic [31:0] recovery [THREADS];
    logic [31:0] late_code = programs::boot_pc(0) + 32'h5000;
    logic [31:0] after_code = programs::boot_pc(0) + 32'h5400;
    logic [31:0] plain_code = programs::boot_pc(0) + 32'h5600;
    logic [31:0] waiting_code = programs::boot_pc(0) + 32'h5800;
    logic [31:0] lone_code = programs::boot_pc(1) + 32'h5000;
    logic [31:0] quiet_line = programs::data_base(0) + 32'h3e00;
    logic [31:0] waiting_region = programs::data_base(0) + 32'h5000;
    int unsigned failed;
    int unsigned fills;

    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    bus.device_error = programs::DEVICE_ERROR;
    bus.stretch[programs::ERROR_BASE] = 1500;
    p = builder(0);
    programs::error_stores(p);
    p = builder(1);
    programs::error_neighbour(p, programs::data_base(1) + 32'h800, 64);
    for (int thread = 0; thread < THREADS; thread++) begin
      recovery[thread] = programs::boot_pc(thread) + 32'h4000;
      p.org(recovery[thread]);
      programs::recovery(p, thread);
    end
    p.org(late_code);
    programs::late_divides(p, programs::ERROR_BASE + 32'h100, programs::LATE_DIVIDES);
    p.org(after_code);
    programs::after_divides(p, quiet_line, 4 + programs::LATE_DIVIDES);
    p.org(plain_code);
    programs::plain_after_divides(p, 4 + programs::LATE_DIVIDES);
    p.org(waiting_code);
    programs::waiting_loads(p, waiting_region, 7);
    p.org(lone_code);
    programs::lone_error(p, programs::ERROR_BASE + 32'h200);
    bus.stretch[quiet_line] = 200;
    bus.stretch[programs::ERROR_BASE + 32'h200] = 400;
    for (int index = 0; index < 7; index++)
      bus.stretch[waiting_region + 32'h40 * index] = 600;
    prepare(100000);
    skip[0][30] = 1;
    skip[1][5] = 1;
    skip[1][30] = 1;
    power_up();
    identify();
    wait_halted('1, 2000);
    for (int thread = 0; thread < THREADS; thread++)
      check_thread(thread, 0);
    check::truth($sformatf("thread 1 finished its stores at cycle %0d, after the failing fill at %0d",
                           bus.last_uncached_write, bus.first_error),
                 bus.last_uncached_write > 0 && bus.last_uncached_write < bus.first_error);
    clean();
    check_memory();
    check::truth("the failing fill was not seen", bus.error_fills > 0);

    // both threads restart after the error
    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, recovery[thread]);
      reference[thread].restart(recovery[thread]);
      reference[thread].run(100);
      skip[thread] = ~32'h0000_040e;
    end
    finish_threads();
    say("DR-8: thread 0 stores to a failing line, thread 1 stores on past it and then loads from it; both halt with cause 6 and restart");

    // an uncached read that fails halts only its own thread
    restart(0, reference[0].halt_pc + 4);
    reference[0].restart(reference[0].halt_pc + 4);
    reference[0].run(100);
    skip[0] = ~32'h0000_0800;
    wait_halted(1, 100);
    check_thread(0, 0);
    say("uncached read answered with bus_resp_error halts its thread with cause 6");

    // restarted with divides still queued, then a fill and a younger write to the last divide's
    // register; a divide result arriving after the restart must lose at the write gate
    failed = bus.failed_transfers;
    restart(0, late_code);
    ring.write(PC, after_code);
    while (bus.failed_transfers == failed)
      @(posedge clk);
    fills = bus.fills;
    ring.write(CTRL, 1);
    while (bus.fills == fills)
      @(posedge clk);
    reference[0].restart(late_code);
    reference[0].run(100);
    reference[0].restart(after_code);
    reference[0].run(100);
    skip[0] = ~(32'h1 << (4 + programs::LATE_DIVIDES) | 32'h1 << 21);
    wait_halted(1, 100);
    check_thread(0, 1);
    say("divide left running by a bus error halt and a restart: its late result loses to a younger write");

    // the same without the fill, so nothing but the restart rule keeps the divide off x16; the
    // wait covers the twelve divides, so a stale result lands before the registers are read
    failed = bus.failed_transfers;
    restart(0, late_code);
    ring.write(PC, plain_code);
    while (bus.failed_transfers == failed)
      @(posedge clk);
    ring.write(CTRL, 1);
    repeat (40 * programs::LATE_DIVIDES) @(posedge clk);
    reference[0].restart(late_code);
    reference[0].run(100);
    reference[0].restart(plain_code);
    reference[0].run(100);
    skip[0] = ~(32'h1 << (4 + programs::LATE_DIVIDES));
    wait_halted(1, 100);
    check_thread(0, 1);
    say("restart after a bus error halt with divides queued: no write of the halted run follows it");

    // thread 1 fails alone while thread 0 holds every other wait slot
    ring.write(PC, waiting_code);
    restart(1, lone_code);
    ring.write(CTRL, 1);
    reference[0].restart(waiting_code);
    reference[0].run(100);
    reference[1].restart(lone_code);
    reference[1].run(100);
    skip[0] = ~(32'h7f << 11 | 32'h1 << 20);
    skip[1] = '1;
    wait_halted('1, 100);
    check_thread(0, 1);
    check_thread(1, 0);
    say("a failed fill of thread 1 leaves the seven loads of thread 0 waiting beside it");
  endtask

  task automatic run_memory_order();
    program_builder p;
    logic [31:0] recent [] = '{32'h1f00, 32'h12e0, 32'h0520, 32'h1860};
    p = builder(0);
    programs::store_wait(p, programs::data_base(0) + 32'h200);
    p = builder(1);
    foreach (recent[index]) begin
      recent[index] += programs::data_base(1);
      programs::least_recent(p, recent[index]);
    end
    programs::victim(p, programs::data_base(1) + 32'h1000, 5);
    prepare(100000);
    power_up();
    identify();
    wait_halted('1, 2000);
    foreach (recent[index]) begin
      check::truth($sformatf("line %h, touched last in its set, was evicted", recent[index]),
                   !(recent[index] inside {bus.written_back}));
      check::truth($sformatf("line %h, least recently used in its set, was not evicted", recent[index] + 32'h2000),
                   (recent[index] + 32'h2000) inside {bus.written_back});
    end
    finish_threads();
    say("second review case 2: byte store then word load of one word, and three lines of one set behind a store waiting on a divide");
    say("second review case 4: dirty victim refetched 0 to 4 instructions after its eviction, and a store to it while it is replaced");
    say("DR-11 and DR-12: two and three misses to one set between hits, a load miss followed by a store to its word");
    say("least recently used replacement in four sets, seen in the write-backs");
  endtask

  task automatic run_fence();
    program_builder p;
    logic [31:0] first;
    logic [31:0] second;
    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::fence_pair(p, thread);
    end
    programs::fence_data(p);
    prepare(100000);
    for (int thread = 0; thread < THREADS; thread++)
      skip[thread] = 32'h0003_fe00;
    power_up();
    identify();
    finish_threads();
    for (int round = 0; round < programs::FENCE_ROUNDS; round++) begin
      read_register(0, 10 + round, first);
      read_register(1, 10 + round, second);
      check::truth($sformatf("round %0d: loads after the fences returned %h and %h", round, first, second),
                   first <= 1 && second <= 1 && (first == 1 || second == 1));
    end
    say("second review case 5: sw X; fence; lw Y against sw Y; fence; lw X in eight rounds, never both old");
  endtask

  task automatic run_random(int unsigned seed);
    program_builder p;
    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      programs::random_program(p, thread, seed, 160);
    end
    bus.ready_percent = 80;
    bus.late_percent = 20;
    bus.late_max = 5;
    bus.interleave = 1;
    fetch.stall_percent = 5;
    fetch.offer_unready = 1;
    ring.gap_percent = 20;
    prepare(100000);
    power_up();
    identify();
    finish_threads();
    say($sformatf("random programs of seed %0d on both threads under back-pressure and fetch stalls", seed));
  endtask

  `include "error_runs.svh"
  `include "transfer_runs.svh"
  `include "miss_runs.svh"

  localparam int STREAM_LOADS = 40;
  localparam int COLD_LOADS = 3;
  localparam int STORE_ANSWER = 75;
  localparam int BEAT_LEAD = 5;
  localparam int READ_LAG = 11;
  localparam int HOLD_SPAN = 4;
  localparam int POSITION_SPAN = 3;

  // PR-3 at one alignment. Thread 0's store to the failing device block is answered with an error
  // while its load waits for a fill whose last beat is held by hold cycles. Thread 1 streams loads
  // of a warm line, one per cycle, with COLD_LOADS loads of a cold line from position on, and stores
  // the sum of what it loaded to its device block before its EBREAK. The first case also reads every
  // register of both threads.
  task automatic stale_repeat_case(int hold, int position, bit read_registers, output longint error_at,
                                   output longint fill_end, output longint read_at);
    program_builder p;
    logic [31:0] device = programs::device_block(1);
    logic [31:0] waiting_line = programs::data_base(0) + 32'h1c00;
    logic [31:0] warm_line = programs::data_base(1) + 32'h1440;
    logic [31:0] cold_line = programs::data_base(1) + 32'h1880;
    string text;
    bit halted;

    fresh_models();
    cycle_limit = cycle + 20000;
    exact_counts = 0;
    bus.device_error = programs::DEVICE_ERROR;
    bus.stretch[programs::DEVICE_ERROR] = STORE_ANSWER;
    bus.last_beat_hold[waiting_line] = hold;

    p = builder(0);
    p.li(10, waiting_line);
    p.li(11, programs::DEVICE_ERROR);
    p.put(rv32::sw(0, 11, 0));
    p.put(rv32::lw(2, 10, 0));
    p.put(rv32::fence());
    p.put(rv32::ebreak());
    p.word(waiting_line, 32'h0bad_0002);

    // the pairs ahead of the first load let thread 0's load take wait slot 0
    p = builder(1);
    p.nops(8);
    p.li(10, warm_line);
    p.li(20, cold_line);
    p.li(21, device);
    p.put(rv32::lw(11, 10, 0));
    p.put(rv32::fence());

    // five destinations in turn, so that no load of the stream finds its register still owned
    for (int index = 0; index < STREAM_LOADS; index++)
      if (index >= position && index < position + COLD_LOADS)
        p.put(rv32::lw(7 + index - position, 20, 4 * (index - position)));
      else
        p.put(rv32::lw(11 + index % 5, 10, 4 * (index % 8)));
    p.put(rv32::add(16, 11, 12));
    for (int index = 13; index <= 15; index++)
      p.put(rv32::add(16, 16, index));
    for (int index = 7; index < 7 + COLD_LOADS; index++)
      p.put(rv32::add(16, 16, index));
    p.put(rv32::sw(16, 21, 0));
    p.put(rv32::ebreak());
    for (int index = 0; index < 8; index++)
      p.word(warm_line + 4 * index, 32'h1111_0000 << index % 4);
    for (int index = 0; index < COLD_LOADS; index++)
      p.word(cold_line + 4 * index, 32'h7777_0000 + index);

    prepare(1000);
    power_up();
    for (int count = 0; count < 1000 && bus.device.log[1].size() == 0; count++)
      @(posedge clk);
    error_at = bus.uncached_error_taken;
    read_at = bus.last_read.exists(cold_line) ? bus.last_read[cold_line] : -1;
    check::truth($sformatf("hold %0d, position %0d: store to the failing device block not answered", hold, position),
                 error_at >= 0);
    if (bus.device.log[1].size() == 0) begin
      status_text(text);
      check::fail($sformatf("hold %0d, position %0d: thread 1 did not store its sum within 1000 cycles, %s",
                            hold, position, text));
    end else begin
      check_device();
    end

    if (read_registers) begin
      halted_within('1, 1000, halted);
      check_thread(0, 0);
      check_thread(1, 1);
      for (int count = 0; count < PROBE_HOLD + 200 && !bus.last_fill_end.exists(waiting_line); count++)
        @(posedge clk);
    end
    fill_end = bus.last_fill_end.exists(waiting_line) ? bus.last_fill_end[waiting_line] : -1;
  endtask

  // PR-3 swept: a first case with the last beat held long gives the error, the fill's end and the
  // cold line's read; the hold is then stepped across the kill, and the cold loads across the cycle
  // after it, around the point at which, by the first case's timing, the last beat is taken BEAT_LEAD
  // cycles ahead of the error and the cold line is read READ_LAG cycles after it. The repeat is picked
  // a few cycles after its last beat while the stream holds the port, and a miss's line is read about
  // a dozen cycles after its A1, so that point puts both the pick and the first cold load at the kill.
  task automatic run_restart_stale_repeat();
    longint error_at;
    longint fill_end;
    longint read_at;
    int hold_center;
    int position_center;
    int hold;
    int position;
    int failures_at_start;
    string failed = "";

    stale_repeat_case(PROBE_HOLD, STREAM_LOADS / 2, 1, error_at, fill_end, read_at);
    check::truth($sformatf("first case: error at bus cycle %0d, fill end at %0d, cold line read at %0d", error_at,
                           fill_end, read_at), error_at >= 0 && fill_end > error_at && read_at > error_at);
    hold_center = PROBE_HOLD - int'(fill_end - error_at) - BEAT_LEAD;
    position_center = STREAM_LOADS / 2 - int'(read_at - error_at) + READ_LAG;
    for (int hold_offset = -HOLD_SPAN; hold_offset <= HOLD_SPAN; hold_offset++)
      for (int position_offset = -POSITION_SPAN; position_offset <= POSITION_SPAN; position_offset++) begin
        hold = hold_center + hold_offset < 0 ? 0 : hold_center + hold_offset;
        position = position_center + position_offset;
        position = position < 0 ? 0 : (position > STREAM_LOADS - COLD_LOADS ? STREAM_LOADS - COLD_LOADS : position);
        failures_at_start = check::failures;
        stale_repeat_case(hold, position, 0, error_at, fill_end, read_at);
        $display("hold %0d, cold loads from %0d: last beat %0d and cold line read %0d cycles from the error, %s", hold,
                 position, fill_end - error_at, read_at - error_at, check::failures == failures_at_start ? "pass" : "FAIL");
        if (check::failures != failures_at_start)
          failed = {failed, $sformatf(" %0d/%0d", hold, position)};
      end
    if (failed != "")
      $error("PR-3 case fails at last-beat hold/cold load position%s", failed);
    say("PR-3: repeat picked as a bus error kills its wait slot, the slot taken by the other thread's load while the repeat waits in the port register, swept over both alignments; the other thread's loads all return");
  endtask

  localparam int REUSE_STREAM_LOADS = 120;
  localparam int REUSE_DELAY = 100;
  localparam int PARKED_HOLD = 250;
  localparam int REUSE_PROBE_POSITION = 90;
  localparam int REUSE_READ_LAG = 9;

  // PR-3 with the reused slot above slot 0. Thread 1 warms its line and then parks a load on a fill
  // held PARKED_HOLD cycles, which leaves that load in slot 0 after the slot's second allocation.
  // Thread 0 starts REUSE_DELAY nops later, so its load takes slot 1 at the first allocation, and a
  // cold load of thread 1 that takes slot 1 after the kill gives it the generation of slot 0. A
  // repeat that took its generation from the lowest ready slot rather than its own would then act.
  // With second_miss set, thread 1 also warms a second line alongside the first, so that slot 1 is
  // taken twice and both generations are tried at the pick.
  task automatic reused_slot_case(int hold, int position, bit second_miss, bit read_registers,
                                  output longint error_at, output longint fill_end, output longint read_at);
    program_builder p;
    logic [31:0] device = programs::device_block(1);
    logic [31:0] waiting_line = programs::data_base(0) + 32'h1c00;
    logic [31:0] warm_line = programs::data_base(1) + 32'h1440;
    logic [31:0] cold_line = programs::data_base(1) + 32'h1880;
    logic [31:0] parked_line = programs::data_base(1) + 32'h2cc0;
    logic [31:0] second_line = programs::data_base(1) + 32'h3100;
    string text;
    bit halted;

    fresh_models();
    cycle_limit = cycle + 20000;
    exact_counts = 0;
    bus.device_error = programs::DEVICE_ERROR;
    bus.stretch[programs::DEVICE_ERROR] = STORE_ANSWER;
    bus.last_beat_hold[waiting_line] = hold;
    bus.last_beat_hold[parked_line] = PARKED_HOLD;

    p = builder(0);
    p.nops(REUSE_DELAY);
    p.li(10, waiting_line);
    p.li(11, programs::DEVICE_ERROR);
    p.put(rv32::sw(0, 11, 0));
    p.put(rv32::lw(2, 10, 0));
    p.put(rv32::fence());
    p.put(rv32::ebreak());
    p.word(waiting_line, 32'h0bad_0002);

    p = builder(1);
    p.li(10, warm_line);
    p.li(20, cold_line);
    p.li(21, device);
    p.li(22, parked_line);
    p.li(23, second_line);
    p.put(rv32::lw(11, 10, 0));
    if (second_miss)
      p.put(rv32::lw(24, 23, 0));
    p.put(rv32::fence());
    p.put(rv32::lw(6, 22, 0));
    for (int index = 0; index < REUSE_STREAM_LOADS; index++)
      if (index >= position && index < position + COLD_LOADS)
        p.put(rv32::lw(7 + index - position, 20, 4 * (index - position)));
      else
        p.put(rv32::lw(11 + index % 5, 10, 4 * (index % 8)));
    p.put(rv32::add(16, 11, 12));
    for (int index = 13; index <= 15; index++)
      p.put(rv32::add(16, 16, index));
    for (int index = 6; index < 7 + COLD_LOADS; index++)
      p.put(rv32::add(16, 16, index));
    p.put(rv32::sw(16, 21, 0));
    p.put(rv32::ebreak());
    for (int index = 0; index < 8; index++)
      p.word(warm_line + 4 * index, 32'h1111_0000 << index % 4);
    for (int index = 0; index < COLD_LOADS; index++)
      p.word(cold_line + 4 * index, 32'h7777_0000 + index);
    p.word(parked_line, 32'h0000_0600);
    p.word(second_line, 32'h0000_0024);

    prepare(1000);
    power_up();
    for (int count = 0; count < PARKED_HOLD + 1000 && bus.device.log[1].size() == 0; count++)
      @(posedge clk);
    error_at = bus.uncached_error_taken;
    read_at = bus.last_read.exists(cold_line) ? bus.last_read[cold_line] : -1;
    check::truth($sformatf("hold %0d, position %0d: store to the failing device block not answered", hold, position),
                 error_at >= 0);
    check::truth($sformatf("hold %0d, position %0d: thread 1's parked load left slot 0 before the error", hold, position),
                 !bus.last_fill_end.exists(parked_line) || bus.last_fill_end[parked_line] > error_at);
    if (bus.device.log[1].size() == 0) begin
      status_text(text);
      check::fail($sformatf("hold %0d, position %0d: thread 1 did not store its sum within %0d cycles, %s",
                            hold, position, PARKED_HOLD + 1000, text));
    end else begin
      check_device();
    end

    if (read_registers) begin
      halted_within('1, 1000, halted);
      check_thread(0, 0);
      check_thread(1, 1);
      for (int count = 0; count < PROBE_HOLD + 200 && !bus.last_fill_end.exists(waiting_line); count++)
        @(posedge clk);
    end
    fill_end = bus.last_fill_end.exists(waiting_line) ? bus.last_fill_end[waiting_line] : -1;
  endtask

  // swept as run_restart_stale_repeat is, from a first case with the cold loads late in the stream,
  // once for each generation of slot 1 at the pick
  task automatic run_restart_reused_slot();
    longint error_at;
    longint fill_end;
    longint read_at;
    int hold_center;
    int position_center;
    int hold;
    int position;
    int failures_at_start;
    string failed = "";

    for (int second_miss = 0; second_miss < 2; second_miss++) begin
      reused_slot_case(PROBE_HOLD, REUSE_PROBE_POSITION, second_miss[0], 1, error_at, fill_end, read_at);
      check::truth($sformatf("first case, second miss %0d: error at bus cycle %0d, fill end at %0d, cold line read at %0d",
                             second_miss, error_at, fill_end, read_at),
                   error_at >= 0 && fill_end > error_at && read_at > error_at);
      hold_center = PROBE_HOLD - int'(fill_end - error_at) - BEAT_LEAD;
      position_center = REUSE_PROBE_POSITION - int'(read_at - error_at) + REUSE_READ_LAG;
      for (int hold_offset = -HOLD_SPAN; hold_offset <= HOLD_SPAN; hold_offset++)
        for (int position_offset = -POSITION_SPAN; position_offset <= POSITION_SPAN; position_offset++) begin
          hold = hold_center + hold_offset < 0 ? 0 : hold_center + hold_offset;
          position = position_center + position_offset;
          position = position < 0 ? 0 : (position > REUSE_STREAM_LOADS - COLD_LOADS ? REUSE_STREAM_LOADS - COLD_LOADS : position);
          failures_at_start = check::failures;
          reused_slot_case(hold, position, second_miss[0], 0, error_at, fill_end, read_at);
          $display("second miss %0d, hold %0d, cold loads from %0d: last beat %0d and cold line read %0d cycles from the error, %s",
                   second_miss, hold, position, fill_end - error_at, read_at - error_at,
                   check::failures == failures_at_start ? "pass" : "FAIL");
          if (check::failures != failures_at_start)
            failed = {failed, $sformatf(" %0d/%0d/%0d", second_miss, hold, position)};
        end
    end
    if (failed != "")
      $error("PR-3 reused slot case fails at second miss/last-beat hold/cold load position%s", failed);
    say("PR-3 with the killed load in wait slot 1 at either generation and a held load of thread 1 in slot 0; the other thread's loads all return");
  endtask

  task automatic run_test(string test, int unsigned seed);
    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "hazards": run_hazards();
      "halts": run_halts();
      "uncached": run_uncached();
      "redirect": run_redirect();
      "backpressure": run_backpressure();
      "bus_error": run_bus_error();
      "memory_order": run_memory_order();
      "fence": run_fence();
      "random": run_random(seed);
      "write_back_error": run_write_back_error();
      "halt_pending": run_halt_pending();
      "restart_late_store": run_restart_late_store();
      "restart_held_fill": run_restart_held_fill();
      "restart_uncached_hang": run_restart_uncached_hang();
      "restart_uncached_data": run_restart_uncached_data();
      "restart_stale_repeat": run_restart_stale_repeat();
      "restart_reused_slot": run_restart_reused_slot();
      "error_pc_branch": run_error_pc_branch();
      "error_pc_transfers": run_error_pc_transfers();
      "misaligned_target": run_misaligned_target();
      "misaligned_target_late": run_misaligned_target_late();
      "miss_other_thread": run_miss_other_thread();
      "dependent_chain": run_dependent_chain();
      default: check::fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    string test;
    int unsigned seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (test == "backpressure" || test == "hazards")
      cycle_limit = 150000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    fetch.random_state ^= seed * 32'h9e37_79b9;
    bus.random_state ^= seed * 32'h85eb_ca6b;
    ring.random_state ^= seed * 32'hc2b2_ae35;
    image = new();
    $timeformat(-9, 1, " ns", 12);
    $display("test %s, seed %0d, clk %.4f ns, ring_clk %.1f ns", test, seed, period_ns, ring_period_ns);
    run_tests(test, seed);
    finish();
  end

endmodule
