Placed timing closed in the RTL
===============================

Placement with repair of the RTL at commit ``dc415ad`` (plus the pipeline edits that followed
within the hour) gave a setup WNS of -0.33 ns and a TNS of -350 ns at the slow corner, with
ideal clocks, 5% derates and 0.25 ns of uncertainty. Of 2,541 failing endpoints nearly all had
one cause::

    u_pipe.u_queue.buffer_lane0/1 (queue head) -> E1 row readiness -> thread pick -> row select
      -> E-port write enables -> register file gating -> g_regfile[t].u_regfile.g_register[i].value

The E1 decision which row executes and the register file's write gate were in series in one
cycle. The E-pipe's register writes and completions now leave E1 through registers, and the next
row of the same thread takes the registered result through a new bypass in the E1 operand
select. An A-pipe consumer of a slipped producer then issues two cycles after the producer's E1
instead of one. Later rounds removed the next causes one at a time. Each round was placed with
the same scripts; the RTL of the last round is commit ``60b9db7``.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - 0
     - as found
     - -0.33
     - -350
     - 149,334
   * - 1
     - E1 register writes and completions registered, with a bypass for the next row
     - -0.04
     - -0.30
     - 145,725
   * - 2
     - a second register copy of the load result for the E1 bypass, queue fill multiplexer
     - -0.15
     - -1.91
     - 144,837
   * - 3
     - miss classification, slipped store data registered
     - -0.17
     - -7.35
     - 146,848
   * - 4
     - late branch compare after E1, queue row count precomputed
     - -0.05
     - -0.20
     - 146,291
   * - 5
     - a separate E1 ALU per thread (dropped: 4,200 cells, no gain), register file data picked by age
     - -0.03
     - -0.04
     - 150,467
   * - 6
     - round 4 with the register file change only
     - -0.24
     - -31.2
     - 146,831
   * - 7
     - queue outputs registered at the macro pins, newest rows bypass the macros
     - +0.09
     - 0
     - 147,501
   * - 8
     - one copy of the debug write registers per register file
     - +0.26
     - 0
     - 147,833

Rounds 4 and 6 differ by about 0.2 ns on paths that did not change, which is the placement's own
spread. The plan's latencies stand: a load hit in 4 cycles, a dependent ALU operation in the next
cycle and an E-pipe skew of 4. The workload went from 1.695 to 1.694 instructions per cycle, and
all twelve testbench runs pass on every round.

The same round 8 placement taken through the clock tree, global route, detailed route and
extraction (4 router threads) gave -0.10 ns after the tree, +0.23 ns at global route and
-0.44 ns (TNS -6.58 ns) routed and extracted, with hold at +0.07 ns and no router violation. The
worst routed paths were the store drain's write mask into a data macro (-0.44 ns), the A3 way
data into the load result over about 2 mm (-0.25 ns) and the A1 address into a data macro
(-0.19 ns).
