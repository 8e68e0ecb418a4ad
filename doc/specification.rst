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
that issued it. The consumers of a load hit take its data four cycles later in
the E-pipe, and the consumers of a miss wait in the queue while independent
instructions go on.

The number of thread contexts is the parameter ``THREADS``, which accepts 1 to
3. A context is a register file, its scoreboard, its instruction buffer, its
load data buffers and its share of the queue. The design is signed off and laid
out at ``THREADS = 2``, and the figures below assume it.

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
     - two threads, each a loop of 80 instructions with 20 loads at fixed offsets from base registers (one of them streaming a new line per iteration), 4 stores, 4 multiplies and one branch, no load address taken from loaded data, each loaded value added into an accumulator of its own, the multiplies and the other ALU operations independent of loaded data, loads alternating with ALU operations, no ALU operation or multiply reading the result of the instruction before it, 5% of loads missing, fills returning 30 cycles after the request
   * - Peak issue
     - 2 instructions per cycle
     - one thread, at most one load or store in the pair

A dependent ALU operation issues in the cycle after its producer. A load whose
address comes from a slipped instruction stalls issue, so a loop that takes its
load addresses from loaded data reaches a lower throughput. So does a loop whose
ALU operations form chains or whose loads follow one another. An instruction
that reads the result of the one before it, or a second memory access, is not
issued in the same pair (section Pairs), and while both threads can issue each
issues every other cycle, so an instruction issued alone costs its thread a
whole cycle. Whether a chain starts from loaded data matters little, since a
slipped operation does not hold up issue while its thread has free queue rows.
With the counts of the table, chains of eleven operations after runs of five
loads give about 1.2 instructions per cycle, the same chains with the loads
between their first operations about 1.4, and independent operations after runs
of five loads about 1.5 (run record "Loop arrangements").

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
     - tag and data SRAM read with the outputs registered at the macros, store buffer match, young queue row in its first register
   * - A3
     - t+3
     - tag compare, bank and way select, alignment, store forwarding, miss detection, load result registered, young queue row captured into the thread's head buffer
   * - E1
     - t+4
     - E-pipe register read, operand select, two ALU lanes, late branch operands registered, multiply and divide start
   * - EW
     - t+5
     - E-pipe results written to the register file, completions reported to the scoreboard, slipped store data sent, late branch compare
   * - E2, E3
     - t+5, t+6
     - partial products and their sum, registered at the end of each stage
   * - MW
     - t+7
     - multiply result written over the multiply and divide write port

A load issued in cycle t has its result on the load result port in cycle t+4,
where an E1 consumer takes it directly, and the register file writes it at the
end of that cycle. An A-pipe load whose address depends on the previous load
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
     - operand held in the queue entry, E-pipe register read, E-pipe results of the previous cycle, load result of this cycle, multiply result of this cycle

A dependent A-pipe operation issues in the cycle after its producer, through the
A1 result bypass. The E-pipe results leave E1 through registers and are written
to the register file and reported to the scoreboard one cycle later, so the
write gating of the E-pipe ports starts from flops. A row in the next E1 cycle
takes a registered result through a bypass. An A-pipe consumer of a slipped
result issues two cycles after the producer's E1 and reads the register file,
which keeps the E1 hold decision out of the issue path.

The load result is bypassed into E1 only for a register whose pending load is
still its youngest writer. The multiply result is bypassed as well, and its
arrival is known one cycle ahead from a copy of the multiplier's valid bits.
Divide results reach E1 through the register file. The E-pipe thread pick uses
registers only, except that each source owed by a load is compared with the load
result's destination at the end of the pick, because a full same-cycle load
bypass in the pick does not fit the cycle. The two lanes of each pipeline are
kept adjacent and bit-aligned, because the operand select, the 32-bit add and
the result select must close within one cycle.

Register file
-------------

Each thread's register file holds 31 registers of 32 bits in flops, reset to 0.
Each register is written through a clock gate of its own, which removes the hold
multiplexers of the flops.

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
     - A1 lane 0, A1 lane 1, E-pipe lane 0, E-pipe lane 1 (one cycle after E1), load result, multiply and divide

Delayed-operand queue
---------------------

The queue holds 256 rows of two 64-bit entries, one per lane, in four two-port
256x32 macros. The rows are split evenly between the threads, and thread t owns
the 128 rows from row 128t. A row is reserved at issue, and a thread stalls when
its rows are full. Each thread has a head buffer of three rows, from which the
E-pipe takes its rows.

A row whose thread has no unread rows in the macros goes from A1 to the head
buffer through two registers, reaching it at the end of A3, and its copy in the
macros is skipped. This keeps E1 at t+4. When the E-pipe has held a thread and
its head buffer is full, the thread's rows are written to the macros at the end
of A1 and read back one row per cycle. A thread with room in its head buffer is
read first, round robin among such threads. A read for a full head buffer counts
only if the head row leaves in that cycle, and a thread whose read did not count
is read last until its head row leaves, so that a row waiting on a miss holds up
no other thread's rows. The macro
outputs go straight into a landing register at the pins, and a row read from the
macros reaches E1 three cycles after its read at the earliest. The thread's rows
keep going through the macros until the thread has no unread rows there. The
read is launched from registered state only, and the E1 pop decides only whether
it counts.

=======  ========  =============================================================
Bits     Field     Use
=======  ========  =============================================================
63       valid     the lane holds an instruction
62:60    kind      ALU, write value, load data buffer write, store data, branch, multiply or divide
59:56    func      operation
55:51    rs_b      second delayed source, or the load data buffer index
50:46    rs_a      first delayed source
45:41    rd        destination, the store buffer index, or a slipped branch's target bits 1:0
40:32    seq       sequence number in lane 0, replayed bits of the captured values in lane 1
31:0     value     operand captured at issue, immediate, result or branch target
=======  ========  =============================================================

A multiply or divide uses lane 1 of its row for its second captured operand.
Lane 1 keeps no sequence number, because its number is lane 0's plus one. Its
bits 33:32 hold the replayed bits of the values captured in lanes 0 and 1 (for a
multiply or divide, its two operands). The
E-pipe picks a thread round robin among those whose head row is ready, that is
with all delayed sources in the register file or on the load or multiply result,
any load data buffer entry valid, no multiply or divide pending to its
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
slips its data, which is sent to its store buffer entry in the cycle after E1. A
conditional branch with a source not ready slips and is resolved in E1. Every
other instruction that cannot execute early is slipped. Its queue entry contains
the decoded operation and the one operand that was ready at issue, or its
immediate, or its whole result when it slipped only because of its destination.

