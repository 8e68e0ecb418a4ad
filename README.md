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

The picture is the routed layout of release 1.1 (run record "Functional ECO"), drawn by
`make doc/layout.png` in the ECO's folder from its DEF: the layout of release 1.0 (run record
"Closure") with the 159 cells of the restart fix added in free sites. The SRAM strips lie along
the north and south edges, with the signal pins in their central gaps and on the west edge.
Standard cells are shaded by unit: flops keep their unit's name, and other logic cells take the
unit of most of their netlist neighbours, so the borders between units are approximate.
Buffers, the clock tree and fill are pale, and wires are hidden.

Release 1.1 was release 1.0 with one functional ECO: a restart of a thread halted on a bus error
waits until the data cache holds none of its stores, store releases or loads, so no event of the
halted run reaches the next one (design review, finding PR-1). That rule and its tests are now
part of the RTL and the bench, and the functional ECO stage has left the sources; the release
record says how releases 1.0 and 1.1 are rebuilt from their commits. The figures below are still
those of releases 1.0 and 1.1 until release 1.2 has had its release run.

Release 1.2 is in progress. Its RTL fixes findings PR-2 and PR-3 of the design review: an
uncached load does not start in a cycle that kills its thread, each wait slot carries a
generation bit that a delayed repeat or uncached response must match, and the settled status
also waits for a repeat in the port register, a load in A1 and an uncached load on the bus (the
specification, section "Restart", table "Delayed accesses"). The pipeline model finds both
faults with the release 1.1 rules and passes with the new ones. The bench cases
`restart_uncached_hang` and `restart_uncached_data` fail on release 1.1's RTL and pass on release
1.2's. Open for release 1.2: a bench case for PR-3, the release run of `make signoff`, and the
sign-off command's electrical check, which on a working layout of commit `0a1b858` failed on
`port_buffers` (`ring_rst_n` feeds the reset synchronizer's first flop directly after the clock
tree stage's repair). On that layout setup slack was +0.103 ns and hold +0.057 ns
(`signoff run --only slack,electrical`), and equivalence, scan shift, the four-state reset, the
flow's end check, withdrawn macros and the view checks passed. The bench's runs now take 44 s in
all, over the 40 s at which the sign-off command warns that gate-level simulation and mutants
slow down.

**Neither release is signed off.** Every check of the sign-off command passes on both layouts
except the mutant check: 24 of 30 mutants on release 1.0 (run of `make signoff` on commit
`a1f6fdf`) and 23 of 30 on release 1.1 (release run of `make signoff` on commit `30bb16f`, in the
release record), where 26 are needed. By the arguments in the run records "Closure" and "Functional
ECO", the survivors cannot be seen at the ports, and the bench rules of the sign-off command
keep the bench at the ports, so the check stays open in `signoff/pending`.

## Targets and results

Figures come from the release run of `make signoff` on commit `a1f6fdf` (release record
"Release 1.0"), named "release" in the run column, unless that column names another run. That
run built the same layout as the closing runs (run record "Closure"), whose ECO DEF it matches
byte for byte. The release run of release 1.1 (`make signoff` on commit `30bb16f`, named "1.1"
in the run column) gave the same slack at every corner within 1 ps, the same power and IR drop,
and 147,525 cells from the patched RTL; where release 1.1 differs, the row gives both. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics, hold at every corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns (128 MHz), setup uncertainty 0.25 ns, 5% OCV | setup slack +0.104 ns (slow), +1.714 (typical), +2.538 (fast) | release |
| Hold | uncertainty 50 ps, every corner | +0.051 ns worst (fast corner), +0.249 ns at the slow corner | release |
| Scan shift mode | 25 MHz | setup +0.905 ns, hold +0.051 ns; shift through all 16 chains passes | release |
| Ring clock | 20 MHz, asynchronous, ring ports at 25 ns | crossings and port budgets pass | release |
| Port budgets | fetch 3.1 ns, bus 3.5 ns, ring 25 ns | sdc and slack checks pass | release |
| Sustained throughput | at least 1.3 instructions per cycle | 1.694 (two threads, 5.3% of loads missing, 30-cycle fills) | bench `workload` |
| Load hit latency | at most 4 cycles | 4 cycles per dependent hit load | bench `workload` |
| Size | about 102,000 cells in the first estimate, about 149,000 in the specification's corrected plan (section "Units and planned size"); sign-off's ceiling 1.5 times 204,000 | 147,920 synthesized, 134,961 without buffers and ties | release |
| Thread contexts | 2 (1 to 3 accepted) | 2; 89,873 / 149,334 / 207,247 cells at 1 / 2 / 3 | r01 |
| Outline | 4:1, 62% starting utilization, die at most 5,400,000 um2 | core 4586.40 x 1149.12 um, 62.00% at the floorplan, 67.1% final; die 5,397,967 um2 | release |
| Macros | ten of the new release, no withdrawn macro | 10, 1.085 mm2; no withdrawn macro in any netlist, LEF or GDS | release, CI |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | signals Metal2 to Metal5, no wire on TopMetal2 | release |
| Static IR drop | at most 3% per rail | 0.031% (0.38 mV) on the worse rail, fed over the TopMetal1 pins | release |
| Grid current | within the LEF's DC current limits | every segment and via within its limit, worst a Metal1 rail stub at 0.137 of it (`make check-current` on the release run's current files) | release, own check |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 router violations, 0 antenna violations, on the ECO layout | release |
| Electrical | slew, capacitance, fanout 8, a buffer at every port | pass | release |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | release |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (fails), 19 of 20; release 1.1: 23 of 30 (fails), 19 of 20 | release, 1.1 |
| Functional ECO | no release 1.0 cell moved, resized or removed; ports, pins, pin order, outline and clock tree kept; at most 200 cells added and 480 nets rerouted; slack within 10 ps of release 1.0 | 159 cells added, 306 nets rerouted, 0 changes to each kept item; setup +0.104 ns slow, hold +0.250 / +0.132 / +0.051 ns; proved equal to the patched RTL | 1.1 |
| Power | none set | 97.2 mW on the sustained workload (typical corner) | release |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make`; the LEF matches the final DEF and the pin order, all 1,356 fetch, bus and ring arcs of each corner's Liberty lie within 5% or 20 ps of the block's own timing, and each mode and corner's SDC gives all 746 port slacks within 0.00 ps of the block's constraints without the sign-off command's procedures | release |

## Closed and open

Closed: the RTL of every unit with the review's fixes, frozen at `9cb6cd0`, and the two fixes
made after the freeze for review findings (commit `9714366`: a write-back answered with an error
is recorded and halts the loads of its line, and a halt waits for the thread's multiply and divide
results); the self-checking testbench with twelve runs and its reference model; the two Murphi
models; constraints by mode, with the clock crossing exceptions naming their registers;
synthesis, scan, floorplan, power grid, placement, clock tree, routing and the ECO stage, whose
layout is the one that sign-off judges; the flow's own timing, which agrees with sign-off's within a few
picoseconds; the hand-off views with their checks (`make`); and the release run, in which every
sign-off check but the mutant check passed, three times (commits `11b309c`, `6891df3` and
`a1f6fdf`).

Release 1.1: the restart rule in the RTL patch, the specification and the interface
specification; the pipeline model, which finds the counterexample on the rule of release 1.0 and
passes on the new one; the bench tests `restart_late_store` and `restart_held_fill`, which
fail on release 1.0 and pass on release 1.1; the functional ECO with its frozen checks, equivalence with the patched
RTL, and the comparison with release 1.0, which fails only where the new gates reach (run record
"Functional ECO").

Open, each listed in `signoff/pending`:

- Mutants: 24 of 30 caught over all modules (26 needed), 19 of 20 in control logic. By the
  argument in the run record "Closure", none of the six survivors changes a port in a state the
  core can reach, or it does so only at a clock edge that a zero-delay simulation does not show.
  Survivors 1, 5, 12, 18 and 25 were each missed by three different tests. Mutant 27 was proved
  equivalent by the sign-off command in an earlier run, and its proof now runs out of time. A
  check of state inside the design would catch one of them, but the bench must stay at the
  ports. This keeps the release from being signed off. On release 1.1 the draw catches 23 of 30:
  the same survivors, mutant 12 drawn as 13, and mutant 6 in the new wait slot term, which guards
  a state that the RTL does not reach (run record "Functional ECO").

Noticed and not acted on (also in the run records and the integration notes):

- Placement put the data cache's central logic at the west end of the block instead of over the
  south gap. The bus response inputs therefore reach their first cell 0.4 to 1.1 mm from the pin,
  and present 64 to 239 fF to the chip.
- The routed repair still times on the router's own extraction and keeps a 0.45 ns margin for it.
- Equivalence is proved with `scan_en` held at 0 and `test_mode` left free, so it includes the
  next state that a capture cycle loads. Shift mode is simulated by the scan shift test, not
  proved, and no simulation captures a pattern and shifts it out.
- The bench does not pin down the cycle in which the write-back error bit is set. Loads already
  waiting on the line when the error arrives are checked since commit `6891df3`.
- In release 1.1 a restart, STATUS bit 0 and register access over the ring wait without a time
  limit for a held bus response or an uncleared write-back error, and no test pins that wait.
  After a bus-error halt, younger loads still in the queue write their registers with 0 before
  the restart; the new run overwrites them and no check sees it.
- The block's constraints source the sign-off command's SDC procedures for the reference of the
  port delays. The hand-off SDC files resolve that reference on the routed layout and need
  nothing outside themselves, but the reference register differs by corner, so there is one
  file per mode and corner.

`runs/signoff.csv` holds the main figures that the sign-off command recorded for the closing
layout and for the ECO's layout, and every later run is compared with them.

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
with the RTL, a scan shift through all sixteen chains, the checks of the hand-off views, and the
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

The tools needed are the machine's `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools named in the document "Tools" in the `tools` folder, OpenROAD,
KLayout with its Python module, Verilator and, for `make model`, Debian's rumur. `build/` may be
a link to a cache folder; nothing in it is committed. The partition has no hierarchy below it,
so flat timing across levels does not apply. The document "Runs" in the `runs` folder lists every run that decided
something, and the README's figures come from the commit named above.
