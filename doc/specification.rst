=========================
Levuka core specification
=========================

The core partition is the application processor of the Levuka CPU. It executes
RV32IM for two hardware threads, issues up to two instructions per cycle from
one thread, and keeps its data in a nonblocking 16 KB data cache. It takes
instruction pairs from the fetch unit on its north edge, exchanges cache lines
with the bus interface unit on its south edge, and carries its configuration and
debug registers on a byte-wide register ring on the west edge. The partition is
one level of hierarchy named ``core``, closed on the IHP SG13G2 PDK at 128 MHz
with ten SRAM macros.

Each issued instruction is either executed early in the address pipeline
(A-pipe) or slipped into a delayed-operand queue and executed four cycles later
in the execute pipeline (E-pipe). A load miss therefore does not stop the thread
that issued it. The consumers of a load hit take its data four cycles later in the
E-pipe, and the consumers of a miss wait in the queue while independent
instructions go on.

The number of thread contexts is the parameter ``THREADS``, which accepts 1 to
3. A context is a register file, its scoreboard, its instruction buffer, its
load data buffers and its share of the queue. The design is signed off and laid
out at ``THREADS = 2``, and every figure below assumes it.

The signals at the ports, the ring's registers and the ordering of requests that
meet on one resource are given in the interface specification. The chip-level
view (pins, constraints, hand-off views and the memory map) is given in the
integration notes.

Performance
===========

The testbench must measure the following figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Condition
   * - Load-hit latency
     - at most 4 cycles
     - issue of a load to first use of its data by a dependent instruction
   * - Sustained throughput
     - at least 1.3 instructions per cycle
     - two threads, 5% of loads missing, fills returning 30 cycles after the request
   * - Peak issue
     - 2 instructions per cycle
     - one thread, at most one load or store in the pair

A dependent ALU operation issues in the cycle after its producer.

Pipeline
========

Each thread has an input register and an instruction buffer of eight slots. A
pair accepted in cycle f is decoded and written into the buffer at the end of
f+1 and can issue from f+2. One thread is chosen each cycle, round robin among
the threads that can issue, and up to two of its oldest instructions are issued.
Because single instructions shift through the buffer, an instruction left over
from a split pair can issue together with the first instruction of the next
pair.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - I
     - t
     - thread select, scoreboard and hazard checks, register read of the ready operands, slip decision
   * - A1
     - t+1
     - two ALU lanes, branch, JAL and JALR resolution, address generation, SRAM address and enables, A1 register write, queue row write
   * - A2
     - t+2
     - tag and data SRAM read with the outputs registered at the macros, store buffer match, queue read launched
   * - A3
     - t+3
     - tag compare, bank and way select, alignment, store forwarding, miss detection, load result registered, queue row captured into the thread's head buffer
   * - E1
     - t+4
     - E-pipe register read, operand select, two ALU lanes, late branch resolution, E1 register write, slipped store data, multiply and divide start
   * - E2, E3
     - t+5, t+6
     - partial products and their sum, registered at the end of each stage
   * - MW
     - t+7
     - multiply result written over the multiply and divide write port

A load issued in cycle t has its result on the load result port in cycle t+4,
where an E1 consumer takes it directly and the register file writes it at the
end of the cycle. An A-pipe load whose address depends on the previous load
issues at t+4 and takes the registered load result in A1. Both give the load-hit
latency of four cycles, and the skew of four cycles between the pipelines is
built on it.

Operand sources
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Lane
     - Sources
   * - A1
     - register read in I, A1 results of both lanes from the previous cycle, load result from the previous cycle, immediate, PC
   * - E1
     - operand held in the queue entry, E-pipe register read, load result of this cycle, multiply or divide result of this cycle

A dependent A-pipe operation issues in the cycle after its producer, through the
A1 result bypass. E1 results are not bypassed, because they are written at the
end of E1 and read from the register file in the next E1. An A-pipe consumer of
a slipped result therefore issues in the cycle after the producer's E1 and reads
the register file. This keeps the E1 hold decision out of the issue path. The
two lanes of each pipeline are kept adjacent and bit-aligned, because the
operand select, the 32-bit add and the result select must close within one
cycle.

Register file
-------------

