=====================
Levuka core interface
=====================

The core is seen from outside through four interfaces. The fetch link and the
redirects connect it to the fetch unit on the north edge, the bus link connects
it to the bus interface unit on the south edge, and the register ring enters and
leaves on the west edge. All of them but the ring are synchronous to ``clk``.
The ring is synchronous to ``ring_clk``, which is asynchronous to ``clk``. The
outputs named below come from flops, and the data and valid inputs go straight
to flops.

Ports
=====

``THREADS`` is 2 in the configuration that sign-off judges.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 128 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``fetch_valid``
     - in
     - 1
     - a pair is offered
   * - ``fetch_ready``
     - out
     - THREADS
     - the thread's instruction buffer can take a pair, one bit per thread
   * - ``fetch_thread``
     - in
     - 2
     - thread of the offered pair
   * - ``fetch_pc``
     - in
     - 32
     - PC of ``fetch_instr0``, with ``fetch_instr1`` at ``fetch_pc`` + 4
   * - ``fetch_instr0``, ``fetch_instr1``
     - in
     - 32 each
     - instructions of slot 0 and slot 1
   * - ``fetch_pred``
     - in
     - 3
     - bit 0 slot 0 predicted taken, bit 1 slot 1 predicted taken, bit 2 slot 1 valid
   * - ``redirect_valid``
     - out
     - 1
     - a redirect is sent
   * - ``redirect_thread``
     - out
     - 2
     - thread of the redirect
   * - ``redirect_pc``
     - out
     - 32
     - PC from which the thread is fetched next
   * - ``bus_req_valid``
     - out
     - 1
     - a request beat is offered
   * - ``bus_req_ready``
     - in
     - 1
     - the bus interface unit takes the beat
   * - ``bus_req_write``
     - out
     - 1
     - write request
   * - ``bus_req_id``
     - out
     - 3
     - transfer ID
   * - ``bus_req_addr``
     - out
     - 32
     - byte address
   * - ``bus_req_data``
     - out
     - 64
     - write data, byte i on bits 8i+7 to 8i
   * - ``bus_req_strobe``
     - out
     - 8
     - byte enables, bit i for byte i of the double word
   * - ``bus_req_last``
     - out
     - 1
     - last beat of the request
   * - ``bus_resp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``bus_resp_ready``
     - out
     - 1
     - the core takes the response beat
   * - ``bus_resp_id``
     - in
     - 3
     - transfer ID of the response
   * - ``bus_resp_data``
     - in
     - 64
     - read data, byte i on bits 8i+7 to 8i
   * - ``bus_resp_last``
     - in
     - 1
     - last beat of the response
   * - ``bus_resp_error``
     - in
     - 1
     - the transfer failed
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - reset of the ``ring_clk`` domain, active low
   * - ``ring_in_valid``
     - in
     - 1
     - a ring byte is offered
   * - ``ring_in_data``
     - in
     - 8
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - a ring byte is sent
   * - ``ring_out_data``
     - out
     - 8
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 in the RTL

Fetch link
==========

A pair is transferred in a cycle in which ``fetch_valid`` is 1 and
``fetch_ready[fetch_thread]`` is 1. The pair is captured in the input register
and written into the thread's instruction buffer in the next cycle.
``fetch_ready`` is registered and already accounts for a pair held in the input
register. A pair offered to a thread whose ready bit is 0 is not taken, and the
fetch unit may offer another pair or another thread in the next cycle. A full
instruction buffer of one thread does not block the other.

Slot 0 is always valid. Slot 1 is valid only if ``fetch_pred[2]`` is 1 and
``fetch_pred[0]`` is 0, because a taken prediction in slot 0 ends the pair.

The prediction bit of a slot states the next PC that the fetch unit has assumed.
For a conditional branch or JAL, taken means that the next instruction of the
thread is at PC + immediate and not taken means PC + 4. A JALR is always
redirected to its computed target, and its prediction bit is ignored. The fetch
unit is expected to stop sending pairs of that thread until the redirect, and
any pair it does send is dropped. A conditional branch or JAL whose direction
differs from its prediction bit is mispredicted, also when its target is PC + 4.

