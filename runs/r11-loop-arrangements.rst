Loop arrangements
=================

The sustained throughput figure of the specification (section Performance) is measured on the
bench's ``workload`` loop. This record gives what other loops with the same counts reach, and
why, for the sentence after the Performance table. No RTL, constraint or flow file changed, and
no layout was run.

Runs
----

``r11-loop-variants.patch`` (beside this record, written by hand) adds ``loop_variant`` to the
bench's programs and a plusarg ``+loop_variant=N`` to its ``workload`` run; 0, the default, is
the bench's own loop. Each variant keeps the counts of the Performance table: two threads, 80
instructions per iteration with 20 loads at fixed offsets (one streaming a new line per
iteration), 4 stores, 4 multiplies, 51 ALU operations and one branch, no load address taken from
loaded data, 50 iterations. Each of the four groups of an iteration holds five loads, eleven
operations with one multiply, a store and two accumulating ALU operations.

* 1: a run of five loads, then the chain ``add x12,x6,x7``, ``xor x13,x8,x9``,
  ``add x14,x12,x13``, ``andi x15,x14,255``, ``add x16,x15,x5``, ``mul x17,x16,x21``,
  ``add x18,x18,x17``, ``sub x12,x18,x6``, ``or x13,x12,x7``, ``sltu x14,x13,x8``,
  ``add x18,x18,x14`` on the loaded values x5 to x9
* 2: as 1, with the chain reading x26 to x30, which no load writes
* 3: as 2, with the first five operations of the chain each placed after one of the loads
* 4: a run of five loads, then eleven operations that do not read each other's results,
  ten of them on loaded values, and a multiply of two registers that no load writes

Commands, on the bench of commit ``a66f199`` with the patch applied, in the simulator that the
project uses outside sign-off (file list and options of the bench in ``design.json``,
``+period_ns=7.8125``): ``+test=workload +loop_variant=N`` for N from 0 to 4.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Variant
     - Instructions, cycles
     - Loads missed
     - Instructions per cycle
   * - 0 (bench loop)
     - 8,036 in 4,741
     - 106 of 2,000
     - 1.695
   * - 1
     - 8,020 in 6,955
     - 106 of 2,000
     - 1.153
   * - 2
     - 8,020 in 6,882
     - 106 of 2,000
     - 1.165
   * - 3
     - 8,020 in 5,679
     - 106 of 2,000
     - 1.412
   * - 4
     - 8,020 in 5,395
     - 106 of 2,000
     - 1.487

Each run checked every thread's registers, the memory after the clean and the device accesses
against the reference model, with no failure. The run's own check that the figure is at least
1.3 failed for variants 1 and 2, as their figures show; the other checks of the run passed.

Reading
-------

Variants 1 and 2 differ by 1%, so a chain that starts from loaded data costs little more than
the same chain on other registers: the chain's first operations slip and wait in the queue,
and issue goes on. The loss comes from issue groups of one instruction. The second instruction
of a pair is held back when it reads or writes the first one's destination or when both access
memory (specification, section Pairs), and with both threads able to issue, the round-robin
thread select gives each thread every other cycle. An iteration of variant 1 issues most of its
chain operations and four of each group's five loads alone. Variant 3 pairs the loads with the
chain's first operations and reaches 1.412, and variant 4 pairs the operations with each other
and reaches 1.487. The bench loop alternates loads with ALU
operations and reads no result of the instruction before it except at the loop's branch, so
nearly every group is a pair.

Not run: variants with other chain lengths, a single thread, or other miss rates. The figures
are of this patch's loops alone and are not a target.

Ring access around a short clk reset
-------------------------------------

The interface specification, section Resets, now gives the answer to a request whose last byte
is sampled at one of the two ``ring_clk`` edges before the first edge after the ``clk`` reset
ends: it can be executed after the reset and answered done. The wording rests on a reading of
the ring node's RTL: the ring side drops a waiting request only on two low samples of the
``clk`` reset in a row, so a reset shorter than about one ``ring_clk`` cycle can pass unseen;
the ``clk`` side answers not done a request that it finds standing when its reset ends, and
executes one raised later. The project's ring reset simulation (``make ring-reset`` on
``a66f199``) printed ``clk reset seen once: write answered done, REG_SELECT reads 00000102`` and
``RING RESET PASS`` with 363 checks; its check there is that the write is answered done exactly
when it was applied. No sweep of the request's last byte over each edge around a short reset was
run for this change.