Each thread's register file holds 31 registers of 32 bits in flops, reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Ports
     - Use
   * - read 0 to 3
     - issue, slot 0 and slot 1 sources, with port 0 also serving the ring's register read of a halted thread
   * - read 4 to 7
     - E-pipe, lane 0 and lane 1 sources of the row in E1
   * - write 0 to 5
     - A1 lane 0, A1 lane 1, E1 lane 0, E1 lane 1, load result, multiply and divide

Delayed-operand queue
---------------------

The queue holds 256 rows of two 64-bit entries, one per lane, in four two-port
256x32 macros. The rows are split evenly between the threads, so thread t owns
the 128 rows from row 128t. A row is reserved at issue, and a thread stalls when
its rows are full. The row is written at the end of A1 and read one row per
cycle, round robin over the threads, into a head buffer of three rows per
thread.

=======  ========  =============================================================
Bits     Field     Use
=======  ========  =============================================================
63       valid     the lane holds an instruction
62:60    kind      ALU, write value, load data buffer write, store data, branch, multiply or divide
59:56    func      operation
55:51    rs_b      second delayed source, or the load data buffer index
50:46    rs_a      first delayed source
45:41    rd        destination, or the store buffer index
40:32    seq       sequence number
31:0     value     operand captured at issue, immediate, result or branch target
=======  ========  =============================================================

A multiply or divide uses lane 1 of its row for its second captured operand. The
E-pipe picks a thread round robin among those whose head row is ready, that is
with every delayed source in the register file or on the load or multiply
result, any load data buffer entry valid, no multiply or divide pending to its
destination, and the divider free when needed. A row executes as a whole.

Hazards and the slip rule
=========================

Scoreboard
----------

Each thread keeps one scoreboard entry per register with the following fields.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - writer sequence number and kind
     - youngest issued writer, and whether it is an A-pipe ALU operation, a load, a slipped instruction, a multiply or a divide
   * - writer done
     - the youngest writer has completed
   * - fill pending
     - a load, multiply or divide result is still to arrive
   * - slipped reader
     - sequence number of the youngest slipped reader that has not yet executed
   * - last applied
     - sequence number of the last write applied to the register
   * - last valid
     - the last applied number is recent enough to compare

Sequence numbers are nine bits wide, consecutive per thread and compared modulo
512. A register that has a slipped reader, or whose youngest writer is an
uncompleted load or slipped instruction, is blocked for writing by the A-pipe.

Slip decision
-------------

An instruction executes in the A-pipe when each of its sources is ready for A1
and its destination is not blocked. Loads, stores and JALR need their address
source ready, or their thread stalls at issue. A store whose data is not ready
slips its data, which is sent from E1 to its store buffer entry. A conditional
branch with a source not ready slips and is resolved in E1. Every other
instruction that cannot execute early is slipped. Its queue entry contains the
decoded operation and the one operand that was ready at issue, or its immediate,
or its whole result when it slipped only because of its destination.

A load whose destination is blocked, or has a fill pending, still makes its
cache access in the A-pipe but slips its register write. It reserves an entry in
its thread's load data buffer at issue, and the thread stalls when none of the
eight entries is free. The hit or the later repeat writes the entry and sets its
valid bit. The load's queue entry waits at the head of the queue until the bit
is set and then writes the register in E1. A register therefore never has two
fills outstanding.

Pairs
-----

The second instruction is not issued with the first in these cases:

* the first is a control transfer or FENCE
* the second is a FENCE, ECALL, EBREAK or illegal instruction
* both access memory
* the second reads or writes the first one's destination
* the first slips and the second writes one of its delayed sources
* both slip and one of them is a multiply or divide, which uses both lanes of its row

The second instruction then issues later, possibly paired with the next one. No
bypass reaches across an E-pipe row, so a row never holds a dependent pair.

Control transfers
-----------------

A branch, JAL or JALR ends its issue group. The thread does not issue in the
cycle after an A-pipe control transfer, so the A1 resolution can flush the
instruction buffer before the next issue. A slipped branch blocks its thread
until the cycle after its registered E1 resolution. A JALR never slips, but its
link write can. No instruction of the thread is issued past an unresolved
control transfer.

