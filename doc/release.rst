Release 1.0
===========

Release 1.0 of the core partition was run on commit ``11b309c``. ``make signoff`` was run
once in a fresh clone of that commit, with an empty build folder. It built the run-time kit,
synthesized the RTL, laid the block out through the ECO stage, wrote the hand-off views, ran the
sign-off command with its release bars (``signoff run signoff/core.toml --release``) and then the
project's own checks. The whole run took 78 minutes.

The release is not signed off. The sign-off command passed every check but one under its
release bars, and failed the mutant check, which caught 24 of 30 mutants where 26 are needed.
Commit ``11b309c`` is therefore the candidate of release 1.0, not a signed release. The block's
layout, views and figures below are those of that run.

Verdict
-------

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
    sign-off exit 1, project checks exit 2

Main figures
------------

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
     - 99.2% / 98.4%
     - 90%
   * - Mutants, all / control
     - 24 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

What was run
------------

The release run of ``make signoff`` (78 minutes): the kit links, synthesis, floorplan and scan,
power grid, placement and chains, clock tree, global and detailed routing with repair,
extraction, the ECO stage, the GDS merge and the hand-off views; the whole sign-off command with
``--release`` (lock, design, bench, coverage, mutants, gate simulation, size, equivalence of the
final and synthesized netlists, the check of the final netlist against the RTL (a proof, with
142 of 45,916 compare points settled over 20,000 random cycles), structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC,
constraints, exceptions, goals and the record); then the project's checks with ``make -k -j 3``:
the flow's end check and its bad copy, equivalence of the final netlist with the RTL and its bad
netlist, the scan shift through all sixteen chains and its miswired chain, the thread count, the
grid current, the four-state reset simulation, withdrawn macros and the view checks. All of them
passed but the view checks. Two view-check targets ran side by side and wrote the same
measurement file, so the Liberty check could not read the slow corner's and the bad-input check
did not run. The view check rule was fixed in commit ``f8b88ce``, and ``make -k -j 3 views-check
views-check-bad`` was run again on the same build folder: the LEF, the withdrawn-macro search and all 1,356 link arcs of each corner's Liberty passed,
and every bad input was rejected. The layout that the release
run rebuilt is the one on which the slack, electrical and exception checks had been run with
``--record`` (its ECO DEF is the same file, byte for byte).

What was not run
----------------

Equivalence is proved in functional mode only, with the scan outputs removed, and the scan
test shifts each chain without a capture cycle. The sign-off command's DRC ran without the kit's
extra rules (a design of over 10,000 cells) and without density. The SRAM macros are black boxes
to DRC and LVS. No simulation with cell or macro delays was run, and no silicon exists.

Open after three attempts
-------------------------

The mutant check. The six surviving mutants and the three tests written against each are
listed in the run record "Closure". Each changes no port in any state the core can reach (a
waiting redirect of thread 0, which never waits; write ordering that differs only for sequence
numbers more than 255 apart; a valid bit that is always rewritten before it is read; a
sequence compare that never sees an older number; a register that is always written before it
is read), or only at a clock edge that a zero-delay simulation does not show (the write clock of
a queue macro, inverted). The sign-off command's bench rules keep tests at the ports, so a check
of the state that would show one of them cannot be used. The design and the mutant draw were not
changed.
