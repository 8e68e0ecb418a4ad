  localparam logic [7:0] CACHE_ERROR = 8'h41;
  localparam int DIVIDE_CYCLES = 35;
  localparam int DIVIDES = 20;

  // several runs in one simulation, each from its own power-up
  task automatic run_tests(string list, int unsigned seed);
    string names [$];
    int start = 0;
    longint budget = cycle_limit;

    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    foreach (names[index]) begin
      if (index > 0)
        fresh_models();
      // the write-back error test reads back every register of both threads five times over the ring
      cycle_limit = cycle + ((names[index] == "write_back_error") ? 90000 : budget);
      $display("run %s from cycle %0d", names[index], cycle);
      run_test(names[index], seed);
    end
  endtask

  // default settings and an empty image for the next run of a list
  function automatic void fresh_models();
    image = new();
    exact_counts = 1;
    foreach (skip[thread])
      skip[thread] = '0;
    bus.ready_percent = 100;
    bus.late_percent = 0;
    bus.late_max = 0;
    bus.interleave = 0;
    bus.error_base = 32'hffff_ffff;
    bus.error_limit = 32'hffff_ffff;
    bus.device_error = 32'hffff_ffff;
    bus.writeback_error_line = 32'hffff_ffff;
    bus.writeback_errors = 0;
    bus.stretch.delete();
    bus.last_beat_hold.delete();
    bus.last_fill_end.delete();
    bus.last_uncached_read = -1;
    bus.fill_error_taken = -1;
    bus.uncached_error_taken = -1;
    bus.released_by.delete();
    bus.probe_after_reset = 0;
    bus.failed_writebacks.delete();
    bus.writeback_error_taken = -1;
    bus.last_read.delete();
    bus.last_uncached_write = -1;
    fetch.stall_percent = 0;
    fetch.offer_unready = 0;
    fetch.probe_after_reset = 0;
    ring.gap_percent = 0;
  endfunction

  // reference steps up to an address, or to a halt
  function automatic void run_to(int thread, logic [31:0] address);
    for (int count = 0; count < 100000; count++)
      if (reference[thread].pc == address || !reference[thread].step())
        return;
  endfunction

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read(address, value);
    check::equal(what, value, expected);
  endtask

  task automatic expect_status(int thread, logic [4:0] expected, string when);
    logic [31:0] value;
    read(STATUS + 8'(thread), value);
    check::equal($sformatf("thread %0d STATUS %s", thread, when), value[5:0], {1'b0, expected});
  endtask

  // stopped at a pending halt, not yet halted
  task automatic expect_not_halted(int thread, string when);
    logic [31:0] value;
    read(STATUS + 8'(thread), value);
    check::equal($sformatf("thread %0d STATUS bits 4 and 0 %s", thread, when), {value[4], value[0]}, 2'b10);
  endtask

  // stores and loads over a cold region, one new line every few iterations
  function automatic void store_load_loop(program_builder p, logic [31:0] region, int iterations);
    logic [31:0] top;
    p.li(10, region);
    p.li(11, iterations);
    p.li(12, 32'h300);
    programs::align(p);
    top = p.here;
    p.put(rv32::lw(5, 10, 0));
    p.put(rv32::addi(12, 12, 5));
    p.put(rv32::sw(12, 10, 4));
    p.put(rv32::mul(14, 12, 11));
    p.put(rv32::add(13, 13, 5));
    p.put(rv32::addi(10, 10, 24));
    p.put(rv32::xor_(15, 15, 14));
    p.put(rv32::addi(11, 11, -1));
    p.put(rv32::bne(11, 0, p.offset_to(p.here, top)));
  endfunction

  // the line's write-back fails: a store to it, a second dirty line of its set touched last,
  // then a third line of the set, which evicts it
  function automatic void evict_line(program_builder p, logic [31:0] line, logic [31:0] value);
    p.li(20, line);
    p.li(21, line + 32'h2000);
    p.li(22, line + 32'h4000);
    p.li(1, value);
    p.put(rv32::sw(1, 20, 0));
    p.put(rv32::sw(1, 20, 8));
    p.put(rv32::sw(1, 21, 0));
    p.put(rv32::fence());
    p.nops(8);
    p.put(rv32::lw(2, 21, 4));
    p.nops(8);
    p.put(rv32::lw(3, 22, 0));
    p.put(rv32::add(4, 3, 2));
  endfunction

  // loads of the whole line into x1 to x8, then an order-dependent sum of the listed words in x9
  function automatic void load_back(program_builder p, logic [31:0] line, logic [31:0] words [$]);
    p.li(20, line);
    for (int index = 0; index < 8; index++)
      p.put(rv32::lw(1 + index, 20, 4 * index));
    p.li(9, 0);
    foreach (words[index]) begin
      p.li(21, words[index]);
      p.put(rv32::lw(10, 21, 0));
      p.put(rv32::xor_(9, 9, 10));
      p.put(rv32::slli(11, 9, 1));
      p.put(rv32::add(9, 11, 10));
    end
    p.put(rv32::ebreak());
  endfunction

  // the failed line as memory holds it, in every thread's reference
  function automatic void forget_line(logic [31:0] line);
    for (int thread = 0; thread < THREADS; thread++)
      for (int beat = 0; beat < 4; beat++)
        reference[thread].memory.data[(line >> 3) + beat] = bus.memory.read64(line + 8 * beat);
  endfunction

  // one thread's view of a line, which the other thread stored to, given to the other
  function automatic void share_line(logic [31:0] line, int from, int to);
    for (int beat = 0; beat < 4; beat++)
      reference[to].memory.data[(line >> 3) + beat] = reference[from].memory.read64(line + 8 * beat);
  endfunction

  task automatic wait_bus(ref longint stamp, input string what, input int limit);
    for (int count = 0; count < limit && stamp < 0; count++)
      @(posedge clk);
    check::truth($sformatf("%s not seen within %0d cycles", what, limit), stamp >= 0);
  endtask

  task automatic run_write_back_error();
    program_builder p;
    logic [31:0] failed_line = programs::data_base(0) + 32'h0400;
    logic [31:0] clean_line = programs::data_base(0) + 32'h0800;
    logic [31:0] dirty_line = programs::data_base(0) + 32'h0a00;
    logic [31:0] region [THREADS];
    logic [31:0] blocked_code = programs::boot_pc(1) + 32'h1000;
    logic [31:0] parked_code [THREADS];
    logic [31:0] store_code [THREADS];
    logic [31:0] check_code [THREADS];
    logic [31:0] halting_load [THREADS];
    logic [31:0] words [THREADS][$];
    logic [31:0] value;
    longint error_cycle;
    longint clear_cycle;
    int unsigned writebacks;
    int unsigned uncached_reads;
    int unsigned walk_start;
    logic [31:0] walk_line;
    logic [31:0] parked_line = programs::data_base(0) + 32'h0600;
    logic [31:0] flag_word = programs::data_base(0) + 32'h1400;
    logic [31:0] late_code [THREADS];
    logic [31:0] late_load [THREADS];
    longint parked_cycle;

    exact_counts = 0;
    region[0] = programs::data_base(0) + 32'h3000;
    region[1] = programs::data_base(1) + 32'h3800;
    bus.writeback_error_line = failed_line;

    // thread 0 evicts the line in the middle of its stores and loads, then loads it
    p = builder(0);
    store_load_loop(p, region[0], 20);
    evict_line(p, failed_line, 32'h1111_0001);
    store_load_loop(p, region[0] + 20 * 24, 12);
    p.put(rv32::fence());
    p.li(20, failed_line);
    halting_load[0] = p.here;
    p.put(rv32::lw(6, 20, 12));
    p.put(rv32::ebreak());

    // thread 1 runs its own loop through the error
    p = builder(1);
    store_load_loop(p, region[1], 100);
    p.put(rv32::ebreak());

    p.org(blocked_code);
    p.li(10, region[1]);
    p.put(rv32::sw(0, 10, 8));
    p.put(rv32::lw(7, 10, 8));
    p.li(20, failed_line);
    halting_load[1] = p.here;
    p.put(rv32::lw(6, 20, 8));
    p.put(rv32::ebreak());

    // while the error is kept: thread 1 stores to the line, thread 0 fills a clean line, reads
    // the device and then misses with a dirty victim
    store_code[1] = programs::boot_pc(1) + 32'h1400;
    p.org(store_code[1]);
    p.li(20, failed_line);
    p.li(1, 32'h2222_0002);
    p.put(rv32::sw(1, 20, 4));
    p.put(rv32::lw(7, 20, 4));
    p.put(rv32::sb(1, 20, 16));
    p.put(rv32::lw(9, 20, 16));
    p.put(rv32::add(8, 7, 9));
    p.put(rv32::ebreak());

    store_code[0] = programs::boot_pc(0) + 32'h1400;
    p = builder(0);
    p.org(store_code[0]);
    p.li(10, clean_line);
    p.put(rv32::lw(11, 10, 0));
    p.li(12, programs::device_block(0));
    p.put(rv32::lw(13, 12, 8));
    p.li(14, dirty_line);
    p.li(15, dirty_line + 32'h2000);
    p.li(16, dirty_line + 32'h4000);
    p.li(1, 32'h3333_0003);
    p.put(rv32::sw(1, 14, 0));
    p.put(rv32::sw(1, 15, 4));
    p.put(rv32::fence());
    p.nops(8);
    p.put(rv32::lw(17, 15, 4));
    p.nops(8);
    p.put(rv32::lw(18, 16, 0));
    p.put(rv32::add(19, 18, 17));
    p.put(rv32::ebreak());

    // six dirty lines per thread for the clean walk
    for (int thread = 0; thread < THREADS; thread++) begin
      parked_code[thread] = programs::boot_pc(thread) + 32'h1800;
      p = builder(thread);
      p.org(parked_code[thread]);
      p.li(10, programs::data_base(thread) + 32'h0c00 + 32'h200 * thread);
      p.li(1, 32'h4444_0000 + 32'h100 * thread);
      for (int line = 0; line < 6; line++) begin
        p.put(rv32::addi(1, 1, 1));
        p.put(rv32::sw(1, 10, 32 * line + 4 * line));
      end
      p.put(rv32::ebreak());
      for (int line = 0; line < 6; line++)
        words[thread].push_back(programs::data_base(thread) + 32'h0c00 + 32'h200 * thread + 32 * line + 4 * line);
    end

    // a load of each thread parks on a write-back whose response comes late and fails: thread 0
    // evicts the line and then loads it, thread 1 waits for a flag that thread 0 stores once the
    // evicting fill has returned, and then loads it
    late_code[0] = programs::boot_pc(0) + 32'h2800;
    p = builder(0);
    p.org(late_code[0]);
    evict_line(p, parked_line, 32'h5555_0005);
    p.li(23, flag_word);
    p.put(rv32::ori(24, 3, 1));
    p.put(rv32::sw(24, 23, 0));
    p.put(rv32::andi(25, 24, 0));
    p.put(rv32::add(26, 20, 25));
    late_load[0] = p.here;
    p.put(rv32::lw(6, 26, 12));
    p.put(rv32::ebreak());

    image.load_word(flag_word, 0);
    late_code[1] = programs::boot_pc(1) + 32'h2800;
    p = builder(1);
    p.org(late_code[1]);
    p.li(23, flag_word);
    p.li(20, parked_line);
    begin
      logic [31:0] poll = p.here;
      p.put(rv32::lw(5, 23, 0));
      p.put(rv32::beq(5, 0, p.offset_to(p.here, poll)));
    end
    p.put(rv32::andi(25, 5, 0));
    p.put(rv32::add(26, 20, 25));
    late_load[1] = p.here;
    p.put(rv32::lw(6, 26, 8));
    p.put(rv32::ebreak());

    // every line read back at the end
    for (int index = 0; index < 32; index++)
      words[0].push_back(region[0] + 24 * index + 4 * (index % 2));
    for (int index = 0; index < 100; index += 3)
      words[1].push_back(region[1] + 24 * index + 4 * (index % 2));
    words[0].push_back(dirty_line);
    words[0].push_back(dirty_line + 32'h2004);
    words[0].push_back(failed_line + 32'h2000);
    words[0].push_back(parked_line);
    words[0].push_back(parked_line + 32'h8);
    words[0].push_back(parked_line + 32'h2000);
    words[0].push_back(flag_word);
    for (int thread = 0; thread < THREADS; thread++) begin
      check_code[thread] = programs::boot_pc(thread) + 32'h2000;
      p = builder(thread);
      p.org(check_code[thread]);
      load_back(p, failed_line, words[thread]);
    end

    prepare(0);
    power_up();
    identify();
    expect_register(CACHE_CTRL, 0, "CACHE_CTRL after reset");
    expect_register(CACHE_ERROR, 0, "CACHE_ERROR after reset");

    // the write-back fails in mid-traffic
    wait_bus(bus.writeback_error_taken, "failed write-back", 20000);
    error_cycle = bus.writeback_error_taken;
    writebacks = bus.writebacks;
    check::truth($sformatf("failed write-backs %p, expected only %h", bus.failed_writebacks, failed_line),
                 bus.failed_writebacks.size() == 1 && bus.failed_writebacks[0] == failed_line);
    expect_register(CACHE_CTRL, 2, "CACHE_CTRL after the failed write-back");
    expect_register(CACHE_ERROR, failed_line, "CACHE_ERROR after the failed write-back");
    expect_status(1, 5'b10000, "when the write-back failed");

    // the storing thread halts on its load of the line, the other runs to its EBREAK
    run_to(0, halting_load[0]);
    reference[0].error_base = failed_line;
    reference[0].error_limit = failed_line + 32;
    reference[0].run(10);
    reference[1].run(100000);
    forget_line(failed_line);
    skip[0][6] = 1;
    wait_halted('1, 200);
    expect_status(0, 5'b01101, "after its load of the failed line");
    check_thread(0, 0);
    check_thread(1, 1);
    say("write-back answered with an error in mid-traffic: CACHE_CTRL and CACHE_ERROR set, the storing thread halts with cause 6 on its load of the line, the other runs on");

    // the other thread's load of the line
    restart(1, blocked_code);
    reference[1].restart(blocked_code);
    reference[1].error_base = failed_line;
    reference[1].error_limit = failed_line + 32;
    reference[1].run(100);
    skip[1][6] = 1;
    wait_halted(2, 100);
    expect_status(1, 5'b01101, "after its load of the failed line");
    check_thread(1, 0);
    expect_register(CACHE_CTRL, 2, "CACHE_CTRL after the second halt");
    expect_register(CACHE_ERROR, failed_line, "CACHE_ERROR after the second halt");
    say("load of the failed line by the thread that did not store to it halts with cause 6");

    // a store to the line, a clean fill, a device read and a dirty victim while the bit is set
    for (int thread = 0; thread < THREADS; thread++) begin
      reference[thread].error_base = 32'hffff_ffff;
      reference[thread].error_limit = 32'hffff_ffff;
      reference[thread].restart(store_code[thread]);
      reference[thread].run(100);
      skip[thread] = '0;
    end
    uncached_reads = bus.uncached_reads;
    restart(0, store_code[0]);
    restart(1, store_code[1]);
    for (int count = 0; count < 4000 && !bus.last_read.exists(dirty_line + 32'h2000); count++)
      @(posedge clk);
    repeat (400) @(posedge clk);
    check::truth("fill with an invalid victim held while the error bit is set", bus.last_read.exists(clean_line));
    check::equal("device reads while the error bit is set", bus.uncached_reads - uncached_reads, 1);
    check::truth("second line of the dirty set not filled", bus.last_read.exists(dirty_line + 32'h2000));
    check::truth("miss with a dirty victim went ahead while the error bit is set", !bus.last_read.exists(dirty_line + 32'h4000));
    check::equal("write-backs while the error bit is set", bus.writebacks, writebacks);
    check::truth("failed line read again while the error bit is set", bus.last_read[failed_line] < error_cycle);
    expect_not_halted(0, "waiting on a dirty victim");
    expect_not_halted(1, "waiting on its store to the failed line");

    // a clean command waits as well
    ring.write(CACHE_CTRL, 1);
    for (int poll = 0; poll < 4; poll++)
      expect_register(CACHE_CTRL, 3, "CACHE_CTRL during a clean with the error bit set");
    check::equal("write-backs during a clean with the error bit set", bus.writebacks, writebacks);
    check::truth("failed line read again during the clean", bus.last_read[failed_line] < error_cycle);
    expect_register(CACHE_ERROR, failed_line, "CACHE_ERROR during the clean");
    say("with the error bit set: store to the line held, clean fill and device read go ahead, dirty victim and clean walk wait");

    // clearing the bit lets everything finish
    clear_cycle = bus.cycle;
    ring.write(CACHE_CTRL, 2);
    for (int poll = 0; poll < 100; poll++) begin
      read(CACHE_CTRL, value);
      if (value == 0)
        break;
    end
    check::equal("CACHE_CTRL after clearing the error bit", value, 0);
    expect_register(CACHE_ERROR, 0, "CACHE_ERROR after clearing the error bit");
    check::truth("failed line not read again after the clear", bus.last_read[failed_line] > clear_cycle);
    check::truth("dirty victim not written back after the clear", bus.writebacks > writebacks);
    wait_halted('1, 100);
    check_thread(0, 1);
    check_thread(1, 1);
    say("after the clear: the store drains into the refetched line, the covered load was forwarded, the partly covered load waited for the store");

    // a write-back of the clean walk fails, and the walk waits for the clear
    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, parked_code[thread]);
      reference[thread].restart(parked_code[thread]);
      reference[thread].run(100);
    end
    wait_halted('1, 100);
    walk_start = bus.writebacks;
    error_cycle = bus.writeback_error_taken;
    bus.writeback_errors = 1;
    ring.write(CACHE_CTRL, 1);
    for (int count = 0; count < 5000 && bus.writeback_error_taken == error_cycle; count++)
      @(posedge clk);
    for (int poll = 0; poll < 4; poll++)
      expect_register(CACHE_CTRL, 3, "CACHE_CTRL after a write-back of the walk failed");
    check::equal("write-backs of the walk before the clear", bus.writebacks - walk_start, 1);
    walk_line = bus.failed_writebacks[$];
    check::truth("no failed write-back in the walk", bus.failed_writebacks.size() == 2);
    expect_register(CACHE_ERROR, walk_line, "CACHE_ERROR after a write-back of the walk failed");
    forget_line(walk_line);
    ring.write(CACHE_CTRL, 2);
    for (int poll = 0; poll < 100; poll++) begin
      read(CACHE_CTRL, value);
      if (value == 0)
        break;
    end
    check::equal("CACHE_CTRL after the walk", value, 0);
    check::equal("write-backs of the walk", bus.writebacks - walk_start, 12);
    say($sformatf("clean walk whose write-back of line %h failed stopped until the clear, then wrote back the other 11 lines", walk_line));

    // loads parked on a write-back that fails after they have parked
    bus.write_latency = 1500;
    bus.writeback_error_line = parked_line;
    error_cycle = bus.writeback_error_taken;
    reference[0].restart(late_code[0]);
    run_to(0, late_load[0]);
    reference[1].memory.data[flag_word >> 3] = reference[0].memory.read64(flag_word);
    reference[1].restart(late_code[1]);
    run_to(1, late_load[1]);
    for (int thread = 0; thread < THREADS; thread++) begin
      reference[thread].error_base = parked_line;
      reference[thread].error_limit = parked_line + 32;
      reference[thread].run(10);
    end
    check::equal("thread 1 reference halts at its load of the parked line", reference[1].cause, 6);
    check::equal("thread 0 reference halts at its load of the parked line", reference[0].cause, 6);
    restart(1, late_code[1]);
    restart(0, late_code[0]);
    for (int count = 0; count < 3000 && !(parked_line inside {bus.written_back}); count++)
      @(posedge clk);
    check::truth("write-back of the parked line not seen", parked_line inside {bus.written_back});
    parked_cycle = bus.cycle;
    repeat (100) @(posedge clk);
    expect_not_halted(0, "with its load parked on a write-back that has no response yet");
    expect_not_halted(1, "with its load parked on a write-back that has no response yet");
    check::truth("response of the parked line's write-back came before both threads were seen parked",
                 bus.writeback_error_taken == error_cycle);
    check::truth("parked line read from memory before its write-back was answered",
                 !bus.last_read.exists(parked_line) || bus.last_read[parked_line] < parked_cycle);
    wait_bus(bus.writeback_error_taken, "failed write-back of the parked line", 3000);
    wait_halted('1, 20);
    for (int thread = 0; thread < THREADS; thread++) begin
      expect_status(thread, 5'b01101, "after the write-back that its load waited on failed");
      skip[thread] = '0;
      skip[thread][6] = 1;
      check_thread(thread, 0);
    end
    expect_register(CACHE_CTRL, 2, "CACHE_CTRL after the parked line's write-back failed");
    expect_register(CACHE_ERROR, parked_line, "CACHE_ERROR after the parked line's write-back failed");
    forget_line(parked_line);
    bus.write_latency = 12;
    ring.write(CACHE_CTRL, 2);
    for (int poll = 0; poll < 100; poll++) begin
      read(CACHE_CTRL, value);
      if (value == 0)
        break;
    end
    check::equal("CACHE_CTRL after clearing the parked line's error", value, 0);
    for (int thread = 0; thread < THREADS; thread++) begin
      reference[thread].error_base = 32'hffff_ffff;
      reference[thread].error_limit = 32'hffff_ffff;
      skip[thread] = '0;
    end
    say("loads of both threads parked on a write-back with a late response, neither halted until the error arrived, then both halted with cause 6");

    // every line read back against the reference
    share_line(failed_line, 1, 0);
    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, check_code[thread]);
      reference[thread].restart(check_code[thread]);
      reference[thread].run(1000);
    end
    finish_threads();
    say("failed line, walk line and every stored word loaded back by both threads and checked in memory");
  endtask

  // twenty divides into x5 to x24 and five multiplies into x26 to x30, none fed by a load or by
  // each other, so they run on after the halt
  function automatic void divide_burst(program_builder p);
    for (int index = 0; index < DIVIDES; index++) begin
      case (index % 4)
        0: p.put(rv32::div(5 + index, 1, 2));
        1: p.put(rv32::divu(5 + index, 3, 4));
        2: p.put(rv32::rem(5 + index, 3, 2));
        default: p.put(rv32::remu(5 + index, 1, 4));
      endcase
      if (index % 4 == 3)
        p.put(rv32::mul(26 + index / 4, 1 + index / 4 % 4, 2));
    end
  endfunction

  function automatic void divide_operands(program_builder p, logic [31:0] seed);
    p.li(1, 32'd1000003 + seed);
    p.li(2, 32'd7);
    p.li(3, 32'hffff_ec78 - seed);
    p.li(4, 32'd13);
    p.li(31, 32'h31);
  endfunction

  // polls STATUS while the results land, with REG_DATA tried at every poll, until bit 0 rises;
  // the divides cannot finish before the earliest cycle given
  task automatic watch_settling(int thread, logic [2:0] cause, longint earliest);
    logic [31:0] status;
    logic [31:0] after;
    logic [31:0] value;
    logic [31:0] marker;
    bit read_done;
    bit write_done;
    bit taken = 0;
    int polls = 0;

    ring.write(REG_SELECT, 32'(thread) << 8 | 32'd24);
    for (int poll = 0; poll < 40; poll++) begin
      read(STATUS + 8'(thread), status);
      if (status[0] === 1'b1)
        break;
      polls++;
      if (cause == 3'd6)
        check::equal($sformatf("thread %0d STATUS while its divides finish", thread), status[4:0], {1'b0, cause, 1'b0});
      else
        check::equal($sformatf("thread %0d STATUS bits 4 and 0 while its divides finish", thread),
                     {status[4], status[0]}, 2'b10);

      // bit 0 never falls while the thread is halted, so a later STATUS tells whether a done answer came early
      marker = 32'hbad0_0000 + 32'(poll);
      ring.access(0, REG_DATA, '0, value, read_done);
      ring.access(1, REG_DATA, marker, value, write_done);
      read(STATUS + 8'(thread), after);
      check::truth($sformatf("thread %0d REG_DATA answered done while STATUS bit 0 reads 0", thread),
                   !(read_done || write_done) || after[0] === 1'b1);
      if (write_done) begin
        reference[thread].set_reg(24, marker);
        taken = 1;
      end
    end
    check::equal($sformatf("thread %0d STATUS once settled", thread), status[4:0], {1'b0, cause, 1'b1});
    check::truth($sformatf("thread %0d STATUS bit 0 read as 1 at bus cycle %0d, before its divides could finish at %0d",
                           thread, bus.cycle, earliest), bus.cycle >= earliest);
    check::truth($sformatf("thread %0d STATUS bit 0 already 1 at the first poll", thread), polls > 0);

    // a write taken while the divides ran must still be there once they are done
    if (taken) begin
      repeat (DIVIDES * (DIVIDE_CYCLES + 2) + 100) @(posedge clk);
      read(REG_DATA, value);
      check::equal($sformatf("thread %0d x24 written over the ring while its divides ran", thread), value,
                   reference[thread].regs[24]);
    end
    say($sformatf("thread %0d: %0d polls with STATUS bit 0 low and REG_DATA not done", thread, polls));
  endtask

  // right after STATUS bit 0 rises, with x24 still selected: the last divide's register written over
  // the ring, the second last divide's result read, then both read back after every divide would
  // have landed
  task automatic write_and_hold(int thread, logic [2:0] cause, bit compare_pc, logic [31:0] use_code);
    logic [31:0] value;
    int written [2] = '{24, 30};

    ring.write(REG_DATA, 32'h5eed_0024);
    read_register(thread, 23, value);
    check::equal($sformatf("thread %0d x23 right after STATUS bit 0 rose", thread), value, reference[thread].regs[23]);
    foreach (written[index]) begin
      ring.write(REG_SELECT, 32'(thread) << 8 | 32'(written[index]));
      ring.write(REG_DATA, 32'h5eed_0000 + 32'(written[index]));
      read(REG_DATA, value);
      check::equal($sformatf("thread %0d x%0d read back at once", thread, written[index]), value,
                   32'h5eed_0000 + 32'(written[index]));
    end
    repeat (DIVIDES * (DIVIDE_CYCLES + 2) + 100) @(posedge clk);
    foreach (written[index]) begin
      read_register(thread, written[index], value);
      check::equal($sformatf("thread %0d x%0d written over the ring, after every divide", thread, written[index]),
                   value, 32'h5eed_0000 + 32'(written[index]));
      reference[thread].set_reg(written[index], 32'h5eed_0000 + 32'(written[index]));
    end
    check_thread(thread, compare_pc);
    say($sformatf("thread %0d halted with cause %0d: every divide and multiply result in its register, x24 and x30 written over the ring kept",
                  thread, cause));

    restart(thread, use_code);
    reference[thread].restart(use_code);
    reference[thread].run(100);
    wait_halted(1 << thread, 100);
    check_thread(thread, 1);
  endtask

  task automatic run_halt_pending();
    program_builder p;
    logic [31:0] spin;
    logic [31:0] error_code = programs::boot_pc(1) + 32'h1000;
    logic [31:0] error_load;
    logic [31:0] error_end;
    logic [31:0] failing_line = programs::ERROR_BASE + 32'h300;
    logic [31:0] use_code [THREADS];
    longint marker;
    longint request;

    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;

    // thread 0 writes the device, then issues the divides and spins; the halt request follows the write
    p = builder(0);
    divide_operands(p, 0);
    p.li(9, 1500);
    programs::align(p);
    p.put(rv32::addi(9, 9, -1));
    p.put(rv32::bne(9, 0, -4));
    p.li(10, programs::device_block(0));
    p.put(rv32::fence());
    p.put(rv32::sw(1, 10, 20));
    divide_burst(p);
    spin = p.here;
    p.put(rv32::jal(0, 0));

    // thread 1 loads from a failing line with the divides behind the load
    p = builder(1);
    store_load_loop(p, programs::data_base(1) + 32'h3800, 40);
    p.put(rv32::ebreak());
    p.org(error_code);
    divide_operands(p, 6);
    p.li(10, failing_line);
    error_load = p.here;
    p.put(rv32::lw(25, 10, 0));
    divide_burst(p);
    error_end = p.here;
    p.put(rv32::ebreak());

    for (int thread = 0; thread < THREADS; thread++) begin
      use_code[thread] = programs::boot_pc(thread) + 32'h1800;
      p = builder(thread);
      p.org(use_code[thread]);
      p.put(rv32::add(1, 24, 30));
      p.put(rv32::sub(2, 24, 30));
      p.put(rv32::ebreak());
    end

    prepare(0);
    power_up();
    identify();

    // halt request with the divides in flight
    for (int count = 0; count < 20000 && bus.last_uncached_write < 0; count++)
      @(posedge clk);
    marker = bus.last_uncached_write;
    check::truth("device write of thread 0 not seen", marker >= 0);
    ring.write(CTRL, 2);
    run_to(0, spin);
    reference[0].halt(ref_model_pkg::CAUSE_REQUEST);
    reference[1].run(100000);
    watch_settling(0, 3'd7, marker + DIVIDES * DIVIDE_CYCLES - 40);
    write_and_hold(0, 3'd7, 1, use_code[0]);
    say("thread 0: registers written over the ring after the halt request kept their values, and the restart used them");

    // bus error on a load with the divides behind it
    wait_halted(2, 100);
    check_thread(1, 1);
    request = -1;
    restart(1, error_code);
    reference[1].restart(error_code);
    run_to(1, error_load);
    reference[1].restart(error_load + 4);
    run_to(1, error_end);
    reference[1].halt(ref_model_pkg::CAUSE_BUS_ERROR);
    skip[1][25] = 1;
    for (int count = 0; count < 2000 && !bus.last_read.exists(failing_line); count++)
      @(posedge clk);
    check::truth("failing line never read", bus.last_read.exists(failing_line));
    if (bus.last_read.exists(failing_line))
      request = bus.last_read[failing_line];
    watch_settling(1, 3'd6, request + DIVIDES * DIVIDE_CYCLES - 40);
    write_and_hold(1, 3'd6, 0, use_code[1]);
    say("thread 1: registers written over the ring after the bus error kept their values, and the restart used them");

    clean();
    check_memory();
    check_device();
  endtask

  // an uncached store of thread 0 is answered only once the restarted run has issued its load of
  // x24 to the held line, in the store's window slot; the divide into x24 must still win
  task automatic run_restart_late_store();
    program_builder p;
    logic [31:0] device = programs::device_block(0);
    logic [31:0] failing_line = programs::ERROR_BASE + 32'h500;
    logic [31:0] held_line = programs::data_base(0) + 32'h1400;
    logic [31:0] restart_code = programs::boot_pc(0) + 32'h1000;

    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    p = builder(0);
    programs::late_store_halt(p, device, failing_line);
    p.org(restart_code);
    programs::late_store_restart(p, held_line, device);
    p.word(held_line, 32'h4c0a_d024);
    p = builder(1);
    p.put(rv32::ebreak());

    // the store's response waits for the read of the held line, or 1500 cycles where the restart
    // waits for the store, so that neither order of the two can hang the run
    bus.stretch[device + 20] = 1500;
    bus.released_by[device + 20] = held_line;
    bus.stretch[held_line] = 150;
    prepare(100);
    power_up();
    identify();
    wait_halted(1, 100);
    expect_status(0, 5'b01101, "after its load of the failing line");

    restart(0, restart_code);
    reference[0].restart(restart_code);
    reference[0].run(1000);
    finish_threads();
    check::truth("held line never read", bus.last_read.exists(held_line));
    say("PR-1: uncached store held across a bus error halt and the restart, a load of x24 in its window slot, then a divide into x24; x24 over the ring and on the bus");
  endtask

  // as restart_late_store, but the load of x24 is followed 257 numbers later by an add into x24
  // that slips on its operand; the held fill of x24 must not land over the add
  task automatic run_restart_held_fill();
    program_builder p;
    logic [31:0] device = programs::device_block(0);
    logic [31:0] failing_line = programs::ERROR_BASE + 32'h600;
    logic [31:0] held_line = programs::data_base(0) + 32'h1800;
    logic [31:0] operand_line = programs::data_base(0) + 32'h1c00;
    logic [31:0] restart_code = programs::boot_pc(0) + 32'h1000;

    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    p = builder(0);
    programs::late_store_halt(p, device, failing_line);
    p.org(restart_code);
    programs::held_fill_restart(p, held_line, operand_line, device);
    p.word(held_line, 32'h4c0a_d018);
    p.word(operand_line, 32'h0000_1000);
    p = builder(1);
    p.put(rv32::ebreak());

    // the store is let go 60 cycles after the read of the held line, and the fill of that line
    // comes 400 cycles late, after the add; both holds are bounded where the restart waits
    bus.stretch[device + 20] = 1500;
    bus.released_by[device + 20] = held_line;
    bus.stretch[held_line] = 400;
    prepare(100);
    power_up();
    identify();
    wait_halted(1, 100);
    expect_status(0, 5'b01101, "after its load of the failing line");

    restart(0, restart_code);
    reference[0].restart(restart_code);
    reference[0].run(1000);
    finish_threads();
    check::truth("held line never read", bus.last_read.exists(held_line));
    check::truth("operand line never read", bus.last_read.exists(operand_line));
    say("PR-1: uncached store held across a bus error halt and the restart, a load of x24 in its window slot, then a slipped add into x24 ahead of the held fill; x24 over the ring and on the bus");
  endtask

  localparam int ALIGNMENT_SPAN = 12;
  localparam int PROBE_HOLD = 400;

  // polls STATUS until every thread of the mask has halted or the cycles have run out
  task automatic halted_within(bit [THREADS-1:0] mask, int cycles, output bit halted);
    logic [31:0] status;
    longint stop = cycle + cycles;
    halted = 0;
    while (!halted && cycle < stop) begin
      halted = 1;
      for (int thread = 0; thread < THREADS; thread++)
        if (mask[thread]) begin
          read(STATUS + 8'(thread), status);
          halted &= status[0] === 1'b1;
        end
      if (!halted)
        repeat (20) @(posedge clk);
    end
  endtask

  task automatic clean_within(int cycles, output bit done);
    logic [31:0] value;
    longint stop = cycle + cycles;
    ring.write(CACHE_CTRL, 1);
    done = 0;
    while (!done && cycle < stop) begin
      read(CACHE_CTRL, value);
      done = value[0] === 1'b0;
    end
  endtask

  task automatic status_text(output string text);
    logic [31:0] status [THREADS];
    for (int thread = 0; thread < THREADS; thread++)
      read(STATUS + 8'(thread), status[thread]);
    text = $sformatf("STATUS %h and %h", status[0], status[1]);
  endtask

  // PR-2 at one alignment: the failing fill's last beat is held by hold cycles. With a long device
  // answer, thread 1 parks two loads after the halt and before the answer arrives; otherwise both
  // threads are restarted and read their devices, and a clean follows.
  task automatic uncached_kill_case(int hold, bit long_answer, output longint read_at, output longint error_at);
    program_builder p;
    logic [31:0] device = programs::device_block(0);
    logic [31:0] failing_line = programs::ERROR_BASE + 32'h700;
    logic [31:0] first_line = programs::data_base(1) + 32'h1400;
    logic [31:0] second_line = programs::data_base(1) + 32'h1800;
    logic [31:0] restart_code [THREADS];
    string text;
    bit halted;
    bit done;

    fresh_models();
    cycle_limit = cycle + 20000;
    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    bus.last_beat_hold[failing_line] = hold;
    p = builder(0);
    programs::error_then_device(p, failing_line, device);
    p = builder(1);
    if (long_answer) begin
      programs::late_loads(p, first_line, second_line, 4);
      p.word(first_line, 32'h1111_1111);
      p.word(second_line, 32'h2222_2222);
      bus.stretch[device + 8] = 300;
      bus.stretch[first_line] = 500;
      bus.stretch[second_line] = 500;
    end else begin
      p.put(rv32::ebreak());
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      restart_code[thread] = programs::boot_pc(thread) + 32'h1000;
      p = builder(thread);
      p.org(restart_code[thread]);
      programs::device_after_restart(p, programs::device_block(thread));
    end
    prepare(1000);
    skip[0][2] = 1;
    skip[0][3] = 1;
    power_up();

    halted_within('1, 3000, halted);
    read_at = bus.last_uncached_read;
    error_at = bus.fill_error_taken;
    if (!halted) begin
      status_text(text);
      check::fail($sformatf("hold %0d: threads not halted 3000 cycles after reset, %s", hold, text));
      return;
    end
    check_thread(0, 0);
    check_thread(1, 1);
    if (long_answer)
      return;

    for (int thread = 0; thread < THREADS; thread++) begin
      restart(thread, restart_code[thread]);
      reference[thread].restart(restart_code[thread]);
      reference[thread].run(100);
    end
    halted_within('1, 3000, halted);
    if (!halted) begin
      status_text(text);
      check::fail($sformatf("hold %0d: device reads after the restart still waiting 3000 cycles later, %s", hold, text));
      return;
    end
    check_thread(0, 1);
    check_thread(1, 1);
    clean_within(3000, done);
    check::truth($sformatf("hold %0d: clean and invalidate not finished 3000 cycles after the command", hold), done);
  endtask

  // PR-2 swept: a first case with the error long after the device read gives both bus cycles, and
  // the last beat's hold is then stepped so that the error moves across the read
  task automatic sweep_uncached_kill(bit long_answer);
    longint read_at;
    longint error_at;
    int center;
    int hold;
    int failures_at_start;
    string failed = "";

    uncached_kill_case(PROBE_HOLD, long_answer, read_at, error_at);
    check::truth($sformatf("first case: device read at bus cycle %0d not ahead of the failing fill at %0d", read_at, error_at),
                 read_at >= 0 && error_at > read_at);
    center = PROBE_HOLD - int'(error_at - read_at);
    for (int offset = -ALIGNMENT_SPAN; offset <= ALIGNMENT_SPAN; offset++) begin
      hold = center + offset < 0 ? 0 : center + offset;
      failures_at_start = check::failures;
      uncached_kill_case(hold, long_answer, read_at, error_at);
      $display("hold %0d: failing fill ends %0d cycles %s, %s", hold,
               read_at < 0 ? 0 : (error_at > read_at ? error_at - read_at : read_at - error_at),
               read_at < 0 ? "with no device read" : (error_at > read_at ? "after the device read" : "before the device read"),
               check::failures == failures_at_start ? "pass" : "FAIL");
      if (check::failures != failures_at_start)
        failed = {failed, $sformatf(" %0d", hold)};
    end
    if (failed != "")
      $error("PR-2 %s case fails at last-beat holds%s", long_answer ? "wrong data" : "hang", failed);
  endtask

  task automatic run_restart_uncached_hang();
    sweep_uncached_kill(0);
    say("PR-2: device read started in the cycle its thread is killed by a failing fill, swept over the alignment; both threads' device reads after the restart and a clean finish");
  endtask

  task automatic run_restart_uncached_data();
    sweep_uncached_kill(1);
    say("PR-2: the same with the device answer held until thread 1 has parked two loads; thread 1 reads memory, not the device");
  endtask