A control transfer whose actual next PC differs from the predicted one is
mispredicted and redirects its thread. A JALR is always redirected to its
target. An A-pipe redirect is registered at the end of A1 and is on the port in
the next cycle at the earliest. A slipped branch is registered in E1 and its
redirect is on the port two cycles after E1 at the earliest. A prediction bit
set on an instruction that is not a control transfer is treated as a
misprediction, with a redirect to the next instruction. The rules seen at the
port are given in the interface specification, section Redirects.

Register write gating
---------------------

A younger instruction can complete before an older load miss returns, and the
fill must then leave the register alone. The gating follows the register
dependence tracking of Hilton, Nagarakatte and Roth, "iCFP: Tolerating All-Level
Cache Misses in In-Order Processors", HPCA 2009, section 1. Their slice
re-execution is not used.

Live is set while the register's fill is pending or its youngest writer is
slipped and not done. Every applied write records its sequence number and sets
last valid. Last valid is cleared in every cycle in which live is clear and no
write is applied. While live and last valid are both set, a write from A1, E1,
the load result port or the multiply and divide port is applied only if its
sequence number is younger than the last applied number. Otherwise every write
is applied. Writes to one register in one cycle are ordered by their sequence
numbers, and the youngest is applied.

Last valid is needed because a register can go unwritten for 256 to 511
instructions. Its recorded number then reads as younger than a new writer, and a
plain comparison would drop the new writer's fill.

Sequence window
---------------

Each thread keeps a 256-bit vector of outstanding instructions, indexed by the
low eight bits of the sequence number. A bit is set at issue for every load,
store, slipped instruction, multiply and divide. It is cleared by the load
result of a direct load, by the release of a store buffer entry, in E1 for
slipped instructions and load data buffer writes, and by the multiply or divide
write. Issue of sequence number n stalls while bit n[7:0] is set, and for a pair
also bit (n+1)[7:0]. Every comparison of two live sequence numbers therefore
lies within half the number space. A load result whose sequence number is not
outstanding, such as a late fill after a restart, is ignored.

Halts
-----

ECALL, EBREAK and illegal instructions are never issued. The thread stops at the
instruction and halts once its window is empty and nothing of it is in A1. CSR
instructions are illegal, since the core implements RV32IM without Zicsr.

A misaligned load or store is detected in A1 and is not sent to memory. The
younger instruction of its group, if any, and the group that its thread issued
in the same cycle are cancelled, with no register write, memory request or
redirect. The thread then halts in the same way. This is the only case in which
an issued instruction is cancelled.

A bus error halts the threads concerned at once, while their work in flight
completes. A halted thread has its ``fetch_ready`` bit at 0 and its instruction
buffer flushed. It is inspected and restarted over the register ring, as given
in the interface specification, section Halt and restart.

FENCE
-----

A FENCE issues only when its thread's window is empty, that is when every older
load has written its data, every older store has drained, uncached stores
included, and every slipped instruction has executed. FENCE.I is executed as a
FENCE. Threads are otherwise not ordered against each other.

Multiply and divide
===================

The multiplier is fully pipelined and takes one operation per cycle. Its
operands are registered at the end of E1 with no logic in front of the
registers, so the E1 operand select can use the whole cycle. The partial
products are registered at the end of E2 and the product at the end of E3. An
operation in E1 of cycle c therefore has its result written at the end of cycle
c+3.

The divider is a radix-2 restoring divider with a fixed latency and takes one
operation at a time. A divide accepted in cycle c has its result ready in cycle
c+35, and the result is held until the write port takes it. The next divide can
be accepted in the cycle after that. Both units write through the multiply and
divide write port of the register file, where the multiplier has priority, and
their destinations stay fill-pending until that write.

Data cache
==========

Organization
------------

The cache holds 16 KB in two ways of 256 sets with 32-byte lines. It is
write-back and write-allocate, with one LRU bit per set. A byte address splits
as follows.

==========  ===========  ================================================
Bits        Field        Use
==========  ===========  ================================================
31:13       tag          compared with the tag word of each way
12:5        index        set, with bit 12 selecting the data bank
11:3        bank word    address of the double word in the data macro
4:0         offset       byte in the line
==========  ===========  ================================================

