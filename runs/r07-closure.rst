Closure
=======

The closing runs take the RTL of commit ``9714366``, which fixes two review findings after the
freeze (LR-3, a write-back answered with an error, and LR-7, a divide that finishes while its
thread is halted), through the whole flow with the ECO stage as its last step, and judge the ECO
layout. Two layouts were built. The first (scripts of commit ``4367ef5``) was judged by a whole
sign-off run that wrote ``runs/signoff.csv``. It failed three items, which were fixed at their
cause in the scripts of commit ``a5d19e5``. The second layout was judged by the release run of
``make signoff`` from a clean checkout of commit ``11b309c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - First closing layout
     - Release run
   * - RTL
     - ``9cb6cd0``
     - ``9714366``
     - ``9714366``
   * - synthesized cells (registers)
     - 148,295 (14,352)
     - 147,920 (14,358)
     - 147,920 (14,358)
   * - setup slack, func, slow (ns)
     - +0.047
     - +0.117
     - +0.104
   * - hold slack, worst corner (ns)
     - +0.067 (fast)
     - +0.055 (fast)
     - +0.051 (fast)
   * - setup slack, shift, slow (ns)
     - +0.462
     - -2.137 (recovery of the reset pins)
     - +0.905
   * - cell area (mm2)
     - 2.475
     - 2.489
     - 2.452
   * - wire length (m)
     - 14.4
     - 14.4
     - 14.5
   * - power, sustained workload (mW)
     - 99.2
     - 96.9
     - 97.2
   * - excepted / timed endpoints
     - 12,928 / 72,154
     - 12,936 / 72,188
     - 12,940 / 72,190
   * - mutants, all / control
     - 25 of 30 / 18 of 20
     - 24 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - SIGNOFF FAIL (release bars; only mutants failed)

Timing correlation
------------------

The flow's own extraction of the r06 layout read the slow-corner setup slack as -0.063 ns where
sign-off read +0.047 ns. Timing that layout with each combination of parasitics and Liberty
views found two causes. The router's extraction, with the same rules file, gives 1.5% to 1.9%
more capacitance per net than OpenROAD's, which sign-off uses (47 ps). And the kit's standard-cell
Liberty, which the flow read, has newer delay tables than the flow platform's copy, which sign-off
reads (63 ps on r06, 107 to 130 ps on the first test layout). Loading one or both corners in a
session changed nothing.

.. list-table::
   :header-rows: 1

   * - Session on the r06 layout
     - Liberty
     - Parasitics
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - flow, both corners
     - kit
     - flow's
     - -0.063
     - +0.057
   * - flow, both corners
     - kit
     - sign-off's
     - -0.016
     - +0.052
   * - flow, both corners
     - platform
     - sign-off's
     - +0.048
     - +0.067
   * - sign-off
     - platform
     - sign-off's
     - +0.047
     - +0.067

The routed and ECO layouts are now extracted by OpenROAD from their DEF with sign-off's rules,
model and cut resistances (``flow/extract.tcl``), and the kit set-up links the platform's
standard-cell Liberty. On a test layout of the new RTL the flow's ECO reading and sign-off's then
agreed within 3 ps (+0.220 against +0.223 ns). On the release layout the flow read
+0.105 ns and sign-off +0.104 ns. The routed repair still times on the router's
own extraction, which it makes for one corner, and keeps its 0.45 ns margin for that reason.

First closing layout
--------------------

The flow reached +0.114 ns of setup slack at the slow corner and +0.055 ns of hold at the fast
corner after the ECO (16 cells resized, one added). Its whole sign-off run passed every check
but three items and the mutant check::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst max_length100016/A 2.596 ns (at most 2.507)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bus_resp_data[6]
    FAIL  slack        38 of 39 items passed
            fail recovery/shift/slow_1p08V_125C: -2.1369 ns (at least 0), rst_n to
                 u_pipe.u_issue.g_thread[0].u_thread.owner_kind[31]$_DFFE_PP0P_/RESET_B; 3800 of 6306 endpoints miss

* The 0.75 pF net behind a repair buffer was reported by the flow's final timing report but not
  repaired, because the ECO repaired only timing. The ECO now runs ``repair_design`` ahead of
  timing repair.
* A timing repair after the port buffers were placed took out the buffer of
  ``bus_resp_data[6]`` (the repairs take buffers out of critical paths, 15,099 at the clock-tree
  stage alone). The port buffers are now marked to stay once placed.
