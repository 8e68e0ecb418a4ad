# Levuka core partition

The `core` partition is the application processor of the Levuka CPU: a dual-issue,
two-thread, in-order RV32IM core with a slip pipeline and a nonblocking 16 KB data cache,
closed as one level of hierarchy named `core` on IHP SG13G2 at 128 MHz with ten SRAM macros.
It takes instruction pairs from the fetch unit on its north edge, exchanges cache lines with
the bus interface unit on its south edge, and carries its configuration and debug registers on
a byte-wide register ring on its west edge.

Each issued instruction either executes early in the address pipeline or slips into a
delayed-operand queue and executes four cycles later in the execute pipeline, so a load miss
stalls only the instructions that need its data. The design is described in the
document "Levuka core specification", its ports and registers in "Levuka core interface", the
reviews of the plan in "Design review", the chip-level view in "Levuka core integration notes"
and the releases in "Release record", all in the `doc` folder.

![routed core, 4.6 mm by 1.2 mm, cells shaded by unit](doc/layout.png)

The picture is the routed layout of release 1.3 (run record "Release 1.3 layout"), drawn by
`make doc/layout.png` from the ECO DEF that the release run judged, built by `make signoff` on
commit `632c6bc` (the RTL, flow and constraints of `f627d4c`, which give the same DEF). The SRAM strips lie
along the north and south edges, with the signal pins in their central gaps and on the west edge.
Standard cells are shaded by unit: flops keep their unit's name, and other logic cells take the
unit of most of their netlist neighbours, so the borders between units are approximate.
Buffers, the clock tree and fill are pale, and wires are hidden.

Release 1.3 mends five faults of release 1.2 in the RTL (design review, section Release 1.3).
Each ring synchronizer is cleared only by the reset of the clock that samples it, so a reset of
one domain can no longer split the other domain's handshake machine and hang the ring. PC_t
after a bus-error halt follows the resolved path of a transfer issued before the halt. A thread
waiting on a miss with rows in the queue's macros no longer takes every macro read from the
other thread. A taken JAL, JALR or branch to a target with bit 1 set halts precisely with
cause 8. A load is counted as a dependent miss when its address derives from a missed load
through any chain of instructions. The block was laid out again from synthesis with the flow of
release 1.2 (run record "Release 1.3 layout"). The release record says how releases 1.0 and 1.1
are rebuilt from their commits.

**No release is signed off.** In the release run of release 1.3 (`make signoff` on commit
`632c6bc` in a fresh clone, release record) every sign-off check passed except the mutant
check: 24 of 30 mutants over all modules, where 26 are needed (`signoff/pending`). The
project's own checks in that run all passed.

## Targets and results