Each way keeps its data in two 512x64 banks, and bit 12 selects the bank, so a
line lies wholly in one bank. Only the addressed bank of each way is enabled in
A1. All four banks' outputs are registered at the macros in A2, and the 2:1 bank
select is made in A3 from the registered address, in parallel with the tag
compare. The rebanking therefore adds no stage.

The tag macro of a way holds one word per set, with the tag in bits 18:0, valid
in bit 19 and dirty in bit 20. Bits 31:21 are written as 0. The LRU bits are
kept in 256 flops rather than in the tag macro, because updating the macro on
every hit would cost a port cycle per hit.

SRAM port
---------

The tag and data macros carry one operation per cycle, chosen in A1. A load from
the A-pipe always takes the port. Otherwise the port goes, in this order, to the
initialization walk, the clean walk, a miss buffer operation (fill beat write,
victim invalidation, victim copy, clean copy, victim check), a store drain
write, a load repeat or uncached return, and a store drain lookup. A store from
the A-pipe does not use the port, because it is only written into its store
buffer entry at the end of A1. An internal operation that loses the port to a
load stops load issue for one cycle and so gets the port within two cycles.

Load wait slots
---------------

Every load that does not complete in its first A3 takes one of eight wait slots
shared by the threads and is reported once as a miss to the pipeline. A slot
holds the whole load and the reason it waits.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Reason
     - Waits for
     - Then
   * - miss
     - its miss buffer entry to install the line
     - repeats its access and hits
   * - store
     - the older store that it overlaps to leave the store buffer, or that store's data to become valid and cover the load
     - repeats its access
   * - write-back
     - the write-back buffer, which holds its line, to be free
     - repeats its access and refetches
   * - full
     - any of the six miss buffer entries to be free
     - repeats its access
   * - uncached
     - every older store of its thread to leave, and every older uncached load of its thread to be sent
     - reads over the bus and returns its data

A repeat takes the port like a new load and may wait again for another reason. A
load issues only while the cache signals room, which counts every load still in
flight against the eight slots. Miss buffer entries are not reserved at issue,
and a miss that finds all six entries busy waits in its slot. This replaces an
earlier rule, under which each miss buffer entry held four waiting loads and a
load issued only with an entry free. A load blocked by a store holds no miss
buffer entry and no way claim, which removes the deadlock given in the design
review, section Second review, case 2.

Store buffer
------------

A store buffer of eight entries holds stores until they drain to a data bank.
The entries are shared by the threads in allocation order, and issue gives one
thread at most six. Each entry is tagged with its thread and sequence number and
has a data-valid bit, set in A3, or from E1 for a slipped store.

In A2 a load is compared with every older valid entry of its own thread. Among
those that overlap its bytes, the youngest decides. If that store covers all the
load's bytes and its data is valid, the data is forwarded, and the load needs no
cache access. Otherwise the load waits on that entry. Uncached loads are never
forwarded.

Each thread drains one store at a time, in program order, and the threads
interleave. A drain looks up the tags through A1 to A3 and writes the data with
its byte mask in a later port cycle, setting the line's dirty bit. The entry is
retired in the cycle of the write. The following rules hold.

* A drain does not start while an older load of its thread waits in a slot,
  because the load's repeat would otherwise read the younger store.
* A drain whose line has a miss buffer entry, of either thread, waits until the
  entry is free, so no store writes a line that is being filled or replayed.
* A drain that misses takes or joins a miss buffer entry for the line, waits
  until the entry is free and repeats its lookup.
* An uncached store leaves at the head of its thread as a single bus write and
  is retired at the bus response. Younger stores of the thread wait behind it.

Miss buffer
-----------

The miss buffer has six entries. An entry holds a line address, its victim way
and its state. A load or drain that misses a line with an entry joins it, so one
line read is sent per line. A miss with no other miss pending is primary, a
further miss while one is pending is secondary, and a miss whose address depends
on the value of a missed load is dependent, following the reference (Hilton,
Nagarakatte and Roth, section 2). Each cacheable load is counted once in the
ring's load-miss counter, the first time one of its accesses misses.

The fill beats are written as they arrive. The tag is written valid and clean
with the last beat, and the entry is then done. Its waiting loads repeat and
hit, and the entry is freed when no slot waits on it any more.

Replacement and write-back
--------------------------

