First placement at full size
============================

The first layout ran a synthesized netlist of the trial-synthesis period (THREADS = 2, 155,815
cells, the clock missed by 2.35 ns in synthesis) through the floorplan, power grid, scan flop swap,
global placement and scan stitching, without timing repair. RTL: the working tree shortly before
commit ``f98d85d``. It was a different synthesis from the one whose counts the record "Trial
synthesis by thread contexts" gives (154,225 cells, missed by 2.23 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - core 4579.2 x 1145.3 um (4.0:1), cells with scan 2.18 mm2, macros 1.084 mm2, utilization 62.00%
   * - power grid
     - VDD and VSS fully connected
   * - placement
     - utilization 66.4%, 13,201 scan flops in 16 chains (the lengths noted, 15 of 878 on clk and one of 85 on ring_clk, add up to 13,255, and the logs that would tell which figure is wrong were not kept)
   * - setup, slow corner, ideal clocks, 5% derate
     - WNS -5.97 ns, TNS -23,590 ns
   * - hold
     - WNS -0.63 ns (no hold repair at this stage)
   * - data SRAM read path
     - +0.47 ns (clock to DOUT 6.76 ns derated, setup 0.33 ns, uncertainty 0.25 ns)

The failing paths were the register file's write gating behind the load result (the same cause
as in the trial synthesis) and the late branch compare into ``resolve_mispredict``. The data SRAM
read path met its budget only because the flops driven by a macro output were fixed in the first
rows at their pins before global placement. Without that, placement pulled them away and the path
failed by 1.67 ns (three buffers and 0.58 ns of setup at a degraded slew).

Fixes that followed: the gate compare of the load result moved onto registered inputs (pipeline),
and ``repair_timing`` joined the placement stage. With the RTL of commit ``0a019d5`` (synthesis estimate
+0.12 ns, 146,797 cells), repair took the placed WNS from -3.12 ns to -0.72 ns (TNS -668 ns). The
worst path then ran from the queue head into the register file.

The floorplan check failed at first on both stages, and passed after the macro order and pin
sides were corrected. It was seen to reject a copy with a data macro turned R0 and ``clk`` moved
to the south edge.
