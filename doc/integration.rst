=============================
Levuka core integration notes
=============================

The core is a hard macro with a core area of about 4539 µm by 1134 µm inside a
die of about 4560 µm by 1157 µm. It is placed with its long edges against the
fetch unit on the north and the bus interface unit on the south. It contains ten
SRAM macros of the current memory release, routes its signals on Metal2 to
Metal5 and takes its supply on TopMetal1. TopMetal2 is left to the chip and can
cross the block freely. The chip carries two instances of the core.

These sizes come from the trial synthesis at two contexts. The outline is fixed
at RTL freeze from the synthesized netlist at 62% utilization and an aspect
ratio of 4:1, as derived in the specification, section Floorplan.

Pins
====

Signal pins sit on three edges. The east edge has none, and the pins of the
north and south edges are confined to the central gaps of the macro strips,
because the macros block Metal1 to Metal4 next to the edge. The pins are on
Metal4 on the north and south edges and on Metal3 on the west edge. They are
spread evenly, in the order of the project's pin-order file
(``flow/pin_order.cfg``), over the span that each edge leaves outside the macro
halos.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - fetch link (104), redirects (35), ``clk``, ``rst_n``
     - 141
     - 615 µm span, 4.3 µm step, west to east: redirects, ``fetch_ready``, control, ``fetch_pc``, ``clk``, ``rst_n``, instructions
   * - South
     - bus request (111), bus response (71)
     - 182
     - 1241 µm span, 6.8 µm step, request before response
   * - West
     - ring (20), test (34)
     - 54
     - 763 µm span, 14 µm step, north to south: ring, then the scan chains and test controls
   * - East
     - none
     - 0
     -

The fetch link count is at ``THREADS = 2``, with one ``fetch_ready`` bit per
thread. The supply pins are the TopMetal1 straps of the block's grid.

Each port has a buffer of its own at the pin, so an input presents one buffer
input to the chip and an output is driven by one buffer. Behind that buffer,
every output of the fetch, bus and ring links comes from a flop, and every data
and valid input goes to a flop with no logic between. The exception is
``bus_req_ready``, which drives the enable of the bus request output registers
directly and so reaches the 110 request output flops through a buffer tree.

Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Mode
     - Period
     - Notes
   * - ``clk``
     - func
     - 7.8125 ns
     - fetch link, redirects, bus link
   * - ``ring_clk``
     - func
     - 50 ns
     - register ring, asynchronous to ``clk``
   * - both
     - shift
     - 40 ns
     - ``scan_en`` and ``test_mode`` at 1

Timing is signed off at the slow corner (1.08 V, 125 °C) for setup and hold and
at the fast corner for hold, with 5% OCV on cells and nets. The setup
uncertainty is 0.25 ns and the hold uncertainty 50 ps. Each input is driven by
an ``sg13g2_buf_4`` and each output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Interface
     - External delay
     - Left to the core
     - Reference
   * - Fetch link and redirects
     - 3.1 ns in and out
     - 4.46 ns
     - ``clk``
   * - Bus link
     - 3.5 ns in and out
     - 4.06 ns
     - ``clk``
   * - Register ring
     - 25 ns in and out
     - 24.75 ns
     - ``ring_clk``, half of its period

External delays count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's clock tree must therefore deliver
the clock to its neighbours' registers at that same mean arrival. The time left
to the core is the period less the external delay and the setup uncertainty (for
the fetch link 7.8125 − 3.1 − 0.25 = 4.46 ns). Because the port flops sit at the
edge, nearly all of it is margin.

The paths between ``clk`` and ``ring_clk`` all pass through request and
acknowledge handshakes with held data and two-stage synchronizers. In both
directions they are bounded by a maximum delay of one ``clk`` period, without
clock latency, and excluded from hold checks. The reset inputs are asynchronous
and are released through synchronizers inside the block. They are bounded in the
same way. In functional mode the scan ports carry no data but keep a budget, 3.5
ns against ``clk`` for chains 0 to 14 and 25 ns against ``ring_clk`` for chain
15.

In shift mode both clocks have a period of 40 ns. The scan inputs and outputs
have an external delay of 10 ns, against ``clk`` for chains 0 to 14 and against
``ring_clk`` for chain 15. The ring ports keep an external delay of 20 ns, half
of the shift period, and the fetch and bus links keep their functional delays.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
The chip must reset the fetch unit and the bus interface unit from the same
``rst_n`` as the core, and the ring master from the same ``ring_rst_n`` with the
same release, so that no link transfer spans a reset. ``scan_en`` and
``test_mode`` must be held at 0 in functional operation. ``test_mode`` bypasses
both reset synchronizers, and the resets are then applied directly.

Power
=====

The block's supply pins (``VDD``, ``VSS``) are TopMetal1 straps, 6 µm wide at a
50 µm pitch, running north to south across the whole block. The chip connects
to them from TopMetal2. Inside the block they feed the Metal1 rails through
stacked vias and the SRAMs through Metal5 straps over the macros.

