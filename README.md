# Levuka core partition

The `core` partition is the application processor of the Levuka CPU: a dual-issue,
two-thread, in-order RV32IM core with a slip pipeline and a nonblocking 16 KB data cache,
closed as one level of hierarchy named `core` on IHP SG13G2 at 128 MHz with ten SRAM macros.
It takes instruction pairs from the fetch unit on its north edge, exchanges cache lines with
the bus interface unit on its south edge, and carries its configuration and debug registers on
a byte-wide register ring on its west edge.

Each issued instruction either executes early in the address pipeline or slips into a
delayed-operand queue and executes four cycles later in the execute pipeline, so a load miss
stalls only the instructions that need its data. The design is described in
`doc/specification.rst`, its ports and registers in `doc/interface.rst`, the reviews of the plan
in `doc/design_review.rst` and the chip-level view in `doc/integration.rst`.

![routed core, 4.6 mm by 1.2 mm](doc/layout.png)

The picture is the routed layout of run r06, written by `make doc/layout.png`;
supply wires are hidden, the magenta is Metal5.

**The design is not signed off.** The last whole sign-off run ended SIGNOFF OPEN, with every check passing but the mutant check; the open
items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the whole sign-off run r06 on the layout built with the scripts of commit `20fd938` (RTL frozen
at `9cb6cd0`, outline frozen at `ab27c77`), unless the run column says otherwise. Slack is at the
slow corner (1.08 V, 125 C) with 5% OCV and extracted parasitics, hold also at the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns (128 MHz), setup uncertainty 0.25 ns, 5% OCV | setup slack +0.047 ns (slow), +1.829 (typical), +2.583 (fast) | r06 |
| Hold | uncertainty 50 ps, every corner | +0.067 ns worst (fast corner), +0.288 ns at the slow corner | r06 |
| Scan shift mode | 25 MHz | setup +0.462 ns, hold +0.067 ns; shift through all 16 chains passes | r06, CI |
| Ring clock | 20 MHz, asynchronous, ring ports at 25 ns | crossings and port budgets pass | r06 |
| Port budgets | fetch 3.1 ns, bus 3.5 ns, ring 25 ns | sdc and slack checks pass; port skew 0.06 ns | r06 |
| Sustained throughput | at least 1.3 instructions per cycle | 1.694 (two threads, 5.3% of loads missing, 30-cycle fills) | bench `workload` |
| Load hit latency | at most 4 cycles | 4 cycles per dependent hit load | bench `workload` |
| Size | about 102,000 cells estimated by the requirements; sign-off's ceiling 204,000 | 148,295 synthesized, 135,655 without buffers and ties; corrected planned size | r01, r06 |
| Thread contexts | 2 (1 to 3 accepted) | 2; 89,873 / 149,334 / 207,247 cells at 1 / 2 / 3 | r01 |
| Outline | 4:1, 62% starting utilization | core 4586.40 x 1149.12 um, 62.00% at the floorplan, 67.5% final | r06 |
| Macros | ten of the new release, no withdrawn macro | 10, 1.085 mm2; no withdrawn macro in any netlist, LEF or GDS | r06, CI |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | signals Metal2 to Metal5, no wire on TopMetal2 | r06 |
| Static IR drop | at most 3% per rail | 0.029% (0.34 mV) on VDD and VSS, fed over the TopMetal1 pins | r06 |
| Grid current | within the LEF's DC current limits | every segment and via within its limit, worst Metal1 at 0.141 of it (`make check-current` on the final run's current files) | r06, own check |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 router violations, 0 antenna violations | r06 |
| Electrical | slew, capacitance, fanout 8 | pass | r06 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | r06 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 18 of 20 | r06 |
| Power | none set | 99.2 mW on the sustained workload (typical corner) | r06 |

## Closed and open

Closed: the RTL of every unit with the review's fixes, frozen at `9cb6cd0`; the self-checking
testbench with twelve runs and its reference model; the two Murphi models; constraints by mode;
synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and view stages;
the hand-off views (`make`); a whole sign-off run in both modes at three corners on the routed
GDS in which every check passes except the mutant check.

Open, each listed in `signoff/pending`:

- Mutants: 25 of 30 caught over all modules, one short of the bar. The five survivors cannot
  be seen at the ports; each is traced in `runs/r06-final-signoff.rst`.
- A write-back answered with `bus_resp_error` is ignored (review finding LR-3 in
  `doc/design_review.rst`), so a later load of that line can return data older than its own
  thread's store. Not fixed in this release.
- The flow's own extraction reads the final setup slack as -0.06 ns where sign-off reads
  +0.047 ns; sign-off decides, and the ECO stage (`make eco`) adds margin but was not judged by
  DRC and LVS.

The figures above come from the run records in `runs/`; `runs/signoff.csv` holds the final run's
main figures as the sign-off command recorded them.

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
design, testbench, coverage and mutant checks, the flow at full size through detailed routing,
the sign-off command's early constraint check on the placed design, equivalence of the routed
netlist with the RTL, a scan shift through all sixteen chains, and the project's own checks of
the floorplan and scan targets, of the thread count, of withdrawn macros and of the routed
design against `signoff/pending`. Each project check is also run once on a deliberately bad
input and must reject it.

| Command | What it does |
|---|---|
| `make` | the hand-off views in `build/views/`: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC by mode; the pin-order file is `flow/pin_order.cfg` |
| `make ci` | the checks above |
| `make signoff` | rebuilds from a clean tree to GDS and runs the whole sign-off command and the project's own scripts |
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`) |
| `make model` | the Murphi models of the bus link and of the pipeline's tables (outside CI) |
| `make xcheck` | the four-state reset simulation: no control output unknown after reset |

The tools needed are the machine's `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator and, for `make model`, Debian's rumur. `build/` may be a link to a cache
folder; nothing in it is committed. The partition has no hierarchy below it, so flat timing
across levels does not apply. `runs/index.rst` lists every run that decided something.
