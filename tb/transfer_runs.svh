  localparam logic [31:0] BRANCH_ERROR_LINE = programs::ERROR_BASE + 32'h800;
  localparam int BRANCH_FILL_LATENCY = 60;
  localparam int BRANCH_VARIANTS = 3;
  localparam logic [31:0] TRANSFER_ERROR_LINE = programs::ERROR_BASE + 32'h900;
  localparam logic [31:0] TRANSFER_PC = 32'h148;
  localparam int TRANSFER_KINDS = 6;
  localparam int LATE_KIND = 5;
  localparam int TRANSFER_PROBE = 300;
  localparam int TRANSFER_SPAN = 1;
  localparam int TRANSFER_BEAT_LEAD = 9;
  localparam logic [31:0] TARGET_SEGMENT = 32'h200;
  localparam int EARLY_TARGETS = 6;
  localparam int LATE_TARGETS = 5;

  // port events, in cycles from thread 0's boot redirect
  longint port_cycle = 0;
  longint failing_beat_at = -1;
  longint watched_redirect_at = -1;
  logic [31:0] watched_target = '1;

  always @(posedge clk) begin
    port_cycle++;
    if (redirect_valid === 1'b1 && redirect_thread === 2'd0 && redirect_pc === programs::boot_pc(0))
      port_cycle = 0;
    if (bus_resp_valid === 1'b1 && bus_resp_ready === 1'b1 && bus_resp_error === 1'b1 && bus_resp_last === 1'b1)
      failing_beat_at = port_cycle;
    if (redirect_valid === 1'b1 && redirect_thread === 2'd0 && redirect_pc === watched_target)
      watched_redirect_at = port_cycle;
  end

  // registers that the reference never wrote
  task automatic expect_unwritten(int thread, logic [31:0] mask);
    logic [31:0] value;
    for (int index = 1; index < 32; index++)
      if (mask[index] && !reference[thread].written[index]) begin
        read_register(thread, index, value);
        check::equal($sformatf("thread %0d x%0d, written by no instruction of the resolved path", thread, index),
                     value, 0);
      end
  endtask

  function automatic string branch_name(int variant);
    case (variant)
      0: return "forward bne taken";
      1: return "backward beq not taken";
      default: return "bne taken to 2 mod 4";
    endcase
  endfunction

  // x8's last writer is defined, but the branch on x8 slips behind the load of a failing line and
  // resolves in E1 after the halt
  function automatic void branch_after_error(program_builder p, int variant, output logic [31:0] branch);
    p.li(5, BRANCH_ERROR_LINE);
    p.li(7, 1);
    programs::align(p);
    p.put(rv32::fence());
    p.put(rv32::lw(6, 5, 0));
    p.put(rv32::addi(8, 6, 0));
    p.put(rv32::addi(8, 7, 0));
    branch = p.here;
    case (variant)
      0: p.put(rv32::bne(8, 0, 16));
      1: p.put(rv32::beq(8, 0, -8));
      default: p.put(rv32::bne(8, 0, 6));
    endcase
    p.put(rv32::addi(9, 0, 9));
    p.put(rv32::addi(11, 0, 11));
    p.put(rv32::ebreak());
    p.put(rv32::addi(10, 0, 10));
    p.put(rv32::ebreak());
  endfunction

  task automatic branch_error_case(int variant);
    program_builder p;
    logic [31:0] branch;
    logic [31:0] issued;
    bit halted;

    fresh_models();
    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    bus.fill_latency = BRANCH_FILL_LATENCY;
    p = builder(0);
    branch_after_error(p, variant, branch);
    p = builder(1);
    p.put(rv32::ebreak());
    prepare(0);
    reference[1].run(10);
    reference[0].error_halt((branch - programs::boot_pc(0)) / 4 + 1);
    skip[0][6] = 1;
    power_up();

    halted_within(1, 3000, halted);
    check::truth("thread 0 not halted 3000 cycles after reset", halted);
    read(ISSUED, issued);
    check::equal("thread 0 ISSUED, the branch counted", issued, reference[0].executed);
    check_thread(0, 1);
    expect_unwritten(0, 32'h0000_0e00);
    say($sformatf("%s on x8, issued before a failing fill halted its thread and resolved in E1 afterwards: PC_t %h",
                  branch_name(variant), reference[0].halt_pc));
  endtask

  task automatic run_error_pc_branch();
    int latency = bus.fill_latency;
    for (int variant = 0; variant < BRANCH_VARIANTS; variant++)
      branch_error_case(variant);
    bus.fill_latency = latency;
  endtask

  // a load of a failing line, then writes that read nothing up to the transfer, whose resolved
  // path goes on at TRANSFER_PC + 8 (0x150) except for the branch that is not taken and the JALR
  // to 0x152, which halts at its own PC; the last kind is a branch that slips on a multiply
  function automatic void transfer_after_error(program_builder p, int kind);
    p.li(10, TRANSFER_ERROR_LINE);
    p.li(23, TRANSFER_PC - 4);
    p.put(rv32::lw(2, 10, 0));
    programs::independent_block(p, int'(TRANSFER_PC - p.here) / 4 - (kind == LATE_KIND ? 1 : 0));
    case (kind)
      0: p.put(rv32::jalr(21, 23, 12));
      1: p.put(rv32::jal(21, 8));
      2: p.put(rv32::beq(23, 23, 8));
      3: p.put(rv32::bne(23, 23, 8));
      4: p.put(rv32::jalr(21, 23, 14));
      default: begin
        p.put(rv32::mul(6, 23, 0));
        p.put(rv32::beq(6, 0, 8));
      end
    endcase
    p.put(rv32::addi(9, 0, 9));
    p.put(rv32::addi(11, 0, 11));
    p.put(rv32::addi(12, 0, 12));
    p.put(rv32::addi(13, 0, 13));
    p.put(rv32::addi(14, 0, 14));
    p.put(rv32::ebreak());
  endfunction

  function automatic string transfer_name(int kind);
    case (kind)
      0: return "jalr x21,12(x23)";
      1: return "jal x21,+8";
      2: return "taken beq";
      3: return "not-taken bne";
      4: return "jalr x21,14(x23)";
      default: return "beq on a multiply";
    endcase
  endfunction

  // one alignment: the failing fill's beats are held by stretch cycles; PC_t must read the
  // reference's next PC after the instructions that ISSUED counts
  task automatic transfer_error_case(int kind, int stretch, output longint beat_at, output longint redirect_at,
                                     output logic [31:0] issued, output logic [31:0] pc);
    program_builder p;
    bit halted;

    fresh_models();
    cycle_limit = cycle + 20000;
    exact_counts = 0;
    bus.error_base = programs::ERROR_BASE;
    bus.error_limit = programs::ERROR_LIMIT;
    bus.stretch[TRANSFER_ERROR_LINE] = stretch;
    p = builder(0);
    transfer_after_error(p, kind);
    p = builder(1);
    p.put(rv32::ebreak());
    prepare(0);
    skip[0] = ~(32'h1 << 21);
    failing_beat_at = -1;
    watched_redirect_at = -1;
    watched_target = TRANSFER_PC + 8;
    power_up();

    halted_within(1, 3000, halted);
    beat_at = failing_beat_at;
    redirect_at = watched_redirect_at;
    issued = '1;
    pc = '1;
    if (!halted) begin
      check::fail($sformatf("%s, stretch %0d: thread 0 not halted 3000 cycles after reset", transfer_name(kind), stretch));
      return;
    end
    read(ISSUED, issued);
    read(PC, pc);
    reference[0].error_halt(issued);
    check_thread(0, 1);
  endtask

  // the failing fill stepped around one alignment. A last beat taken TRANSFER_BEAT_LEAD cycles ahead
  // of the transfer's redirect in the probe puts the halt in the cycle that resolves the transfer,
  // its A1 cycle or the cycle after the slipped branch's E1. The JAL and the branch not taken are
  // predicted right, so only that cycle is run for them.
  task automatic transfer_sweep(int kind, int center, longint probe_redirect, inout string failed);
    longint beat_at;
    longint redirect_at;
    logic [31:0] issued;
    logic [31:0] pc;
    int transfer_index = int'(TRANSFER_PC - programs::boot_pc(0)) / 4;
    int failures_at_start;
    int span = kind == 1 || kind == 3 ? 0 : TRANSFER_SPAN;

    for (int offset = -span; offset <= span; offset++) begin
      failures_at_start = check::failures;
      transfer_error_case(kind, center + offset, beat_at, redirect_at, issued, pc);
      if (kind == LATE_KIND)
        check::equal($sformatf("%s, halt next to its resolving cycle: ISSUED, the branch the last", transfer_name(kind)),
                     issued, transfer_index + 1);
      else if (offset == 0)
        check::equal($sformatf("%s, halt in its A1 cycle: ISSUED, the transfer the last", transfer_name(kind)),
                     issued, transfer_index + 1);
      else if (offset == -1)
        check::equal($sformatf("%s, halt in its issue cycle: ISSUED, the transfer not counted", transfer_name(kind)),
                     issued, transfer_index);
      if (kind == 4)
        expect_unwritten(0, 32'h1 << 21);
      $display("%s at %h, failing last beat %0d cycles from the %s alignment: ISSUED %0d, PC_t %h, %s",
               transfer_name(kind), TRANSFER_PC, beat_at - (probe_redirect - TRANSFER_BEAT_LEAD),
               kind == LATE_KIND ? "resolving" : "A1",
               issued, pc, check::failures == failures_at_start ? "pass" : "FAIL");
      if (check::failures != failures_at_start)
        failed = {failed, $sformatf(" %s/%0d", transfer_name(kind), offset)};
    end
  endtask

  // each probe's failing fill comes long after the redirect of its transfer, a JALR in A1 or the
  // slipped branch in E1
  task automatic run_error_pc_transfers();
    longint beat_at [2];
    longint redirect_at [2];
    logic [31:0] issued;
    logic [31:0] pc;
    int center [2];
    string failed = "";

    foreach (beat_at[late]) begin
      transfer_error_case(late ? LATE_KIND : 0, TRANSFER_PROBE, beat_at[late], redirect_at[late], issued, pc);
      check::truth($sformatf("probe: redirect to %h at %0d not ahead of the failing last beat at %0d", TRANSFER_PC + 8,
                             redirect_at[late], beat_at[late]), redirect_at[late] >= 0 && beat_at[late] > redirect_at[late]);
      center[late] = TRANSFER_PROBE - int'(beat_at[late] - redirect_at[late]) - TRANSFER_BEAT_LEAD;
    end
    for (int kind = 0; kind < TRANSFER_KINDS; kind++) begin
      int late = kind == LATE_KIND;
      transfer_sweep(kind, center[late], redirect_at[late], failed);
    end
    if (failed != "")
      $error("PC_t after a bus error fails at transfer/offset%s", failed);
    say("control transfers resolved in A1, and a slipped branch in E1, around the cycle of a bus error halt: PC_t reads the next PC of the resolved path");
  endtask

  // link, older load and younger write
  function automatic logic [31:0] target_registers(int segment);
    return 32'h1 << 1 | 32'h1 << 6 | 32'h1 << (10 + segment);
  endfunction

  // li x1,0x1111 and li x5,0x100 ahead of every transfer, whose target is 2 mod 4 where it is
  // taken; x20 points at the segment's own cold line
  function automatic void target_prologue(program_builder p, logic [31:0] line);
    p.li(1, 32'h1111);
    p.li(5, 32'h100);
    p.li(4, 1);
    p.li(20, line);
  endfunction

  function automatic void target_epilogue(program_builder p, int segment);
    p.put(rv32::addi(10 + segment, 0, 1));
    p.put(rv32::sw(1, 20, 8));
    p.put(rv32::ebreak());
  endfunction

  // resolved in A1: the issue's JALR after a short loop, JAL, a forward branch taken and not
  // taken, a backward branch predicted taken, and a JALR that waits for a multiply
  function automatic void early_target(program_builder p, int segment, logic [31:0] line);
    logic [31:0] top;
    target_prologue(p, line);
    p.word(line, 32'h600d_0000 + segment);
    case (segment)
      0: begin
        p.li(3, 3);
        top = p.here;
        p.put(rv32::addi(3, 3, -1));
        programs::loop_back(p, 3, 0, top);
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::jalr(1, 5, 2));
      end
      1: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::jal(1, 6));
      end
      2: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::beq(0, 0, 6));
      end
      3: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::bne(0, 0, 6));
      end
      4: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::beq(0, 0, -6));
      end
      default: begin
        p.put(rv32::mul(6, 5, 4));
        p.put(rv32::jalr(1, 6, 2));
      end
    endcase
    target_epilogue(p, segment);
  endfunction

  // resolved in E1: branches on a missing load or a multiply, taken forward, not taken, taken
  // backward against a taken prediction, and a JALR whose base comes from a slipped add
  function automatic void late_target(program_builder p, int segment, logic [31:0] line);
    target_prologue(p, line);
    p.word(line, segment == 4 ? 32'h100 : 0);
    case (segment)
      0: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::beq(6, 0, 6));
      end
      1: begin
        p.put(rv32::mul(6, 5, 0));
        p.put(rv32::beq(6, 0, 6));
      end
      2: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::bne(6, 0, 6));
      end
      3: begin
        p.put(rv32::lw(6, 20, 0));
        p.put(rv32::beq(6, 0, -6));
      end
      default: begin
        p.put(rv32::lw(7, 20, 0));
        p.put(rv32::addi(6, 7, 0));
        p.put(rv32::jalr(1, 6, 2));
      end
    endcase
    target_epilogue(p, segment);
  endfunction

  // one halt per segment, restarted over the ring
  task automatic target_segments(bit late, int segments);
    program_builder p;
    logic [31:0] origin = programs::boot_pc(0);

    for (int segment = 0; segment < segments; segment++) begin
      logic [31:0] line = programs::data_base(0) + 32'h4000 + 32'h40 * segment + (late ? 32'h400 : 0);
      p = builder(0);
      p.org(origin + TARGET_SEGMENT * segment);
      if (late)
        late_target(p, segment, line);
      else
        early_target(p, segment, line);
    end
    p = builder(1);
    p.put(rv32::ebreak());
    prepare(1000);
    power_up();
    identify();

    for (int segment = 0; segment < segments; segment++) begin
      // every other early segment is restarted from PC_t written with bit 1 set, which the
      // restart must ignore
      if (segment > 0) begin
        restart(0, origin + TARGET_SEGMENT * segment + ((!late && segment % 2) ? 32'h2 : 32'h0));
        reference[0].restart(origin + TARGET_SEGMENT * segment);
        reference[0].run(1000);
      end
      skip[0] = ~target_registers(segment);
      if (segment < segments - 1) begin
        wait_halted(1, 100);
        check_thread(0, 1);
      end else begin
        finish_threads();
      end
      expect_unwritten(0, target_registers(segment));
    end
  endtask

  task automatic run_misaligned_target();
    target_segments(0, EARLY_TARGETS);
    say("taken JALR, JAL and branches to a target 2 mod 4 resolved in A1 halt with cause 8 at their PC, no link written; a branch not taken runs on");
  endtask

  task automatic run_misaligned_target_late();
    target_segments(1, LATE_TARGETS);
    say("slipped branches to a target 2 mod 4 resolved in E1 halt with cause 8 when taken, whichever way predicted; a JALR after a slipped add");
  endtask