Redirects
=========

A redirect tells the fetch unit to fetch the thread from ``redirect_pc``, from
the next cycle onwards. It is sent for each thread at boot, for each
misprediction and JALR, and for each restart over the ring. At most one redirect
is sent per cycle. When several wait, the oldest request is sent first, and
requests of one cycle go in thread order, lowest first. While
``redirect_valid`` is 0, ``redirect_thread`` and ``redirect_pc`` are 0.

A misprediction of a control transfer executed in the A-pipe is resolved in A1,
and its redirect is on the port in the next cycle at the earliest. A slipped
branch is resolved in E1 and registered, which makes the cycle after E1 its
resolving cycle, and its redirect is on the port in the cycle after that at the
earliest. A prediction bit set on an instruction that is not a control transfer
counts as a misprediction, with a redirect to the instruction after it. From the
resolving cycle up to and including the cycle in which the redirect is on the
port, every pair of that thread that the core accepts is dropped. A thread whose
redirect waits behind another keeps dropping until its own redirect has left.
Pairs accepted after that cycle are kept, and the fetch unit must send only
new-path pairs of the thread from the cycle after the redirect. Because both the
redirect and the fetch inputs are registered, wrong-path pairs can still be
accepted for two cycles after a branch resolves. The core issues nothing past an
unresolved control transfer, and a redirect does not cancel an issued
instruction.

Boot
====

When the ``clk`` domain's reset ends, all ``fetch_ready`` bits are 0 while the
cache invalidates its 256 sets, one per cycle. The core then sends one redirect
per thread with its boot PC, thread 0 first and one per cycle. Each thread's
``fetch_ready`` bit rises two cycles after its redirect. The fetch unit sends
nothing for a thread until it has seen a redirect for it.

Counting the first cycle after the reset ends as cycle 1, the boot sequence at
``THREADS = 2`` is as follows.

=====  ====================================================
Cycle  Ports
=====  ====================================================
1      all outputs at their reset values
2      ``bus_resp_ready`` rises
260    redirect of thread 0 to 0x0000_0000
261    redirect of thread 1 to 0x0001_0000
262    ``fetch_ready[0]`` rises
263    ``fetch_ready[1]`` rises
=====  ====================================================

=======  ==============
Thread   Boot PC
=======  ==============
0        0x0000_0000
1        0x0001_0000
2        0x0002_0000
=======  ==============

Bus link
========

Requests
--------

A request beat is transferred in a cycle in which ``bus_req_valid`` and
``bus_req_ready`` are both 1. While ``bus_req_valid`` is 1 and ``bus_req_ready``
is 0, the core holds all request fields stable. The core never loses or repeats
a beat, whatever the pattern of ``bus_req_ready``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 8 22 34

   * - Request
     - write
     - beats
     - id
     - addr
     - strobe and data
   * - Line read (fill)
     - 0
     - 1
     - 0 to 5
     - line address, 32-byte aligned
     - strobe 0xFF
   * - Line write (write-back)
     - 1
     - 4
     - 6
     - line address on every beat
     - strobe 0xFF, double words D0 to D3 in address order
   * - Uncached read
     - 0
     - 1
     - 7
     - byte address of the access
     - strobe marks the bytes read in the aligned double word
   * - Uncached write
     - 1
     - 1
     - 7
     - byte address of the access
     - data in its byte lanes, strobe marks the bytes written

``bus_req_last`` is 1 on the only beat of a one-beat request and on D3 of a
write-back. The ID of a line read is the miss buffer entry that made it, and its
``bus_req_data`` is undefined. An uncached byte access sets one strobe bit, a
halfword two and a word four, at the offset given by ``bus_req_addr[2:0]``. The
four beats of a write-back follow each other with no other request between them.

Responses
---------

