Release record
==============

Release 1.3 is the RTL of release 1.2 with the mends of findings RF-1 to RF-5 of the design
review, laid out again from synthesis (run record "Release 1.3 layout"). Release 1.2 is the RTL
of release 1.1 with the fixes of findings PR-2 and PR-3 of the design
review, laid out again from synthesis (run record "Release 1.2 layout"). Release 1.1 is release
1.0 with one functional ECO, the restart fix of finding PR-1 (run record "Functional ECO"), and
its hand-off views come from the ECO's layout. No release is signed off.

Rebuilding earlier releases
---------------------------

Each release is rebuilt from a clean checkout of its commit with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - What it rebuilds
   * - 1.0
     - ``1e181cb``
     - ``make views`` (``make signoff`` for the release run)
     - the whole flow to the ECO stage's layout (``build/flow/core/eco.*``) and its hand-off views
   * - 1.1
     - ``59dbaa9``
     - ``make eco-views`` (``make signoff`` for the release runs of both)
     - release 1.0's layout, then the functional ECO on its database (``build/flow/eco/eco.*``) and
       the views of release 1.1 (``build/views-1.1``)

From release 1.2 on, the restart rule of release 1.1 is part of the RTL and the bench, the
functional ECO stage and its configuration are gone from the sources, and ``make`` builds the
current release through the whole flow.

Behaviour of earlier releases
-----------------------------

The specification and the interface state the rules of the current release. The
table lists behaviour of earlier releases that a later release changed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Releases
     - Behaviour
   * - 1.0
     - The restart waited only for the thread to be drained (the queue and the multiplier and divider). A store of the halted run could leave the store buffer after the restart and clear the outstanding bit of a new instruction 256 numbers younger, and a register write of the new run was then lost (design review, section Release 1.1).
   * - 1.0, 1.1
     - An uncached load that was due to start in the cycle of a bus error that halted its thread still went to the bus (reading a device with side effects, such as a pop counter), and its response could be returned to a load of the other thread (finding PR-2).
   * - 1.0 to 1.2
     - Each ring synchronizer was cleared by the other domain's reset, so a reset of one domain could split the other domain's handshake machine and hang the ring until the other reset (RF-1). PC_t after a bus-error halt could read the predicted path of a transfer issued before the halt (RF-2). A thread waiting on a miss with rows in the queue's macros could take every macro read from the other thread (RF-3). A taken JAL, JALR or branch to a target with bit 1 set was redirected there and wrote its link, and the restart PC kept bits 1:0 (RF-4). Only a load's own result carried the replayed bit, so a dependent miss was counted as primary behind any other instruction (RF-5). A misaligned access found while a halt request drained halted the thread with cause 7 past the access.

Release 1.3
-----------

Release 1.3 is the RTL of release 1.2 with the mends of findings RF-1 to RF-5 of the design
review, laid out again from synthesis with the flow of release 1.2 (run record "Release 1.3
layout"). Its release run was one ``make signoff`` on commit ``632c6bc`` in a fresh clone, with
an empty build folder and the locked limits beside it, on a new machine (48 GB, 15 cores). It
synthesized the RTL, laid the block out through the ECO stage, wrote the hand-off views, ran the
sign-off command with its release bars (``signoff run signoff/core.toml --release``), then the
project's own checks. The run took 4,687 s (78 minutes): 15 minutes for the flow and the
views, 52 for the sign-off command and 11 for the project's checks. From the third to about the
34th minute of the sign-off command, a bench run of the command (``--only lock,design,bench``,
on the bench of commit ``a1f0873``) ran beside it. Its ECO DEF is the same file as that of the working layout on
which the run record's figures were taken and of the CI dry run of ``f627d4c`` (sha256
``37685bc0…``).

