=============================
Levuka core integration notes
=============================

The core is a hard macro named ``core``. Its die is 4606.56 µm by 1171.80 µm
around a core area of 4586.40 µm by 1149.12 µm, an outline frozen at RTL freeze
that no later layout run changes. The chip carries two instances. Each is placed
with its long edges against the fetch unit on the north and the bus interface
unit on the south, and takes its register ring and test ports on the west edge.
The east edge has no pins. The block contains ten SRAM macros, routes its
signals on Metal2 to Metal5 and takes its supply on TopMetal1. TopMetal2 is left
to the chip.

Figures measured on a layout name the run that produced them. The layout of
release 1.3 is a new layout of the RTL of that release, with the same outline,
pin order, floorplan and placement scripts as release 1.0 (run record "Release
1.3 layout"), judged with every sign-off check by the release run of release
1.3 (release record, section "Release 1.3"). Power, static IR drop, grid
current, the port capacitances and the skew at the port registers come from
that run. Figures that name r07 are those of release 1.0 (run record "Closure")
and were not measured again on a later release.
Sizes of the kit and settings of the flow are given without a run.

Pins
====

The floorplan places the pins in the order of the pin-order file
(``flow/pin_order.cfg``), spread evenly over the span that each edge leaves
outside the macro halos. The north and south pins lie in the central gaps of the
macro strips, because the SRAMs block Metal1 to Metal4 next to those edges. The
spans and steps below were read from the ECO DEF of r07 and are the same as in
r06.

.. list-table::
   :header-rows: 1
   :widths: 9 37 7 9 22 16

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (µm)
     - Step (µm)
   * - North
     - redirects (35), ``fetch_ready`` and the fetch link controls, ``fetch_pc``, ``clk``, ``rst_n``, ``fetch_instr0``, ``fetch_instr1`` (fetch link 104 in all)
     - 141
     - Metal4
     - x = 1977.60 to 2628.96
     - 4.32 to 4.80
   * - South
     - bus request (111), then bus response (71)
     - 182
     - Metal4
     - x = 1666.56 to 2940.00
     - 6.72 to 7.20
   * - West
     - ring (20), chain 15, ``test_mode``, ``scan_en``, chains 0 to 14
     - 54
     - Metal3
     - y = 986.58 to 236.88
     - 13.86 to 14.28
   * - East
     - none
     - 0
     -
     -
     -

The pin counts are at ``THREADS = 2``, with one ``fetch_ready`` bit per thread.
On the west edge the pins run from north to south, and each chain's ``scan_in``
lies just north of its ``scan_out``. The supply pins are the TopMetal1 straps
described in the section Power.

Every output of the fetch, bus and ring links comes from a flop, and every data
and valid input goes to a flop with no logic between. The exception is
``bus_req_ready``, which drives the enable of the bus request output registers
through a buffer tree. Each port is given a buffer of its own before the clock
tree, but the later repairs can move the first cell of an input away from its
pin, so the chip sees that wire. In the slow Liberty view of release 1.3 the
input capacitance is 3.1 fF to 6.8 fF on 133 of the 202 inputs and 21.6 fF to
243 fF on the other 69: 60 bits of ``bus_resp_data``, the three ``bus_resp_id``
bits, ``bus_resp_valid``, ``bus_resp_last``, ``bus_resp_error``, ``scan_in[0]``,
``scan_in[14]`` and ``rst_n``. The largest is on ``bus_resp_data[49]``. The
bus interface unit's response drivers must be sized for these loads.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 13 37

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Sinks in r07
   * - ``clk``
     - north, x = 2326.56 µm
     - 7.8125 ns
     - 40 ns
     - 14,273 registers, 10 SRAM macros
   * - ``ring_clk``
     - west, y = 986.58 µm
     - 50 ns
     - 40 ns
     - 85 registers

The two clocks are asynchronous, and the chip needs no phase relation between
them. Every crossing is a request and acknowledge handshake with held data
behind a two-flop synchronizer. The constraints bound these paths to one ``clk``
period without clock latency and exclude them from hold.

The ``clk`` tree is built from the pin at the centre of the north edge. In r07
its root (an ``sg13g2_inv_16``) stands about 20 µm below the pin. Sinks are
clustered in groups of at most eight. The four data macros are taken off the
tree and clocked early, each through a buffer at its clock pin, from the branch
that clocks its own output registers. In r07 the clock tree stage measured
leads of 0.34 ns to 0.48 ns over the output registers, so the earliest clock
arrivals of the block are at the data macros.

``ring_clk`` enters at the northernmost pin of the west edge, on Metal3. In r07
its root stands about 70 µm east of the pin, and a tree of 28 buffers and inverters
in five levels carries the clock to the ring node at the west end. Placement put
the 85 ``ring_clk`` registers (the ring framing, the ID and THREADS registers,
the domain's reset synchronizer and the synchronizers on the ring side) between
x = 264 µm and 951 µm and between y = 412 µm and 987 µm. No clock gate stands
in this domain.

Latency and skew
----------------

The table gives the insertion delay from the clock pin to the clock pins of the
registers and the skew between them, from sign-off's timing reports of r07
(its own extraction of each corner, the functional constraints, 5% OCV). The
mean, the earliest and the latest arrival are taken over all registers of the
clock, each midway between its early and late arrival, which is how sign-off
measures them.
The skew is the spread between the earliest and the latest register. The shift
mode gave the same figures, because the clock paths are the same.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` latency, mean (earliest to latest) (ns)
     - ``clk`` skew (ns)
     - ``ring_clk`` latency, mean (earliest to latest) (ns)
     - ``ring_clk`` skew (ns)
   * - slow (1.08 V, 125 °C)
     - 1.911 (1.831 to 2.019)
     - 0.188
     - 0.712 (0.707 to 0.720)
     - 0.012
   * - typical (1.20 V, 25 °C)
     - 1.236 (1.183 to 1.310)
     - 0.127
     - 0.446 (0.438 to 0.449)
     - 0.011
   * - fast (1.32 V, −40 °C)
     - 0.846 (0.795 to 0.903)
     - 0.108
     - 0.299 (0.290 to 0.303)
     - 0.013

With the 5% derates applied and the SRAM macros counted, a timing session per
corner on the same layout, parasitics and constraints (``report_clock_latency``)
gave ``clk`` insertion delays of 1.347 ns to 2.119 ns at the slow corner and
0.619 ns to 0.948 ns at the fast corner in r07, and ``ring_clk`` delays of
0.672 ns to 0.756 ns and 0.276 ns to 0.318 ns. The earliest ``clk`` arrivals
are those of the data macros, which are clocked early on purpose. In the slow
Liberty view of r07 the clock pins present 44.4 fF (``clk``) and 19.2 fF
(``ring_clk``).

Shift clocks
------------

In shift mode both clocks have a period of 40 ns (25 MHz), with ``scan_en`` and
``test_mode`` at 1. ``clk`` shifts chains 0 to 14 and ``ring_clk`` shifts
chain 15. The clock gates take ``scan_en`` on their SCE input, so every
register of a chain is clocked while it shifts.

Ports
=====

Budgets
-------

External delays count from the mean arrival of the clock at the block's
registers, not from the clock pin, because the constraints take the register
nearest that mean as the reference of every port delay. The chip must therefore
treat the block's clock latency (section Clocks) as part of the path to and from
its neighbours, which the Liberty views do. The minimum external delay is 0 on
every port, so hold is checked against a neighbour launching or capturing at the
same reference edge.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - Interface
     - Ports
     - Clock
     - Functional delay (ns)
     - Shift delay (ns)
   * - Fetch link
     - ``fetch_valid``, ``fetch_thread``, ``fetch_pc``, ``fetch_instr0``, ``fetch_instr1``, ``fetch_pred`` in, ``fetch_ready`` out
     - ``clk``
     - 3.1
     - 3.1
   * - Redirect
     - ``redirect_valid``, ``redirect_thread``, ``redirect_pc`` out
     - ``clk``
     - 3.1
     - 3.1
   * - Bus link
     - ``bus_req_ready`` and ``bus_resp_*`` but ``bus_resp_ready`` in, the other ``bus_req_*`` and ``bus_resp_ready`` out
     - ``clk``
     - 3.5
     - 3.5
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 25 (half the period)
     - 20
   * - Scan, chains 0 to 14
     - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``clk``
     - 3.5
     - 10
   * - Scan, chain 15
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``ring_clk``
     - 25
     - 10
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - at most 7.8125 to the synchronizers, no hold check
     - at most 7.8125 to every reset pin, no hold check
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The scan ports carry no data in functional mode but keep a budget there, so that
the chains start and end near the west edge. In shift mode ``test_mode`` takes
the reset synchronizers out of the path, so the reset bound reaches every
register. Each input is assumed to be driven
by an ``sg13g2_buf_4`` and each output to be loaded with 10 fF. A weaker driver
on one of the inputs with a large capacitance (section Pins) is not covered by
the block's timing.

Slack at the ports
------------------

The worst slack over the ports of each interface in r07, from sign-off's timing
reports, is given below. Setup binds at the slow corner and hold at the fast
corner on every interface. The scan rows are from the shift mode, the others
from the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 32

   * - Interface
     - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup port
   * - Fetch link in
     - 102
     - +0.811
     - +0.082
     - ``fetch_pc[31]``
   * - Fetch link out
     - 2
     - +1.920
     - +0.627
     - ``fetch_ready[1]``
   * - Redirect out
     - 35
     - +0.882
     - +0.681
     - ``redirect_pc[24]``
   * - Bus link in
     - 71
     - +0.246
     - +0.343
     - ``bus_resp_data[53]``
   * - Bus link out
     - 111
     - +0.257
     - +0.532
     - ``bus_req_addr[20]``
   * - Ring in
     - 9
     - +23.062
     - +0.247
     - ``ring_in_data[4]``
   * - Ring out
     - 9
     - +22.445
     - +0.380
     - ``ring_out_data[0]``
   * - Scan in, chains 0 to 14
     - 15
     - +26.660
     - +0.109
     - ``scan_in[0]``
   * - Scan out, chains 0 to 14
     - 15
     - +27.258
     - +0.215
     - ``scan_out[14]``
   * - Scan in, chain 15
     - 1
     - +28.698
     - +0.182
     - ``scan_in[15]``
   * - Scan out, chain 15
     - 1
     - +27.820
     - +0.519
     - ``scan_out[15]``

Sign-off's skew check at the port registers read 0.117 ns on ``clk`` and
0.006 ns on ``ring_clk`` at the slow corner in the release run, against limits
of 0.5 ns and 1.5 ns. The mean clock arrival at the port registers is 1.718 ns
on ``clk`` and 0.598 ns on ``ring_clk`` at the slow corner.

Resets
======

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. A reset is asserted asynchronously and released
through a two-stage synchronizer in its own clock, which ``test_mode`` bypasses.
The reset ends at the second rising edge of the domain's clock at which its
reset input is sampled high, and the cycle after that edge is counted as
cycle 1. The fetch unit and the bus interface unit must be reset from the same
``rst_n`` with the same release, and the ring master from the same
``ring_rst_n``, so that no link transfer spans a reset.

The two domains may leave reset in either order, and neither waits for the
other. A core boots and runs its threads from their boot PCs without any ring
access, so the ring can be released before, with or after the ``clk`` domain.
Each domain can also be reset alone while the other runs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Seen at
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Fetch link and redirects
     - ``fetch_ready`` and ``redirect_valid`` are 0, then the boot sequence runs
     - unaffected
   * - Bus link
     - ``bus_req_valid`` and ``bus_resp_ready`` are 0, and outstanding transfers are abandoned on both sides
     - unaffected
   * - Threads, cache and counters
     - lost, dirty lines included, and the ring registers in ``clk`` are cleared
     - kept, and the threads keep running
   * - Ring
     - bytes are still forwarded, ID and THREADS are answered done, and every other access is answered not done
     - ``ring_out_valid`` is 0 and the input is ignored, and a packet in progress is lost

The full rules, including an access in flight when either reset is asserted, are
given in the interface specification, section Resets.

First transfers after release
-----------------------------

The table gives the first cycle in which each port takes or makes a transfer,
counted as above. It follows from the RTL and its two-stage synchronizers, and
was confirmed by simulation as described below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - First cycle
     - Condition
   * - ``bus_resp_valid`` taken
     - ``clk`` 2
     - ``bus_resp_ready`` is 0 in cycle 1 and rises in cycle 2
   * - ``redirect_valid``
     - ``clk`` 260
     - after the cache has invalidated its 256 sets, thread 0 in cycle 260 and thread 1 in cycle 261
   * - ``fetch_valid`` taken
     - ``clk`` 262
     - ``fetch_ready[0]`` rises in cycle 262 and ``fetch_ready[1]`` in cycle 263
   * - ``bus_req_valid``
     - ``clk`` 275
     - no request is made before a miss, and a load in the first pair of thread 0, taken in cycle 262, sent its line read in cycle 275
   * - ``ring_in_valid`` taken
     - ``ring_clk`` 1
     - a byte in the first cycle after the ring's reset ends is taken
   * - ``ring_out_valid``
     - ``ring_clk`` 3
     - a byte taken in cycle 1 leaves in cycle 3, two ``ring_clk`` edges after the edge that sampled it
   * - ring access to a ``clk`` register
     - last request byte sampled at the 1st ``ring_clk`` edge after the ``clk`` reset ends
     - A request whose last byte is sampled at that edge or later is done. The interface specification, section Resets, gives the answer to one sampled earlier.

The cycle numbers follow from the RTL and were checked in simulation of the
present RTL. The testbench's runs ``reset_core`` and ``reset_ring`` (seed 1)
passed. They reset each domain alone in mid-traffic, check the boot sequence
cycle by cycle after every ``clk`` reset and send a ring access in the first
``ring_clk`` cycle after the ring's reset ends. If a reset input rises close to a clock edge,
the first synchronizer stage can take one more cycle to release, which a
zero-delay simulation does not show.

Power
=====

The block's supply pins are the TopMetal1 straps of its grid. They run north to
south over the whole height of the die, VDD and VSS alternating, and the chip
connects to them from TopMetal2. Inside the block they feed the Metal1 rails
through stacked vias and the SRAMs through Metal5 straps over the macros.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Net
     - Layer
     - Width (µm)
     - Pitch (µm)
     - Straps
     - x of the straps' west edges (µm)
   * - VDD
     - TopMetal1
     - 6.0
     - 50.0
     - 91
     - 44.58 to 4544.58
   * - VSS
     - TopMetal1
     - 6.0
     - 50.0
     - 92
     - 19.58 to 4569.58

The counts were read from the abstract LEF of r07 and are the same as in r06.
That LEF also carries short pieces of the same nets on TopMetal1 at the die
edges and over the north and south macros.

The limit is a static IR drop of 3% of the supply on each rail, counted from the
block's TopMetal1 pins. The drops of the hierarchy levels add, so the chip's grid
from its pads down to those pins may use only what the block leaves of the 3%.
The block's own drop was measured by sign-off on the sustained workload, with the
supply applied at every TopMetal1 pin shape, in the release run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (release run, typical corner, 1.20 V)
     - Value
   * - Power on the sustained workload
     - 96.49 mW
   * - Current drawn (power / 1.20 V)
     - 80.4 mA per core, 161 mA for two
   * - Static drop on VDD
     - 0.346 mV (0.03%)
   * - Static drop on VSS
     - 0.299 mV (0.02%)
   * - Share of the 3% used by the block
     - about 1.7%
   * - Left to the chip's levels on each rail
     - 2.95% (35.4 mV of 36 mV)

The project's grid current check on the release run's current files found every
segment and via within the technology LEF's DC current limit, the worst at 0.147 of its limit. The
drop and the current are static. Peak currents and dynamic drop were not
analysed.

Scan
====

Scan flops replace every flop, and sixteen chains are stitched by location after
global placement. Chains 0 to 14 hold the ``clk`` domain, balanced to within one
flop, and chain 15 holds the ``ring_clk`` domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out`` is driven through a
buffer from the last flop of its chain. The lengths below are those of the
stitching in r07.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Clock
     - Flops each
     - Flops in all
   * - 0 to 7
     - ``clk``
     - 952
     - 7,616
   * - 8 to 14
     - ``clk``
     - 951
     - 6,657
   * - 15
     - ``ring_clk``
     - 85
     - 85

The 14,358 flops on the chains are every register of the block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 32

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
     - ``rst_n`` and ``ring_rst_n``
   * - Functional
     - 0
     - 0
     - 7.8125 ns
     - 50 ns
     - functional resets
   * - Shift
     - 1
     - 1
     - 40 ns
     - 40 ns
     - held at 1

``test_mode`` routes both reset inputs straight to the registers, so the tester
must hold ``rst_n`` and ``ring_rst_n`` high while it shifts, or the chains are
cleared. Only the functional and shift modes are constrained and signed off. A
capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) has no timing sign-off,
and the scan shift simulation checks shifting only. The equivalence proof holds
``scan_en`` at 0 and leaves ``test_mode`` free, so the next state that a capture
cycle loads is proved equal to the RTL's. In functional operation the
``scan_out`` pins toggle with the last flop of each chain, and the ``scan_in``
pins must be driven, for example tied to 0.

Register ring
=============

The ring is byte-wide, runs on ``ring_clk`` and has no ready. A packet is seven
valid bytes: a hop count, a command, a register address and four data bytes.
Every access runs through the node as a request and a response of the same
form. The packet format, the response timing, the accesses that are not done and
the meaning of every field are given in the interface specification, section
Register ring, which is the reference. The map below summarizes it for the RTL
of r07, which added bit 1 of CACHE_CTRL and the register CACHE_ERROR after the
freeze. The r06 layout has neither.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Address
     - Register
     - Access
     - Domain
     - Contents
   * - 0x00
     - ID
     - R
     - ``ring_clk``
     - 0x4C56_4B01
   * - 0x01
     - THREADS
     - R
     - ``ring_clk``
     - number of thread contexts
   * - 0x10 + t
     - STATUS_t
     - R
     - ``clk``
     - halted, halt cause, running
   * - 0x14 + t
     - PC_t
     - R/W
     - ``clk``
     - PC of the halt, restart PC
   * - 0x18 + t
     - CTRL_t
     - W
     - ``clk``
     - restart, halt request
   * - 0x20
     - REG_SELECT
     - R/W
     - ``clk``
     - register index and thread for REG_DATA
   * - 0x21
     - REG_DATA
     - R/W
     - ``clk``
     - selected register of a halted thread
   * - 0x30
     - CYCLES
     - R
     - ``clk``
     - cycles with a thread running
   * - 0x31 + t
     - ISSUED_t
     - R
     - ``clk``
     - instructions issued by thread t
   * - 0x38 to 0x3B
     - LOAD_MISSES, PRIMARY_MISSES, SECONDARY_MISSES, DEPENDENT_MISSES
     - R
     - ``clk``
     - load miss counters
   * - 0x40
     - CACHE_CTRL
     - R/W
     - ``clk``
     - bit 0 busy, a write of 1 cleans and invalidates the cache. Bit 1 sticky write-back error, a write of 1 clears it
   * - 0x41
     - CACHE_ERROR
     - R
     - ``clk``
     - line address (bits 31:5) of the failed write-back while CACHE_CTRL bit 1 is set, otherwise 0

A restart over CTRL_t takes effect only once STATUS_t bit 0 (settled) is set,
and that bit also waits until the data cache holds none of the thread's stores,
store releases or loads, no repeat of the thread in the port register, no load
in A1 and no uncached load on the bus. An uncached load of a thread killed in
the cycle it would start never reaches the bus. A thread halted on a bus error with
an uncached store outstanding therefore restarts only after the bus interface
unit answers the store, and one with a store held behind an uncleared write-back
error only after CACHE_CTRL bit 1 is cleared (interface specification, section
Halt and restart).

Places of the two cores
-----------------------

Neither the specification nor the interface specification fixes the places of
the two cores in the ring. A node takes a request whose hop count is 0
and forwards every other request with the count lowered by one, and responses
pass unchanged. The core that the master's output reaches first therefore
answers hop count 0 and the other hop count 1. Both ID registers read the same
value, so the hop count is the only way to tell the cores apart. The chip team
must decide:

* which core is first, and so answers hop count 0
* the connections, which for a closed ring are the master's output to the first
  core's ``ring_in_valid`` and ``ring_in_data``, the first core's
  ``ring_out_valid`` and ``ring_out_data`` to the second core's inputs, and the
  second core's outputs back to the master
* how the wire from one core's west edge reaches the other's, which depends on
  how the two cores are arranged (side by side in the same orientation, their
  west edges are 4.6 mm apart)

Each core delays every byte by two ``ring_clk`` cycles, so a response from the
first core reaches the master two cycles later than it would without the second
core. A node drops every byte that arrives while it holds a request, so the
master must keep one request outstanding on the whole ring. The two cores must
share ``ring_clk`` and ``ring_rst_n`` with the master. The output and input
budgets of the ring (25 ns each) add up to one ``ring_clk`` period, so one core's
outputs can drive the other's inputs directly, and the margins of r07 (section
Ports) leave about 22 ns each side for the wire and the difference in
``ring_clk`` arrival between the two cores.

Memory map
==========

The data cache keeps each way in two 512x64 banks selected by address bit 12,
and the tags in one 256x32 macro per way. The delayed-operand queue keeps each
lane in two two-port 256x32 macros, side by side for 64-bit entries. The
1024-word single-port macros of the earlier release are withdrawn. None is used,
and the project's check finds none in any netlist, LEF or GDS of the block. The
sizes below are those of the kit's LEF.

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

The ten macros take 4 × 0.1501 + 2 × 0.0495 + 4 × 0.0963 = 1.085 mm². Their
BIST ports are tied off, and A_DLY and B_DLY are tied to 1. The LRU bits of the
cache are flops, not macro bits.

Hand-off views
==============

``make`` builds the hand-off views from a clean checkout into ``build/views/``.
They are written from the last database of the layout, the one that sign-off
judges.

The views are listed below. The timing views describe the functional mode only.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - How it is written
   * - Layout
     - ``core.gds``
     - the routed layout with the standard cells and the three SRAM masters merged in from the kit's GDS, top cell ``core``, every pin drawn and labelled (379 labels in r07)
   * - Abstract
     - ``core.lef``
     - written from the layout database: the die outline, the signal pins as placed from the pin-order file, obstructions over the whole outline on Metal1 to Metal5, and VDD and VSS pins on TopMetal1, with nothing on TopMetal2
   * - Timing
     - ``core_slow.lib``, ``core_typ.lib``, ``core_fast.lib``
     - one corner per session, from the layout database, that corner's parasitics and the functional constraints without the ``set_driving_cell`` line and without the derates
   * - Netlist
     - ``core.v``
     - the netlist of the layout with the scan chains stitched, fill cells left out
   * - Parasitics
     - ``core_slow.spef``, ``core_fast.spef``
     - the nominal extraction of the layout with the kit's rules, with the capacitance scaled by 1.12 (slow) and 0.88 (fast)
   * - Constraints
     - ``core_func_slow.sdc``, ``core_func_typ.sdc``, ``core_func_fast.sdc``, and the same three for ``shift``
     - the block's constraints by mode, one file per corner, with the reference of the port delays resolved on the routed layout (below)
   * - Pin order
     - ``flow/pin_order.cfg``
     - the order of the pins on each edge, as the floorplan reads it

In the LEF of r07 the obstruction also covers TopMetal1 over the whole outline,
under and around the supply pins.

The block's own constraints take the reference of the port delays, the mean
clock arrival at the registers (section Budgets), from the sign-off command's
SDC procedures, so they can be read only where that command is installed. The
hand-off SDC files need nothing outside themselves. In each, the reference is
resolved on the routed layout at one corner: every port delay is given against
``clk`` or ``ring_clk`` with ``-reference_pin`` on the clock pin of the register
whose arrival is the mean, and the file ends with ``set_propagated_clock``. That
register differs by corner, and a file read at another corner than its own moves
the port slack by up to about 40 ps (the slow file at the typical corner), so each
corner has its own file. The files keep the block's driving cell, load and 5%
derates, as sign-off timed them.

The Liberty views carry neither the assumed driver nor the block's 5% derates.
A chip-level run times its own drivers into the input arcs and applies its own
on-chip variation to the arcs of the model, so neither is counted twice. The
arcs are therefore nominal for their corner, whereas the figures of the
sections Clocks and Ports include the block's derates.

``make views-check`` holds the views to the layout that they were written from.
It checks the LEF against the routed DEF and the pin-order file (outline, pin
names, directions, positions and edges, supply pins, obstructions and the
layers left to the chip), compares the port arcs of each corner's Liberty with a
timing session on the routed layout at that corner (within 5% or 20 ps,
whichever is larger), checks that each hand-off SDC file sources nothing and
gives the same worst setup and hold slack through every signal port as the
block's constraints at its corner (within 1 ps), and
searches the views for withdrawn macros. ``make views-check-bad`` gives each of
these checks a bad input, which it must reject.