* The functional reset bound had been narrowed to end at the synchronizer flops, since
  ``test_mode`` at 0 cuts the bypass at sign-off. The layout leaves ``test_mode`` free, so the
  path from the reset ports through the bypass to every reset pin was then unconstrained in the
  flow and was not repaired, and the shift mode, which times it, missed by 2.14 ns. The
  functional bound again reaches every reset pin from the ports.

The fixed flow gave +0.105 ns of setup at the slow corner and +0.051 ns of hold at the fast
corner after the ECO (33 cells resized, 9 added, 85 nets rerouted), and a scratch sign-off run
of the slack and electrical checks on that layout passed (39 of 39 slack items, 19 of 19 electrical items, and the exception check), with setup +0.104 ns at the slow corner and hold +0.051 ns at the fast corner.

Release run
-----------

``make signoff`` ran in a fresh clone of ``11b309c`` from an empty build folder. The flow
rebuilt the second closing layout exactly (its ECO DEF is byte for byte the one judged above),
and the sign-off command with its release bars gave::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: bench_ipc=1.694 bench_load_hit_cycles=4 synth_cells=1.4792e+05 die_area_um2=5.398e+06
             core_area_um2=5.2703e+06 cell_area_um2=2.4524e+06 wire_length_um=1.4482e+07
             power_mw=97.192 period_ns=7.8125 setup_slack_ns=0.10402 hold_slack_ns=0.051272
             timed_endpoints=72190 exceptions=16 excepted_endpoints=12940 max_delays_ns=7.8125
    SIGNOFF FAIL core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every check but the mutant check passed, the DRC, LVS and antenna checks on the ECO layout among
them. Under the release bars a pending row does not hold an item open, so the mutant check,
which is listed in ``signoff/pending``, fails the run. Other figures of the run: 183,228 placed
cells at 67.1% utilization, clock latency 1.91 ns and skew 0.19 ns at the slow corner, port skew
0.07 ns, clock slew 136 ps at typical, static drop 0.031% (0.38 mV) on the worst rail, 0 DRC
markers and 0 router violations, coverage 99.2% of lines and 98.4% of branches.

The project's checks then ran with ``make -k -j 3``. The flow's end check found no unlisted
failure on the ECO layout and rejected its bad copy, the final netlist was proved equivalent to
the RTL in functional mode and a netlist with two nets swapped was rejected, all sixteen chains
shifted with no wrong bit and a miswired chain was rejected, the thread count, the grid current
(worst a Metal1 rail stub at 0.137 of its limit), the four-state reset simulation and the
withdrawn-macro search passed, and the LEF check passed. The view checks' Liberty and bad-input
targets both built the slow corner's port timing file at once, and the two sessions wrote the
same file, which could then not be read::

    FAIL cannot read the inputs: build/views_check/port_timing_slow.txt:619: unreadable report for bus_resp_data[59]
    PASS: 1356 link arcs of build/views/core_typ.lib within 5% or 20 ps, every signal port has its arcs
    PASS: 1356 link arcs of build/views/core_fast.lib within 5% or 20 ps, every signal port has its arcs
    sign-off exit 1, project checks exit 2

The bad-input check now waits for the Liberty check and reads its file (commit ``f8b88ce``), and
``make -k -j 3 views-check views-check-bad`` on the release run's build folder then gave
a pass: the LEF, the withdrawn-macro search and all 1,356 link arcs of each corner's Liberty
within 5% or 20 ps, and every bad input rejected (3.5 minutes). CI runs these targets one after the other, and passed on commit ``83b01e1`` with the
same layout.

Routing congestion
------------------

Global routing of the release layout left 256 gcell edges over their adjusted capacity by 258
tracks, every one with free tracks of its real capacity, and detailed routing ended with no
violation. The picture (``make`` writes it as ``congestion.png`` in the flow folder) shows where
the overflow of the final global route lies. It is light and scattered (238 gcells, at most 2
tracks in one), with small clusters over the south gap near its west and east ends, below the
fetch pins, and in the east half beside the lane 1 queue macros.

.. image:: r07-congestion.png
   :width: 100%

Worst paths
-----------

