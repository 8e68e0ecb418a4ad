Functional ECO
==============

Release 1.1 fixes finding PR-1 of the design review (section "Release 1.1") as a functional ECO
on the signed database of release 1.0, the output of the flow's timing ECO stage. A restart of a
thread halted on a bus error waited only for its queue and the multiplier and divider, so a store
of the halted run could leave the store buffer after the restart and clear a window slot of the
new run. The fix makes the restart wait until the data cache holds nothing of the thread. The
RTL of release 1.0 and its scripts are unchanged; ``make`` rebuilds the release 1.0 database
(its ECO DEF is the same file as in the release runs of release 1.0, sha256 ``72b61c11…d805``)
and then applies the ECO.

Patch
-----

``eco/rtl.patch`` changes four modules of the RTL of release 1.0 (commit ``9714366``):

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``store_buffer``
     - ``thread_busy`` per thread: an entry of the thread that is valid, retired or discarded with its release still to be reported, or a release of the thread on its way out
   * - ``mem_wait_slots``
     - ``thread_busy`` per thread: a wait slot of the thread
   * - ``dcache``
     - ``thr_mem_idle`` per thread: neither of the above, and no load, retry or uncached return of the thread in stages A2 or A3
   * - ``pipeline``, ``core``
     - the settled status register takes ``thr_mem_idle``, and the restart condition takes the settled status register

The specification (section "Restart") lists every event that carries a sequence number and why
none reaches the next run. The load result register is not a term: its result is written in the
cycle it is valid, and the settled register sampled A3 a cycle before.

Netlist change
--------------

``flow/eco_restart.tcl`` adds the logic by hand to the netlist of release 1.0. The store buffer,
wait slot and stage terms are ORed at the west end of the data cache, where their registers lie,
and joined with the store release term beside the settled status register. An AND at that
register's D pin takes the memory idle term, and a NAND2B on the output of the gate that ORs the
restart request and the restart waiting bit gates the request with the register. No cell of
release 1.0 is moved, resized or removed.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - decode of the store buffer entries (OR of valid, report and dead, then the thread)
     - 32
   * - decode of the wait slots
     - 24
   * - decode of stages A2 and A3
     - 10
   * - decode of the store release
     - 3
   * - OR tree, settled AND and request gate, two threads
     - 20
   * - buffers beside registers with less than 1 ns of setup slack that the decode reads
     - 62
   * - buffers from the repair of the new nets
     - 8
   * - total (sign-off figure ``cells_added``)
     - 159

``flow/eco_function.tcl`` reads the database, applies the change, and marks every cell of release
1.0 don't-touch. Each new cell starts beside the register it reads where that register has less
than 1 ns of slack, beside the other cells of its decode group otherwise, and the last two gates
of each thread beside its settled register. The fill is removed, every old cell is locked, and
the new cells are legalized into the freed sites. After a repair that can only size or buffer
the new nets, the wires of the new nets are routed, nets of release 1.0 that gain a pin keep their
wires, and fill goes back into the gaps. The stage takes about a minute.

Four attempts led to this form, each judged on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup, slow (ns)
     - Cause
     - Change for the next
   * - memory idle term ANDed into the combinational drained condition
     - -3.282
     - the OR tree, 1 mm from the restart logic, was in front of the restart condition, which fans out to the window, queue and redirect registers
     - the settled register takes the term and the restart reads the register, so the long path ends at a D pin with 5 ns in hand
   * - as above
     - +0.089
     - a new net beside leaf clock net ``clknet_8_38__f_clk`` added 2.6 fF to it, 15 ps on the launch of ``a3_addr[12]``
     - double spacing on the new nets: +0.102, but 1,866 nets of release 1.0 rerouted, so it was dropped, and decode gates were kept together instead
   * - OR tree at the centroid of its inputs
     - -0.416
     - the load result terms, 1 mm east of the OR tree, ran there and back; their first gates lengthened ``lres_valid`` (0.42 to 0.99 ns from clock to Q)
     - OR where the terms lie, buffer beside every critical register read, old nets keep their wires
   * - with the load result terms
     - +0.083
     - a buffer 11 um from ``lres_thread[1]`` in a full row added 11 fF to a net of 5 fF, on a path with 0.162 ns of slack
     - the load result term dropped from the RTL (see above)

Results
-------