Verdict
~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    sign-off exit 1, project checks exit 0

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
     - Bar
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.081 / +1.833 / +2.654
     - +0.144 / +1.908 / +2.741
     - 0 or more
   * - Hold slack, slow / typical / fast (ns)
     - +0.237 / +0.138 / +0.040
     - +0.276 / +0.162 / +0.064
     - 0 or more
   * - Setup slack, shift, slow (ns)
     - +0.398
     - +1.417
     - 0 or more
   * - Synthesized cells (sign-off's count)
     - 150,596
     - 147,910
     - at most 1.5 times 102,000
   * - Power on the sustained workload, typical corner
     - 96.49 mW
     - 95.8 mW
     - none set
   * - Static IR drop, worse rail
     - 0.029% (VDD, 0.346 mV)
     - 0.052% (VSS)
     - 3%
   * - Port skew, clk / ring_clk, slow corner (ns)
     - 0.117 / 0.006
     - 0.115 / 0.024
     - 0.5 / 1.5
   * - Clock slew, worst (ps)
     - 139.6
     -
     - 150
   * - Lines / branches covered
     - 99.2% / 98.8%
     -
     - 90%
   * - Mutants, all / control
     - 24 of 30 / 17 of 20
     - 23 of 30 / 18 of 20
     - 26 of 30 / 14 of 20

The survivors over all modules are 1, 5, 6, 18, 25 and 27, and in control logic 91, 104 and
105. The bench test ``restart_reused_slot``, added after the release run (commit ``b4204db``),
catches 91, which leaves 18 of 20 in control logic (run record "Release 1.3 layout").

Memory
~~~~~~

A sampler of the run's process tree read a peak of 37 GB from the second minute of the
sign-off command to the end of the run. Its readings before then counted threads as processes
and are not used, so the flow's peak was not measured. No
process was stopped by the operating system.

What was run
~~~~~~~~~~~~

Synthesis, floorplan and scan, power grid, placement and chains, clock tree, global and
detailed routing with repair, extraction, the ECO stage, the GDS merge and the hand-off views
(``make views``); the whole sign-off command with ``--release``; and the project's checks with
``make -k``: the flow's end check and its bad copy, equivalence of the final netlist with the
RTL (exit 0) and its bad netlist (rejected), the scan shift through all sixteen chains and its
miswired chain, the thread count, the grid current (worst 0.147 of a limit, on Metal1), the
four-state reset simulation, the ring reset simulation, withdrawn macros, and the view checks
with their bad inputs. All project checks passed: all 1,356 link arcs of each corner's Liberty
lie within 5% or 20 ps of the block's own timing, and each of the six hand-off SDC files gives
all 746 port slacks of its mode and corner within 0.00 ps of the block's constraints.

What was not run
~~~~~~~~~~~~~~~~

Equivalence is proved with ``scan_en`` held at 0 and ``test_mode`` free and with the scan
outputs removed; shift mode is simulated, not proved, and the scan test shifts each chain
without a capture cycle. The sign-off command's rtl check rests 141 of 46,060 compare points,
all in the multiplier, on 20,000 random cycles. Its DRC ran without the kit's extra rules and
without density. The SRAM macros are black boxes to DRC and LVS. No simulation with cell or
macro delays was run, and no silicon exists. The floorplan check, the early sign-off run and
the bad copies of the thread and grid current checks are in CI's command, not in ``make
signoff``, and were not run in this release run.

Open
~~~~

The mutant check (24 of 30; ``signoff/pending``). The release is not signed off.

Release 1.2
-----------

Release 1.2 had one release run of ``make signoff``, on commit ``959e53c`` in a fresh clone
with an empty build folder and the locked limits beside it, with nothing else running on the
machine (48 GB, 15 cores) but a sampler of the sign-off command's memory. It synthesized the
RTL of release 1.2, laid the block out through the ECO stage, wrote the hand-off views, ran the
sign-off command with its release bars (``signoff run signoff/core.toml --release``), then the
project's own checks. The run took 4,403 s (73 minutes): about 18 minutes for the flow and the
views, 45 for the sign-off command and 10 for the project's checks. Its ECO DEF is the same file
as that of the working layout on which the run record's figures were taken (sha256
``a77090e1…db50``).