A response beat is transferred in a cycle in which ``bus_resp_valid`` and
``bus_resp_ready`` are both 1. ``bus_resp_ready`` is registered. It is 0 during
reset and in the first cycle after the reset ends, and 1 afterwards while the
core's four-beat response queue has room. It falls only when fill beats arrive
faster than the cache can write them, and the bus interface unit must then hold
the beat.

==================  ======  ==========================================
Request             Beats   Response data
==================  ======  ==========================================
Line read           4       D0 to D3 in address order, last on D3
Line write          1       ignored
Uncached read       1       the bytes read, in their byte lanes
Uncached write      1       ignored
==================  ======  ==========================================

Each request receives its responses with its own ID. Beats of one ID arrive in
order, and responses of different IDs may interleave beat by beat. At most six
line reads (IDs 0 to 5), one write-back (ID 6) and one uncached access (ID 7)
are outstanding. An ID is used again only after the last beat of its response
has been taken. ``bus_resp_error`` on any beat marks the whole transfer as
failed, and the transfer still ends with its last beat. A failed fill leaves its
line invalid and halts the threads that wait on it, as given in the section Halt
and restart. A failed write-back is kept, as given in the section Write-back
errors.

Write-back errors
-----------------

A write-back whose response has ``bus_resp_error`` set sets CACHE_CTRL bit 1 in
the cycle after the response is taken. The write-back buffer then keeps the
failed line, and CACHE_ERROR reads its address, until the ring master writes 1
to CACHE_CTRL bit 1. The line's data is lost, and memory holds whatever the
failed transfer left there. While the line is kept, requests that meet it are
handled as follows.

* A load of either thread that misses on the line parks on the write-back
  buffer and halts its thread with cause 6. The halt is the same as for a load
  waiting on a failed fill, one cycle later. A load already parked there when
  the error arrives halts in the same way.
* A store to the line stays in the store buffer and drains only after the bit
  has been cleared. A younger load of its thread that the store covers is
  forwarded as usual, and one that it overlaps without covering waits for it.
* No other write-back can start, so a miss whose victim is dirty waits. Fills
  with a clean or invalid victim, and uncached accesses, are not affected.
* A clean walk stops at its next dirty line and CACHE_CTRL bit 0 reads 1 until
  the bit has been cleared and the walk has ended.

Clearing the bit frees the write-back buffer. The next miss to the line reads it
from memory, so a thread that resumes after the error must not rely on the
line's contents.

Register ring
=============

Bytes and packets
-----------------

The ring is byte-wide and has no ready. A byte moves in each ``ring_clk`` cycle
in which ``ring_in_valid`` is 1. A packet is seven valid bytes, which may be
separated by idle cycles.

======  =================================================
Byte    Contents
======  =================================================
0       hop count
1       command or response code
2       register address
3 to 6  data, least significant byte first
======  =================================================

============  ===================================================
Code          Meaning
============  ===================================================
0x01          read request
0x02          write request
0x81, 0x82    read or write done
0xC1, 0xC2    read or write not done
============  ===================================================

Each byte leaves the node two ``ring_clk`` edges after the edge that sampled it,
one for the input register and one for the output register. A request with a hop
count n greater than 0 is forwarded with n − 1, and a response (bit 7 of byte 1
set) is forwarded unchanged.

A node that receives a request with hop count 0 takes it. The hop count is
forwarded at once as 0 and becomes byte 0 of the response. Bytes 1 to 6 follow
when the access is done, which leaves a gap after the first byte. Byte 1 of the
response leaves at most 10 ``ring_clk`` cycles after the last byte of the
request, and 4 cycles after it for ID, THREADS, an unknown command or a ``clk``
domain whose reset was asserted two ``ring_clk`` edges or more before that byte.
Byte 1 of the response is the request code with bit 7 set and
with bit 6 set when the access was not done. A command other than read or write
is answered with bits 7 and 6 set (0x05 gives 0xC5), returns its address and
data unchanged and does nothing. Bytes 2 to 6 carry the address and the data. A
write returns the data written, and a read returns the value read, or 0 when it
was not done.

While the node holds a request, until the last byte of its response has left,
every byte arriving at its input is dropped. The ring master must therefore keep
at most one request outstanding and wait for its response.