The limit locked for the block is a static IR drop of 3% of the supply per
rail, counted from its TopMetal1 pins. The drops of the hierarchy levels add, so
the chip's grid down to those pins may use only what the block leaves of that
figure. The block's own grid was measured at 0.029% (0.34 mV) in the final
sign-off run (run record "Final layout and sign-off"), fed over its TopMetal1
pin shapes, which leaves nearly all of the 3% to the chip's levels. The block
used 99.2 mW on the sustained workload at the typical corner in the same run.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned or required
     - Measured
   * - Standard cells
     - about 102,000 cells, 1.8 mm²
     - 148,295 cells synthesized, 2.18 mm² with scan flops at the floorplan, 2.47 mm² routed (final run)
   * - Macros
     - 10, 1.085 mm²
     - 10, 1.085 mm²
   * - Core area
     - 4.65 mm² at 62% utilization
     - 5.27 mm² (4586.40 x 1149.12 µm) at 62.00%, frozen at RTL freeze
   * - Setup slack, ``clk``, slow corner
     - 0 ns or more
     - +0.047 ns (final run)
   * - Hold slack, slow and fast corners
     - 0 ns or more
     - +0.288 ns slow, +0.067 ns fast (final run)
   * - Static IR drop
     - 3% per rail
     - 0.029% (final run)
   * - Power, sustained workload
     - none given
     - 99.2 mW at the typical corner (final run)

Memory map
==========

The data cache keeps each way in two 512x64 banks selected by address bit 12,
and the tags in one 256x32 macro per way. The delayed-operand queue keeps each
lane in two two-port 256x32 macros, side by side for 64-bit entries. The
1024-word single-port macros of the earlier release are withdrawn. None is used,
and the project's check finds none in any netlist, LEF or GDS of the block.

.. list-table::
   :header-rows: 1
   :widths: 18 28 16 10 28

   * - Macro
     - Master
     - Size (µm)
     - Area (mm²)
     - Contents and address
   * - data way 0 bank 0
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 × 191.34
     - 0.1501
     - way 0, sets with address bit 12 = 0, word address bits 11:3
   * - data way 0 bank 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 × 191.34
     - 0.1501
     - way 0, sets with address bit 12 = 1, word address bits 11:3
   * - data way 1 bank 0
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 × 191.34
     - 0.1501
     - way 1, sets with address bit 12 = 0, word address bits 11:3
   * - data way 1 bank 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 × 191.34
     - 0.1501
     - way 1, sets with address bit 12 = 1, word address bits 11:3
   * - tag way 0
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 × 118.78
     - 0.0495
     - way 0 tag word indexed by address bits 12:5: tag (address bits 31:13) in bits 18:0, valid in bit 19, dirty in bit 20, bits 31:21 written 0
   * - tag way 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 × 118.78
     - 0.0495
     - as tag way 0, for way 1
   * - queue lane 0, low and high
     - RM_IHPSG13_2P_256x32_c2_bm_bist (2)
     - 702.83 × 136.97
     - 0.0963 each
     - lane 0 entries, bits 31:0 and 63:32, 128 entries per thread
   * - queue lane 1, low and high
     - RM_IHPSG13_2P_256x32_c2_bm_bist (2)
     - 702.83 × 136.97
     - 0.0963 each
     - lane 1 entries, bits 31:0 and 63:32, 128 entries per thread

The ten macros take 4 × 0.1501 + 2 × 0.0495 + 4 × 0.0963 = 1.085 mm². The first
estimate for the queue macros was about 0.07 mm² each, and the kit's abstract
gives 0.0963 mm², which the floorplan uses. Their BIST ports are tied off, and
A_DLY and B_DLY are tied to 1. The LRU bits of the cache are flops, not macro
bits.

Hand-off views
==============

``make views`` builds the hand-off set from a clean checkout into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - File
     - Contents
   * - Layout
     - ``core.gds``
     - the block with its macros merged
   * - Abstract
     - ``core.lef``
     - outline, pins, obstructions on Metal1 to Metal5 and the TopMetal1 supply pins
   * - Timing
     - ``core_slow.lib``, ``core_typ.lib``, ``core_fast.lib``
     - one view per corner, each written in a session of its own
   * - Netlist
     - ``core.v``
     - the final netlist with the scan chains stitched
   * - Parasitics
     - ``core_slow.spef``, ``core_fast.spef``
     - extracted from the routed block
   * - Constraints
     - ``core_func.sdc``, ``core_shift.sdc``
     - the block's constraints by mode
   * - Pin order
     - ``flow/pin_order.cfg``
     - the order of the pins on each edge

The timing views describe the functional mode only. They are written without the
driving cell of the clock port, so that a chip-level timing run does not count
it twice. The slow and fast parasitics are the nominal extraction with the
capacitance scaled by 1.12 and 0.88, and the typical view uses the nominal one.