The worst paths and the exceptions were examined on the second closing layout, in timing
sessions that read sign-off's database of that layout (``layout/final.odb``), its parasitics and
the committed SDC, one mode and corner a session. The worst slacks of every session equalled
sign-off's figures, so the sessions time the same graph as sign-off.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.1040
     - +0.2489
   * - func, typical
     - +1.7139
     - +0.1320
   * - func, fast
     - +2.5381
     - +0.0513
   * - shift, slow
     - +0.9051
     - +0.2489
   * - shift, typical
     - +3.5707
     - +0.1320
   * - shift, fast
     - +5.0473
     - +0.0513

The three worst setup paths (func, slow) and the worst hold path over all corners (func and
shift, fast, one path) are these. Coordinates are the lower left corners of the cells in
``eco.def``, and of the pin for a macro.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Start register
     - At (µm)
     - End
     - At (µm)
   * - setup
     - +0.104
     - ``u_dcache.a3_addr[12]``
     - 540, 639
     - ``u_dcache.lres_bypass_data[0]``
     - 1707, 420
   * - setup
     - +0.110
     - ``u_dcache.a3_addr[12]``
     - 540, 639
     - ``u_dcache.lres_data[0]``
     - 1708, 427
   * - setup
     - +0.111
     - ``u_pipe.u_apipe.read_rs1[38]``
     - 2900, 541
     - ``u_pipe.u_queue.u_sram_lane1_low.u_macro/A_DIN[8]``
     - 4047, 1021
   * - hold
     - +0.051
     - ``u_dcache.port_data_wmask[31]``
     - 394, 231
     - ``u_dcache.u_data_way0_bank0.u_macro/A_BM[31]``
     - 370, 202

The first two are one path of the load in A3, which ends at the two copies of the load result
register. The bank select bit ``a3_addr[12]`` drives the 2:1 bank multiplexer of all 128 bits of
both ways. Its register was placed in the logic band at the west end, with the other A3 address
registers (x = 288 to 607 µm). The select runs down to the rows above the south strip and
about 2.5 mm east over data way 0 bank 1 and the south gap, through a tree of seven inverters
(``sg13g2_inv_2`` to ``sg13g2_inv_16``), to the multiplexer of way 1 above data way 1 bank 0
(x = 3037 µm). It gets there 1.40 ns after the clock-to-output time. The selected bit then runs
1.9 mm back west through an ``sg13g2_inv_2``, an ``sg13g2_inv_1`` and three ``max_length``
repeaters (one ``sg13g2_buf_2``, two ``sg13g2_buf_1``, slews up to 0.82 ns), which take 3.16 ns,
to the way, word and size selection above data way 0 bank 1 (x = 1164 to 1396 µm) and the load
result registers at the west edge of the south gap. The path holds four logic cells
(``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a221oi_1``, ``sg13g2_o21ai_1``), 13 repeaters
and about 5 mm of wire, and wire takes about 4.6 ns of its 6.96 ns. The capture clock arrives
0.17 ns before the launch clock::

    u_dcache.a3_addr[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)         1  0.006  0.070  0.390  2.407
    remap116073/Y (sg13g2_a22oi_1)                             1  0.006  0.180  0.184  3.990
    max_length110198/X (sg13g2_buf_1)                          2  0.129  0.819  0.870  7.150
    remap70257/Y (sg13g2_a221oi_1)                             1  0.055  1.129  0.816  8.300
    u_dcache.lres_bypass_data[0]$_DFF_P_/D (sg13g2_sdfrbpq_2)                          8.974
                                                               library setup time  -0.397  9.078
                                                                                   0.104   slack (MET)

The third path is an A1 result of lane 1 written into its queue macro. The operand register
stands 1 mm east of the lane's logic, and an ``sg13g2_buf_2`` drives 259 fF back west to it. The
lane then takes 15 logic cells (``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21o_1`` and
others, at x = 1549 to 1679 µm and y = 578 to 703 µm) and 4.17 ns. The result is carried 2.4 mm
east and 0.4 mm north to the queue macro at the east end of the north strip, through two
``sg13g2_buf_2``, the first of which drives 450 fF in 1.14 ns with a slew of 1.42 ns. The wires
take 3.5 ns of the path. The macro's clock arrives 0.24 ns before the register's, and the kit's
view of the two-port macro gives A_DIN a setup time of -0.72 ns, which the path needs.