An access that is not done has no effect. The following accesses are not done.

* a write to a read-only register (ID, THREADS, STATUS_t, CYCLES, ISSUED_t,
  the four miss counters and CACHE_ERROR) or a read of CTRL_t
* an address that names no register, or a thread number of ``THREADS`` or more
* a restart (CTRL_t bit 0) of a thread that is not halted, that is one whose
  STATUS_t reads cause 0 or bit 4 set
* REG_DATA while STATUS_t bit 0 of the selected thread reads 0, or the thread
  does not exist
* a write of 1 to CACHE_CTRL bit 0 while a clean is in progress
* any register of the ``clk`` domain while that domain is in reset, and an
  access in flight when it enters reset, except as given in the section Resets

Registers
---------

All registers are 32 bits wide. ID and THREADS are held in the ``ring_clk``
domain, and all others in the ``clk`` domain. A thread number t runs from 0 to
``THREADS`` − 1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - R
     - 0x4C56_4B01
   * - 0x01
     - THREADS
     - R
     - number of thread contexts
   * - 0x10 + t
     - STATUS_t
     - R
     - bit 0 settled (halted, every register write applied and nothing of the thread left in the data cache), bits 3:1 halt cause bits 2:0, bit 4 running, set from the cycle after the thread's boot redirect, or after the cycle in which a restart takes effect, until the halt is complete, bit 5 halt cause bit 3, other bits read as 0
   * - 0x14 + t
     - PC_t
     - R/W
     - read gives the PC of the halt, and is undefined while STATUS_t bit 4 is set, write sets the restart PC, which is not read back, ignores bits 1:0 and resets to the boot PC
   * - 0x18 + t
     - CTRL_t
     - W
     - bit 0 restarts a halted thread at the restart PC, bit 1 requests a halt, bit 0 wins when both are set
   * - 0x20
     - REG_SELECT
     - R/W
     - bits 4:0 register index, bits 9:8 thread, other bits read as 0, reset to 0
   * - 0x21
     - REG_DATA
     - R/W
     - the selected register of a halted thread
   * - 0x30
     - CYCLES
     - R
     - ``clk`` cycles in which STATUS_t bit 4 of at least one thread was set
   * - 0x31 + t
     - ISSUED_t
     - R
     - instructions issued by thread t
   * - 0x38
     - LOAD_MISSES
     - R
     - cacheable loads that missed
   * - 0x39
     - PRIMARY_MISSES
     - R
     - those of them classified primary
   * - 0x3A
     - SECONDARY_MISSES
     - R
     - those of them classified secondary
   * - 0x3B
     - DEPENDENT_MISSES
     - R
     - those of them classified dependent
   * - 0x40
     - CACHE_CTRL
     - R/W
     - bit 0 busy, write 1 cleans and invalidates the cache. Bit 1 write-back error, sticky, write 1 clears it. Other bits read as 0. Reset to 0.
   * - 0x41
     - CACHE_ERROR
     - R
     - address of the line whose write-back failed (bits 31:5, bits 4:0 are 0) while CACHE_CTRL bit 1 is set, otherwise 0

The counters are 0 during the ``clk`` domain's reset, count from the first cycle
after it ends and wrap at 2³². Each adds the events of the previous ``clk``
cycle, and a read returns the value in the cycle in which the ``clk`` side
executes the access. ISSUED_t counts issued instructions. ECALL, EBREAK and
illegal instructions are not issued and are not counted, and a misaligned access
or a transfer to a misaligned target and the instructions cancelled with it are
counted. LOAD_MISSES counts each
cacheable load once, the first time one of its accesses misses, and counts
neither loads that wait for a store nor uncached loads. Each counted load also
increments exactly one of the three class counters, so LOAD_MISSES equals their
sum at every read. The classes are defined in the specification, section Miss
buffer.

=====  ======================================
Cause  Halt
=====  ======================================
0      none, the thread is running
1      EBREAK
2      ECALL
3      illegal instruction
4      misaligned load
5      misaligned store
6      bus error
7      halt request over the ring
8      taken JAL, JALR or branch to a target that is not word aligned
=====  ======================================

