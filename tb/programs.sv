`timescale 1ns / 1ps

package programs;

  import rv32::*;
  import memory_image_pkg::*;
  import program_builder_pkg::*;

  localparam logic [31:0] DEVICE_BASE = 32'hf000_0000;
  localparam logic [31:0] ERROR_BASE = 32'h000e_0000;
  localparam logic [31:0] ERROR_LIMIT = 32'h000e_1000;
  localparam logic [31:0] DEVICE_ERROR = 32'hf000_0f00;
  localparam logic [31:0] SHARED_BASE = 32'h0006_0000;
  localparam int WORKLOAD_ITERATIONS = 50;
  localparam int CHAIN_NODES = 8;
  localparam logic [31:0] CHAIN_BASE = 32'h0002_2100;
  localparam logic [31:0] CHAIN_CODE = 32'h0000_7000;
  localparam logic [31:0] ADDRESS_CODE = 32'h0000_9000;
  localparam int FENCE_ROUNDS = 8;

  function automatic logic [31:0] boot_pc(int thread);
    return 32'h0001_0000 * thread;
  endfunction

  function automatic logic [31:0] data_base(int thread);
    return 32'h0002_0000 + 32'h0001_0000 * thread;
  endfunction

  function automatic logic [31:0] device_block(int thread);
    return DEVICE_BASE + 32'h100 * thread;
  endfunction

  // the next instruction goes to slot 0 of a fetch pair
  function automatic void align(program_builder p);
    if (p.here[2])
      p.put(nop());
  endfunction

  function automatic void loop_back(program_builder p, int rs1, int rs2, logic [31:0] target);
    p.put(bne(rs1, rs2, p.offset_to(p.here, target)));
  endfunction

  // four groups of ten pairs per iteration with five loads each, of which only the first
  // group's third load streams, one line per iteration, so that one load in twenty misses
  function automatic void workload(program_builder p, int thread);
    logic [31:0] top;
    p.li(1, data_base(thread) + 32'h1000);
    p.li(2, data_base(thread) + 32'h4000);
    p.li(3, WORKLOAD_ITERATIONS);
    for (int index = 10; index <= 23; index++)
      p.put(addi(index, 0, index));
    align(p);
    top = p.here;
    for (int group = 0; group < 4; group++) begin
      p.put(lw(5, 1, 0));
      p.put(addi(10, 10, 1));
      p.put(lw(6, 1, 4));
      p.put(xor_(11, 11, 3));
      if (group == 0)
        p.put(lw(7, 2, 0));
      else
        p.put(lw(7, 1, 20));
      p.put(add(12, 12, 5));
      p.put(lw(8, 1, 8));
      p.put(add(13, 13, 6));
      p.put(lw(9, 1, 12));
      if (group == 0)
        p.put(addi(2, 2, 32));
      else
        p.put(addi(21, 21, 1));
      p.put(sw(12, 1, 16));
      p.put(add(15, 15, 8));
      p.put(mul(17, 3, 10));
      p.put(add(16, 16, 9));
      p.put(add(14, 14, 7));
      p.put(slli(18, 10, 1));
      p.put(xor_(19, 19, 17));
      p.put(or_(20, 20, 18));
      if (group < 3) begin
        p.put(addi(22, 22, group));
        p.put(addi(23, 23, 1));
      end
    end
    p.put(addi(3, 3, -1));
    loop_back(p, 3, 0, top);
    p.put(ebreak());
  endfunction

  // dependent loads around a ring of eight lines
  function automatic void chain_data(program_builder p);
    for (int node = 0; node < CHAIN_NODES; node++)
      p.word(CHAIN_BASE + 32'h40 * node, CHAIN_BASE + 32'h40 * ((node + 1) % CHAIN_NODES));
  endfunction

  function automatic void chain(program_builder p, int loads);
    p.li(5, CHAIN_BASE);
    for (int index = 0; index < loads; index++)
      p.put(lw(5, 5, 0));
    p.put(ebreak());
  endfunction

  // independent ALU pairs, or one dependent chain
  function automatic void alu_block(program_builder p, int instructions, bit dependent);
    for (int index = 0; index < instructions; index++)
      if (dependent)
        p.put(addi(5, 5, 1));
      else
        p.put(addi(10 + index % 8, 10 + index % 8, 1));
    p.put(ebreak());
  endfunction

  // full pairs with a load addressed by the previous pair's ALU result, in a register that has just
  // had a slipped reader
  localparam int POINTER = 25;

  function automatic void address_block(program_builder p, int iterations);
    p.li(POINTER, CHAIN_BASE);
    p.put(lw(POINTER, POINTER, 0));
    p.put(add(24, POINTER, 0));
    p.nops(16);
    align(p);
    for (int index = 0; index < iterations; index++) begin
      p.put(xori(POINTER, POINTER, 8));
      p.put(addi(26, 26, 1));
      p.put(lw(11 + index % 8, POINTER, 0));
      p.put(addi(27, 27, 1));
    end
    p.put(ebreak());
  endfunction

  // two threads of loads, stores, multiplies and branches for the reset runs
  function automatic void traffic(program_builder p, int thread, int iterations);
    logic [31:0] top;
    p.li(10, data_base(thread) + 32'h3000);
    p.li(11, iterations);
    p.li(12, 32'h100 * (thread + 1));
    p.li(13, 0);
    p.li(15, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(addi(12, 12, 3));
    p.put(sw(12, 10, 4));
    p.put(mul(14, 12, 11));
    p.put(add(13, 13, 5));
    p.put(addi(10, 10, 24));
    p.put(xor_(15, 15, 14));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.put(sw(13, 10, 0));
    p.put(ebreak());
  endfunction

  // independent writes of x9 to x14 that read nothing
  function automatic void long_gap(program_builder p, int gap);
    for (int index = 0; index < gap; index++)
      p.put(addi(9 + index % 6, 0, index));
  endfunction

  function automatic void sequence_first(program_builder p, logic [31:0] stretched_line, logic [31:0] held_line);
    p.nops(3);
    p.put(addi(8, 0, 1));
    long_gap(p, 300);
    p.put(addi(8, 8, 4));

    // a fill held past 200 cycles and a store held behind it
    p.li(20, stretched_line);
    p.li(21, held_line);
    p.put(sw(8, 21, 16));
    p.put(lw(7, 20, 0));
    p.put(sw(7, 21, 8));
    long_gap(p, 300);
    p.put(addi(7, 0, 5));
    p.put(lw(22, 21, 8));
    p.put(add(23, 22, 7));
    p.put(sw(23, 21, 12));
    p.put(ebreak());
  endfunction

  function automatic void sequence_second(program_builder p, logic [31:0] cold_line);
    p.nops(10);
    p.put(addi(5, 0, 77));
    long_gap(p, 300);
    p.li(20, cold_line);
    p.put(lw(5, 20, 0));
    p.put(addi(6, 5, 1));
    p.put(sw(6, 20, 4));

    // the same with a slipped multiply as the late writer
    p.put(addi(24, 0, 9));
    long_gap(p, 300);
    p.put(lw(25, 20, 32));
    p.put(mul(24, 25, 25));
    p.put(add(26, 24, 0));
    p.put(ebreak());
  endfunction

  // a write applied before a held fill of the same register, then a slipped write at the far
  // end of the window; the fill must lose to it
  function automatic void wrap_case(program_builder p, logic [31:0] line, int gap);
    p.li(20, line);
    p.nops(4);
    p.put(addi(24, 0, 1));
    p.put(lw(24, 20, 0));
    long_gap(p, gap);
    p.put(addi(24, 0, 5));
    p.put(ebreak());
  endfunction

  // a missing load and a younger slipped write to its register, the write one instruction later
  // in each round, so that in some rounds the replayed fill and the write meet in one cycle
  function automatic void fill_against_write(program_builder p, logic [31:0] region, int first_gap, int rounds);
    p.li(20, region);
    p.li(6, 0);
    for (int round = 0; round < rounds; round++) begin
      p.put(lw(24, 20, 0));
      p.nops(first_gap + round);
      p.put(addi(24, 0, round + 1));
      p.put(fence());
      p.put(add(6, 6, 24));
      p.put(sw(24, 20, 4));
      p.put(addi(20, 20, 32));
    end
    p.put(ebreak());
  endfunction

  // cold-array sum in which every load slips its register write
  function automatic void slip_first(program_builder p, logic [31:0] array, int length);
    logic [31:0] top;
    p.li(10, array);
    p.li(11, length);
    p.li(6, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(addi(10, 10, 4));
    p.put(add(6, 6, 5));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.put(sw(6, 10, 0));

    // the same loop again, now on cached lines
    p.li(10, array);
    p.li(11, length);
    p.li(7, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(addi(10, 10, 4));
    p.put(add(7, 7, 5));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);

    // multiply and divide with slipped readers, into registers that the other thread's slipped
    // instructions still use
    p.li(1, 6);
    p.li(2, 7);
    p.li(4, 3);
    p.li(12, 100);
    p.put(mul(5, 1, 2));
    p.put(add(8, 5, 4));
    p.put(div(9, 12, 2));
    p.put(add(13, 9, 4));
    p.put(rem(25, 12, 2));
    p.put(sub(15, 25, 4));
    for (int rd = 16; rd < 32; rd++)
      p.put(mul(rd, 1, 2));
    p.put(ebreak());
  endfunction

  function automatic void slip_second(program_builder p, logic [31:0] cold, logic [31:0] hot, logic [31:0] cold_store, logic [31:0] cold_data);
    logic [31:0] top;
    p.li(1, 6);
    p.li(2, 7);
    p.li(4, 3);
    p.li(12, 100);
    p.li(20, cold);
    p.li(21, hot);
    p.li(22, cold_store);
    p.li(23, cold_data);
    p.put(lw(31, 21, 4));
    p.nops(8);

    // slli and its consumer in one row, both slipping behind a miss
    p.put(lw(7, 20, 0));
    align(p);
    p.put(slli(8, 7, 2));
    p.put(add(9, 8, 12));

    // multiply and divide followed by a slipped reader
    p.put(lw(3, 20, 64));
    align(p);
    p.put(mul(5, 1, 2));
    p.put(add(6, 5, 3));
    p.put(div(15, 12, 2));
    p.put(add(16, 15, 3));

    // back to back with ready operands
    p.put(mul(17, 1, 2));
    p.put(add(18, 17, 4));
    p.put(div(19, 12, 2));
    p.put(add(24, 19, 4));
    p.put(rem(25, 12, 2));
    p.put(sub(26, 25, 4));

    // load, then two dependent ALU operations
    align(p);
    p.put(lw(27, 21, 0));
    p.put(addi(28, 27, 1));
    p.put(addi(29, 28, 1));
    p.put(lw(30, 21, 4));
    p.put(add(13, 30, 29));
    p.put(xor_(14, 13, 30));

    // store with slipped data, then a load of the same word
    p.put(mul(10, 1, 2));
    align(p);
    p.put(nop());
    p.put(sw(10, 21, 8));
    p.put(lw(11, 21, 8));
    p.put(lw(5, 22, 0));
    p.put(mul(10, 10, 2));
    p.put(nop());
    p.put(sw(10, 22, 4));
    p.put(lw(6, 22, 4));
    p.put(lw(15, 23, 0));
    p.put(addi(16, 15, 5));
    p.put(nop());
    p.put(sw(16, 21, 12));
    p.put(lw(17, 21, 12));

    // a younger write to the register of a missing load, which the fill must leave alone
    p.li(24, cold_data + 32'h100);
    p.put(lw(3, 24, 0));
    p.put(addi(3, 0, 11));

    // a replayed load and a younger slipped write to its register, zero to five cycles apart,
    // with the two loads in either order
    p.li(25, 0);
    for (int variant = 0; variant < 12; variant++) begin
      int delay = variant % 6;
      p.li(24, cold_data + 32'h200 + 32'h40 * variant);
      if (variant < 6) begin
        p.put(lw(6, 24, 0));
        p.put(lw(5, 24, 4));
      end else begin
        p.put(lw(5, 24, 4));
        p.put(lw(6, 24, 0));
      end
      p.put(add(7, 6, 0));
      for (int step = 0; step < delay; step++)
        p.put(addi(7, 7, 1));
      p.put(add(5, 7, 0));
      p.nops(40);
      p.put(add(25, 25, 5));
    end

    // by now the other thread has multiplied into x16 to x31, and none of that may hold these rows
    p.li(29, 150);
    top = p.here;
    p.put(addi(29, 29, -1));
    loop_back(p, 29, 0, top);
    p.li(28, cold_data + 32'h600);
    p.put(lw(30, 28, 0));
    for (int rd = 16; rd < 32; rd++)
      if (rd != 30)
        p.put(add(rd, rd, 30));
    p.put(ebreak());
  endfunction

  // uncached accesses to the own device block
  function automatic void uncached(program_builder p, int thread, logic [31:0] cold_line);
    p.li(10, device_block(thread));
    p.li(1, 32'h1122_3344 + thread);
    p.li(2, 32'ha0b0_c0d0);
    p.li(20, cold_line);

    // a store and a load of one register, which must reach the device
    p.put(sw(1, 10, 0));
    p.put(lw(3, 10, 0));

    // a control write behind a cached store miss, then a status read
    p.put(sw(2, 20, 0));
    p.put(sw(2, 10, 20));
    p.put(lw(4, 10, 16));

    // reads with side effects inside one block
    p.put(lw(5, 10, 8));
    p.put(lw(6, 10, 8));
    p.put(lw(7, 10, 12));
    p.put(lw(8, 10, 8));

    // byte, half and word accesses by strobe
    p.put(sb(2, 10, 1));
    p.put(sh(2, 10, 2));
    p.put(sb(1, 10, 7));
    p.put(sh(1, 10, 4));
    p.put(lb(11, 10, 1));
    p.put(lbu(12, 10, 3));
    p.put(lh(13, 10, 2));
    p.put(lhu(14, 10, 6));
    p.put(lw(15, 10, 4));
    p.put(lh(16, 10, 14));
    p.put(lbu(17, 10, 9));
    p.put(lw(18, 10, 0));
    p.put(lhu(19, 10, 22));
    p.put(ebreak());
  endfunction

  // forward branches taken, a slipped branch, a return through JALR and a loop exit,
  // each with poisoned instructions on the wrong path
  function automatic void redirect(program_builder p, int thread, logic [31:0] array, int length);
    logic [31:0] top;
    logic [31:0] skip_first;
    logic [31:0] skip_second;
    logic [31:0] call;
    logic [31:0] function_entry;
    p.li(10, array);
    p.li(11, length);
    p.li(13, device_block(thread));
    p.li(15, data_base(thread) + 32'h3800);
    p.li(12, 0);
    p.li(16, 0);
    p.li(17, 0);
    p.li(31, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(addi(10, 10, 4));
    skip_first = p.hole();
    p.put(addi(12, 12, 1));
    p.put(sw(12, 15, 0));
    p.patch(skip_first, beq(5, 0, p.offset_to(skip_first, p.here)));
    p.put(andi(14, 11, 1));
    skip_second = p.hole();
    p.put(addi(16, 16, 3));
    p.put(sw(16, 13, 24));
    p.patch(skip_second, bne(14, 0, p.offset_to(skip_second, p.here)));
    call = p.hole();
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.put(sw(12, 15, 4));
    p.put(ebreak());
    p.put(addi(31, 31, 1));
    p.put(sw(31, 15, 8));
    function_entry = p.here;
    p.patch(call, jal(1, p.offset_to(call, function_entry)));
    p.put(addi(17, 17, 1));
    p.put(jalr(0, 1, 0));
    p.put(addi(31, 31, 7));
    p.put(sw(31, 15, 12));
    p.put(sw(31, 13, 24));
  endfunction

  // code with address bits 31 and 30 set, so that every redirect, link and AUIPC value carries them
  function automatic logic [31:0] far_code(int thread);
    return 32'hc000_0000 + 32'h0001_0000 * thread;
  endfunction

  // AUIPC, then a JAL and a JALR through its link, each over a poisoned instruction
  function automatic void far_links(program_builder p);
    logic [31:0] jump;
    logic [31:0] link;
    p.put(auipc(1, 0));
    p.put(auipc(2, 32'h8_0001));
    jump = p.hole();
    p.put(addi(31, 31, 1));
    p.patch(jump, jal(3, p.offset_to(jump, p.here)));
    link = p.hole();
    p.put(addi(31, 31, 2));
    p.patch(link, jalr(4, 3, p.offset_to(jump + 4, p.here)));
  endfunction

  // a forward branch taken in every round, so that the thread redirects from A1 every few cycles
  function automatic void far_early_branches(program_builder p, logic [31:0] data, int rounds);
    logic [31:0] top;
    logic [31:0] skip;
    p.li(11, rounds);
    p.li(12, 0);
    p.li(13, data);
    p.li(14, 0);
    align(p);
    top = p.here;
    p.put(addi(12, 12, 1));
    skip = p.hole();
    p.put(sw(12, 13, 0));
    p.patch(skip, beq(0, 0, p.offset_to(skip, p.here)));
    p.put(auipc(15, 0));
    p.put(add(14, 14, 15));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.put(sw(14, 13, 8));
  endfunction

  // a taken forward branch on a divide result, resolved in E1; the 0 to 11 instructions in front
  // of each divide move its redirect across the other thread's
  function automatic void far_late_branches(program_builder p, logic [31:0] data, int rounds);
    logic [31:0] skip;
    p.li(6, 1000);
    p.li(7, 7);
    p.li(8, 142);
    p.li(9, 0);
    p.li(13, data);
    p.li(16, 0);
    for (int round = 0; round < rounds; round++) begin
      p.nops(round % 12);
      p.put(div(5, 6, 7));
      skip = p.hole();
      p.put(sw(5, 13, 4));
      p.patch(skip, beq(5, 8, p.offset_to(skip, p.here)));
      p.put(add(9, 9, 5));
      p.put(auipc(10, 0));
      p.put(add(16, 16, 10));
    end
    p.put(sw(16, 13, 8));
  endfunction

  // a mispredicted branch with an ECALL at its target
  function automatic void far_halt(program_builder p);
    logic [31:0] skip = p.hole();
    p.put(addi(31, 31, 4));
    p.patch(skip, beq(0, 0, p.offset_to(skip, p.here)));
    p.put(ecall());
  endfunction

  // stores to every line of a region larger than the thread's share of the cache,
  // then a sum over the same lines
  function automatic void sweep(program_builder p, logic [31:0] region, int lines);
    logic [31:0] top;
    p.li(10, region);
    p.li(11, lines);
    p.li(12, 32'h1000);
    align(p);
    top = p.here;
    p.put(sw(12, 10, 0));
    p.put(addi(12, 12, 7));
    p.put(sb(12, 10, 9));
    p.put(addi(10, 10, 32));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.li(10, region);
    p.li(11, lines);
    p.li(13, 0);
    p.li(14, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(addi(10, 10, 32));
    p.put(lw(6, 10, -24));
    p.put(add(13, 13, 5));
    p.put(xor_(14, 14, 6));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.put(ebreak());
  endfunction

  // stores to a line whose fill fails
  function automatic void error_stores(program_builder p);
    p.li(10, ERROR_BASE);
    p.li(1, 32'h55);
    for (int index = 0; index < 8; index++)
      p.put(sw(1, 10, 4 * index));
    p.put(addi(30, 0, 1));
    p.put(ebreak());
  endfunction

  function automatic void error_neighbour(program_builder p, logic [31:0] region, int stores);
    logic [31:0] top;
    p.li(10, region);
    p.li(11, stores);
    p.li(12, 1);
    align(p);
    top = p.here;
    p.put(sw(12, 10, 0));
    p.put(addi(10, 10, 4));
    p.put(addi(12, 12, 3));
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, top);
    p.li(21, device_block(1));
    p.put(sw(12, 21, 0));
    p.li(20, ERROR_BASE);
    p.put(lw(5, 20, 8));
    p.put(addi(30, 0, 1));
    p.put(ebreak());
  endfunction

  // restart after a bus error halt, then an uncached read that fails
  function automatic void recovery(program_builder p, int thread);
    p.li(10, data_base(thread) + 32'h3c00);
    p.li(1, 32'h7700 + thread);
    p.put(sw(1, 10, 0));
    p.put(lw(2, 10, 0));
    p.put(addi(3, 2, 1));
    p.put(ebreak());
    p.li(11, DEVICE_ERROR);
    p.put(lw(4, 11, 0));
    p.put(ebreak());
  endfunction

  // a failing fill halts the thread while divides wait for the divider
  localparam int LATE_DIVIDES = 12;

  function automatic void late_divides(program_builder p, logic [31:0] failing_line, int count);
    p.li(10, failing_line);
    p.li(1, 1000);
    p.li(2, 7);
    p.put(lw(3, 10, 0));
    for (int index = 0; index < count; index++)
      p.put(div(5 + index, 1, 2));
    p.put(ebreak());
  endfunction

  // restarted while the last divide still runs: its register gets a fill and then a younger write
  function automatic void after_divides(program_builder p, logic [31:0] cold_line, int rd);
    p.li(21, cold_line);
    p.put(lw(rd, 21, 0));
    p.put(addi(rd, 0, 77));
    p.put(ebreak());
  endfunction

  // restarted while divides still queue: no register write of the halted run may follow
  function automatic void plain_after_divides(program_builder p, int rd);
    p.put(addi(rd, 0, 77));
    p.put(ebreak());
  endfunction

  // one load whose fill fails, and loads of the other thread waiting in the remaining slots
  function automatic void lone_error(program_builder p, logic [31:0] failing_line);
    p.li(10, failing_line);
    p.put(lw(4, 10, 4));
    p.put(ebreak());
  endfunction

  function automatic void waiting_loads(program_builder p, logic [31:0] region, int count);
    p.li(10, region);
    for (int index = 0; index < count; index++)
      p.put(lw(11 + index, 10, 32'h40 * index));
    p.put(add(20, 11, 12));
    p.put(ebreak());
  endfunction

  // restart cases: sequence numbers count every issued instruction from the clk reset and go on
  // across a restart, so the halted run's uncached store takes number 7 and its failing load 8
  localparam int LATE_STORE_SEQ = 7;

  // writes that read nothing, so that none of them slips or holds a sequence number
  function automatic void independent_block(program_builder p, int count);
    for (int index = 0; index < count; index++)
      p.put(addi(12 + index % 2, 0, index));
  endfunction

  function automatic void late_store_halt(program_builder p, logic [31:0] device, logic [31:0] failing_line);
    logic [31:0] origin = p.here;
    p.li(10, device);
    p.li(11, failing_line);
    p.li(1, 32'h5a5a);
    p.nops(LATE_STORE_SEQ - int'((p.here - origin) / 4));
    p.put(sw(1, 10, 20));
    p.put(lw(2, 11, 0));
    p.put(ebreak());
  endfunction

  // numbered from 9 after the restart: the load of x24 takes 263 and the first divide 519, both in
  // the store's window slot, and the last divide's 521 reads as older than 263
  function automatic void late_store_restart(program_builder p, logic [31:0] held_line, logic [31:0] device);
    logic [31:0] origin = p.here;
    p.li(8, 999);
    p.li(9, 3);
    p.li(20, held_line);
    p.li(10, device);
    independent_block(p, 254 - int'((p.here - origin) / 4));
    p.put(lw(24, 20, 0));
    independent_block(p, 255);
    p.put(div(7, 8, 9));
    p.put(div(7, 7, 9));
    p.put(div(24, 7, 9));
    p.put(sw(24, 10, 0));
    p.put(ecall());
  endfunction

  // the same numbering with a slipped write in place of the divides: x25 misses, so the add into
  // x24 at 520 waits in the E-pipe and writes before the held fill, whose 263 reads as younger
  function automatic void held_fill_restart(program_builder p, logic [31:0] held_line, logic [31:0] operand_line,
                                            logic [31:0] device);
    logic [31:0] origin = p.here;
    p.li(20, held_line);
    p.li(21, operand_line);
    p.li(10, device);
    independent_block(p, 254 - int'((p.here - origin) / 4));
    p.put(lw(24, 20, 0));
    independent_block(p, 254);
    p.put(lw(25, 21, 0));
    independent_block(p, 1);
    p.put(addi(24, 25, 32'h25));
    p.put(sw(24, 10, 0));
    p.put(ecall());
  endfunction

  // sets S, S + 0x2000 and S + 0x4000 share one set of the cache
  function automatic void store_wait(program_builder p, logic [31:0] base);
    logic [31:0] x_line = base;
    logic [31:0] y_line = base + 32'h2000;
    logic [31:0] z_line = base + 32'h4000;
    logic [31:0] hot = base + 32'h0100;
    logic [31:0] late = base + 32'h0140;
    logic [31:0] l0 = base + 32'h0180;

    p.li(1, 32'hab);
    p.li(7, 1000);
    p.li(8, 7);
    p.li(20, hot);
    p.put(lw(3, 20, 0));

    // byte store, then a word load that it does not cover
    p.li(10, x_line + 32'h40);
    p.put(sb(1, 10, 0));
    p.put(lw(2, 10, 0));
    p.put(sb(1, 20, 1));
    p.put(lw(4, 20, 0));

    // three lines of one set with a store waiting on a divide
    p.li(10, x_line);
    p.li(11, y_line);
    p.li(12, z_line);
    p.put(div(9, 7, 8));
    p.put(sw(9, 12, 0));
    p.put(sb(1, 10, 0));
    p.put(sb(1, 11, 0));
    p.put(lw(13, 10, 0));
    p.put(lw(14, 11, 0));

    // a load miss, then a store to the same word whose data comes after the fill
    p.li(10, late);
    p.put(lw(15, 10, 0));
    p.put(div(16, 7, 8));
    p.put(div(16, 16, 8));
    p.put(sw(16, 10, 0));
    p.put(lw(17, 10, 0));

    // the same with the store data ready, so the drain competes with the replay
    p.li(29, base + 32'h01c0);
    p.put(lw(30, 29, 0));
    p.put(sw(7, 29, 0));
    p.put(lw(31, 29, 0));

    // two and three misses to one set between hits
    p.li(10, l0);
    p.li(27, l0 + 32'h2000);
    p.li(28, l0 + 32'h4000);
    p.put(lw(18, 10, 0));
    p.put(lw(19, 20, 4));
    p.put(lw(21, 27, 0));
    p.put(lw(22, 20, 8));
    p.put(lw(23, 28, 0));
    p.put(lw(24, 20, 12));
    p.put(add(25, 18, 21));
    p.put(add(26, 25, 23));
    p.put(ebreak());
  endfunction

  // two dirty lines of one set, the first touched again, then a third line, which must evict
  // the second
  function automatic void least_recent(program_builder p, logic [31:0] first);
    p.li(10, first);
    p.li(11, first + 32'h2000);
    p.li(12, first + 32'h4000);
    p.li(1, 32'h600d);
    p.put(sw(1, 10, 0));
    p.put(sw(1, 11, 0));
    p.put(fence());
    p.nops(8);
    p.put(lw(2, 10, 4));
    p.nops(8);
    p.put(lw(3, 12, 0));
    p.nops(60);
  endfunction

  // a dirty victim refetched right after eviction, and a store to it while it is replaced
  function automatic void victim(program_builder p, logic [31:0] base, int variants);
    p.li(3, 32'h3333_0000);
    p.li(7, 32'h7777_0000);
    p.li(13, 0);
    p.li(14, 0);
    for (int gap = 0; gap < variants; gap++) begin
      logic [31:0] v_line = base + 32'h80 * gap;
      p.li(10, v_line);
      p.li(11, v_line + 32'h2000);
      p.li(12, v_line + 32'h4000);
      p.put(lw(1, 10, 0));
      p.put(lw(2, 11, 0));
      p.put(addi(3, 3, 1));
      p.put(sw(3, 10, 8));
      p.put(lw(4, 11, 4));
      p.put(lw(5, 12, 0));
      p.nops(gap);
      p.put(lw(6, 10, 8));
      p.put(add(13, 13, 6));

      p.li(10, v_line + 32'h20);
      p.li(11, v_line + 32'h2020);
      p.li(12, v_line + 32'h4020);
      p.put(lw(1, 10, 0));
      p.put(lw(2, 11, 0));
      p.put(sw(3, 10, 8));
      p.put(lw(4, 11, 4));
      p.put(lw(5, 12, 0));
      p.nops(gap);
      p.put(addi(7, 7, 1));
      p.put(sw(7, 10, 0));
      p.put(lw(8, 10, 0));
      p.put(add(14, 14, 8));
    end
    p.put(ebreak());
  endfunction

  // store, fence, load of the line that the other thread stores
  function automatic void fence_pair(program_builder p, int thread);
    logic [31:0] mine = SHARED_BASE + 32'h1000 * thread;
    logic [31:0] theirs = SHARED_BASE + 32'h1000 * (1 - thread);
    logic [31:0] top;
    p.li(20, mine);
    p.li(21, theirs);
    for (int round = 0; round < FENCE_ROUNDS; round++) begin
      p.put(lw(9, 20, 64 * round));
      p.put(lw(9, 21, 64 * round));
    end
    p.li(1, 1);
    p.li(3, 20);
    align(p);
    top = p.here;
    p.put(addi(3, 3, -1));
    loop_back(p, 3, 0, top);
    for (int round = 0; round < FENCE_ROUNDS; round++) begin
      p.put(sw(1, 20, 64 * round));
      p.put(fence());
      p.put(lw(10 + round, 21, 64 * round));
      p.nops(round % 3);
    end
    p.put(ebreak());
  endfunction

  function automatic void fence_data(program_builder p);
    for (int thread = 0; thread < 2; thread++)
      for (int round = 0; round < FENCE_ROUNDS; round++)
        p.word(SHARED_BASE + 32'h1000 * thread + 64 * round, 0);
  endfunction

  // one precise halt per segment, each restarted over the ring at the next
  localparam logic [31:0] HALT_SEGMENT = 32'h100;

  function automatic void halt_segments(program_builder p);
    logic [31:0] origin = p.here;
    logic [31:0] spin;
    logic [31:0] wait_loop;

    // the first halt comes while the other thread has loads waiting for fills
    p.li(11, 400);
    wait_loop = p.here;
    p.put(addi(11, 11, -1));
    loop_back(p, 11, 0, wait_loop);
    p.li(10, data_base(0) + 32'h0400);
    p.li(1, 32'h0bad_cafe);
    p.put(lw(2, 10, 2));
    p.put(addi(3, 0, 1));
    p.put(ebreak());

    p.org(origin + HALT_SEGMENT);
    p.put(sw(1, 10, 0));
    p.put(sh(1, 10, 5));
    p.put(addi(3, 0, 2));
    p.put(ebreak());

    p.org(origin + 2 * HALT_SEGMENT);
    p.put(lh(4, 10, 0));
    p.put(32'hffff_ffff);
    p.put(addi(3, 0, 3));
    p.put(ebreak());

    p.org(origin + 3 * HALT_SEGMENT);
    p.put(lbu(5, 10, 3));
    p.put(ecall());
    p.put(addi(3, 0, 4));
    p.put(ebreak());

    // a CSR access, which this core does not implement
    p.org(origin + 4 * HALT_SEGMENT);
    p.put(lhu(7, 10, 2));
    p.put(32'h3000_1073);
    p.put(addi(3, 0, 5));
    p.put(ebreak());

    // spins until a halt request arrives
    p.org(origin + 5 * HALT_SEGMENT);
    p.put(addi(6, 0, 0));
    spin = p.here;
    p.put(addi(6, 6, 1));
    p.put(jal(0, p.offset_to(p.here, spin)));

    // x20 is written over the ring before this segment runs
    p.org(origin + 6 * HALT_SEGMENT);
    p.put(add(21, 20, 20));
    p.put(sw(21, 10, 8));
    p.put(ebreak());
  endfunction

  // three lines of one set loaded in turn, so that every load misses
  function automatic void conflict_loop(program_builder p, logic [31:0] line, int iterations);
    logic [31:0] top;
    p.li(10, line);
    p.li(11, line + 32'h2000);
    p.li(12, line + 32'h4000);
    p.li(13, iterations);
    p.li(14, 0);
    align(p);
    top = p.here;
    p.put(lw(5, 10, 0));
    p.put(lw(6, 11, 4));
    p.put(lw(7, 12, 8));
    p.put(add(14, 14, 5));
    p.put(add(14, 14, 6));
    p.put(add(14, 14, 7));
    p.put(addi(13, 13, -1));
    loop_back(p, 13, 0, top);
  endfunction

  // corner values of the M extension, every branch both ways, upper immediates, and a return
  // through code at two far addresses
  localparam logic [31:0] FAR_CODE = 32'h5555_5540;
  localparam logic [31:0] OTHER_FAR_CODE = 32'h2aaa_aaa0;

  function automatic void corners(program_builder p);
    logic [31:0] skip;
    p.li(28, FAR_CODE);
    p.put(jalr(29, 28, 0));
    p.put(ebreak());
    p.put(ebreak());
    p.put(sw(29, 28, 64));
    p.li(1, 32'h8000_0000);
    p.li(2, 32'hffff_ffff);
    p.li(3, 0);
    p.li(4, 7);
    p.put(div(5, 1, 2));
    p.put(rem(6, 1, 2));
    p.put(div(7, 4, 3));
    p.put(divu(8, 4, 3));
    p.put(rem(9, 4, 3));
    p.put(remu(10, 4, 3));
    p.put(mulh(11, 1, 1));
    p.put(mulhsu(12, 2, 2));
    p.put(mulhu(13, 2, 2));
    p.put(mul(14, 1, 2));
    p.put(divu(15, 2, 4));
    p.put(remu(16, 2, 4));
    p.put(srai(17, 1, 31));
    p.put(sra(18, 1, 4));
    p.put(slti(19, 2, 0));
    p.put(sltiu(20, 4, -1));
    p.put(slt(21, 1, 4));
    p.put(xori(22, 4, -1));
    p.put(ori(23, 3, 32'h7ff));
    p.put(andi(24, 2, 32'h555));
    p.put(auipc(25, 32'h12345));
    p.put(lui(26, 32'hfffff));
    p.put(32'h0000_100f);
    p.li(27, 0);
    for (int kind = 0; kind < 6; kind++)
      for (int variant = 0; variant < 2; variant++) begin
        int first = kind < 2 ? 1 : (variant ? 4 : 1);
        int second = kind < 2 ? (variant ? 4 : 1) : (variant ? 1 : 4);
        int offset;
        skip = p.hole();
        p.put(addi(27, 27, 1 << (2 * kind + variant)));
        offset = p.offset_to(skip, p.here);
        case (kind)
          0: p.patch(skip, beq(first, second, offset));
          1: p.patch(skip, bne(first, second, offset));
          2: p.patch(skip, blt(first, second, offset));
          3: p.patch(skip, bge(first, second, offset));
          4: p.patch(skip, bltu(first, second, offset));
          default: p.patch(skip, bgeu(first, second, offset));
        endcase
      end
    p.put(ebreak());

    // far code: out, across, and back to the instruction after the first jump
    p.org(FAR_CODE);
    p.li(30, OTHER_FAR_CODE);
    p.put(jalr(31, 30, 0));
    p.org(OTHER_FAR_CODE);
    p.put(addi(30, 31, 0));
    p.put(jalr(0, 29, 8));
    p.put(ebreak());
  endfunction

  // random instructions over 32 lines that share eight sets, repeated three times
  function automatic void random_program(program_builder p, int thread, int unsigned seed, int length);
    int unsigned state = seed * 32'h2545_f491 + thread + 1;
    logic [31:0] region = data_base(thread) + 32'h6000;
    logic [31:0] top;

    for (int rd = 1; rd <= 25; rd++)
      p.li(rd, check::next_random(state));
    p.li(26, device_block(thread));
    for (int way = 0; way < 4; way++)
      p.li(28 + way, region + 32'h2000 * way);
    p.li(27, 3);
    align(p);
    top = p.here;
    for (int index = 0; index < length; index++) begin
      int unsigned pick = check::next_random(state) % 100;
      int rd = 1 + check::next_random(state) % 25;
      int rs1 = 1 + check::next_random(state) % 26;
      int rs2 = 1 + check::next_random(state) % 26;
      int base = 28 + check::next_random(state) % 4;
      int offset = check::next_random(state) % 256;
      int kind = check::next_random(state) % 8;
      if (pick < 40) begin
        case (check::next_random(state) % 10)
          0: p.put(add(rd, rs1, rs2));
          1: p.put(sub(rd, rs1, rs2));
          2: p.put(xor_(rd, rs1, rs2));
          3: p.put(sll(rd, rs1, rs2));
          4: p.put(sra(rd, rs1, rs2));
          5: p.put(sltu(rd, rs1, rs2));
          6: p.put(addi(rd, rs1, offset - 128));
          7: p.put(slt(rd, rs1, rs2));
          8: p.put(and_(rd, rs1, rs2));
          default: p.put(srli(rd, rs1, offset % 32));
        endcase
      end else if (pick < 65) begin
        case (kind % 5)
          0: p.put(lb(rd, base, offset));
          1: p.put(lh(rd, base, offset & ~1));
          2: p.put(lbu(rd, base, offset));
          3: p.put(lhu(rd, base, offset & ~1));
          default: p.put(lw(rd, base, offset & ~3));
        endcase
      end else if (pick < 80) begin
        case (kind % 3)
          0: p.put(sb(rs2, base, offset));
          1: p.put(sh(rs2, base, offset & ~1));
          default: p.put(sw(rs2, base, offset & ~3));
        endcase
      end else if (pick < 88) begin
        case (kind % 4)
          0: p.put(mul(rd, rs1, rs2));
          1: p.put(mulh(rd, rs1, rs2));
          2: p.put(mulhsu(rd, rs1, rs2));
          default: p.put(mulhu(rd, rs1, rs2));
        endcase
      end else if (pick < 92) begin
        case (kind % 4)
          0: p.put(div(rd, rs1, rs2));
          1: p.put(divu(rd, rs1, rs2));
          2: p.put(rem(rd, rs1, rs2));
          default: p.put(remu(rd, rs1, rs2));
        endcase
      end else if (pick < 97) begin
        int skip = 1 + kind % 3;
        case (kind % 6)
          0: p.put(beq(rs1, rs2, 4 * (skip + 1)));
          1: p.put(bne(rs1, rs2, 4 * (skip + 1)));
          2: p.put(blt(rs1, rs2, 4 * (skip + 1)));
          3: p.put(bge(rs1, rs2, 4 * (skip + 1)));
          4: p.put(bltu(rs1, rs2, 4 * (skip + 1)));
          default: p.put(bgeu(rs1, rs2, 4 * (skip + 1)));
        endcase
      end else if (kind % 2 == 0) begin
        p.put(sw(rs2, 26, offset % 2 * 4));
      end else begin
        p.put(lw(rd, 26, 8));
      end
    end

    // a forward branch at the end of the body lands here and never skips the loop control
    p.nops(3);
    p.put(addi(27, 27, -1));
    loop_back(p, 27, 0, top);
    p.put(ebreak());
  endfunction

  // kill alignment cases: a load of a failing line, and after a block of ALU instructions a
  // read of a pop counter, so that the error can be moved across the start of the device read
  localparam int DEVICE_READ_SPACING = 150;

  function automatic void error_then_device(program_builder p, logic [31:0] failing_line, logic [31:0] device);
    p.li(10, failing_line);
    p.li(11, device);
    p.put(lw(2, 10, 0));
    independent_block(p, DEVICE_READ_SPACING);
    p.put(lw(3, 11, 8));
    p.put(ebreak());
  endfunction

  // storage and the second counter, which the halted run never reads
  function automatic void device_after_restart(program_builder p, logic [31:0] device);
    p.li(11, device);
    p.put(lw(4, 11, 0));
    p.put(lw(5, 11, 12));
    p.put(add(6, 4, 5));
    p.put(ebreak());
  endfunction

  // a divide chain holds the two loads back until the other thread has halted
  function automatic void late_loads(program_builder p, logic [31:0] first_line, logic [31:0] second_line,
                                     int divides);
    p.li(20, 32'd1000003);
    p.li(21, 32'd7);
    p.li(24, first_line);
    p.li(25, second_line);
    p.put(div(22, 20, 21));
    for (int index = 1; index < divides; index++)
      p.put(div(22, 22, 21));
    p.put(andi(23, 22, 0));
    p.put(add(24, 24, 23));
    p.put(lw(6, 24, 0));
    p.put(lw(7, 25, 0));
    p.put(add(8, 6, 7));
    p.put(ebreak());
  endfunction

endpackage