The next endpoints, within 0.05 ns, are further load result bits from +0.115 ns, further
lane 1 queue inputs (``A_DIN[10]``, ``[11]``, ``[27]``, ``[31]``), the ring's register read data
``u_pipe.dbg_reg_rdata[4]`` from ``u_pipe.debug_active`` at +0.115 ns, and register file writes
from the multiplier from +0.122 ns.

The worst paths of r06, from the cache's write port registers to the far data bank, are no
longer among them. Placement put those registers at the west end this time (x = 165 to 829 µm,
against 3,587 to 3,929 µm in r06), so the far bank is data way 1 bank 1 in the east. Its worst
input slack is +0.157 ns (``port_data_wdata[18]`` to ``A_DIN[18]``).

The worst hold path is the near end of that structure. ``port_data_wmask[31]`` sits within 50 µm
of its pin on data way 0 bank 0, and the macro's hold time of 0.393 ns at the fast corner is met
by the register, an ``sg13g2_buf_1`` and one hold buffer that repair placed on that branch
alone. The bank's clock arrives 0.11 ns before the register's, because the data macros are
clocked early. Delay added at the register itself would fall on the far banks' setup paths as
well.

Next steps, in order of cost:

#. Upsize the repeaters of the longest nets: the three ``max_length`` buffers and the
   ``sg13g2_a221oi_1`` of the load path, and the ``sg13g2_buf_2`` that drives 450 fF towards the
   lane 1 queue macro.
#. Keep the cache's central logic over the south gap, where the floorplan places it, with a
   placement region. In this layout the A3 address registers, the write port registers and the
   miss buffer's bus input registers (x = 165 to 932 µm) all lie at the west end over data way 0,
   and the load result registers (x = 1,428 to 1,708 µm) at the west edge of the gap. In r06 the
   same registers lay at the east end (x = 3,286 to 4,070 µm).
#. Give each way its own copy of ``a3_addr[12]``, placed at that way's output registers. This
   is an RTL change, and it removes the 2.5 mm of select wire from the load path.
#. Move lane 1's operand registers to its logic, which saves 1 mm on the queue write path.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - Closure, second layout
   * - setup slack, func, slow (ns)
     - +0.047
     - +0.104
   * - second and third setup paths, func, slow (ns)
     - +0.090, +0.178
     - +0.110, +0.111
   * - write port to the far data bank, func, slow (ns)
     - +0.047 (way 0 bank 0)
     - +0.157 (way 1 bank 1)
   * - hold slack, worst corner (ns)
     - +0.067 (fast)
     - +0.051 (fast)
   * - hold slack, slow (ns)
     - +0.288
     - +0.249
   * - setup slack, shift, slow (ns)
     - +0.462
     - +0.905

Exceptions
----------

Each mode holds two case analyses (``scan_en`` and ``test_mode``) and three pairs of a maximum
delay of 7.8125 ns without clock latency and a hold false path: from the reset ports, from the
``clk`` side of each crossing to its ``ring_clk`` side, and back. No multicycle path and no
false path inside one clock exists in either mode.

In func the reset bound again starts at the ports with no ``-to`` list, so that the flow, which
leaves ``test_mode`` free, repairs the bypass path for the shift mode. At sign-off ``test_mode``
at 0 disables the data arc of the two bypass multiplexers, and the bound reaches six endpoints:
the reset pins of the four synchronizer flops and the inputs A1 of the multiplexers
(``_141634_`` for ``rst_n`` and ``_159608_`` for ``ring_rst_n``), where the path stops. The worst
of them has +6.408 ns. No functional reset pin is reached from the ports. The other reset pins
are timed for recovery and removal from ``u_core_reset.stage2`` and ``u_ring_reset.stage2``
against their clocks, the worst at +0.891 ns for recovery at the slow corner
(``u_pipe.u_issue.g_thread[1].u_thread.reader_seq[31]``) and +0.432 ns for removal at the fast
corner.

In shift ``test_mode`` at 1 selects the ports, and the reset bound reaches all 6,306 reset pins
(6,288 from ``rst_n``, 18 from ``ring_rst_n``). It sets the worst setup-type slack of the shift
mode, +0.905 ns at the recovery check of
``u_pipe.g_regfile[0].u_regfile.g_register[21].value[19]``. On the first closing layout the same
check missed by 2.137 ns, because the flow did not repair that path. No removal check is made in
shift.