STATUS_t bits 3:1 hold cause bits 2:0 and bit 5 holds cause bit 3, so cause 8
reads as bits 3:1 at 0 with bit 5 set.

Halt and restart
================

An EBREAK, ECALL, illegal instruction, misaligned access or taken control
transfer to a misaligned target halts its thread precisely. The thread halts
once all older instructions have completed, no younger instruction writes state,
and PC_t reads as the PC of the instruction that halted it. A JAL, JALR or taken
conditional branch whose target has bit 1 set makes no redirect and writes no
link register, and a branch that is not taken raises nothing.

A bus error halts imprecisely. Every thread with a load waiting on the failed
fill, or a store to its line, halts with cause 6 at the end of the cycle in
which the error is seen, and its stores to that line are discarded. An uncached
access that fails halts its thread with cause 6, and a load of a line whose
write-back failed halts its thread as given in the section Write-back errors.
The halted thread's loads in flight are dropped, and its issued stores still
receive their data and leave the store buffer. An uncached load of the thread
that has not reached the bus by the cycle of the error never does, and one
already on the bus has its response discarded. A register written by a dropped
load, or by an instruction that used such a value, is undefined. Every other
register holds the result of the last instruction that wrote it. Its queued instructions run
on with undefined operands instead of waiting for the dropped loads, so a store
of a value from a dropped load writes undefined data to memory. PC_t reads as
the PC of the oldest instruction not yet issued on the resolved path, or the
next PC if the instruction buffer is empty. A control transfer issued before the
halt that resolves in the cycle of the error or later sets PC_t to its resolved
next PC, or to its own PC if its target is misaligned, and so does an access
that is found misaligned in that cycle. The cause stays 6, and PC_t is final
once STATUS_t bit 0 reads 1. Other threads keep running.

A halt request (CTRL_t bit 1) stops issue of the thread, and the thread halts
with cause 7 once its issued instructions have completed. PC_t then reads as for
a bus error. If an issued access or transfer is found misaligned before the halt
is complete, the thread halts precisely with that cause instead. A bus error
during a precise halt sets the cause to 6 and keeps PC_t. A halt request to a halted thread is answered done and has no
effect.

While a precise halt or a halt request is waiting for older instructions to
complete, STATUS_t bits 5 and 3:1 already read the cause and bit 4 still reads 1.
Bit 4 falls when the halt is complete.

STATUS_t bit 0 (settled) is registered in the ``clk`` domain. It is set one
cycle after a cycle in which the thread is halted, its queue is empty, the
multiplier and divider hold none of its operations, and the data cache holds
nothing of it: no store in the store buffer or with its release still to be
sent, no load in a wait slot, in the port register, in A1, A2 or A3, and no
uncached load on the bus. After a precise halt or a halt
request bit 0 rises at most one cycle after the halt. After a bus error the halt
cause reads 6 at once, with bits 0 and 4 at 0, while the queued instructions and
any multiply or divide of the thread still finish and write their registers and
its stores leave the store buffer. This can take up to one divide per divide
still queued (twelve divides take about 430 ``clk`` cycles). A store of the
thread holds bit 0 at 0 for as long as it waits: an uncached store until its
response, and a store that cannot drain while CACHE_CTRL bit 1 is set (one to
the failed line, or one whose miss needs a dirty victim written back) until the
ring clears that bit.

While STATUS_t bit 0 reads 1, the thread's registers are read and written
through REG_SELECT and REG_DATA, and no result of the halted run is written to
them afterwards. Register x0 reads as 0, and a write to it is ignored. A write
leaves the register's scoreboard state clean, and a restart begins with no write
outstanding.

A restart (CTRL_t bit 0) is taken only by a halted thread, and takes effect in
the first ``clk`` cycle in which STATUS_t bit 0 is set. The thread's
instruction buffer is flushed, and its scoreboard, outstanding instructions,
queue partition and load data buffers are cleared. A redirect to the restart PC
is then sent, and the thread runs from there. After a precise halt or a halt
request this is at most one cycle after the halt.