One entry per cycle, lowest index first, chooses its victim among the ways of
the set that no other entry has claimed. If both ways are free, the LRU way is
taken. If both are claimed, the entry waits without a request until a claim is
released. A claim lasts until the entry is freed.

The victim's tag is then read. An invalid victim lets the line read go at once.
A clean victim is invalidated with one tag write. For a dirty victim, one port
cycle writes the tag invalid, reads the first double word and enters the line
address in the write-back buffer, and the other three double words are read in
the following port cycles. The line read is sent only after the last of them.
From the tag check to the invalidation no drain lookup or write is in flight and
none starts, so a store is either written before the copy or misses afterwards.
A dirty victim waits while the write-back buffer is busy. A miss to a line in
the write-back buffer waits until the write-back's response has arrived and then
refetches the line.

Uncached accesses
-----------------

Addresses from 0xF000_0000 upwards are uncached and travel as single-beat
transfers with byte enables, in program order per thread. An uncached load is
never forwarded and never joins a miss buffer entry. Its data returns straight
to its register or load data buffer entry under the same gating. One uncached
access is outstanding at a time.

Bus requests
------------

The bus request register takes, in this order, the beats of a write-back (four
in a row with nothing between them), an uncached access, and the line reads,
lowest entry first. Response beats pass an input register and a four-beat queue.
The response ready falls when the queue would fill, which happens only when fill
beats arrive faster than the port can write them.

Bus errors
----------

A fill that returns with an error leaves its line invalid. Every thread with a
load waiting on that entry, or a store to that line, halts with the error
recorded in its ring status. Every store to that line is discarded, and every
waiting or in-flight load of those threads is dropped. Loads of another thread
that had not yet joined the entry miss again and refetch the line. An uncached
access that returns an error halts its thread, and an uncached store is then
discarded. A write-back that returns an error is ignored, because no thread can
be held responsible, and the line's data is lost. A thread holds at most six
store buffer entries, so the other thread can always drain.

Invalidation and clean
----------------------

After a core reset the cache writes both tags of its 256 sets invalid, one set
per cycle, before the fetch link is opened. A clean command from the ring stops
issue on every thread and waits until the pipeline, the store buffer, the miss
buffer, the wait slots and the uncached access are all empty. It then reads both
tags of each set, writes back every dirty way through the write-back buffer and
writes both tags invalid. After set 255 it waits for the last write-back's
response and lets issue resume. A clean command during initialization starts
once initialization has finished.

Register ring
=============

The ring node sits at the west end of the partition in the ``ring_clk`` domain.
It frames the ring's packets, holds the ID and THREADS registers itself, and
reaches every other register in the ``clk`` domain through a request and
acknowledge handshake with held data. The packet format and the register map are
given in the interface specification, section Register ring.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 7.8125 ns (128 MHz)
     - 40 ns
     - pipelines, cache, queue, fetch and bus links, the ``clk`` side of the ring node
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - ring framing and the ID and THREADS registers

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz.

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``). A reset is
asserted asynchronously and released through a two-stage synchronizer, which
``test_mode`` bypasses. A domain's reset ends when its synchronizer releases,
and a reset of one domain leaves the other running. The fetch unit and the bus
interface unit share ``rst_n``, and the ring master shares ``ring_rst_n`` with
the same release, so no link transfer spans a reset. Every port refuses
transfers while the logic behind it is in reset. The ring has no ready and
ignores its input until its reset ends.

Crossings between the domains use request and acknowledge handshakes with held
data. A reset of either side returns both ends of each handshake to idle. Clock
gates, synchronizers and SRAMs are instantiated only through wrapper modules.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Interface
     - Edge
     - Ports
   * - Fetch link
     - north
     - ``fetch_valid``, ``fetch_ready``, ``fetch_thread``, ``fetch_pc``, ``fetch_instr0``, ``fetch_instr1``, ``fetch_pred``
   * - Redirects
     - north
     - ``redirect_valid``, ``redirect_thread``, ``redirect_pc``
   * - Clock and reset
     - north, centre
     - ``clk``, ``rst_n``
   * - Bus link
     - south
     - ``bus_req_*`` (8 ports), ``bus_resp_*`` (6 ports)
   * - Register ring
     - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
   * - Test
     - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The protocols, widths and register timing of the ports are given in the