The crossing lists reach exactly the endpoints that the clock-to-clock form reaches, with the
same slacks, in every mode and corner, and no hold path is left between the clocks:

.. list-table::
   :header-rows: 1

   * - Direction
     - Sending registers
     - Receiving registers
     - Endpoints, func
     - Endpoints, shift
   * - ``clk`` to ``ring_clk``
     - ``u_ring.u_registers.acknowledge``
     - ``u_ring.u_acknowledge_sync.stage1``
     - 1
     - 1
   * -
     - ``u_ring.u_registers.acknowledge_ok``, ``acknowledge_data[31:0]``
     - ``u_ring.u_packet.not_done``, ``request_data[31:0]``
     - 33
     - 33
   * -
     - ``u_core_reset.stage2``
     - reset pins of ``u_ring.u_acknowledge_sync`` and ``u_ring.u_core_up_sync``
     - 4
     - 0
   * - ``ring_clk`` to ``clk``
     - ``u_ring.u_packet.request``
     - ``u_ring.u_request_sync.stage1``
     - 1
     - 1
   * -
     - ``u_ring.u_packet.request_write``, ``request_address[7:0]``, ``request_data[31:0]``
     - ``u_ring.u_registers.command_write``, ``command_address``, ``command_data``
     - 41
     - 41
   * -
     - ``u_ring_reset.stage2``
     - reset pins of ``u_ring.u_request_sync``
     - 2
     - 0

The worst crossing has +6.314 ns (``u_ring_reset.stage2`` to ``u_ring.u_request_sync.stage2``)
against the bound. ``check_setup`` names only ``rst_n`` and ``ring_rst_n`` as inputs without an
input delay. Sign-off's exception check passed (3 of 3 items), and its own count of the
endpoints under each exception equals the table below.

.. list-table::
   :header-rows: 1

   * - Exception
     - r06, func
     - Closure, func
     - r06, shift
     - Closure, shift
   * - Reset ports
     - 6
     - 6
     - 6,300
     - 6,306
   * - ``clk`` to ``ring_clk``
     - 38
     - 38
     - 34
     - 34
   * - ``ring_clk`` to ``clk``
     - 44
     - 44
     - 42
     - 42

Sign-off counts each endpoint once for the maximum delay and once for the hold false path, in
both modes, and reported 12,940 excepted endpoints (12,928 in r06, 12,936 on the first closing
layout, whose functional reset bound ended at the synchronizer flops and reached four). The six
more reset pins in shift against r06 match the six registers that the RTL changes after the
freeze added (14,358 against 14,352). The closing run that judged this layout did not include the check that counts the timed
endpoints. The release run of ``make signoff``, which built the same layout, counted 72,190
(72,188 on the first closing layout, 72,154 in r06).

The figures are taken with these commands, in one session for each mode and corner, from the
project's root::

    openroad -no_splash -no_init -threads 1
    read_liberty <the standard cells and the three SRAMs at the corner, as in sign-off's sta.tcl>
    read_db build/signoff/core/layout/final.odb
    sta::set_path_divider <the DIVIDER of the SPEF>
    read_spef build/signoff/core/parasitics/slow_1p08V_125C.spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4

Without recovery checks the shift mode's worst setup slack is not sign-off's. The endpoint
lists, the worst paths and the places are then taken as in the r06 record. ``report_checks``
is written to a file with ``>`` and read back for the places, because output captured with
``sta::with_output_to_variable`` loses the lines of the path.

Mutants
-------

The mutant check caught 24 of 30 mutants over all modules (26 needed) and 19 of 20 in control
logic in the closing runs. Against r06, mutant 92 of the control draw is now caught, and mutant
27, which r06 proved equivalent, was left undecided by its proof (which is given about a minute)
and counts as a survivor. The draw follows the text of each expression, so the RTL changes after
the freeze drew the same mutants. A testbench check of state inside the design, which would catch
mutant 12, cannot be used: sign-off's bench rules forbid references into the design, and the gate
simulations of the same bench could not resolve them.