A restart is accepted on a halted thread as soon as the cause reads 6, before
bit 0 has risen. It is answered done when it is accepted, with the restart PC of
that moment, and takes effect in the cycle in which bit 0 rises. Until then
STATUS_t reads cause 6 with bits 0 and 4 at 0, and REG_DATA is answered not
done. A store held behind an uncleared write-back error therefore holds the
restart until the ring master writes 1 to CACHE_CTRL bit 1. No register write,
load result, store completion or store release of the halted run reaches the
thread after the restart.

A write of 1 to CACHE_CTRL bit 0 stops issue on all threads, waits until the
queue, store buffer and miss buffer are empty, writes back the dirty lines,
invalidates all sets and then lets issue resume. CACHE_CTRL bit 0 reads as 1
until the last write-back of the walk has been acknowledged. A write-back that
fails during the walk sets bit 1, and the walk then ends only after bit 1 has
been cleared, as given in the section Write-back errors.

Resets
======

Each domain's reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. The reset ends at the second rising edge of the
domain's clock at which its reset input is sampled high, and the cycle that
follows that edge is the first cycle after the reset ends. The fetch unit and
the bus interface unit share ``rst_n``, and the ring master shares
``ring_rst_n``, with the same release.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Seen at
     - ``clk`` domain reset alone
     - ``ring_clk`` domain reset alone
   * - Fetch and redirects
     - ``fetch_ready`` and ``redirect_valid`` are 0. After the reset the boot sequence runs.
     - unaffected
   * - Bus link
     - ``bus_req_valid`` and ``bus_resp_ready`` are 0. Outstanding transfers are abandoned on both sides.
     - unaffected
   * - Threads and cache
     - all threads and cache lines are lost, dirty lines included, and the registers x1 to x31 are reset to 0
     - threads keep running, and the cache is kept
   * - Counters and ring registers in ``clk``
     - cleared
     - kept
   * - Ring
     - bytes are still forwarded, ID and THREADS are answered done, and every other access is answered not done. An access in flight when the reset is asserted is answered as given below.
     - ``ring_out_valid`` is 0 and the input is ignored. A packet in progress is lost. An access to the ``clk`` domain in flight is abandoned on both sides of the crossing.

A write in flight when the ``ring_clk`` domain is reset is applied if the
``clk`` side had taken it before the reset reached it, and otherwise not. The
master must read the register back. A write that a ``clk`` domain reset finds
already applied is undone by the reset. A request to a ``clk`` register whose
last byte is sampled at the first ``ring_clk`` edge after the ``clk`` reset
ends, or later, is done. One whose last byte is sampled at one of the two edges
before that edge, and before the reset is asserted, is either answered not done
or executed after the reset and answered done. Any other request in flight at
the reset is not executed after the reset, and is answered not done, or done if
the ``clk`` side had executed it before the reset.

A ring byte presented in the first ``ring_clk`` cycle after the ring's reset
ends is taken. In the ``clk`` domain, ``bus_resp_ready`` is 1 from the second
cycle after the reset ends, and each ``fetch_ready`` bit stays 0 until the boot
sequence has sent its thread's redirect, as given in the section Boot. A
response beat or pair offered before then is not taken and must be held.

Test ports
==========

