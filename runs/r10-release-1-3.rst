Release 1.3 layout
==================

Release 1.3 mends five faults of release 1.2 in the RTL (design review, section Release 1.3,
RF-1 to RF-5), so the block is laid out again from synthesis. The flow, floorplan, pin order and
placement scripts are those of release 1.2. The constraints change in one place: the ring reset
no longer clears a ``clk`` flop, so it left the list of ring-side senders of the crossing
bounds, where it would have matched no path.

RTL runs
--------

Each test was run with the bench of release 1.3 on the RTL of release 1.2 (commit ``9cdbdf9``)
and on that of release 1.3, in the simulator that the project uses outside sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - Fault
     - Test (run)
     - Release 1.2
     - Release 1.3
   * - RF-1
     - ring reset simulation (project check)
     - ``RING RESET FAIL: 13 failures``, 340 checks passed; every access after each split unanswered
     - ``RING RESET PASS``, 363 checks, 0 splits made (every hold a no-op), longest answer 9 ring cycles
   * - RF-2
     - ``error_pc_branch``, ``error_pc_transfers`` (``bus_error``)
     - ``PC: got 00000024, expected 00000030``; JALR in A1 ``got 0000014c, expected 00000150``
     - pass
   * - RF-3
     - ``miss_other_thread`` (``memory_order``)
     - thread 1 stored its sum at cycle 1,410 against a bound of 501 (4, 6 and 8 waiting rows)
     - pass, 421 in every case (401 alone)
   * - RF-4
     - ``misaligned_target`` (``halts``), ``misaligned_target_late`` (``redirect``)
     - ``fetch: bad redirect thread 0 pc 00000102``, ``STATUS bits 5 and 3:0: got 07, expected 11``
     - pass
   * - RF-5
     - ``dependent_chain`` (``fence``)
     - ``PRIMARY_MISSES: got 2, expected 1``, ``DEPENDENT_MISSES: got 0, expected 1`` (20 failures)
     - pass, 16 primary and 10 dependent misses over the twelve programs

On release 1.2's RTL the runs ``halts``, ``redirect``, ``bus_error``, ``memory_order`` and
``fence`` fail, each only in its new tests, and the other seven pass. On release 1.3 all twelve
pass. A copy of release 1.3 whose restart keeps bits 1:0 of PC_t fails ``misaligned_target``
(``fetch: bad redirect thread 0 pc 00000202``).

In the sign-off command's simulator the first bench run of release 1.3 failed
``error_pc_branch`` and ``error_pc_transfers``: the reference model stopped at the failing load
(``ISSUED ... got 9, expected 5``). Its bus-error step had passed the failing-line rule through
a member flag, which that simulator's optimizer dropped. A five-line reproduction gave 5
instructions and PC 0x14 with optimization and 9 and 0x30 without. The rule is now an argument
of the step function, and the reproduction gives 9 and 0x30 in both simulators.

Layout
------