Verdict
~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    sign-off exit 1, project checks exit 0

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Bar
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.144 / +1.908 / +2.741
     - +0.104 / +1.714 / +2.538
     - 0 or more
   * - Hold slack, slow / typical / fast (ns)
     - +0.276 / +0.162 / +0.064
     - +0.250 / +0.132 / +0.051
     - 0 or more
   * - Setup slack, shift, slow (ns)
     - +1.417
     - +0.905
     - 0 or more
   * - Synthesized cells (sign-off's count)
     - 147,910
     - 147,525
     - at most 1.5 times 204,000
   * - Die area (um2)
     - 5,397,967
     - 5,397,967
     - at most 5,400,000
   * - Cell area (mm2), utilization
     - 2.494, 67.9%
     - 2.454
     - 
   * - Power, sustained workload (mW)
     - 95.8
     - 97.2
     - 
   * - Static IR drop, worse rail
     - 0.052% (VSS)
     - 0.031%
     - 3%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0
   * - Throughput (IPC), load hit (cycles)
     - 1.694, 4
     - 1.694, 4
     - 1.3 or more, 4 or less
   * - Coverage, lines / branches
     - 99.3% / 98.8%
     - 99.2% / 98.5%
     - 90%
   * - Mutants, all / control
     - 23 of 30 / 18 of 20
     - 23 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

Memory
~~~~~~

The sign-off command's memory was sampled every 5 s from ``/proc`` while it ran (45 minutes).
Its largest single process peaked at 19.3 GB resident. The sum of the resident sets of the
command and all its tool processes peaked at 45.8 GB. That sum counts pages shared between
processes once for each, so it is an upper bound of what the command held, and the time of the
peak was not kept. The operating system stopped no process. The margin to the machine's 48 GB
is small, so nothing may run beside a release run.

What was run
~~~~~~~~~~~~

The kit links, synthesis, floorplan and scan, power grid, placement and chains, clock tree,
global and detailed routing with repair, extraction, the ECO stage, the GDS merge and the
hand-off views; the whole sign-off command with ``--release``; then the project's checks with
``make -k -j 3``: the flow's end check (setup +0.144 ns, hold +0.276 ns at the slow corner) and
its bad copy, equivalence of the final netlist with the RTL (exit 0) and its bad
netlist, the scan shift through all sixteen chains and its miswired chain, the thread count,
the grid current (worst a Metal1 segment at 0.204 of its limit), the four-state reset
simulation, withdrawn macros, and the view checks with their bad inputs. All project checks
passed: all 1,356 link arcs of each corner's Liberty lie within 5% or 20 ps of the block's own
timing, and each of the six hand-off SDC files gives all 746 port slacks of its mode and corner
within 0.00 ps of the block's constraints.

What was not run
~~~~~~~~~~~~~~~~

Equivalence is proved with ``scan_en`` held at 0 and ``test_mode`` free and with the scan
outputs removed; shift mode is simulated, not proved, and the scan test shifts each chain
without a capture cycle. The sign-off command's DRC ran without the kit's extra rules and
without density. The SRAM macros are black boxes to DRC and LVS. No simulation with cell or
macro delays was run, and no silicon exists. CI's command (``.ci/run`` with an empty home and
a bare environment, in a fresh clone without the locked limits) passed on commit ``7e86609``,
whose sources are those of the release run with the documents of this release, in 63 minutes
on this machine alone. CI's run of the last landing before it (commit ``e082d59``) took 6,277 s.

Open
~~~~

The mutant check (run record "Release 1.2 layout" and ``signoff/pending``). The release is not
signed off.

Release 1.1
-----------

Release 1.1 had one release run of ``make signoff``, on commit ``30bb16f`` in a fresh clone with
an empty build folder, beside a CI run of the same commit for its first 75 minutes. It rebuilt
release 1.0 through its ECO stage (the ECO DEF is the same file as in the three release runs of
release 1.0, sha256 ``72b61c11…d805``), applied the functional ECO (``make eco-views``; its DEF is
the same file as in the CI run and in the run record, sha256 ``215c0d89…803b``), ran the sign-off
command with its release bars on both configurations, then the project's own checks on both and
the comparison of the ECO with release 1.0.

Verdict
~~~~~~~

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL core-eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