A load whose destination is blocked, or has a fill pending, still makes its
cache access in the A-pipe but slips its register write. It reserves an entry in
its thread's load data buffer at issue, and the thread stalls when none of the
eight entries is free. The hit or the later repeat writes the entry and sets its
valid bit. The load's queue entry waits at the head of the queue until the bit
is set, passes E1, and its write is applied in the next cycle (EW). A register
therefore cannot have two fills outstanding.

Pairs
-----

The second instruction is not issued with the first in these cases:

* the first is a control transfer or FENCE
* the second is a FENCE, ECALL, EBREAK or illegal instruction
* both access memory
* the second reads or writes the first one's destination
* both slip and one of them is a multiply or divide, which uses both lanes of its row

The second instruction then issues later, possibly paired with the next one. No
bypass reaches across an E-pipe row, and a row does not hold a dependent pair. A
second instruction that writes a delayed source of a slipping first one needs no
rule of its own, because that register is owned by an unfinished writer, so the
second instruction slips as well, and E1 reads the source before the row writes
it.

Control transfers
-----------------

A branch, JAL or JALR ends its issue group. The thread does not issue in the
cycle after an A-pipe control transfer, which lets the A1 resolution flush the
instruction buffer before the next issue. A slipped branch blocks its thread
until the cycle after its registered E1 resolution. A JALR never slips, but its
link write can. No instruction of the thread is issued past an unresolved
control transfer.

A conditional branch or JAL whose direction differs from its prediction bit is
mispredicted, also when its target is PC + 4. A mispredicted transfer redirects
its thread. A JALR is always redirected to its
target. An A-pipe redirect is registered at the end of A1 and is on the port in
the next cycle at the earliest. A slipped branch has its operands registered in
E1 and is compared in the next cycle, and its redirect is on the port two cycles
after E1 at the earliest. A prediction bit set on an instruction that is not a
control transfer is treated as a misprediction, with a redirect to the next
instruction. The rules seen at the port are given in the interface
specification, section Redirects.

Register write gating
---------------------

A younger instruction can complete before an older load miss returns, and the
fill must then leave the register alone. The gating follows the register
dependence tracking of Hilton, Nagarakatte and Roth, "iCFP: Tolerating All-Level
Cache Misses in In-Order Processors", HPCA 2009, section "Introduction". Their slice
re-execution is not used.

Live is set while the register's fill is pending or its youngest writer is a
slipped instruction, a buffered load, a multiply or a divide that has not yet
written. Each applied write records its sequence number and sets last valid. In
a cycle without an applied write, last valid is cleared when live is clear, when
live rises and when a direct load (one that writes its register from the load
result port) issues to the register. A debug write over the ring clears it as
well. The recorded number is then always one applied during the present run of
live writers, and every write that arrives lies within
255 of it.

The direct load is included because live can stay set across a handover. In the
sequence ``lw x5`` (fill held), a slipped write to x5, and ``lw x5,0(x5)``
issued 250 instructions later in the cycle the first fill returns, live never
drops, and a slipped write 200 instructions after that would otherwise be
compared with the number of the early slipped write and dropped. A direct load
issues only when no older write to its register can still arrive, so forgetting
the number there is safe. While live and last valid are both set, a write from
A1, the E-pipe lanes, the load result port or the multiply and divide port is
applied only if its sequence number is younger than the last applied number.
Otherwise all writes are applied. Writes to one register in one cycle are
ordered by their sequence numbers, and the youngest is applied.

Last valid is needed because a register can go unwritten for 256 to 511
instructions. Its recorded number then reads as younger than a new writer, and a
plain comparison would drop the new writer's fill.

Sequence window
---------------

Each thread keeps a 256-bit vector of outstanding instructions, indexed by the
low eight bits of the sequence number. A bit is set at issue for each load,
store, slipped instruction, multiply and divide. It is cleared by the load
result of a direct load, by the release of a store buffer entry, by the multiply
or divide write, by the cancel of a misaligned group, and for slipped
instructions and load data buffer writes in the cycle after E1, when their write
is applied. Issue of sequence number n stalls while bit n[7:0] is set, and for a
pair also bit (n+1)[7:0]. Every comparison of two live sequence numbers
therefore lies within half the number space.

A restart empties the window, and the new run continues the thread's sequence
numbers. The rule still holds across the restart, because the restart takes
effect only when nothing of the halted run can still set or clear a bit or write
a register (section Restart). Every bit set after it therefore belongs to the
new run, and only the new run's own events clear it.

The bit of a slipped write must not be cleared in E1 itself. A writer 256
numbers younger could then issue while that write is still to be applied, keep
live set, and have its own write compared with the older number and dropped.

Halts
-----

ECALL, EBREAK and illegal instructions are not issued. The thread stops at the
instruction and halts once its window is empty and nothing of it is in A1. CSR
instructions and every encoding that RV32IM reserves (for example a shift
immediate with bit 25 set, or ECALL with rd other than 0) are illegal.

A misaligned load or store is detected in A1 and is not sent to memory. The
younger instruction of its group, if any, and the group that its thread issued
in the same cycle are cancelled, with no register write, memory request or
redirect. The thread then halts in the same way. A JAL, JALR or taken branch
whose target has bit 1 set is treated alike, with cause 8, no redirect and no
link write. The check takes the target's bit 1 from a two-bit sum of the low
bits of the adder's inputs, so it does not wait for the target adder. A slipped
branch carries its target's bits 1:0 in the row's rd field, and its E1
resolution raises the halt, with nothing younger issued behind it. These are the
only cases in which an issued instruction is cancelled.

A bus error halts the threads concerned at once. The cache drops every load of
such a thread from the cycle of the error, in A1 to A3, in the wait slots and on
the bus, and the thread's other work in flight completes. A halted thread has
its ``fetch_ready`` bit at 0 and its instruction buffer flushed. It is inspected
and restarted over the register ring, as given in the interface specification,
section Halt and restart.

While a thread is halted with cause 6, its queue rows no longer wait for
fill-pending sources or for load data buffer entries, because the loads that
would provide them may have been dropped. The rows execute with undefined
operand values, and a slipped store sends undefined data to its store buffer
entry. The queue therefore empties, which a restart waits for.

The ring sees a thread as halted, and may access its registers, only while its
settled bit is set (section Restart). A multiply or divide, a queued row or a
load that finishes after a bus error could otherwise overwrite a register that
the ring has just written. A halt for any other cause already waits for an empty
window, so the settled bit follows it one cycle later.

Restart
-------

A restart is accepted from the moment of the halt. It takes effect in the first
cycle in which the thread is halted, drained and settled. A thread is drained
while its queue partition is empty and the multiplier and divider hold none of
its operations. The data cache reports a thread as idle (``thr_mem_idle``)
while