Sign-off's whole run of the ECO configuration (``signoff run signoff/core-eco.toml --record``,
35 minutes, scripts of ``482f309``), against the release run of release 1.0 (``a1f6fdf``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, slow / typical / fast (ns)
     - +0.104 / +1.714 / +2.538
     - +0.104 / +1.714 / +2.538
   * - hold slack, slow / typical / fast (ns)
     - +0.249 / +0.132 / +0.051
     - +0.250 / +0.132 / +0.051
   * - setup slack, shift, slow (ns)
     - +0.905
     - +0.905
   * - cells added, removed, resized, moved
     - 
     - 159, 0, 0, 0
   * - nets rerouted
     - 
     - 306 (159 new, 81 of release 1.0 that gain or lose a pin, 66 neighbours)
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - 
     - 0 changes each
   * - DRC, LVS, antennas, routing
     - pass
     - pass (0 DRC markers)
   * - power, sustained workload (mW)
     - 97.2
     - 97.2
   * - static IR drop, worse rail
     - 0.031%
     - 0.031%
   * - resynthesized cells of the patched RTL
     - 147,920
     - 147,525

The goals of the ECO configuration pass: at most 200 cells added and 480 nets rerouted, derived in
``signoff/core-eco.toml`` from the change's 89 gates and the 77 nets of release 1.0 that it reads,
and slack within 10 ps of release 1.0 at each corner. In that run the goals check stopped on a
figure name of the configuration (``setup_slack_func_slow_ns``), which was corrected to the
command's ``setup_slack_func_slow_1p08V_125C_ns``; the figures above meet the corrected goals. The
run failed the mutant check (below).

Equivalence
-----------

The equivalence check proves the ECO netlist equal to the patched RTL (``make`` target ``equivalence`` in the
ECO's folder, 2.5 minutes), and the sign-off command's ``equiv`` and ``rtl`` checks pass on it.
Against the RTL of release 1.0 (``make equivalence-against-release``), the sign-off command's
register-by-register comparison fails, as it must, at 1,275 points: 1,235 registers and 40 inputs
of the four queue macros. ``scripts/eco_points.py`` finds 1,270 of them where the new cells reach
in the same cycle and the other 5 (the ring's handshake state and response) behind the settled
status register, which differs; no differing point lies elsewhere. The list is
``runs/r08-eco-points.txt``. By register:

.. list-table::
   :header-rows: 1

   * - Registers or pins (both threads)
     - Points
   * - window bits ``u_window.outstanding``
     - 512
   * - scoreboard ``owner_kind``, ``owner_done``, ``reader_valid``, ``fill``
     - 288
   * - ``next_pc``, ``restart_target``, the redirect unit's ``pending_pc``, ``redirect_pc``, ``redirect_valid``, ``redirect_thread``, ``age``, ``pending``, ``dropping``
     - 234
   * - multiply and divide ``md_pending``, ``store_data_owed``
     - 78
   * - queue pointers, counts and arrivals, load data buffer ``ldb_valid`` and ``ldb_busy``
     - 102
   * - queue macro read address and enables
     - 40
   * - thread ``state``, ``cause``, ``restart_waiting``, ``flushing``, ``branch_wait``, settled status, ``fill_pending``
     - 16
   * - ring ``state``, ``acknowledge``, ``acknowledge_data[0]``, ``dbg_reg_req``
     - 5

The comparison left 187 points undecided. 156 of them lie in that reach or are left undecided by
the comparison with the patched RTL too. The other 31 (the multiplier's output register and the
cache's ``mem_ok``) are printed by the script and are not decided either way.

Bench and model
---------------

The release 1.1 bench adds two tests to the ``halts`` run, so it keeps twelve runs.
``restart_late_store`` is the case of the finding at the ports: on the RTL of release 1.0 it
fails (x24 read over the ring holds the loaded word ``0x4C0AD024`` instead of the quotient
``0x25``, and the store of x24 shows the same on ``bus_req_data``); on the ECO's RTL it passes
(8,807 cycles). ``restart_held_fill`` is the held-fill variant: after the same halt and held
store, the new run loads x24 from a held line C in the store's window slot (263), then x25 from a
missing line D (518), and an ALU write of x24 from x25 (520) slips. On release 1.0 the store's
late release clears slot 7, 519 and 520 issue without a stall, the slipped write lands, and the
fill of C, which the gate reads as younger (263 - 520 is 255 modulo 512), overwrites it: x24
holds ``0x4C0AD018`` instead of ``0x1025`` (7,347 cycles, two failures). On the ECO's RTL issue
stalls at 519 until the fill of C arrives, and the test passes (8,723 cycles). A first form of
the test, with the held fill belonging to the halted run, passed on both RTLs, because a bus
error kills every load of the halted thread. The pipeline model finds the counterexample on the rule of release 1.0 in 1,253 states and
passes on the new rule (2,528,792 states, 49 seconds), as the specification's section "Pipeline
model" lists.

Mutants
-------

The draw falls on the ECO's RTL. With the release 1.1 bench, 23 of 30 mutants were caught over
all modules (26 needed) and 19 of 20 in control logic, both in the whole run on ``8020b0a`` and
in the release run on ``30bb16f``, where ``restart_held_fill`` has its final form.
The survivors are 1, 5, 6, 13, 18, 25, 27 and 103. Mutants 1, 5, 18, 25, 27 and 103 are the ones
of release 1.0 (run record "Closure"). Mutant 12 of that draw is now drawn as 13, the same fault
on the load data buffer valid bits. Mutant 6 is new:

* Mutant 6 removes a wait slot from ``thread_busy``. After a bus error the cache kills every load
  of the halted thread in the cycle of the error, and a halt by request, ECALL or misalignment
  waits for an empty window, so a halted thread never has a parked load. The term guards a case
  that the RTL does not reach, and no port shows the mutant.
* Mutant 1 (the load result port left out of the ordering of E-pipe lane 1) differs only when the
  load result is beaten by a port that is not younger than lane 1, which needs sequence numbers
  more than 255 apart. The argument of release 1.0 rested on the window rule, which the late
  store release broke. In release 1.1 every event of a halted run is gone before its restart, so
  the rule of the specification's section "Sequence window" holds across restarts, and the two
  numbers never meet.
* Mutant 18 (the multiply and divide port passes the gate whenever its number differs) shows only
  when that port carries a number more than half the space from the last applied one. The case of
  the finding produced exactly that: on release 1.0 the divide's write of seq 521 was read as
  older than 263, and the mutant would have written it. In release 1.1 the restart rule keeps the
  window rule, so no such pair reaches the gate.

What was not run
----------------

No simulation with cell or macro delays was run. The restart that waits for an uncleared
write-back error, and the wait itself on a held uncached store, are stated in the interface
specification but not pinned by a test of their timing. Shift mode of the ECO netlist is
simulated (all sixteen chains), not proved.