The ``redirect`` run now restarts both threads twice more, with their code at 0xC000_0000 and
0xC001_0000 (offset by 0x1000 in the second section), so that every redirect target, link value
and AUIPC result has bits 31 and 30 set. In each section one thread takes a forward branch in
every round, which is mispredicted and redirects from A1 every few cycles, while the other
resolves a branch on a divide result in E1. The 0 to 11 instructions in front of each divide
move the E1 redirect across the A1 redirects of the other thread. Each section begins with
AUIPC, a JAL and a JALR through its link, each over a poisoned instruction, and ends with a
mispredicted branch whose target is an ECALL, so the halt PC is read back at the far address.
The run fails if no two redirects of different threads leave in adjacent cycles (6 and 3 such
pairs were seen).

The specification now states that ``redirect_thread`` and ``redirect_pc`` are 0 while
``redirect_valid`` is 0 (interface specification, section Redirects), and the testbench checks
this in every cycle after the first reset.

The ``hazards`` run has a last section in which each thread alone loads a missing line into x24
and writes x24 with a younger slipped ALU instruction 56 to 119 instructions later, one
instruction more in each of 64 rounds, with a FENCE after each round. Around the distance at
which the replayed fill and the slipped write arrive together, the two writes meet in one cycle
in three rounds per thread, once on E-pipe lane 1 and twice on lane 0 against the load result
port. The younger write must stay.

Each new check was seen to fail on a changed copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Change in the copy
     - Result
   * - redirect fields 0 without a redirect
     - ``choose_pc`` defaults to the thread 0 target
     - 40,251 failures in ``redirect``; mutant 92 of the sign-off draw is caught the same way
   * - far sections, program results
     - thread 1 waiting redirect PC bit 30 stuck at 0
     - 24 failures in ``redirect``
   * - far sections, redirects in adjacent cycles
     - no redirect in the cycle after a redirect
     - both sections fail with 0 adjacent pairs
   * - fill against a younger write in one cycle
     - same-cycle ordering removed, the highest port wins
     - 13 failures in ``hazards`` (x6 and the stored words)


Each survivor was also rebuilt as a copy of the RTL and run through all twelve runs in the
simulator, and none of the runs failed. The counts below were taken with probes in another copy
of the RTL. Neither the mutated copies nor the probes are kept in the repository, so these
figures cannot be repeated from it. Each survivor in the table was missed by the three tests
listed for it. The last column gives the argument why no port shows it, which is reasoning
about the RTL and not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Tests that missed it
     - Why no port shows it
   * - 1, ``regfile`` of thread 0: the load result port left out of the ordering term of E-pipe lane 1 for x24
     - * ``hazards`` fill of x24 against a younger slipped write at 64 distances (meets in one cycle three times per thread)
       * ``hazards`` held fill of x24 against a slipped write 252 to 255 instructions later
       * ``hazards`` missing load and slipped multiply to x24
     - The load result port comes after lane 1 in the priority order, so it overrides lane 1 whether or not lane 1 is marked beaten. The outcome differs only when the load result is itself beaten by a port that is not younger than lane 1, which needs numbers more than 255 apart. A direct load also never writes in the same cycle as an older E-pipe write of its register, because it issues only when no older write can arrive.
   * - 5, waiting redirect PC of thread 0, bit 30 stuck at 0
     - * ``redirect`` far section 0, E1 redirects of thread 1 against A1 redirects of thread 0 (3 waiting redirects, all of thread 1)
       * ``redirect`` far section 1, the roles swapped (2 waiting redirects, again of thread 1)
       * the boot sequence in every run, where both threads request in one cycle and thread 1 waits
     - Requests of one cycle go lowest thread first, so a redirect of thread 0 waits only behind an older waiting redirect of thread 1, which exists only if thread 0 also requested in the cycle before. A thread never requests in two consecutive cycles: it does not issue in the cycle after an A-pipe control transfer, a slipped branch blocks it until it resolves, and a restart or boot request comes from a halted or booting thread. The same fault on the waiting PC of thread 1 is caught by the far sections.
   * - 12, ``delay_queue``: load data buffer valid bits set instead of cleared by a restart
     - * ``hazards`` cold-array sum on thread 0 with every load slipping its write, started by a restart (126 buffer entries allocated after it)
       * ``hazards`` slipped loads, stores and divides of thread 1 after its restart (25 entries)
       * the restarts after bus errors, write-back errors and pending results in the ``bus_error`` entry (30 to 99 entries after four of them)
     - A valid bit is read only for a queue row that writes from the load data buffer, and that row's entry is allocated at issue, which writes its bit to 0. The clear comes while the thread is halted, so no allocation falls in the same cycle. The stale bit is overwritten before any read, and only the buffer's state, which the testbench does not see, shows it.
   * - 18, ``regfile`` of thread 0: the multiply and divide port passes the gate whenever its number differs from the last applied one
     - * ``hazards`` slipped multiply as the late writer of x24 after a missing load
       * ``bus_error`` divides left running by a bus error halt and a restart, against a younger write
       * ``halt_pending`` halt request with multiply and divide results pending and registers written over the ring
     - The multiply and divide port always carries the youngest write of its register: the A-pipe cannot write a register owned by an unfinished multiply or divide, the E-pipe holds a row whose destination has one pending, and a load to that register slips its write. A restart waits until the units hold none of the thread's operations, and a write over the ring clears last valid. The compare therefore never sees an older number.
   * - 25, queue macro of lane 1, low half: write clock inverted
     - * ``hazards`` rows spilled to the macros while the E-pipe is held and read back one per cycle (517 row writes, 1,179 reads launched)
       * ``backpressure`` both threads spilling under late and interleaved fills (2,302 and 20,411)
       * ``reset_core`` clk reset in mid-traffic with rows in the macros (704 and 2,299)
     - See below.