Synthesis gave 150,606 cells, 14,406 of them registers, against 149,334 and 14,358 for
release 1.2 (the synthesis tool's own count). The floorplan's utilization rose from 61.86% to
62.32%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
   * - placement
     - +0.07
     - -0.56 (before the tree)
   * - clock tree and repair
     - +0.04
     - +0.10
   * - global route
     - -0.27 (TNS -1.48)
     - +0.10
   * - routed, extracted, slow corner
     - -0.025
     - +0.182
   * - ECO stage (6 cells added, 33 resized, 4 moved, 91 nets rerouted)
     - -0.03 by the router's extraction
     - +0.04
   * - sign-off, ECO layout
     - +0.081 (slow)
     - +0.040 (fast)

The worst path at global route ran from the multiplier's ``out_valid`` through the register
file's write select to ``g_register[18].value[31]`` of thread 1, and at sign-off from an
instruction buffer slot of thread 1 to A1's ``read_rs2``. Detailed routing ended with no router
violation and no antenna violation.

Sign-off on the working layout
------------------------------

The sign-off command was run in parts on the ECO layout above while the RTL's benches ran
(the "r10" runs that the README names):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``--only slack,electrical``
     - slack 39 of 39, electrical 19 of 19. Setup +0.081 / +1.833 / +2.654 ns (slow / typical / fast), hold +0.237 / +0.138 / +0.040 ns, shift setup +0.398 ns.
   * - ``--only size,exceptions,routing,slack,record``
     - size, slack, exceptions and routing pass; 150,596 synthesized cells (bound 153,000), 0 router violations, 1.380e7 um of wire. The record check failed on two figures that the new layout moved::

           fail excepted_endpoints: 13094, recorded as 12956 (within 0.02)
           fail wire_length_um: 1.3799e+07, recorded as 1.4118e+07 (within 2.82e+05)

   * - ``--only lock,design,bench``
     - bench 16 of 16 in the command's simulator, after the reference model's fix above; IPC 1.695, load hit 4 cycles. The runs took 67 s in all.
   * - ``--only crossings`` (after the crossing entry's fix)
     - 9 of 9

The project's checks on the same layout passed (``make -k``): the flow's end check (setup
+0.081 ns, hold +0.237 ns at the slow corner) and its bad copy, equivalence (exit 0, registers
free, ``scan_en`` at 0) and its bad netlist, the scan shift and its miswired chain, the thread
count and its bad copies, the grid current's bad inputs, the four-state reset simulation, the
ring reset simulation, withdrawn macros and their bad inputs, the floorplan check and its bad
inputs, the early sign-off run on the placed design, and the view checks with their bad inputs.
A dry run of CI's command in a fresh clone passed lock, design, bench and coverage and was
stopped before the mutants to free the machine.

The record file ``runs/signoff.csv`` was renewed on the same layout, rebuilt by ``make views`` on
a new machine from an empty build folder at commit ``4a64d23`` (the ECO DEF's sha256 again ``37685bc0…``), in two runs
with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``--only exceptions,routing,power,placement,size --record``
     - all five pass (routing 6 of 6 in 2,671 s, power 4 of 4 in 1,677 s); 150,596 synthesized cells, 2.459 mm2 of cells, 1.380e7 um of wire, 96.49 mW, 13,094 excepted endpoints. The record check failed only on the pending row, which had nothing left to hold open::

           fail pending/*: nothing fails under the pending row core:record: remove the row

   * - ``--only constrained --record``
     - 19 of 19; 72,530 timed endpoints (72,188 recorded for release 1.2)

The slack figures of the file are still those of release 1.2's layout (setup +0.104 ns, hold
+0.051 ns). Release 1.3's (+0.081 ns and +0.040 ns) lie within the record check's bound of 2% of
the period (0.156 ns), and no run renewed them.

Control mutant 91
-----------------

The release run left control mutant 91 alive, described by the sign-off command as
"``u_dcache.port_generation`` stuck at 1 in ``if (pick_load) begin``". That is the hold of the
port register's generation bit: when no pick loads the register, the bit becomes 1. A repeat
picked at generation 0 and held one cycle or more behind the other thread's loads then carries
generation 1. Its slot, killed by a bus error and given to a load of the other thread, flips to
generation 1, so the stale repeat matches it and releases the other thread's load. The run
record "Release 1.2 layout" took the mutant for a load of the lowest ready slot's generation in
every cycle, which is a different change.

``restart_stale_repeat`` kills its load in slot 0, whose generation at the pick is 1, so neither
change shows there. A first version of ``restart_reused_slot`` (commit ``a1f0873``) put the
killed load in slot 1 at its first allocation, again generation 1 at the pick. It failed on a
copy of the RTL with the every-cycle load at 6 of its 63 alignments, in both simulators, but the
sign-off command's mutant check on that bench still left 91 alive (24 of 30, 17 of 20). The test
now runs its sweep twice, the second time after a second miss of thread 1 beside its first, so
that slot 1 is at its second allocation and the repeat is picked at generation 0 (commit
``b4204db``). On copies of the RTL, in the project's simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``restart_reused_slot``
   * - release 1.3
     - pass, 685 checks, 97,429 cycles
   * - generation held at 1 without a pick
     - fails at 6 of 63 alignments of the second sweep (thread 1 never stores its sum, STATUS 0x0d and 0x12)
   * - generation loaded from the lowest ready slot in every cycle
     - fails at 6 of 63 alignments of the first sweep

The sign-off command's bench and mutant checks on ``b4204db`` (``--only
lock,design,bench,coverage,mutants``, as CI's function target runs them) passed bench 16 of 16
and coverage, and caught 91 in the run that holds ``restart_reused_slot``::

    OPEN  mutants      1 of 2 items passed, 3119 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    91,control,caught,"test=halts,restart_late_store,restart_held_fill,restart_uncached_data,...

Control logic is now at 18 of 20, with 104 and 105 left. The overall figure is unchanged.