In the same run the release 1.0 sign-off command was stopped by the operating system for lack of
memory, after its mutant check, while the CI run was on the machine. It was run again alone on
the same build folder with the same command (``signoff run signoff/core.toml --release``, 36
minutes), followed by the grid current check on its current files, which passed:

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  record       17 of 17 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The run took 114 minutes. The project's checks passed on both layouts (exit 0 each): on the ECO
layout the flow's end check, equivalence with the patched RTL, the scan shift through all sixteen
chains, the thread count, the four-state reset simulation, withdrawn macros, the grid current
(worst segment 0.137 of its limit), and the view checks (the LEF matches the ECO's DEF and the
pin order, all 1,356 link arcs of each corner's Liberty lie within 5% or 20 ps of the block's own
timing, and each hand-off SDC times the port slacks of its mode and corner as the constraints do).
The comparison of the ECO with the RTL of release 1.0 failed as required, and every point that
differs lies where the new gates reach.

Frozen checks and slack
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Goal
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
     - kept
   * - cells added, removed, resized, moved
     - 159, 0, 0, 0
     - at most 200 added
   * - nets rerouted
     - 306
     - at most 480
   * - setup slack, func, slow / typical / fast (ns)
     - +0.104 / +1.714 / +2.538
     - at least +0.094 at the slow corner
   * - hold slack, slow / typical / fast (ns)
     - +0.250 / +0.132 / +0.051
     - at least +0.239 / +0.122 / +0.041
   * - setup slack, shift, slow (ns)
     - +0.905
     - 0 or more
   * - power (mW), static IR drop
     - 97.2, 0.031%
     - 
   * - coverage, lines / branches
     - 99.2% / 98.5%
     - 90%
   * - mutants, all / control
     - 23 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

The goals bound the change from its size (``signoff/core-eco.toml`` and the run record
"Functional ECO"). Equivalence of the ECO netlist with the patched RTL is proved, and the
comparison with the RTL of release 1.0 fails at 1,275 points, all where the new gates reach
(``runs/r08-eco-points.txt``).

Open
~~~~

The mutant check: 23 of 30 caught where 26 are needed. The survivors are those of release 1.0
(1, 5, 18, 25, 27 and 103, and 12 drawn as 13) and mutant 6 in the new wait slot term, which
guards a state that the RTL does not reach. The arguments are in the run record "Functional
ECO". The release is not signed off, and its views are those of the ECO's layout
(``build/views-1.1``).


Release 1.0
-----------

Release 1.0 of the core partition has had three release runs, each of ``make signoff`` once in a
fresh clone with an empty build folder. Each built the run-time kit, synthesized the RTL, laid
the block out through the ECO stage, wrote the hand-off views, ran the sign-off command with its
release bars (``signoff run signoff/core.toml --release``) and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Changed from the one before
     - Sign-off verdict
     - Project checks
     - Time
   * - ``11b309c``
     - first candidate
     - FAIL, mutants only
     - failed: the view checks, from two make targets writing one file (fixed in ``f8b88ce``, then passed on the same build)
     - 78 minutes
   * - ``6891df3``
     - bench only: the ``write_back_error`` test adds loads of both threads parked on a write-back whose response comes late and fails
     - FAIL, mutants only
     - all passed
     - 66 minutes
   * - ``a1f6fdf``
     - the hand-off SDC by mode and corner with its check and four bad inputs, the scan shift and four-state reset benches moved to ``tb/``, documents
     - FAIL, mutants only
     - all passed
     - 169 minutes, beside a CI run on the same machine

The parked case in the second candidate holds one write-back response for 1,500 cycles while
thread 0, which evicted the line, and thread 1, which waits for a flag from thread 0, each load
the line. Neither thread may halt while the response is outstanding, and both must halt with
cause 6 once it arrives with an error. On a copy of the RTL in which only loads that park after
the error halt their thread, the run failed (thread 0 did not halt); on ``6891df3`` it passes.

A run on ``c256a12`` ended in its project checks when its machine was replaced. Its sign-off
command had ended FAIL with the mutant check alone failing, and it is not counted.

The release is not signed off. In all three runs the sign-off command passed every check but one
under its release bars, and failed the mutant check, which caught 24 of 30 mutants where 26 are
needed. Commit ``a1f6fdf`` is therefore the present candidate of release 1.0, not a signed
release. The three runs built the same layout (their ECO DEFs are the same file, byte for byte,
sha256 ``72b61c11…d805``). The verdict, figures and views below are those of the run of
``a1f6fdf``. The commits after it change documents, comments and the wording of the pending list only.