The write port's inputs come from ``clk`` registers and are stable from one rising edge to the
next, so in a zero-delay simulation a write on the falling edge stores the same data in the same
row half a cycle early. This can be seen only where the read port reads that row at the rising
edge that would have written it, or where a write input changes between the falling and the
rising edge. The read is launched from registered state for a row written at an earlier edge, a
thread's write and read pointers are equal only when it has no unread rows, and the two threads'
rows do not overlap, so no row is read at the edge that writes it. Between edges only the two
resets change. A core reset asserted after a falling edge lets the mutant store one more row,
but the queue restarts empty and every row is written again before it is read. No zero-delay
test can see this mutant. A simulation with the macro's timing might, and none was run.

Mutant 27 (``owner_seq`` never reset) was proved equivalent in r06 and was
left undecided by the proof in the closing runs. The value is compared only where the register's owner
kind is a slipped instruction, and reset sets the kind to 0, so it is always written before it
is read. Mutant 103 of the control draw (lane 1 of the A-pipe never marked beaten, thread 1)
survives for the same kind of reason: the two A-pipe lanes never write one register in one
cycle, and no other port is younger than an A1 write in the same cycle.

The mutant check was also run alone on ``8dd7565`` (the RTL of the closing runs) with the
configuration's ``patience`` raised from 3 to 10, which multiplies every time-out of the sign-off
command, to see whether the proofs of the survivors decide with more time. They did not: the
check drew the same 30 and 20 mutants, caught 24 and 19, proved none equivalent, and left the
same survivors 1, 5, 12, 18, 25, 27 and 103 (14 minutes on 8 cores, sign-off command 1.6d). The
configuration keeps ``patience = 3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - caught over all modules
     - 25 of 30 (2 proved equivalent)
     - 24 of 30 (0 proved equivalent, 27 undecided)
   * - caught in control logic
     - 18 of 20
     - 19 of 20
   * - ``redirect`` run
     - 10,944 cycles, 0.37 s
     - 41,122 cycles, 1.44 s
   * - ``hazards`` run
     - 50,825 cycles, 1.69 s
     - 73,732 cycles, 2.80 s
   * - all twelve runs
     - 12.2 s
     - 14.2 s

The mutant figures before are those of r06. The run figures before are from
the previous bench on the same RTL, and the times are the wall times of the bench check on a
loaded machine. The ``bus_error`` entry now also runs the write-back error and pending-result
cases (3.08 s), and every run stays below the budget of 15 s.


Write-back errors and pending results
-------------------------------------