interface specification, and their pins and constraints in the integration
notes.

Floorplan
=========

Outline
-------

The outline is 4:1 with the long edges north and south, against the two
neighbours. The starting utilization (standard cells and macros over the core
area) is 62%. With the plan's 1.8 mm² of cells and 1.085 mm² of macros, the core
area is (1.8 + 1.085) / 0.62 = 4.65 mm². At 4:1 the long edge is √(4 × 4.65) =
4.31 mm and the short edge 1.08 mm.

The outline is fixed at RTL freeze from the synthesized netlist with its scan
flops. Clock tree, hold buffers and repair are expected to add about ten points
of utilization, so routability beside the macros is judged at global route.

The area outside the macros is 4.65 − 1.085 = 3.57 mm², which the cells fill to
1.8 / 3.57 = 50% at the start. At 72% utilization after repair, the cells occupy
0.72 × 4.65 − 1.085 = 2.27 mm², or 64% of that area.

Macro strips
------------

The SRAMs block Metal1 to Metal4, have all their signal pins on the lower edge
and can be crossed only on Metal5. They therefore stand in two strips along the
long edges, with their pins facing the logic, and leave the band between the
strips free of macros. The north macros stand on the highest row edge inside the
core and the south macros on the core's edge.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Strip
     - Macros from west to east
     - Orientation
     - Depth
   * - North
     - lane 0 queue (2), tag way 0, central gap, tag way 1, lane 1 queue (2)
     - R0
     - 137 µm
   * - South
     - data way 0 (banks 0 and 1), central gap, data way 1 (banks 0 and 1)
     - MX
     - 191 µm

Every macro has a halo of 20 µm on all four sides, in which no row is placed.
Neighbouring macros stand 60 µm apart, so a 20 µm channel remains between their
halos, which a soft blockage keeps for routing and for repair buffers. The halo
on the pin edge is 20 µm as well. The output registers of the data banks are
placed at the halo's edge, and the 20 µm of wire to them costs only a few
picoseconds of the margin on that path.

The macro sizes are 702.83 × 136.97 µm (queue), 416.64 × 118.78 µm (tag) and
784.48 × 191.34 µm (data). The central gaps are what the macros and their
spacing leave of the 4314 µm edge.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 14 14 14

   * - Strip
     - Macros and spacing (µm)
     - Gap (µm)
     - Pin span (µm)
     - Pins
     - Pin step (µm)
   * - North
     - 4 × 702.83 + 2 × 416.64 + 4 × 60 = 3885
     - 429
     - 389
     - 141
     - 2.8
   * - South
     - 4 × 784.48 + 2 × 60 = 3258
     - 1056
     - 1016
     - 182
     - 5.6

The pin span is the gap less a halo on either side. The north gap holds the pins
of the fetch link, the redirects, the clock and the reset, and the south gap
those of the bus link. The layout stops if a gap leaves less than 200 µm for its
pins.

Band between the strips
-----------------------

The band between the pin edges is 1079 − 137 − 191 = 751 µm high, and 711 µm
between the halos. The ring and test pins (54) are spread over those 711 µm of
the west edge, 13 µm apart.

The issue stage and the instruction buffers sit under the north gap. The four
lanes sit at the centre of the long axis with one register file on either side,
so the read ports run along the long axis. Issue, lanes and the cache's central
logic together span about 2 mm of the band, which puts the register files about
1 mm from the lanes. The E1 operand path across that distance takes about 5.9
ns, which fits the cycle. Each register file (14,000 cells, about 0.25 mm² at
17.6 µm² per cell) takes about 0.7 mm of the band at the starting density of
50%.

The load aligner, store buffer, miss buffer and bus link logic sit above the
south gap, between the two data ways. The ring node and its crossings sit at the
west end, beside the ring and test pins.

Die
---

The die adds a margin of 10.08 µm on the east and west and 11.34 µm on the north
and south, which are whole sites and whole rows. The planned die is therefore
4334 µm × 1101 µm.

Power grid
==========

