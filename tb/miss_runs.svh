  localparam int SUM_LOADS = 40;
  localparam int HELD_FILL = 1000;
  localparam int ALONE_MARGIN = 100;

  // Thread 0 misses on a line whose fill is held HELD_FILL cycles and slips instructions behind
  // the miss, each reading the load's register or, as a chain, the one before so that each waits
  // in a row of its own. Thread 1 warms a line, sums SUM_LOADS hits of it with an add slipping on
  // each load, and stores the sum to its device block. With no waiting instructions, thread 0
  // halts at once. Cycles are counted from the end of the reset.
  task automatic held_rows_case(int waiting, bit chain, output longint store_at, output bit fill_ended);
    program_builder p;
    logic [31:0] held_line = programs::data_base(0) + 32'h2400;
    logic [31:0] hot_line = programs::data_base(1) + 32'h2400;
    longint start;

    fresh_models();
    cycle_limit = cycle + 20000;
    bus.stretch[held_line] = HELD_FILL;

    p = builder(0);
    if (waiting > 0) begin
      p.li(10, held_line);
      p.put(rv32::lw(1, 10, 0));
      for (int index = 0; index < waiting; index++)
        p.put(rv32::addi(2 + index, chain ? 1 + index : 1, index + 1));
    end
    p.put(rv32::ebreak());
    p.word(held_line, 32'h0000_7100);

    p = builder(1);
    p.li(10, hot_line);
    p.li(21, programs::device_block(1));
    p.put(rv32::lw(5, 10, 0));
    p.put(rv32::fence());
    for (int index = 0; index < SUM_LOADS; index++) begin
      p.put(rv32::lw(5, 10, 4 * (index % 8)));
      p.put(rv32::add(6, 6, 5));
    end
    p.put(rv32::sw(6, 21, 0));
    p.put(rv32::ebreak());
    for (int index = 0; index < 8; index++)
      p.word(hot_line + 4 * index, 32'h0101_0000 * (index + 1) + 32'h11 * index);

    prepare(1000);
    power_up();
    start = cycle;
    while (bus.device.log[1].size() == 0 && cycle - start < HELD_FILL + 1000)
      @(posedge clk);
    store_at = bus.device.log[1].size() > 0 ? cycle - start : -1;
    fill_ended = bus.last_fill_end.exists(held_line);
    finish_threads();
  endtask

  // thread 1 alone gives the bound, then six instructions reading the held load's register, and
  // chains of 2, 4 and 8 rows
  task automatic run_miss_other_thread();
    longint alone;
    longint store_at;
    longint bound;
    bit fill_ended;
    int waiting [] = '{6, 2, 4, 8};
    string text;

    held_rows_case(0, 0, alone, fill_ended);
    check::truth($sformatf("thread 1 alone: no store within %0d cycles", HELD_FILL + 1000), alone > 0);
    bound = alone + ALONE_MARGIN;
    $display("thread 1 alone stores its sum %0d cycles after reset, bound %0d", alone, bound);
    foreach (waiting[index]) begin
      held_rows_case(waiting[index], index > 0, store_at, fill_ended);
      text = index > 0 ? $sformatf("a chain of %0d rows", waiting[index]) : "six addi reading x1";
      $display("%s in thread 0 behind a held fill: thread 1 stores its sum %0d cycles after reset, fill %s", text,
               store_at, fill_ended ? "already ended" : "still held");
      check::truth($sformatf("%s in thread 0 behind a held fill: thread 1 stored its sum at cycle %0d, bound %0d", text,
                             store_at, bound), store_at > 0 && store_at <= bound && !fill_ended);
    end
    say($sformatf("thread 1's slipped sum of %0d hits is not held by thread 0's slipped rows waiting on a fill held %0d cycles",
                  SUM_LOADS, HELD_FILL));
  endtask

  localparam int CHAIN_CASES = 12;

  // One chain from a cold line A to a cold line B or C per case. The word at A holds the address
  // that the chain carries to the last load, and H is a line that the case warms first. Cases 10
  // and 11 end in a primary miss: the address is overwritten by a constant, or comes from a hit.
  function automatic string dependent_case(program_builder p, int kind, logic [31:0] region,
                                           output int expected [4]);
    logic [31:0] a_line = region;
    logic [31:0] b_line = region + 32'h40;
    logic [31:0] h_line = region + 32'h80;
    logic [31:0] c_line = region + 32'hc0;

    expected = '{2, 1, 0, 1};
    p.word(a_line, b_line);
    p.word(b_line, 32'hb000_0000 + region[15:0]);
    p.word(h_line, 32'h4800_0000 + region[15:0]);
    p.word(h_line + 4, c_line);
    p.word(c_line, 32'hc000_0000 + region[15:0]);
    p.li(10, a_line);
    p.li(11, h_line);
    p.li(7, 32'h40);
    if (kind == 6 || kind == 7 || kind == 11) begin
      p.put(rv32::lw(9, 11, 0));
      p.put(rv32::fence());
    end

    case (kind)
      0: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::addi(2, 1, 0));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); addi x2,x1,0; lw x3,0(x2)";
      end
      1: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::addi(2, 1, 0));
        p.put(rv32::xor_(3, 2, 0));
        p.put(rv32::lw(4, 3, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); addi x2,x1,0; xor x3,x2,x0; lw x4,0(x3)";
      end
      2: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::fence());
        p.put(rv32::addi(1, 1, 0));
        p.put(rv32::fence());
        p.put(rv32::lw(3, 1, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); fence; addi x1,x1,0; fence; lw x3,0(x1)";
      end
      3: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::fence());
        p.put(rv32::addi(2, 1, 0));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); fence; addi x2,x1,0; lw x3,0(x2) through the A1 bypass";
      end
      4: begin
        p.word(a_line, b_line - 32'h40);
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::add(2, 7, 1));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); add x2,x7,x1 with x7 a constant; lw x3,0(x2)";
      end
      5: begin
        p.li(7, 1);
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::mul(2, 1, 7));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); mul x2,x1,x7; lw x3,0(x2)";
      end
      6: begin
        expected = '{3, 2, 0, 1};
        p.word(a_line, h_line + 4);
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::lw(5, 1, 0));
        p.put(rv32::lw(6, 5, 0));
        p.put(rv32::ebreak());
        return "lw of H; fence; lw x1,0(A); lw x5,0(x1) hitting H; lw x6,0(x5)";
      end
      7: begin
        expected = '{3, 2, 0, 1};
        p.word(a_line, h_line + 4);
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::div(13, 7, 7));
        p.put(rv32::div(13, 13, 7));
        p.put(rv32::add(5, 13, 0));
        p.put(rv32::lw(5, 1, 0));
        p.put(rv32::lw(6, 5, 0));
        p.put(rv32::ebreak());
        return "the same with the hit's write slipped behind a write of x5 waiting on two divides";
      end
      8: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::fence());
        p.put(rv32::div(14, 0, 7));
        p.put(rv32::add(2, 1, 14));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); fence; div x14,x0,x7; add x2,x1,x14 slipping with x1 captured; lw x3,0(x2)";
      end
      9: begin
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::fence());
        p.put(rv32::div(14, 7, 7));
        p.put(rv32::mul(2, 1, 14));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); fence; div x14,x7,x7; mul x2,x1,x14 slipping with x1 captured; lw x3,0(x2)";
      end
      10: begin
        expected = '{2, 2, 0, 0};
        p.put(rv32::lw(1, 10, 0));
        p.put(rv32::addi(2, 1, 0));
        p.li(2, b_line);
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw x1,0(A); addi x2,x1,0; li x2,B; lw x3,0(x2)";
      end
      default: begin
        expected = '{2, 2, 0, 0};
        p.put(rv32::lw(1, 11, 4));
        p.put(rv32::addi(2, 1, 0));
        p.put(rv32::lw(3, 2, 0));
        p.put(rv32::ebreak());
        return "lw of H; fence; lw x1,4(H) hitting; addi x2,x1,0; lw x3,0(x2)";
      end
    endcase
  endfunction

  // each case restarts thread 0 on a cold region with thread 1 halted, and the four counters are
  // read before and after it
  task automatic run_dependent_chain();
    program_builder p;
    logic [31:0] code [CHAIN_CASES];
    string text [CHAIN_CASES];
    int expected [CHAIN_CASES][4];
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    string names [4] = '{"LOAD_MISSES", "PRIMARY_MISSES", "SECONDARY_MISSES", "DEPENDENT_MISSES"};

    for (int thread = 0; thread < THREADS; thread++) begin
      p = builder(thread);
      p.put(rv32::ebreak());
    end
    for (int kind = 0; kind < CHAIN_CASES; kind++) begin
      code[kind] = programs::boot_pc(0) + 32'h1000 + 32'h100 * kind;
      p.org(code[kind]);
      text[kind] = dependent_case(p, kind, programs::data_base(0) + 32'h4000 + 32'h100 * kind, expected[kind]);
    end
    prepare(100);
    power_up();
    identify();
    wait_halted('1, 100);
    read_misses(earlier);

    foreach (code[kind]) begin
      restart(0, code[kind]);
      reference[0].restart(code[kind]);
      reference[0].run(100);
      wait_halted(1, 100);
      read_misses(later);
      for (int counter = 0; counter < 4; counter++)
        check::equal($sformatf("%s: %s", text[kind], names[counter]), later[counter] - earlier[counter],
                     expected[kind][counter]);
      $display("%s: %0d load misses, %0d primary, %0d secondary, %0d dependent", text[kind], later[0] - earlier[0],
               later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]);
      earlier = later;
    end
    finish_threads();
    say("dependent misses through ALU chains in both pipes, multiplies, captured operands, load hits and fences; primary after an overwritten address and after a hit");
  endtask