Two bench tests check the RTL changes, written from the interface specification. Sign-off allows
twelve bench runs, so both run after ``bus_error`` in one run, each from its own power-up.
``write_back_error`` answers one write-back with an error while both threads run store and load
loops, and checks CACHE_CTRL and CACHE_ERROR, the halt of each thread that loads the failed
line (cause 6), a store to the line, a clean fill, a device read, a held dirty eviction and a
clean command while the bit is set, the clear over the ring, an error during a clean walk, and
every stored word against the reference model. ``halt_pending`` halts a thread with 20 divides
and 5 multiplies in flight, once by a halt request and once by a failed fill, polls STATUS_t,
reads and writes registers over REG_DATA while they finish, and reads the written registers
back after every result has landed. Both pass on ``9714366``. On the frozen RTL of ``9cb6cd0``
``write_back_error`` fails over 30 checks (CACHE_CTRL reads 0 instead of 2, the loading thread
reads STATUS 0x03 instead of 0x0D, 15 write-backs during the clean instead of 1), and
``halt_pending`` fails on STATUS_t bit 0 rising before the divides finish and on a register read
right after it (0 instead of ffffffff). The existing ``bus_error`` run covers fills and uncached
accesses answered with an error, and passes unchanged.

Not checked by these tests: the exact cycle in which CACHE_CTRL bit 1 is set, and a load already
parked on the line when the error arrives. The bench of commit ``6891df3`` adds the second case
(release record "Release 1.0").

Hand-off views
--------------

``make`` writes the hand-off views from the ECO layout into ``build/views/``, and
``make views-check`` reads each back with the project's own scripts. The timing views are now
written from constraints without driver and without derates, one corner a session, because the
chip applies its own on-chip variation to the model's arcs. On r06's views the Liberty check had
found every late clock-to-output arc 5% above the block's own timing and every early one 5% below,
since the model left out the derates that the input arcs held. That model, written on the
flow's own extraction with the kit's newer tables, also gave a clock minimum period of 7.876 ns,
above the 7.8125 ns period. The CI run of commit ``83b01e1``, which builds the same
layout as the release run, gave::

    outline: SIZE 4606.56 BY 1171.8 um, DIEAREA 4606.56 by 1171.8 um
    supply: VDD USE POWER, 276 shapes on TopMetal1
    obstructions: Metal1 100.0%, Metal2 100.0%, Metal3 100.0%, Metal4 100.0%, Metal5 100.0%, TopMetal1 100.0% of the outline
    pins: 379 in the LEF, 379 in the DEF, 377 signals on Metal3 (54), Metal4 (323)
    PASS: build/views/core.lef matches build/flow/core/eco.def and flow/pin_order.cfg
    clock clk: capacitance 0.0444 pF, insertion min 1.317 to 1.324 ns, max 1.879 to 1.925 ns, minimum_period 7.3420 ns against the constraints' 7.8125 ns
    bus       early   222 arcs, worst difference   -21.2 ps, 0 beyond 5% or 20 ps
    bus       late    222 arcs, worst difference   -17.1 ps, 0 beyond 5% or 20 ps
    PASS: 1356 link arcs of build/views/core_slow.lib within 5% or 20 ps, every signal port has its arcs
    PASS: 1356 link arcs of build/views/core_typ.lib within 5% or 20 ps, every signal port has its arcs
    PASS: 1356 link arcs of build/views/core_fast.lib within 5% or 20 ps, every signal port has its arcs

The LEF check was seen to reject a LEF with eight faults and a pin order with one pin moved, and
the Liberty check a view with a setup arc shifted by 300 ps, an arc on the wrong clock, a clock
pin without capacitance and a measurement cut short (``make views-check-bad``). The Liberty check
compares the fetch, redirect, bus and ring ports against the clock of each port's worst path,
checks only that the scan and reset ports have their arcs, and uses the block's constraints
without driver, so the effect of a slow clock edge at the chip is left to the chip's own timing.

Not run or still open
---------------------

* The mutant check, 24 of 30 (26 needed), listed in ``signoff/pending``. It fails the release
  bars, so the block is not signed off.
* Placement drifted: the data cache's address, write port and bus input registers lie at the west
  end instead of over the south gap, which makes the two worst setup paths and leaves the bus
  response inputs 0.4 to 1.1 mm from their first cell (64 to 239 fF at the pin). A placement
  region for the cache's central logic was not tried.
* The routed repair times on the router's own extraction, which it makes for one corner, with a
  0.45 ns margin. Only the final and ECO readings use sign-off's extraction.
* Not run on this layout: a simulation with cell or macro delays, which alone could show mutant
  25; the DRC deck's extra rules and density; equivalence in shift mode and a scan capture test.
* The bench does not pin down the cycle in which CACHE_CTRL bit 1 is set. A load already
  waiting on the line when the error arrives was not checked in these runs. The bench checks it
  since commit ``6891df3`` (release record "Release 1.0").