The grid has Metal1 rails along every row and TopMetal1 straps, 6 µm wide at a
50 µm pitch, which are the partition's supply pins. The rails reach the straps
through stacked vias. The SRAMs' supply pins stand on Metal4, so Metal5 straps,
2.2 µm wide at a 30.24 µm pitch, cross each macro and carry its supply up to
TopMetal1. Over the logic Metal5 is left to the signals. The TopMetal1 pitch is
kept under the 60 µm macro spacing, so that the rails in every channel between
macros are crossed by both supplies. TopMetal2 is left to the chip.

Signals and clocks are routed on Metal2 to Metal5, and Metal1 carries only the
rails and the cells' own pins. Static IR drop must stay within 3% on each rail,
and every grid segment within the technology LEF's DC current limits.

Timing budgets
==============

All budgets are at the slow corner (1.08 V, 125 °C) with 5% OCV, a setup
uncertainty of 0.25 ns and a hold uncertainty of 50 ps. A register-to-register
path therefore has 7.8125 − 0.25 = 7.56 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Path
     - Budget
     - Notes
   * - Data SRAM clock to output register
     - 1.05 × 6.47 + 0.30 = 7.09 ns
     - Binds the design. Leaves 0.47 ns for wire, skew and derate on the unshared clock path. The register abuts the pin with no cell between. The data macros are clocked 0.3 ns early, from the branch that clocks their output registers.
   * - Tag and queue SRAM clock to output register
     - 1.05 × (5.30 to 5.45) + 0.30 = 5.87 to 6.02 ns
     - Registered at the macro, 1.5 to 1.7 ns left.
   * - SRAM input hold
     - 0.85 to 1.05 ns
     - Binds at the slow corner (0.34 to 0.41 ns at the fast corner). About 900 address, data and mask inputs need delay cells, fewer with the early macro clock.
   * - A1 and E1 ALU loop
     - about 4.5 ns
     - Lanes of a pipeline adjacent and bit-aligned.
   * - A1 address to SRAM pins
     - about 5 ns
     - The address fans out to six macros over 4 mm.
   * - A3 select, align and forward
     - about 5 ns
     - Way data travel up to 2.15 mm.
   * - Ports
     - 3.1 ns north, 3.5 ns south, 25 ns ring
     - Registered at the edge.

Scan
====

Scan flops replace every flop after the floorplan, and the chains are stitched
by location after global placement. There are sixteen chains. Chains 0 to 14
hold the ``clk`` domain, balanced to within one flop, and chain 15 holds the
``ring_clk`` domain. No chain ends on the first stage of a synchronizer. The
clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on SCE. The SRAM test ports
are tied off, and A_DLY and B_DLY are tied to 1.

Units and planned size
======================

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Contents
     - Estimate
     - Synthesized
   * - issue
     - instruction buffers with predecode, thread select, scoreboards, slip decision
     - 14,000
     - to be measured
   * - regfile (2)
     - 31 × 32 flops, 8 read and 6 write ports, write gating
     - 2 × 14,000
     - to be measured
   * - apipe
     - two ALU lanes, branch check, address generation, bypass
     - 7,000
     - to be measured
   * - epipe
     - two ALU lanes, bypass, 3-stage multiplier, radix-2 divider
     - 16,000
     - to be measured
   * - delay_queue
     - per-thread pointers and head registers, load data buffers, 4 macro wrappers
     - 7,000
     - to be measured
   * - dcache
     - output registers, aligner, tag update, store buffer, invalidate and clean sequencer
     - 14,000
     - to be measured
   * - miss_buffer
     - six entries, fill and write-back buffers, bus link
     - 8,000
     - to be measured
   * - ring_node
     - ring framing, configuration, debug and counter registers, crossings
     - 5,000
     - to be measured

The estimate is about 99,000 cells, of which one context is about 21,000 (a
register file, about half of issue and a share of the queue). The first
synthesis measures the count at one, two and three contexts with the settings
that are signed off. ``THREADS`` stays 2. If the count is off the estimate, this
section is corrected, and the design is neither padded nor cut. Fewer contexts
would be allowed only above the 150,000 cells at which sign-off can run at this
node.

References
==========

A. Hilton, S. Nagarakatte and A. Roth, "iCFP: Tolerating All-Level Cache Misses
in In-Order Processors", Proceedings of the 15th International Symposium on
High-Performance Computer Architecture (HPCA), 2009.