* no store buffer entry of the thread is valid, or has left or been discarded
  with its release still to be sent (the entry's report and dead bits),
* no store release of the thread (``sb_free``) is on its way to issue,
* no wait slot holds a load of the thread,
* the port register holds no repeat of the thread, and A1 no load of it,
* no uncached load of the thread is on the bus, and
* A2 and A3 hold no load, repeat or uncached return of the thread.

The settled bit of each thread (``thr_drained``) is a register. It is set at the
end of every cycle in which the thread is halted, drained and idle in the data
cache, and cleared at the end of any other cycle. The restart therefore takes
effect at the earliest one cycle after the data cache holds nothing of the
thread. The idle terms are gathered from all over the cache, and the register
keeps their OR tree off the restart path. The one-cycle delay is safe because a
halted thread starts no new memory access. A1 holds no instruction of a halted
thread, and the E-pipe sends no memory request, only the data of stores that
already hold a store buffer entry. The idle state sampled a cycle earlier thus
still holds when the restart acts.

The load result register is not a term. A load result is written to its
register or load data buffer entry in the one cycle in which it is valid, and
it was in A3 in the cycle before. A result that is valid in the sampled cycle
is written in that cycle, before the restart. A result in the restart cycle
itself would have been in A3 in the sampled cycle, where the idle state sees it.

A store held behind an uncleared write-back error (CACHE_CTRL bit 1) therefore
holds a restart of its thread until the ring clears the error, and an uncached
store holds it until its response arrives. The restart flushes the instruction
buffer, clears the
scoreboard, the window, the queue partition, the load data buffers and the
multiply and divide pending bits, and requests a redirect to the restart PC.

Every event that acts on a thread's state for an instruction issued before the
restart is listed below. Cycles are counted from the cycle k in which the cache
signals a bus error for the thread, or from the restart cycle C. The thread
issues nothing from k+1 and is halted from k+2. In C-1 the thread is halted,
drained and idle in the data cache, and in C it is still drained. The settled
bit is first set at the end of k+2, so C is k+3 at the earliest, which is also
the earliest cycle for the ring's restart command, since that command is checked
against the halted state and then registered. After a precise halt C follows
the halt by at least one cycle. The new run's redirect is on the port in C+1
and its first pair can be accepted in C+2, so its first instruction issues in
C+4 at the earliest. Its first window bits are set at the end of C+4 and its
first register write is at the end of C+5.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Event
     - Source
     - Why it cannot reach the new run
   * - A-pipe register write (write ports 0 and 1), A1 branch resolution
     - A1
     - The last A1 of the thread is k+1, two cycles before the earliest restart. A precise halt waits until the thread has nothing in A1.
   * - Cancel of a misaligned group (window clear per lane, store buffer index returned)
     - A1, one cycle after the misaligned access
     - A misaligned access halts precisely, and the halt waits until the thread has nothing in A1 and its window is empty.
   * - Queue row write
     - A1
     - The row is counted in the queue partition from issue.
   * - Load request
     - A1
     - After a bus error, loads of the thread in A1 in k and k+1 are dropped. The thread is halted in C-1, so A1 holds none of its loads then, and an earlier load is in A2 or later by C-1, where the idle state sees it.
   * - Store request
     - A1
     - Its store buffer entry is written at the end of A1, at the latest at the end of C-2, and holds the restart until its release has been sent.
   * - E-pipe register write (write ports 2 and 3), for slipped results and load data buffer results
     - one cycle after E1
     - The row leaves the queue in E1, so the write falls at the latest in C itself, before any write of the new run.
   * - Window clear and scoreboard completion per E-pipe lane
     - one cycle after E1
     - At the latest in C, where the restart's clear of the window and the scoreboard takes precedence.
   * - Late branch resolution
     - one cycle after E1
     - At the latest in C, where the restart PC takes precedence. A halted thread sends no redirect for it.
   * - Load data buffer release
     - E1
     - The row is still in the queue partition.
   * - Slipped store data
     - one cycle after E1
     - It goes to a store buffer entry that is valid, or that a fill error has discarded and whose dead bit is set until this data arrives. Either entry holds the restart, and the row is counted in the queue partition until E1.
   * - Multiply or divide write (write port 5), window clear, scoreboard completion and pending bit
     - E3 or the divider
     - The operation is counted from E1 until its write, so the write is at least one cycle before C.
   * - Load result to the register file (write port 4), window clear, fill-pending and owner update, E1 bypass
     - load result register
     - A result valid in C-1 or earlier is written in its own cycle. A result in C would need a load of the thread in A3 in C-1, which the idle state excludes. After a bus error there is none from k+1.
   * - Load result to a load data buffer entry
     - load result register
     - As above. The restart also frees every entry.
   * - Load miss notice
     - cycle after A3
     - Used by no thread state.
   * - Load repeat or uncached return
     - wait slot, port register, then A1 to A3
     - The wait slot stays valid until the repeat completes in A3, and the port register, A2 and A3 are terms of the idle state, so the repeat is seen in every stage. A bus error frees every wait slot of the thread in k, and a repeat whose slot is no longer its own is dropped in A1 (see "Delayed accesses").
   * - Response to a dropped uncached load
     - bus link
     - Marked dropped in k, or never started in k, it returns no data and halts nothing. The idle state waits for it, and a new uncached access waits for it, since one is outstanding at a time.
   * - Fill for a dropped load
     - miss buffer
     - It writes only the line, and no wait slot of the thread waits on it.
   * - Halt from a store discard, an uncached error or a load parked on a failed write-back
     - data cache, one cycle later
     - The cause is a store buffer entry or a wait slot of the thread, which the idle state sees in the cycle of the error. C is therefore at least two cycles after the error, and the halt arrives before C, where the halted thread ignores it.
   * - Store drain write or uncached write
     - store buffer
     - Its entry holds the restart until the write.
   * - Store buffer release (window clear, entry and count returned to issue)
     - store buffer, two cycles after the entry leaves
     - An entry that has left, or has been discarded, keeps its report or dead bit until its release is sent, and the release is seen in the cycle in which it reaches issue. Releases go out one per cycle, lowest entry first, so one that waits behind others delays the restart and nothing else. The last release of the thread clears its window bit at least two cycles before C.

Delayed accesses
----------------

Several accesses act one or more cycles after the state that allowed them was sampled. A kill
(a bus error of the thread, from cycle k) or the reuse of a freed wait slot by another load can
fall between the two. Each such access is listed below with what stops it from acting for a
killed thread or on a slot or entry that has been reused. A wait slot carries a generation bit,
which flips at each allocation. An access that holds a slot index from an earlier cycle holds
the generation with it, and acts only if the slot is valid with that generation.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Access
     - Sampled, then acting
     - What stops it
   * - Load from the A-pipe
     - issue, then A1
     - Issue stops from k+1. A1 drops loads of the thread in k and k+1 (``kill`` and ``kill_late``), and a load in A1 counts as memory activity of the thread.
   * - Load repeat or uncached return in the port register
     - pick (slot index, thread, load fields), then grant up to three cycles later
     - At grant the repeat acts only if its slot is valid with the recorded generation and its thread is not killed in that cycle. Otherwise A1 drops it, and it neither marks the slot in flight nor releases the held uncached word. The repeat counts as memory activity of its thread while it waits. Without this, a slot killed in k and given to a load of the other thread in k+1 would be repeated for the dead load and released, and the new load would be lost (design review, PR-3).
   * - Repeat or load in A2 and A3
     - A1, then A2 and A3
     - Both stages drop a load, repeat or uncached return of a thread killed in that cycle. Nothing else frees the slot while its repeat is in flight, since only the repeat's own completion releases it.
   * - Uncached load start
     - oldest ready uncached load of the wait slots, then the bus request a cycle later
     - The load does not start in a cycle that kills its thread. A kill while it is on the bus marks it dropped. Without the first rule, a start in k went to the bus after the halt, its response was taken as data and the held word blocked every later uncached load (design review, PR-2).
   * - Uncached load response
     - start (slot index and generation), then the response
     - The data is written only for a load that is not dropped, whose thread is not killed in that cycle, and whose slot is valid with the recorded generation. Otherwise the data of a dead load could land in a slot that a load of the other thread now uses (PR-2). The held word is released when its slot dies, whichever thread the machine served last.
   * - Store lookup in the port register
     - pick (store buffer entry), then grant up to three cycles later
     - At grant the lookup acts only if its entry is valid and not discarded in that cycle. A fill error discards a thread's stores to the failed line, and a lookup of such a store would otherwise start a new fill of that line for a store that no longer exists.
   * - Store drain write
     - lookup result, then the write
     - Only a store whose line is present is written, and a discard applies only to stores of a line whose fill failed, so a store in the write state is never discarded. A line evicted meanwhile aborts the write, and the store looks up again.
   * - Write-back error kill
     - loads parked on a failed write-back, then the kill a cycle later
     - The kill is registered, so it falls in the cycle after the error, and in the next cycle too if the error is still signalled while the parked loads' slots are being freed. Both kills fall before the restart, since the settled bit needs a cycle in which the slots are already free, and the halted thread ignores the second.
   * - Miss buffer wake-up of a parked load
     - the load parks with its miss buffer entry, then the fill's last beat
     - A miss buffer entry is not freed while a valid wait slot names it. A killed slot is invalid at once, so its entry can be reused, and a load that parks later names the entry afresh.


FENCE
-----

A FENCE issues only when its thread's window is empty, that is when all older
loads have written their data, all older stores have drained, uncached stores
included, and all slipped instructions have executed. FENCE.I is executed as a
FENCE. Threads are otherwise not ordered against each other.

Multiply and divide
===================

The multiplier is fully pipelined and takes one operation per cycle. Its
operands are registered at the end of E1 with no logic in front of the
registers, which leaves the whole cycle to the E1 operand select. The partial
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

Each way keeps its data in two 512x64 banks, and bit 12 selects the bank. A line
therefore lies wholly in one bank. Only the addressed bank of each way is
enabled in A1. All four banks' outputs are registered at the macros in A2, and
the 2:1 bank select is made in A3 from the registered address, in parallel with
the tag compare. The rebanking therefore adds no stage.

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
     - repeats its access and refetches, or halts its thread with cause 6 while the write-back error is set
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
has a data-valid bit, set in A3, or in the cycle after E1 for a slipped store.

In A2 a load is compared with the older valid entries of its own thread. Among
those that overlap its bytes, the youngest decides. If that store covers all the
load's bytes and its data is valid, the data is forwarded, and the load needs no
cache access. Otherwise the load waits on that entry. Uncached loads are not
forwarded.

Each thread drains one store at a time, in program order, and the threads
interleave. A drain looks up the tags through A1 to A3 and writes the data with
its byte mask in a later port cycle, setting the line's dirty bit. The entry is
retired in the cycle of the write. The following rules hold.

* A drain does not start while an older load of its thread waits in a slot,
  because the load's repeat would otherwise read the younger store.
* A drain whose line has a miss buffer entry, of either thread, waits until the
  entry is free. No store writes a line that is being filled or replayed.
* A drain that misses takes or joins a miss buffer entry for the line, waits
  until the entry is free and repeats its lookup.
* An uncached store leaves at the head of its thread as a single bus write and
  is retired at the bus response. Younger stores of the thread wait behind it.

Miss buffer
-----------

The miss buffer has six entries. An entry holds a line address, its victim way
and its state. A load or drain that misses a line with an entry joins it, and
one line read is sent per line. Each cacheable load is counted once, the first
time one of its accesses misses, and is classified at that miss, in A3,
following the reference (Hilton, Nagarakatte and Roth, section "Motivation and Some
Examples"). The first
rule that matches gives the class.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Rule
   * - dependent
     - the load's address derives, through any chain of instructions, from a replayed load, that is a load that completed after one of its accesses missed
   * - secondary
     - the load joins a miss buffer entry, or another entry, made by a load or a store drain, has not yet installed its line
   * - primary
     - any other miss

Each register carries a replayed bit, which every applied write sets from the
write's own bit. A load's bit is set when the load missed or its address
operand's bit is set. Any other result takes the OR of the bits of the registers
it reads, so LUI, AUIPC and JAL write 0, and a write over the ring clears the
bit. Every operand source delivers a bit with its value: the register file, the
A1 and load result bypasses, the E-pipe's sources and the multiply and divide
result, and values captured in the queue. The bit goes with a load through A2,
A3 and its wait slot, and a load that first waited for a store and misses on its
repeat keeps it. Bits are kept across a halt and restart, as the values are. A
value that passes through memory does not carry the bit. In the sequence
``lw x1; addi x2,x1,8; lw x3,0(x2)`` the second load is dependent when the first
missed, because x2 derives from x1. The class is counted in the ring's miss counters and is not
stored in the miss buffer entry, because nothing would read it there.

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
none starts. A store is therefore either written before the copy or misses
afterwards. A dirty victim waits while the write-back buffer is busy. A miss to
a line in the write-back buffer waits until the write-back's response has
arrived and then refetches the line.

A write-back response with an error sets a sticky error bit, and the buffer
stays busy with the failed line's address until the ring clears the bit. The
address compare that parks a miss on the buffer therefore keeps catching the
line without a second compare. Each cycle the wait slots mark the threads that
have a load parked on the failed buffer, and the marked threads are halted in
the next cycle with cause 6, through the same kill path as a failed fill. The
mark is registered, which keeps it out of the A3 decision and adds no depth to
the kill path. A store drain to the line waits in its usual state for the
buffer, and dirty victims and the clean walk wait for it as they do for any busy
write-back. The ring reads the bit in CACHE_CTRL and the line's address in
CACHE_ERROR. The outcome at the ports is given in the interface specification, section Write-back errors.

Uncached accesses
-----------------

Addresses from 0xF000_0000 upwards are uncached and travel as single-beat
transfers with byte enables, in program order per thread. An uncached load is
not forwarded and does not join a miss buffer entry. Its data returns straight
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
recorded in its ring status. All stores to that line are discarded, and all
waiting or in-flight load of those threads is dropped. Loads of another thread
that had not yet joined the entry miss again and refetch the line. An uncached
access that returns an error halts its thread, and an uncached store is then
discarded. A write-back that returns an error loses the line's data. Because
the thread that stored to the line may already have moved on, the error is not
charged to a thread. It is kept for the ring, and any load that would refetch
the line halts its thread until the ring clears it, as given in section
Replacement and write-back. A thread holds at most six store buffer entries,
which leaves the other thread room to drain.

Invalidation and clean
----------------------

After a core reset the cache writes both tags of its 256 sets invalid, one set
per cycle, before the fetch link is opened. A clean command from the ring stops
issue on every thread and waits until the pipeline, the store buffer, the miss
buffer, the wait slots and the uncached access are all empty. It then reads both
tags of each set, writes back each dirty way through the write-back buffer and
writes both tags invalid. After set 255 it waits for the last write-back's
response and lets issue resume. A failed write-back keeps the buffer busy, so
the walk waits at its next dirty line, or at its end, until the ring clears the
error. A clean command during initialization starts once initialization has
finished.

Register ring
=============

The ring node sits at the west end of the partition in the ``ring_clk`` domain.
It frames the ring's packets, holds the ID and THREADS registers itself, and
reaches all other registers in the ``clk`` domain through a request and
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
data. A reset of either side returns both ends of each handshake to idle. Each
reset clears only flops of its own clock, the synchronizers that its clock
samples included, and reaches the other domain only as data through a
synchronizer: the ring reset as the fall of the request, and the ``clk`` reset
as the level that ``core_up`` samples. The ring side drops a waiting request
only after two low samples of ``core_up``, and after its reset the ``clk`` side
answers a request still standing not done and waits for it to fall. Clock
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
area) is 62%. The core area is taken from the synthesized netlist, with each
flop counted as the scan flop that replaces it. The netlist of the frozen RTL
at two contexts has 2.183 mm² of cells on that count, and the macros take
1.085 mm².

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Frozen netlist
     - First estimate
   * - Cells
     - 2.183 mm²
     - 1.8 mm²
   * - Core area, (cells + 1.085) / 0.62
     - 5.270 mm²
     - 4.65 mm²
   * - Short edge, √(area / 4) in whole rows of 3.78 µm
     - 1149.12 µm (304 rows)
     - 1079 µm
   * - Long edge, area / short edge in whole sites of 0.48 µm
     - 4586.40 µm
     - 4314 µm

The outline was fixed at RTL freeze from this netlist, at 62.00% and 3.99:1, and
the floorplan keeps it whatever later netlists measure. Clock tree, hold buffers
and repair were expected to add about ten points of utilization. The final
layout of the release run reached 67.1% (release record "Release 1.0"). The area outside the macros is 5.270 − 1.085 = 4.19 mm²,
which the cells fill to 2.183 / 4.19 = 52% at the start.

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

Each macro has a halo of 20 µm on all four sides, in which no row is placed.
Neighbouring macros stand 60 µm apart, which leaves a 20 µm channel between
their halos, which a soft blockage keeps for routing and for repair buffers. The
halo on the pin edge is 20 µm as well, which gives the 200 or so pins of each
data macro room for pin access. Each flop whose D input is driven by a macro
output (the output registers of the data, tag and queue macros) is placed in the
first rows outside the halo, at the x position of its pin but within the core,
and fixed there before global placement. The 20 µm of wire to it costs only a
few picoseconds of the margin on the data SRAM path.

The macro sizes are 702.83 × 136.97 µm (queue), 416.64 × 118.78 µm (tag) and
784.48 × 191.34 µm (data). The central gaps are what the macros and their
spacing leave of the 4586.40 µm edge.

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
     - 702
     - 662
     - 141
     - 4.7
   * - South
     - 4 × 784.48 + 2 × 60 = 3258
     - 1328
     - 1288
     - 182
     - 7.1

The pin span is the gap less a halo on either side. The north gap holds the pins
of the fetch link, the redirects, the clock and the reset, and the south gap
those of the bus link. The layout stops if a gap leaves less than 200 µm for its
pins. With the first estimate's 4314 µm edge the gaps would have been 429 µm and
1056 µm.

Band between the strips
-----------------------

The north queue macros stand on row 267, whose edge is 267 × 3.78 = 1009 µm
above the core's south edge, and the shorter tag macros on row 272. The band between the pin edges is therefore 1009 − 191 =
818 µm high, and 778 µm between the halos. The ring and test pins (54) are
spread over those 778 µm of the west edge, 14 µm apart.

The logic is placed by timing-driven global placement without region
constraints. The arrangement below is the one that the data flow calls for, not
one that the flow enforces. The issue stage and the instruction buffers sit
under the north gap. The four lanes sit at the centre of the long axis with one
register file on either side, so the read ports run along the long axis. Issue,
lanes and the cache's central logic together span about 2 mm of the band, which
puts the register files about 1 mm from the lanes. The load aligner, store
buffer, miss buffer and bus link logic sit above the south gap, between the two
data ways. The ring node and its crossings sit at the west end, beside the ring
and test pins. The two lane 0 queue macros stand at the west end of the north
strip, about 2 mm from the queue head buffers, which is why their outputs are
registered at the pins like those of the data macros.

Die
---

The die adds a margin of 10.08 µm on the east and west and 11.34 µm on the north
and south, which are whole sites and whole rows. The die is therefore
4606.56 µm × 1171.80 µm.

Power grid
==========

The grid has Metal1 rails along every row and TopMetal1 straps, 6 µm wide at a
50 µm pitch, which are the partition's supply pins. The rails reach the straps
through stacked vias. Because the SRAMs' supply pins stand on Metal4, Metal5
straps, 2.2 µm wide at a 30.24 µm pitch, cross each macro and carry its supply
up to TopMetal1. Over the logic Metal5 is left to the signals. The TopMetal1
pitch is kept under the 60 µm macro spacing. This does not by itself feed the
rows in a channel between macros, whose rails are only 20 µm long between the
halos, and a channel can miss one supply depending on where the straps fall.
Whether every channel is reached by both supplies is left to the power grid
check of the sign-off run. TopMetal2 is left to the chip.

Signals and clocks are routed on Metal2 to Metal5, and Metal1 carries only the
rails and the cells' own pins. Static IR drop must stay within 3% on each rail,
and each grid segment within the technology LEF's DC current limits.

Clock tree and routing
======================

The ``clk`` tree is built from the clock pin at the centre of the north edge.
Sinks are clustered in groups of at most eight within 60 µm, because the kit's
fanout limit of eight binds on clock nets. The trunk is buffered at most every
1000 µm, since shorter distances gave a deeper tree with more latency. The tree
aims at a slew of 0.20 ns at the slow corner and a skew of at most 0.15 ns.

The four data macros are taken off the tree before it is built. Each then gets a
buffer of its own (``sg13g2_buf_8``) at its clock pin, driven from the branch
that clocks its output registers. Starting at the leaf net of the output
register nearest the clock pin, the branch is climbed one level at a time until
the macro's clock arrives at least 0.30 ns before the mean arrival at its 64
output registers. Leaf nets already carry eight loads and a tree level is worth
about half a nanosecond, so the lead comes out larger than 0.30 ns.

Hold is repaired with a margin of 0.10 ns at both corners, because of the SRAM
input hold. Setup and hold are repaired after the tree, with the constraints
read again so that the port budgets follow the tree, and once more on the global
routes. The global router reserves more of the capacity of Metal2 and Metal3
than of Metal4 and Metal5. Antenna diodes (``sg13g2_antennanp``) are inserted
after global routing with a ratio margin of 20%, and the detailed router cures
the rest. Only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` are used as fill, placed
before detailed routing, because the decap cells break rule M1.b.

Each port gets a buffer of its own before the clock tree is built, so that no
port net also feeds logic inside the block. Repair keeps a margin of 20% on slew
and capacitance, limits wires to 600 µm and keeps a setup margin of 0.2 ns at
global route. The repair after detailed routing times on the router's own
extraction and keeps 0.45 ns, for the 12% more capacitance of the slow corner.
The ECO stage times on the extracted corners and keeps 0.10 ns.

Every layout stage sets the resistance of Via1 to Via4 to 20 Ω per cut, as the
technology LEF gives it and as the sign-off extraction uses. The platform's
default of 2 Ω made the flow's timing about 1.7 ns more optimistic than sign-off
on long nets with many layer changes (run record "First routed layouts").

The kit's extraction rules are nominal. The slow and fast parasitics are the
nominal extraction with the capacitance scaled by 1.12 and 0.88. The routed and
ECO layouts are extracted by OpenROAD from their DEF with these rules and the
LEF's cut resistances, because the router's own extraction read 1.5% to 1.9%
more capacitance per net and 47 ps less setup slack than sign-off (run record
"Closure"). Every stage
times with the flow platform's Liberty views of the standard cells, which
sign-off also reads. The kit's newer standard-cell tables
read the worst paths about 0.1 ns slower.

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
     - Binds the design. Leaves 0.47 ns for wire, skew and derate on the unshared clock path. The register sits at the pin with no cell between, and its D input must see a sharp slew, because the scan flop's setup grows from about 0.33 ns to 0.58 ns or more at a degraded slew. The data macros are clocked 0.3 ns early, from the branch that clocks their output registers.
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

Scan flops replace all flops after the floorplan, and the chains are stitched by
location after global placement. There are sixteen chains. Chains 0 to 14 hold
the ``clk`` domain, balanced to within one flop, and chain 15 holds the
``ring_clk`` domain. No chain ends on the first stage of a synchronizer.

For chains 0 to 14 the ``clk`` flops are sorted from north to south into fifteen
bands of equal count. Each chain runs east along the upper half of its band and
back west along the lower half, so that each chain starts and ends near the west
edge, where the scan pins are. Each ``scan_out`` pin is driven through a buffer
from the last flop of its chain. The clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on SCE. The SRAM test ports are tied off, and A_DLY and B_DLY are
tied to 1.

Units and planned size
======================

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Unit
     - Contents
     - First estimate
   * - issue
     - instruction buffers with predecode, thread select, scoreboards, slip decision
     - 14,000
   * - regfile (2)
     - 31 × 32 flops, 8 read and 6 write ports, write gating
     - 2 × 14,000
   * - apipe
     - two ALU lanes, branch check, address generation, bypass
     - 7,000
   * - epipe
     - two ALU lanes, bypass, 3-stage multiplier, radix-2 divider
     - 16,000
   * - delay_queue
     - per-thread pointers and head registers, load data buffers, 4 macro wrappers
     - 7,000
   * - dcache
     - output registers, aligner, tag update, store buffer, wait slots, invalidate and clean sequencer
     - 14,000
   * - miss_buffer
     - six entries, fill and write-back buffers, bus link
     - 8,000
   * - ring_node
     - ring framing, configuration, debug and counter registers, crossings
     - 5,000

The first estimate was about 99,000 cells, of which one context was about
21,000. The trial synthesis at one, two and three contexts, with the settings
of the flow that sign-off judges, measured the following (run record "Trial synthesis by
thread contexts").

=======  ========  =========
THREADS  Cells     Registers
=======  ========  =========
1        89,873    9,276
2        149,334   13,369
3        207,247   17,456
=======  ========  =========

A context therefore costs about 59,000 cells, and the planned size is corrected
to about 149,000 cells at two contexts. ``THREADS`` stays 2, which is below the 150,000
cells at which sign-off can run at this node in one level, and the design is
neither padded nor cut.

Protocol models
===============

The ordering and replay rules of the cache and the bus link are checked with two
Murphi models, at the smallest sizes at which requests collide. ``make model``
runs each model with the design's rules and then once for each variant, which
puts back exactly one rule that a review or a decision removed. The design must
pass, and each variant must end with the error listed for it. A run that takes
more than five minutes fails. Both models check ownership (one entry and one way
per line, one claim per way, no line read while its write-back is outstanding),
data (each operand equals its producer's value in program order, each load
returns the youngest older store or the memory value, registers and memory end
with their youngest writers), order (each uncached access reaches the bus once
and in program order) and deadlock.

Bus link model
--------------

The bus link model has two threads, one set of two ways with three lines, two
miss buffer entries, a store buffer of three entries with two per thread, four
operations in all and one line whose fills fail. It contains line reads with
four response beats, write-backs of four beats with one response, uncached reads
and writes, the transfer IDs, error responses, back-pressure on the write-back
burst and interleaved responses. A message that a state does not expect is an
error. A litmus program checks FENCE, with each thread storing to its line,
fencing and loading the other's line.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Variant
     - Error found
   * - victim invalidated when it is claimed
     - line read while its write-back is outstanding
   * - victim kept valid until the fill
     - last store lost
   * - drain writes without repeating its lookup
     - last store lost
   * - miss does not wait for the write-back of its line
     - line read while its write-back is outstanding
   * - no way claims
     - replayed line no longer in its way
   * - uncached load does not wait for older stores
     - uncached access out of program order
   * - uncached store does not wait for an older uncached load
     - uncached access out of program order
   * - request register advanced by the previous cycle's ready
     - write-back beat repeated
   * - failed entry freed at its first error beat
     - fill beat for an entry that sent no request
   * - stores to a failed line kept
     - deadlock
   * - store drains into a line with loads to replay
     - load returns a younger store of its thread
   * - FENCE executed as no operation
     - both litmus loads return the old value

Pipeline model
--------------

The pipeline model follows one thread cycle by cycle, with all its tables: the
scoreboard with live, last-applied and last-valid state, the sequence window,
the load data buffer, the store buffer with data-valid bits, the miss buffer,
the way claim, the wait slots and the gated register writes. It has two
registers, two lines in a one-way set, three-bit sequence numbers with a window
of four, one load data buffer entry, two store buffer entries, two miss buffer
entries and two wait slots. It runs thirteen scenarios with fixed programs, with
all timings of fills, responses, repeats and drains, and scenario 0 with all
programs of three instructions drawn from sixteen. Scenarios 1 to 9 are the
review cases, and scenarios 10 and 11 are the restart cases of the design
review, section Release 1.1. In these the first fill of one line fails and halts
the thread, and a single restart empties the window, the scoreboard and the load
data buffer once the restart rule allows it. Scenario 10 holds a store across
the halt and then uses one window slot twice in the new run. In scenario 11 the
fill of a second line outlives the halt.

Scenarios 12 and 13 model the cache side of both threads alone, for findings
PR-2 and PR-3. One rule step is one clock cycle. Each wait slot has its
generation bit, the port register holds a picked repeat for one to three cycles
before its grant, an uncached load is idle, outstanding or held, and a kill of
thread 0 can fall in the same cycle as a pick or an uncached start. A freed slot
is reused a cycle later by a load of thread 1. In scenario 12 thread 0's load
waits for a fill while thread 1 issues an uncached and a cached load. In
scenario 13 thread 0 has an uncached load and a load whose fill fails, thread 1
issues a cached and an uncached load, and thread 0 issues one uncached load
after its restart. The model checks that no waiting load loses its slot, that
no load gets the data of another load and that nothing of the killed run acts
after the kill. These two scenarios leave out addresses and misses on a repeat
(a picked repeat always hits), A2 and A3 as separate stages, the store buffer
and the register file, a kill of thread 1 and the one-cycle delay of the settled
register. The design passes with 2,529,747 states in 94 s.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Variant
     - Error found
   * - no last-valid bit
     - compared writes more than half the number space apart
   * - store-blocked load waits in a miss buffer entry
     - deadlock (second review, case 2)
   * - as above, with the blocking store allowed to drain
     - deadlock (the three-line form of case 2)
   * - no load data buffer valid bit
     - buffer entry read before its data arrived
   * - no store data-valid bit
     - load forwarded stale store data
   * - drain passes a parked older load and a line with loads to replay
     - older load returns the younger store
   * - drain passes a parked older load only, with the load waiting on the write-back buffer
     - older load returns the younger store
   * - no divide pending bit
     - slipped use reads the old value
   * - no issue window
     - compared writes more than half the number space apart
   * - restart waits only for the queue and the multiplier and divider
     - compared writes more than half the number space apart (scenario 10)
   * - restart waits for stores but not for loads
     - register left with an older writer (scenario 11)
   * - A1 checks only that a repeat's slot is valid, and the settled status ignores the port register
     - waiting load lost its wait slot (scenario 12)
   * - uncached start ignores the kill, and its response is written to any valid slot
     - load gets the data of another load (scenario 13)

Decisions
---------

Writing the models fixed these rules, which the design follows:

* a write-back is four request beats back to back
* a dirty victim is copied into the write-back buffer and its tag invalidated
  before the line read of the new line is sent, so a fill beat does not wait for
  the write-back buffer and the response ready does not depend on a response still
  to come
* a clean victim is invalidated before the line read is sent, because a victim
  that stays valid can take a store drain that the fill then overwrites
* a miss buffer entry and its bus ID are freed only after the last beat, also
  when an earlier beat carried an error
* an uncached store waits while an older uncached load of its thread is still to
  be sent, which the bus link model found
* the cache's room for new loads counts each load that has not yet made its
  first A3 access, those in A3 included, because three back-to-back loads to a
  line in the write-back buffer otherwise ran out of wait slots
* a restart waits until the data cache holds no store, store release or load of
  its thread, because each of them can act on the new run

The rules on the victim were reasoned for a clean victim and for a fill that
would wait on the write-back buffer, which would need a fourth line in the set.
The model runs them for a dirty victim only.

Limits
------

The bus link model takes each response beat at once and models request
back-pressure only on the write-back burst. Errors occur only on line reads of
one line, on the first beat, and there are no uncached or write-back errors, no
clean command and no reset. A line holds one value, and each line is stored by
one thread only. Livelock is not checked, because the liveness check did not
finish on six million states.

The pipeline model has one thread and issues one instruction per cycle, without
pairs. Multiply and divide are one unit of any latency. Loads and stores are of
one word, and a byte store is modeled as a store that does not cover the load.
There are no address sources (so no dependent misses), branches, redirects,
FENCE or uncached accesses, and bus and port timing are free. The only halt is
on a failed fill of one line, followed by one restart. Write-back errors, more
than one restart and the ring's timing are not modeled, so the restart may act
in any cycle in which its rule allows it and A1 is empty. The rule is read in
the cycle in which the restart acts, not a cycle earlier as the settled bit
does. In scenario 11 the model drops only the loads waiting on the failed fill,
while the RTL drops every load of the thread. The drain looks up, writes and
releases its entry in one step, so the delay of the store buffer's releases is
not modeled. Section Restart gives the argument for both. The eviction lock is
covered by the bus link model only. Free programs are three instructions long. A run with programs of four explored 58 million states in 20
minutes without an error and was stopped. Those are checked only in part. What
the models leave out is covered by the testbench alone.

Verification
============

The self-checking testbench drives the ports only. Sign-off allows twelve runs,
so some runs hold several tests, each from its own power-up. Its fetch model streams pairs
with static prediction and sends wrong-path pairs after a misprediction. Its bus
model returns the first fill beat 30 cycles after the request, applies
back-pressure, interleaves responses, answers an error range with
``bus_resp_error`` and contains an uncached device with read side effects. Its
ring master reads all registers. An instruction-set reference model runs each
thread's program, and the registers read over the ring after the thread halts,
the memory after a clean over the ring and the device accesses in order are
compared with it. Each run is selected by its ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - two threads with 5% of loads missing and 30-cycle fills, printing the throughput and the load-hit latency
   * - ``reset_core``
     - ``clk`` domain reset alone in mid-traffic, with a pair, a response beat and a ring access in and just after the reset
   * - ``reset_ring``
     - ``ring_clk`` domain reset alone with the core running, and a ring access in the first cycle after it
   * - ``hazards``
     - sequence number window and write gating, slipped loads, rows and multiply and divide readers, slipped store data, a replayed fill against a younger slipped write of the same register at 64 distances
   * - ``halts``
     - misaligned, illegal, ECALL and halt-request halts, restart, register access, ring corner cases, then ``misaligned_target`` (JAL, JALR and taken branches resolved in A1 to targets with bit 1 set, a not-taken one, and a JALR on a multiply result: cause 8, PC_t at the transfer, no link write, older work complete and younger work absent; every other segment is restarted from PC_t written with bit 1 set)
   * - ``uncached``
     - device ordering, side effects and byte enables
   * - ``redirect``
     - mispredictions in A1 and E1 on both threads, JALR, wrong-path pairs, code at addresses with bits 31 and 30 set with both threads redirecting in adjacent cycles, links of JAL, JALR and AUIPC there, ``redirect_thread`` and ``redirect_pc`` at 0 in every idle cycle, then ``misaligned_target_late`` (slipped branches on a load miss or a multiply resolving in E1 to misaligned targets, taken and not taken, and a JALR on a slipped add)
   * - ``backpressure``
     - random ``bus_req_ready``, late and interleaved responses, clean during store loops
   * - ``bus_error``
     - fill errors on a line used by both threads, halts and restart, then in the same run ``write_back_error`` (a write-back error in mid-traffic, loads of the line from each thread, stores, fills, evictions and a clean while the error bit is set, then cleared, and loads of both threads parked on a write-back before its error response) and ``halt_pending`` (ring reads and writes of registers while a halted thread's divides and multiplies finish), ``error_pc_branch`` (PC_t after a failed fill with a branch slipped behind it that resolves after the halt, taken, backward and to a misaligned target) and ``error_pc_transfers`` (the failed fill moved one cycle at a time around the A1 or E1 resolution of a JALR, JAL, taken and not-taken branch and misaligned JALR, with PC_t compared with the reference model's next PC after ISSUED instructions)
   * - ``memory_order``
     - store and load of one word, misses to one set, dirty victim replacement, then ``miss_other_thread`` (thread 1's 40 hit loads and slipped adds while thread 0 has 2, 4, 6 or 8 rows waiting on a fill held 1,000 cycles; thread 1's store must arrive within 100 cycles of its time alone and before the fill ends)
   * - ``fence``
     - store, fence and load of crossed addresses on both threads, then ``dependent_chain`` (the four miss counters over twelve cold-cache programs: a load whose address derives from a missed load through ALU chains, fences, bypasses, a multiply, a hitting load and slipped writes counts as dependent, and one whose address chain was overwritten or came from a hit counts as primary)
   * - ``random``
     - random programs on both threads under back-pressure and fetch stalls

The tests below check the restart after a bus error. The ``halts`` run
also holds ``restart_late_store``, ``restart_held_fill``, ``restart_uncached_data``,
``restart_stale_repeat`` and ``restart_reused_slot``, and the ``uncached`` run holds
``restart_uncached_hang``. The last four each sweep the alignment at which their fault shows, around a
point that a first case of the test measures at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Covers
   * - ``restart_late_store``
     - an uncached store of thread 0 held across a halt on a failed fill and the restart, answered only after the new run has issued a load of x24 to a held line in the store's window slot, then a divide into x24, with x24 read over the ring and stored to the device
   * - ``restart_held_fill``
     - the same halt and held store, then after the restart a load of x24 to a held line in the store's window slot and, 257 numbers later, an ALU write of x24 that slips on a missing operand and completes ahead of the held fill, with x24 read over the ring and stored to the device
   * - ``restart_uncached_hang``
     - a fill of thread 0 answered with an error while an uncached load of a pop counter starts, its last beat held over 25 alignments around the start; after the restart every uncached load and the clean command must complete (PR-2)
   * - ``restart_uncached_data``
     - the same halt with the device answer held long, so that thread 1 parks two loads after the halt and before the answer arrives, over 25 alignments; thread 1's loaded words must be memory's, not the device word (PR-2)
   * - ``restart_stale_repeat``
     - thread 0's store to the failing device block kills it while its load's repeat is picked, and thread 1 streams loads with three cold loads; the last-beat hold (9 values) and the cold loads' position (7) are swept, and thread 1 must store the sum of its loads (PR-3)
   * - ``restart_reused_slot``
     - the case of ``restart_stale_repeat`` with thread 0's load in wait slot 1 and a load of thread 1 parked in slot 0 on a fill held 250 cycles, swept as that test is, once with slot 1 at its first allocation and once, after a second miss of thread 1, at its second, so that the repeat is picked at each generation; thread 1 must store the sum of its loads

The project also has its own checks:

* a four-state simulation in which no control output is unknown after reset
* a ring reset simulation that asserts each domain's reset at the points where
  a register of the other domain's handshake machine would see the crossing
  fall at its clock edge, holds that register at its value from before the edge
  (where an asynchronous clear of a sampled signal would split the machine), and
  requires every later ring access to be answered within 40 ring cycles
* a scan shift simulation through each chain at its stitched length, which
  checks shifting; no simulation captures a pattern and shifts it out
* equivalence of the last netlist of the layout with the RTL, with ``scan_en``
  held at 0 and ``test_mode`` left free (so the next state that a capture cycle
  loads is included), with the SRAMs compared at their pins, and without glitches on clocks
  and resets or the clock-domain crossings, which the sign-off command checks
* a check that the configuration that sign-off judges is at two thread contexts
* a search for withdrawn macros in the netlists, LEF and GDS of the block
* a check of the placed design against the floorplan and scan targets
* a check of the grid's DC current against the technology LEF, in which the
  current of a via array is taken as shared evenly by its cuts

The results of each run are recorded with the runs and are not repeated here.

References
==========

A. Hilton, S. Nagarakatte and A. Roth, "iCFP: Tolerating All-Level Cache Misses
in In-Order Processors", Proceedings of the 15th International Symposium on
High-Performance Computer Architecture (HPCA), 2009.