In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode both
are 1, both clocks run at 25 MHz, and the sixteen chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``ring_clk``. The chain lengths are given by the scan stitching of
the layout.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either result is correct and the testbench
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Store and later load of one word, same thread
     - The load returns the store's value. Among the older stores of its thread that overlap it, the youngest decides. If that store covers the load and its data is valid, the data is forwarded. Otherwise the load waits until the store has drained, or its data has become valid and covers the load, and then repeats its access.
   * - Load and later store of one word, same thread
     - The load returns the value from before the store. The store does not drain while an older load of its thread waits, so a load that misses and is repeated later still reads the old value.
   * - Load and a drain write to one word, either thread
     - A load that reads the macro before the write finds the store in the store buffer if it is its own thread's. After the write the macro holds the new value.
   * - Store of one thread and load of the other to one word
     - The order is free. The load sees the store only once it has drained, and nothing is forwarded between threads.
   * - Stores of two threads to one word
     - The order is free. The stores of each thread drain in program order, and bytes not written by a store are left alone.
   * - FENCE between a store and a later load
     - The load is not issued until the store has drained, so with ``sw X; fence; lw Y`` in one thread and ``sw Y; fence; lw X`` in the other, the two loads cannot both return the old values.
   * - Store drain and a fill or replay of its line
     - The drain waits until the line's miss buffer entry is free, so the waiting loads read the line as filled and the store is written afterwards.
   * - Two misses to one line, either thread
     - The second joins the first one's miss buffer entry, one line read is sent, and both repeat their access after the fill.
   * - Miss to a line whose fill has just completed
     - The miss joins the finished entry and hits on its repeat.
   * - Two misses to one set
     - Each takes a different way. A third miss to a set whose two ways are claimed sends its line read only when one claim is released.
   * - Store drain and eviction of its line
     - The two are serialized. Either the store is written first, the line becomes dirty and is written back with it, or the eviction comes first and the drain misses and refetches the line. The store is kept in both cases.
   * - Miss to a line in the write-back buffer
     - The miss waits until the write-back's response has arrived and then reads the line, which contains the written-back data.
   * - Miss to a line whose write-back failed
     - While CACHE_CTRL bit 1 is set, a load of either thread halts its thread with cause 6 and is dropped. After the bit is cleared the miss reads the line from memory.
   * - Store drain to a line whose write-back failed
     - The store waits in the store buffer until CACHE_CTRL bit 1 is cleared and then misses and refetches the line. Younger loads of its thread that it covers are forwarded from it meanwhile.
   * - Write-back error and a dirty victim or a clean walk
     - The victim's write-back, or the walk's next dirty line, waits until CACHE_CTRL bit 1 is cleared.
   * - Miss with all six miss buffer entries busy
     - The load waits in its slot and repeats when an entry is freed.
   * - Cached and uncached traffic of one thread
     - An uncached load waits until every older store of its thread has left the store buffer, uncached writes included. An uncached store waits until every older uncached load of its thread is on the bus, and until no older load of its thread waits in a slot. Younger stores wait behind an uncached store. The order of line reads and write-backs against uncached accesses on the bus is free.
   * - Uncached accesses of two threads
     - One is outstanding at a time, and their order is free.
   * - Bus request priority
     - The four beats of a write-back go first and in a row, then an uncached access, then line reads, lowest ID first.
   * - Two writes to one register in one cycle
     - The write that is younger in program order is applied.
   * - Fill and a younger write to its register
     - The younger write's value stays, and the fill is discarded.
   * - Redirect and pairs in flight
     - Pairs of the thread accepted from the resolving cycle up to and including the redirect cycle are dropped. Pairs of the other thread are kept.
   * - Two mispredictions in one cycle
     - Both threads drop pairs, and their redirects leave one per cycle, lowest thread first.
   * - Failed fill and loads of two threads
     - Every thread with a load waiting on the entry halts with cause 6. A load of another thread that had not yet joined the entry misses again and refetches the line.
   * - Ring access and a running thread
     - REG_DATA and a restart are answered not done. A write to PC_t is taken and used at the next restart.
   * - REG_DATA and a multiply or divide of a halted thread
     - REG_DATA is answered not done until STATUS_t bit 0 reads 1, which follows the last multiply, divide, queued result or load result of the thread and the release of its last store, so a register written over the ring keeps its value until the restart.
   * - Restart and a store or load of the halted run
     - The restart takes effect only once the thread's stores have left the store buffer and their releases have been sent, and none of its loads is left in the data cache, as given in the section Halt and restart.
   * - Clean command and traffic
     - Issue stops on all threads. The walk begins when the pipeline, store buffer, miss buffer and wait slots are empty and no uncached access is outstanding. A second clean command while one is in progress is answered not done.