Verdict
~~~~~~~

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    sign-off exit 1, project checks exit 0

Lock is among the 29 passed checks: the run's clone had the locked limits beside it.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Bar
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.104 / +1.714 / +2.538
     - 0 or more
   * - Hold slack, slow / typical / fast (ns)
     - +0.249 / +0.132 / +0.051
     - 0 or more
   * - Setup slack, shift, slow (ns)
     - +0.905
     - 0 or more
   * - Synthesized cells (registers)
     - 147,920 (14,358)
     - at most 1.5 times 204,000
   * - Die area (um2)
     - 5,397,967
     - at most 5,400,000
   * - Cell area (mm2), utilization
     - 2.452, 67.1%
     - 
   * - Power, sustained workload (mW)
     - 97.2
     - 
   * - Static IR drop, worse rail
     - 0.031% (0.38 mV)
     - 3%
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - Throughput (IPC), load hit (cycles)
     - 1.694, 4
     - 1.3 or more, 4 or less
   * - Coverage, lines / branches
     - 99.2% / 98.5%
     - 90%
   * - Mutants, all / control
     - 24 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

What was run
~~~~~~~~~~~~

The release run of ``make signoff`` on ``a1f6fdf`` (169 minutes, with a CI run on the same
machine for most of it): the kit links, synthesis,
floorplan and scan, power grid, placement and chains, clock tree, global and detailed routing
with repair, extraction, the ECO stage, the GDS merge and the hand-off views; the whole sign-off
command with ``--release`` (lock, design, bench, coverage, mutants, gate simulation, size,
equivalence of the final and synthesized netlists, the check of the final netlist against the
RTL (proved for all but 142 of 45,916 compare points, which rest on 64 random runs of 20,000
cycles),
structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, goals and the
record); then the project's checks with ``make -k -j 3``: the flow's end check and its bad copy,
equivalence of the final netlist with the RTL and its bad netlist, the scan shift through all
sixteen chains and its miswired chain, the thread count, the grid current, the four-state reset
simulation, withdrawn macros, and the view checks with their bad inputs. All of them passed: the
LEF matches the DEF and the pin order, all 1,356 link arcs of each corner's Liberty lie within 5%
or 20 ps of the block's own timing, each of the six hand-off SDC files times all 746 port slacks
of its mode and corner within 0.00 ps of the block's constraints, and every bad input was
rejected. The runs of ``11b309c`` and ``6891df3`` had no hand-off SDC check, because their
hand-off SDC was a copy of the constraints.

In the first release run, on ``11b309c``, the project's checks passed but the view checks: two
view-check targets ran side by side and wrote the same measurement file. The rule was fixed in
``f8b88ce``, and the view checks then passed on the same build folder. The layout of both runs is
the one on which the slack, electrical and exception checks had been run with ``--record``.

What was not run
~~~~~~~~~~~~~~~~

Equivalence is proved with ``scan_en`` held at 0 and ``test_mode`` free (which includes the next
state of a capture cycle) and with the scan outputs removed; shift mode is simulated, not proved,
and the scan test shifts each chain without a capture cycle. The sign-off command's DRC ran without the kit's
extra rules (a design of over 10,000 cells) and without density. The SRAM macros are black boxes
to DRC and LVS. No simulation with cell or macro delays was run, and no silicon exists.

Open after three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check. The six surviving mutants and the tests written against them are listed in
the run record "Closure". Survivors 1, 5, 12, 18 and 25 were each missed by three different
tests. Mutant 27 was proved equivalent by the sign-off command in an earlier run, and its proof
now runs out of time. By the argument in that record, each changes no port in any state the core can reach (a
waiting redirect of thread 0, which never waits; write ordering that differs only for sequence
numbers more than 255 apart; a valid bit that is always rewritten before it is read; a
sequence compare that never sees an older number; a register that is always written before it
is read), or only at a clock edge that a zero-delay simulation does not show (the write clock of
a queue macro, inverted). The sign-off command's bench rules keep tests at the ports, so a check
of the state that would show one of them cannot be used. The design and the mutant draw were not
changed.