Figures are those of release 1.3's layout. "release" names its release run, `make signoff` on
commit `632c6bc` (release record, section "Release 1.3"), and "r10" the other runs on the same
layout and RTL, in the run record "Release 1.3 layout". Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and extracted parasitics, hold at every corner. The figures of earlier
releases are in the release record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns (128 MHz), setup uncertainty 0.25 ns, 5% OCV | setup slack +0.081 ns (slow), +1.833 (typical), +2.654 (fast) | release |
| Hold | uncertainty 50 ps, every corner | +0.040 ns worst (fast corner), +0.237 ns at the slow corner | release |
| Scan shift mode | 25 MHz | setup +0.398 ns, hold +0.040 ns; shift through all 16 chains passes | release |
| Ring clock | 20 MHz, asynchronous, ring ports at 25 ns | crossings and port budgets pass; port skew 0.006 ns | release |
| Port budgets | fetch 3.1 ns, bus 3.5 ns, ring 25 ns | sdc and slack checks pass; port skew on `clk` 0.117 ns at the slow corner (limit 0.5) | release |
| Sustained throughput | at least 1.3 instructions per cycle | 1.695 (two threads, 5.3% of loads missing, 30-cycle fills) | bench `workload` |
| Load hit latency | at most 4 cycles | 4 cycles per dependent hit load | bench `workload` |
| Size | about 102,000 cells; sign-off's bound 1.5 times 102,000 (153,000 synthesized cells) | 150,596 synthesized (sign-off's count), 138,494 logic cells | release |
| Thread contexts | 2 (1 to 3 accepted) | 2; 89,873 / 149,334 / 207,247 cells at 1 / 2 / 3 | r01 |
| Outline | 4:1, 62% starting utilization, die at most 5,400,000 um2 | core 4586.40 x 1149.12 um, 62.32% at the floorplan; die 5,397,967 um2 | release |
| Macros | ten of the new release, no withdrawn macro | 10, 1.085 mm2; no withdrawn macro in any netlist, LEF or GDS | release |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | signals Metal2 to Metal5, no wire on TopMetal2 | release |
| Static IR drop | at most 3% per rail | 0.029% (0.346 mV) on VDD, 0.025% (0.299 mV) on VSS, fed over the TopMetal1 pins | release |
| Grid current | within the LEF's DC current limits | every segment and via within its limit, worst 0.147 of it (`make check-current` on the release run's current files) | release, own check |
| DRC, LVS, antennas | clean | DRC, LVS, antennas and routing pass | release |
| Electrical | slew, capacitance, fanout 8, a buffer at every port | pass (19 of 19) | release |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | release |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (fails), 17 of 20; 18 of 20 with the bench of `b4204db` | release, r10 |
| Power | none set | 96.49 mW on the sustained workload at the typical corner (1.20 V, 25 C), 21.2 mW of it in the clock tree | release |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make`; the LEF matches the final DEF and the pin order, all 1,356 fetch, bus and ring arcs of each corner's Liberty lie within 5% or 20 ps of the block's own timing, and each mode and corner's SDC gives all 746 port slacks within 0.00 ps of the block's constraints without the sign-off command's procedures | release |

## Closed and open

Closed: the RTL of every unit with the review's fixes, frozen at `9cb6cd0`, and the fixes made
after the freeze for review findings (commit `9714366`: a write-back answered with an error is
recorded and halts the loads of its line, and a halt waits for the thread's multiply and divide
results; the restart rule of release 1.1; the delayed-access rules of release 1.2); the
self-checking testbench with twelve runs and its reference model; the two Murphi models;
constraints by mode, with the clock crossing exceptions naming their registers; synthesis, scan,
floorplan, power grid, placement, clock tree, routing and the ECO stage, whose layout is the one
that sign-off judges; the flow's own timing, which agrees with sign-off's within a few
picoseconds; the hand-off views with their checks (`make`); and the release runs, in which every
sign-off check but the mutant check passed (release 1.0 three times, release 1.1 once, release
1.2 once, on commit `959e53c`, release 1.3 once, on commit `632c6bc`; release record).

Release 1.3: the five mends of the design review's section Release 1.3 in the RTL, each with a
test that fails on release 1.2's RTL and passes on release 1.3's (`error_pc_branch`,
`error_pc_transfers`, `miss_other_thread`, `misaligned_target`, `misaligned_target_late`,
`dependent_chain`, and the project's ring reset simulation, `make ring-reset`); the layout of
the new RTL with the flow of release 1.2 (run record "Release 1.3 layout"); after the release
run, the bench test `restart_reused_slot`, which catches control mutant 91.

Release 1.2: the rules of the specification's table "Delayed accesses" in the RTL; the
pipeline model's scenarios 12 and 13, which find PR-3 and PR-2 with the rules of release 1.1 and
pass with the new ones; the bench cases `restart_uncached_hang`, `restart_uncached_data` and
`restart_stale_repeat`, each failing on release 1.1's RTL and passing on release 1.2's; the
layout with a port buffer rule for inputs that placement had already split, and timing views
written with the sign-off timer's treatment of gate inputs that share one signal (run record
"Release 1.2 layout").

Open, each listed in `signoff/pending`:

- Mutants on release 1.3: 24 of 30 caught over all modules (26 needed), 18 of 20 in control
  logic with the bench of commit `b4204db` (17 of 20 in the release run, before
  `restart_reused_slot` caught control mutant 91). The survivors over all modules are 1, 5, 6,
  18, 25 and 27. By the arguments in the run records "Closure", "Functional ECO" and "Release
  1.2 layout", none changes a port in a state the core can reach, or it does so only at a clock
  edge that a zero-delay simulation does not show. A check of state inside the design would
  catch some of them, but the bench must stay at the ports. This keeps the release from being
  signed off. In control logic the survivors are 104 (lane 1 of the A-pipe never marked beaten)
  and 105 (the boot state's term of `halt_pc`, which PC_t never shows, because PC_t is undefined
  while the thread runs and every halt sets it again).

Noticed and not acted on (also in the run records and the integration notes):

- Placement puts the data cache's central logic and the miss buffer at the west end of the
  block instead of over the south gap (the picture above). On release 1.3 the bus response
  inputs therefore present up to 243 fF in the slow Liberty view, 69 of the 202 inputs more
  than 20 fF (integration notes, section Pins).
- While a thread waits at its EBREAK with instructions buffered behind a miss, its
  `fetch_ready` bit alternates every cycle, and a fetch unit that offers that thread's pairs
  in turn gives the other thread a pair every second cycle (about 20 cycles in the test of the
  queue's read pick). A thread whose head row waits still launches a macro read in every cycle
  in which no other thread wants the port, which costs read power and no time.
- `error_pc_transfers` lines the halt up with a port latency measured on release
  1.2 (`TRANSFER_BEAT_LEAD`), which ISSUED confirms only for the A1 cases.
  `miss_other_thread` tests only thread 1 waiting behind thread 0, and `dependent_chain` has
  no case with the bit carried by a divide or a store-forwarded load. A replayed bit does not
  pass through memory.
- The routed repair still times on the router's own extraction and keeps a 0.45 ns margin for it.
- Equivalence is proved with `scan_en` held at 0 and `test_mode` left free, so it includes the
  next state that a capture cycle loads. Shift mode is simulated by the scan shift test, not
  proved, and no simulation captures a pattern and shifts it out.
- The bench does not pin down the cycle in which the write-back error bit is set.
- A restart, STATUS bit 0 and register access over the ring wait without a time limit for a
  held bus response or an uncleared write-back error, and no test pins that wait. After a
  bus-error halt, younger loads still in the queue write their registers with 0 before the
  restart; the new run overwrites them and no check sees it.
- The layout tool's timer takes gate inputs that carry one signal as switching together. The
  timing views are written without that, as the sign-off timer times them, but the flow's repairs
  still use it, which makes them more pessimistic on hold than sign-off.
- The block's constraints source the sign-off command's SDC procedures for the reference of the
  port delays. The hand-off SDC files resolve that reference on the routed layout and need
  nothing outside themselves, but the reference register differs by corner, so there is one
  file per mode and corner.

`runs/signoff.csv` holds the main figures that the sign-off command recorded. Its size, area,
power, wire, exception and endpoint figures were renewed on release 1.3's layout; its slack
figures are release 1.2's, which release 1.3's lie within 2% of the period of (run record
"Release 1.3 layout"). The record check of the release run passed (17 of 17).

## Memory map of the rebanked macros

The 1024-word single-port macros of the earlier release are withdrawn. The data of each way
is rebanked on two 512x64 macros selected by address bit 12 (the index MSB), so a line lies
wholly in one bank and the bank select is made in the third address stage with no new stage.

| Macro | Master | Count | Size (um) | Area each (mm2) | Contents |
|---|---|---|---|---|---|
| data way w, bank b | RM_IHPSG13_1P_512x64_c2_bm_bist | 4 | 784.48 x 191.34 | 0.1501 | double words of way w for the sets with address bit 12 = b, word address {addr[11:5], addr[4:3]} |
| tag way w | RM_IHPSG13_1P_256x32_c2_bm_bist | 2 | 416.64 x 118.78 | 0.0495 | one word per set (addr[12:5]): tag addr[31:13], valid, dirty |
| queue lane l, low and high half | RM_IHPSG13_2P_256x32_c2_bm_bist | 4 | 702.83 x 136.97 | 0.0963 | 256 entries of 64 bits per lane, rows split evenly between the threads |

The ten macros take 1.085 mm2. `scripts/kit_setup.sh` builds the run-time kit in `build/kit`
without the withdrawn macros, and `scripts/check_withdrawn.sh` finds none in any netlist, LEF
or GDS of the block (`make check-withdrawn`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, testbench, coverage and mutant checks, the flow at full size through the ECO stage, the
sign-off command's early constraint check on the placed design, equivalence of the final netlist
with the RTL, a scan shift through all sixteen chains, the ring reset simulation, the checks of the hand-off views, and the
project's own checks of the floorplan and scan targets, of the thread count, of withdrawn macros
and of the routed design against `signoff/pending`. The floorplan, thread-count, withdrawn-macro,
grid-current, scan-shift and view checks are also run on deliberately bad inputs, which they must
reject. The bad inputs of the equivalence check and of the routed design's check run in
`make signoff`, not in `make ci`.

| Command | What it does |
|---|---|
| `make` | the hand-off views in `build/views/` (GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC by mode and corner; the pin-order file is `flow/pin_order.cfg`) and their checks |
| `make ci` | the checks above |
| `make signoff` | rebuilds the block from a clean tree through the ECO stage and the views, runs the sign-off command with its release bars, then the project's own checks on the same layout |
| `make views-check` | the LEF against the final DEF and the pin order, the Liberty's port arcs against the block's own timing at each corner, the hand-off SDC's port slack against the block's constraints at each corner, withdrawn macros in the views |
| `make model` | the Murphi models of the bus link and of the pipeline's tables (outside CI) |
| `make xcheck` | the four-state reset simulation: no control output unknown after reset |
| `make ring-reset` | the ring reset simulation: each domain's reset placed where the other domain's handshake machine would split, and every later ring access answered |

The tools needed are the machine's `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools named in the document "Tools" in the `tools` folder, OpenROAD,
KLayout with its Python module, Verilator and, for `make model`, Debian's rumur. `build/` may be
a link to a cache folder; nothing in it is committed. The partition has no hierarchy below it,
so flat timing across levels does not apply. The document "Runs" in the `runs` folder lists every run that decided
something, and the README's figures come from the commit named above.
