=============
Design review
=============

The plan was reviewed before design work began, by reviewers who had taken no
part in it and who read only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. Each fault of the
first and second reviews was fixed in the specification, and the last column
names the test or run that covers it. Testbench runs are named by their ``+test`` argument, and the two
protocol models are described in the specification, section Protocol models.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - With nine-bit sequence numbers, a write 281 instructions after the last write to a register compares as older and is dropped. A fill or store held for 200 to 300 instructions compares wrongly in the same way.
     - A live bit enables the comparison only while an older write can still arrive. Issue stalls before the span of outstanding sequence numbers reaches 256. Writes to one register in one cycle are ordered among themselves.
     - ``hazards``: write, 280 unrelated instructions, write. A fill held 280 cycles under 300 instructions. A store held for 300 instructions, then a load of its word. Pipeline model.
   * - DR-2
     - high
     - In a summing loop, a load that slips its write and misses has its queue entry write the register from empty data in E1, and the replay is then gated off.
     - A slipped-write load reserves a load data buffer entry at issue, and its queue entry waits until the hit or replay has filled it.
     - ``hazards``: sum over a cold array with every load slipping its write, then over cached lines. Pipeline model.
   * - DR-3
     - high
     - A lane 1 instruction needs a lane 0 result of the same E-pipe row, which no bypass carries. A slipped reader of a multiply or divide result reads the old value.
     - Such pairs are split. E1 holds a row until its delayed sources are available. Multiply and divide set a pending bit and have their own write port.
     - ``hazards``: a shift and a dependent add in one row, multiply and divide with slipped and ready readers, load-ALU-ALU chains. Pipeline model.
   * - DR-4
     - high
     - A load takes the data of a covering store one cycle after it, before the slipped store data has been written.
     - Store buffer entries have a data-valid bit, and a load that matches a store without data waits.
     - ``hazards``: a store with slipped data and a load of its word one cycle later, on a present and on a missing line. Pipeline model.
   * - DR-5
     - high
     - Device reads are forwarded from stores, overtake older device writes, are merged into one line read, or never complete because the replay expects four beats.
     - Uncached loads are never forwarded or merged, wait for their thread's older stores, and return their data directly.
     - ``uncached``: device store then load, a control write behind a store miss then a status read, pop-counter reads in one block. Bus link model.
   * - DR-6
     - high
     - A wrong-path pair accepted in the resolving cycle survives the flush. Two threads mispredicting in one cycle share one redirect port.
     - Pairs of the thread are dropped from the resolving cycle up to and including its redirect cycle. Redirects leave one per cycle, and a waiting thread keeps dropping.
     - ``redirect``: mispredictions resolved in A1 and E1 on both threads, with wrong-path stores and device writes, fetch streaming and stalling.
   * - DR-7
     - high
     - With a registered ``bus_req_ready``, a write-back skips or repeats a beat after a one-cycle drop of ready.
     - A ready input may drive the enable of the output register it qualifies.
     - ``backpressure``: write-backs under a random ``bus_req_ready``, with late and interleaved responses, memory checked after a clean. Bus link model.
   * - DR-8
     - high
     - One thread's stores to a failing line fill the shared store buffer and block the other thread. A load merged into the failing entry gets error data or never completes.
     - The line stays invalid, every thread concerned halts with the error in its status, and its stores to the line are discarded. A thread holds at most six of the eight entries.
     - ``bus_error``: thread 0 stores to a failing line, thread 1 stores on and then loads from it. Both halt with cause 6, are read over the ring and restart. Bus link model.
   * - DR-9
     - high
     - Choosing the number of threads from a first synthesis that is too large would give one context, against sign-off at two.
     - ``THREADS`` stays 2. Counts at one, two and three contexts correct the planned size. Fewer contexts only above 150,000 cells.
     - Synthesis at 1, 2 and 3 contexts, recorded with the runs. A check in CI that the sign-off configuration is at two.
   * - DR-10
     - medium
     - The data SRAM read path is 7.09 ns with the scan flop's setup, not the 6.4 to 6.7 ns first allowed, and derate on a separate clock branch takes another 0.2 ns.
     - The budget counts the setup. The data macros are clocked 0.3 ns early from the branch of their output registers, with no cell between output and register.
     - Sign-off timing at the slow corner through every data macro output, and the placed-design timing report. Run record "Final layout and sign-off": the read path meets with +0.47 ns at placement, the data macros are clocked 0.40 to 0.49 ns ahead of their output registers, and sign-off's setup passes at every corner.
   * - DR-11
     - medium
     - Two misses to one set both choose the LRU way, and the second fill evicts the first line before its loads replay.
     - The victim is chosen among unclaimed ways. A claim lasts until the replays are done, and a miss with both ways claimed waits to send.
     - ``memory_order``: two and three misses to one set between hits. Bus link model.
   * - DR-12
     - medium
     - A younger store of the same thread drains before a replayed load, which then returns the younger value.
     - No store drains into a line with loads waiting to be replayed.
     - ``memory_order``: a load miss followed by a store to its word. Both models.
   * - DR-13
     - medium
     - Ring bytes sent while the ring's reset is still releasing are lost, and handshakes in flight at a reset of either domain are lost or repeated. The clean command races with stores and fills.
     - A reset ends at its synchronizer's release, which the ring master shares. Both ends of a handshake go idle, and an access in flight is answered as given in the interface specification, section Resets. The clean command waits for the queue, store buffer and miss buffer to empty.
     - ``reset_core`` and ``reset_ring``: each reset alone in mid-traffic, with an access in the first cycle after it ends. ``backpressure``: clean command during store loops.
   * - DR-14
     - medium
     - SRAM input hold of 0.85 to 1.05 ns at the slow corner needs delay cells on about 900 inputs, and utilization grows from 62% to about 73% after scan, tree and repair.
     - Both are counted in the budgets, and routability beside the macros is judged at global route.
     - Hold report on the SRAM inputs at both corners, and the congestion map of the first placed run. Run records "First routed layouts" and "Final layout and sign-off": hold passes at every corner (worst +0.067 ns at the fast corner), utilization rises from 62% to 67.5%, and global routing leaves no gcell edge over its real capacity.

Second review
=============

A second reading of the plan and the requirements found five more cases. Each
was worked into the specification before the units concerned were written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 12 23

   * - Case
     - Failing case
     - Fix
     - Outcome
     - Test or run
   * - 1
     - A register last written at sequence number 10 gets a missing load at 310. The fill compares as older than the recorded write and is discarded, because the issue window does not cover the recorded number.
     - A last-valid bit per register is cleared when live rises and set by the first write applied after that. The comparison is made only while both bits are set.
     - fixed, with a later corner given below
     - ``hazards``: ALU write at sequence number 10, 300 instructions, then a missing load and a slipped multiply to the same register. Pipeline model.
   * - 2
     - A load waiting in a miss buffer entry for a store to drain blocks that store, which may not drain into a line with loads to replay. A variant with three lines of one set deadlocks on the way claims.
     - A load blocked by a store waits in a wait slot, without a miss buffer entry or way claim, and repeats its access after the store has drained.
     - fixed
     - ``memory_order``: byte store then word load of one word, and three lines of one set behind a store that waits for a divide. Pipeline model.
   * - 3
     - The bus link cannot tell a byte, halfword or word uncached access from a double word, so a device register write corrupts its neighbours and a read can clear a neighbouring register.
     - ``bus_req_strobe[7:0]`` is added to the request channel, all ones for line transfers.
     - fixed
     - ``uncached``: byte, halfword and word device accesses checked by strobe.
   * - 4
     - The plan does not say when a dirty victim stops hitting. Invalidating it at the claim lets a refetch read stale memory, and keeping it until the fill lets a store land after its copy.
     - The victim stays valid until its copy begins. Its tag is then invalidated and its address entered in the write-back buffer, and a store drain that checked the tag earlier repeats its lookup.
     - fixed
     - ``memory_order``: a dirty victim refetched 0 to 4 instructions after its eviction, and a store to it while it is replaced. Bus link model.
   * - 5
     - FENCE has no rule. Each of two threads stores, fences and loads the other's address, and both loads can return the old values.
     - FENCE stops issue of its thread until its older loads have returned and its older stores, uncached ones included, have drained.
     - fixed
     - ``fence``: ``sw X; fence; lw Y`` against ``sw Y; fence; lw X`` in eight rounds, never both old. Bus link model litmus.

Later findings
==============

The testbench found two more faults at the ports after these fixes. Both were
fixed in the RTL, and each run named below failed on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Failing case
     - Fix
     - Test or run
   * - A register is written in the cycle before a missing load to it issues, and a slipped write follows 256 sequence numbers later. Last valid stayed set when live rose, so the slipped write was compared with the old number, read as older and was dropped, and the fill was applied.
     - Last valid is cleared when live rises and when a direct load issues, as the specification gives in section Register write gating.
     - ``hazards``: gaps of 252 to 255 instructions between the first write and the slipped write, with the fill held 1000 cycles. The handover through a direct load has no testbench case.
   * - A divide still running when its thread halts on a bus error wrote its register after the restart, with live clear, so nothing gated it.
     - The restart waits until the queue is empty and the multiplier and divider hold no operation of the thread.
     - ``bus_error``: twelve divides behind a failing load, then a restart that writes the divide's register, with and without a fill pending on it.

Review of later changes
=======================

Six changes made to the architecture after the first review were reviewed in
the same way, from the requirements and the specification alone. Four faults
lay in the specification's text, from which the testbench and the models are
written, and the RTL already behaved as the fix requires. These were fixed in
the specification. One of them (LR-7) was later found to leave a divide that
finishes while its thread is halted free to overwrite a register written over
the ring, and the RTL was changed after the freeze. LR-3 was fixed in the RTL
after the freeze. LR-4 was not seen in the final layout, whose grid and LVS
checks pass.

.. list-table::
   :header-rows: 1
   :widths: 5 6 28 26 13 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Outcome
     - Test or run
   * - LR-1
     - medium
     - The specification clears a slipped instruction's window bit in E1 but applies its write one cycle later. ``lw x6`` misses and its fill is held, ``add x5,x6,x7`` slips at sequence number s, and 255 A-pipe instructions follow. ``addi x5,x0,2`` at s+256 then issues in the cycle after the add's E1 and slips on its destination. The add's write records s while live stays set, and the addi's write reads as older and is dropped, so x5 ends as x6+x7. A write at s+257 in a pair, or a multiply at s+256, is dropped in the same way.
     - The window bit of a slipped instruction or load data buffer write is cleared when its write is applied, one cycle after E1. A writer 256 numbers younger then issues no earlier than the cycle after that write, in which live is clear, so last valid is dropped. The RTL already clears the bit there.
     - fixed in the specification, RTL unchanged
     - ``hazards``: a slipped write held on a 200-cycle fill, then a write to the same register at distances 255, 256 and 257. Pipeline model with a program of at least six instructions and the write one step after E1.
   * - LR-2
     - medium
     - A thread halts on a failed fill, and its load is dropped. ``add x6,x5,1`` waits at the head of the queue for x5's fill, a slipped-write load waits for its load data buffer entry, and a slipped store waits for its data. As specified, none of them leaves. The restart waits for the queue to empty and never takes effect, and a later clean command stops issue on every thread for good.
     - While a thread is halted by a bus error, its rows wait for neither fill-pending bits nor load data buffer entries and execute with undefined values, so its queue and store data drain. The RTL already does this.
     - fixed in the specification, RTL unchanged
     - ``bus_error``: a failing load followed by a slipped consumer, a slipped-write load and a store of the loaded value, then a restart and a clean, each checked to finish.
   * - LR-3
     - medium
     - A thread stores to line A, A is evicted and its write-back returns an error. The same thread then loads A, waits for the write-back buffer, refetches and returns the value from before its own store. Nothing is halted or recorded, and a clean whose write-back fails ends with CACHE_CTRL reading idle.
     - A write-back error sets a sticky bit in CACHE_CTRL, cleared by writing 1. A load that waits on the failed line in the write-back buffer halts its thread with cause 6.
     - fixed. A write-back error sets CACHE_CTRL bit 1, which is cleared by writing 1, and the write-back buffer keeps the failed line, whose address CACHE_ERROR reads, until then. A load of either thread that parks on the line halts its thread with cause 6. A store to the line, a dirty victim and a clean walk wait until the bit is cleared.
     - ``write_back_error``, which runs after ``bus_error`` in one bench run: an error on a write-back in mid-traffic, then a load of the line by the storing thread and by the other thread, a store to the line, a clean fill, a device read, a dirty eviction and a clean command while the bit is set, an error during a clean walk, a load of each thread parked on a write-back whose response comes 1,500 cycles late and fails, CACHE_CTRL and CACHE_ERROR read and cleared, and every stored word loaded back and compared with the reference model.
   * - LR-4
     - medium
     - The rows in the 20 µm channels between neighbouring macros have rails only 20 µm long, since no row is placed in the halos. A 6 µm TopMetal1 strap repeated every 50 µm overlaps such a channel for only about half of the possible strap positions, so some of the six channels can miss one supply. A repair buffer placed there is then unpowered, although the specification states that the 50 µm pitch feeds both supplies in every channel.
     - Place no rows in the channels and keep them for routing only, or add a strap pair on each channel, found from the macro positions by query.
     - does not hold in the layout: every supply pin reaches the grid
     - The sign-off grid check of the final run (every supply pin on a connected net) and the flow's end check in CI (check_power_grid on VDD and VSS, every shape connected), both passing. Whether a cell stands in every channel was not counted.
   * - LR-5
     - low
     - ``lw x2`` misses and is repeated, which sets x2's dependent bit. Later, in ``lw x1; addi x2,x1,8; lw x3,0(x2)`` the third load issues in the cycle after the addi, whose write is applied only at the end of A1. A dependent bit read from the register would be the old one, and the miss would be counted as dependent. The same stale read occurs behind a load result taken in A1.
     - The replayed bit is taken from the same source as the address operand: the register, the A1 result's own bit or the load result's replay flag.
     - fixed in the specification; the A1 result carries its own bit from release 1.3 (RF-5)
     - ``dependent_chain`` in the ``fence`` run: the four miss counters over the ring after chains through the A1 bypass, the load result, slipped writes and a multiply, and after an overwritten chain.
   * - LR-6
     - low
     - The specification gives the partition the whole 3% IR drop on each rail, and the chip grid above it adds its own drop.
     - The partition's limit stays at 3% per rail, counted from its TopMetal1 pins. Its own grid is measured against that limit, and what it does not use is left to the chip's levels above it.
     - answered in the integration notes, section Power
     - Sign-off static IR check, 0.03% (0.33 mV) in the first full sign-off run.
   * - LR-7
     - low
     - After a bus error with twelve queued divides, a restart takes effect about 430 ``clk`` cycles after the request, while the ring must answer within 10 ``ring_clk`` cycles (64 ``clk`` cycles). What the ring answers and what STATUS_t reads in between is not specified.
     - The restart is answered done when it is accepted. STATUS_t bit 0 and REG_DATA wait until the thread's queue is empty and its multiply and divide results are written.
     - fixed, with a later change to the RTL. STATUS_t bit 0 rises, and REG_DATA is done, only once the halted thread's queue is empty and its multiply and divide results have been written, so a divide can no longer overwrite a register written over the ring. A restart is still answered done when it is accepted, and STATUS_t reads cause 6 with bit 0 at 0 until the restart takes effect. Release 1.1 adds the data cache to this condition (PR-1).
     - ``bus_error``: the restart's answer time. ``halt_pending``, in the same bench run: twenty divides and five multiplies queued behind a failing load and behind a halt request, STATUS_t and REG_DATA read and a register written over the ring while they finish, then every result and the written registers read back after them.

The wait slots (change 1) held in these cases: eight loads of one thread
waiting for a store whose data comes from a missed load, six busy miss buffer
entries with loads waiting for any entry while new loads miss, a drain behind an
older waiting load, uncached loads and stores of one thread, and one thread
holding all eight slots while the other waits for room. Moving the E-pipe writes
one cycle after E1 (change 3) held for a dependent row in the next cycle, a row
of the same thread two cycles later, an A-pipe consumer, the A-pipe write block
and writes meeting the load result port, apart from the window bit in LR-1. The
queue's landing registers and the bypass of the newest rows (change 4) held for
a held thread whose head buffer fills, the return from the macros to the bypass
and the reuse of a row, because every row is written in A1 and only its capture
in A3 is decided.

Release 1.1
===========

Release 1.0 broke the sequence window rule across a restart after a bus error.
The fault is fixed in release 1.1 by a functional ECO on the release 1.0
database. A later review of release 1.1 found two ways in which an access of a
killed thread still acts after the kill (PR-2 and PR-3), both faults of releases
1.0 and 1.1. Release 1.2 fixes them in the RTL together with the restart rule
of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 26 11 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Outcome
     - Test or run
   * - PR-1
     - high
     - Thread 0 stores to an uncached device address (sequence number 7) whose response the bus holds, then loads from a line whose fill returns ``bus_resp_error`` (8), and halts with cause 6. The restart over the ring waits only for the queue and the multiplier and divider, so it takes effect at once, with 9 as the next number. The new run issues 254 ALU instructions and ``lw x24`` from line C (263, window bit 7), whose fill is held. The uncached write is then answered, and its release clears bit 7 while the load is outstanding. After 255 more ALU instructions, ``div x7,x8,x9; div x7,x7,x9; div x24,x7,x9`` (519 to 521) issue without stalling on bit 7. The fill writes x24, and the divide's write with 521 then reads as older than 263 and is dropped. After an ECALL, x24 read over the ring holds the loaded word instead of the quotient 0x25, and a store of x24 shows the same on ``bus_req_data``. In the held-fill variant the cleared bit lets a slipped write to the register of a held fill issue, and the fill then overwrites the younger write.
     - The data cache reports a thread idle when it has no store buffer entry that is valid or still to be released, no store release on its way to issue, no load in a wait slot and no load, repeat or uncached return in A2 or A3. The settled bit registers halted, drained (queue empty, no multiply or divide in flight) and idle, and the restart takes effect only while it is set, one cycle after the data cache holds nothing of the thread. A halted thread starts no new memory access, and a load result is written in the cycle after A3, so neither needs a further term. STATUS_t bit 0 and REG_DATA wait for the same bit. The restart then empties the window as before.
     - fixed in release 1.1. Every store release of the halted run, also one delayed behind others, clears its window bit before the restart. A store held behind an uncleared write-back error holds the restart until the error is cleared, and an uncached store until its response.
     - ``restart_late_store`` (the case above) and ``restart_held_fill`` (a held fill of the new run against a younger slipped write) in the testbench of release 1.1, both failing on the RTL of release 1.0. The pipeline model's variant with the release 1.0 restart rule (scenario 10), which ends in the counterexample, and its variant that passes loads (scenario 11).
   * - PR-2
     - high
     - Thread 0 loads a cached line whose fill returns ``bus_resp_error`` (last beat held), then an uncached load of a pop counter that starts in the cycle the error kills the thread's wait slots. The start does not look at the kill and the dropped mark is set only after the start, so the read reaches the bus after the halt and its response is held as data. After a restart every uncached load and the clean command wait forever (STATUS 0x12), and with the response held longer the word lands in a wait slot that thread 1 now uses.
     - An uncached load does not start in a cycle that kills its thread. Its response is written only to a slot that is valid with the generation recorded at the start, and the held word is released when its slot dies. The settled status waits for an outstanding uncached load of the thread.
     - fixed in release 1.2, whose release run passed every sign-off check but the mutant check.
     - ``restart_uncached_hang`` and ``restart_uncached_data``, each sweeping the last-beat hold over 25 alignments, failing on the RTL of release 1.1 (at holds 34 and 106) and passing on release 1.2. The pipeline model's variant with the release 1.1 uncached rules (scenario 13), which ends in "load gets the data of another load".
   * - PR-3
     - high
     - Thread 0's load repeat is picked into the port register in the cycle a bus error kills its slot 0. Thread 1's next load parks in slot 0 a cycle later, the stale repeat is granted because A1 checks only that the slot is valid, hits and releases slot 0, and thread 1's load is lost. Thread 0 also reads as settled while the stale repeat is in A2.
     - Each wait slot has a generation bit that flips at each allocation. A repeat records it at the pick and acts at the grant only on a valid slot of the same generation, otherwise it neither marks the slot in flight nor releases anything. The settled status counts a repeat in the port register and a load in A1. A store lookup in the port register is checked against its entry in the same way.
     - fixed in release 1.2, whose release run passed every sign-off check but the mutant check. The draw's control mutant 91, which has the port register load the generation of the lowest ready slot in every cycle, survived ``restart_stale_repeat`` and is caught by ``restart_reused_slot`` (run records "Release 1.2 layout" and "Release 1.3 layout").
     - ``restart_stale_repeat``, sweeping the fill's last-beat hold (9 values) against the position of three cold loads of thread 1 (7 values), failing on the RTL of release 1.1 at 6 of the 63 alignments (thread 1 never stores its sum) and passing on release 1.2. ``restart_reused_slot``, the same sweep with the killed load in slot 1 and a held load of thread 1 in slot 0, so that the reused slot takes slot 0's generation. The pipeline model's variant with the release 1.1 grant rule (scenario 12), which ends in "waiting load lost its wait slot".

Release 1.3
===========

Five faults of release 1.2 were found at the ports, the first by holding one
register at its old value after the sampling edge, which a zero-delay
simulation cannot show. Release 1.3 mends each at its cause in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 26 11 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Outcome
     - Test or run
   * - RF-1
     - high
     - ``ring_rst_n`` is asserted while the ``clk`` side is in RELEASE with ``acknowledge`` at 1. The ring reset clears ``u_request_sync``, a ``clk`` synchronizer, so ``request_seen`` falls between ``clk`` edges, the state moves to IDLE and ``acknowledge`` stays 1. Every later access to a ``clk`` register waits in ISSUE, and the node drops every ring byte until ``rst_n``. The ``clk`` reset clearing ``u_acknowledge_sync`` and ``u_core_up_sync`` splits the ring side's WAIT in the same way.
     - Each synchronizer is cleared only by the reset of the clock that samples it. The ``clk`` reset reaches the ring side as the D of ``u_core_up_sync``, and the ring reset as the fall of ``request``. The ring side drops a waiting request only on two low samples of ``core_up``, and the ``clk`` side answers a request still standing after its reset not done.
     - fixed in release 1.3
     - the project's ring reset simulation: 13 failures on release 1.2 (every access after each split unanswered, and a write executed with the previous access's address), 363 checks passed on release 1.3.
   * - RF-2
     - medium
     - A bus error halts thread 0 while a branch slipped on x8 is still to resolve in E1, or while a JALR resolves in A1. PC_t reads the predicted path (0x24 for 0x30, 0x14c for 0x150).
     - PC_t after a bus error takes, in order, an instruction faulting in that cycle, the E1 or A1 resolved next PC, the buffer head and the next PC, and a slipped branch that resolves after the halt corrects it.
     - fixed in release 1.3
     - ``error_pc_branch`` and ``error_pc_transfers`` in the ``bus_error`` run, failing on release 1.2 (PC_t 0x24 for 0x30, 0x14c for 0x150) and passing on release 1.3.
   * - RF-3
     - medium
     - Thread 0 has four or more slipped rows waiting on a held fill, one of them in the macros. The read round robin starts at thread 0 in every cycle, launches its read, drops it, and never reads thread 1's rows, so thread 1 waits for thread 0's fill.
     - A thread with room in its head buffer is read first, a thread whose read did not count is read last until its head row leaves, and the round robin moves on every launched read.
     - fixed in release 1.3
     - ``miss_other_thread`` in the ``memory_order`` run: thread 1 stored its sum at cycle 1,410 against a bound of 501 on release 1.2, and at 421 on release 1.3.
   * - RF-4
     - medium
     - ``jalr x1,2(x5)`` with x5 = 0x100, ``jal x1,+6`` or ``beq x0,x0,+6``: the thread is redirected to a PC with bit 1 set, the link is written, and the thread runs on.
     - A taken JAL, JALR or branch whose target has bit 1 set halts precisely with cause 8, with no redirect and no link write, in A1 and in E1. The restart PC ignores bits 1:0.
     - fixed in release 1.3
     - ``misaligned_target`` in the ``halts`` run and ``misaligned_target_late`` in the ``redirect`` run, failing on release 1.2 (a redirect to 0x102, link written, and a restart to a PC with bit 1 set) and passing on release 1.3.
   * - RF-5
     - low
     - ``lw x1,0(A); addi x2,x1,0; lw x3,0(x2)`` with both lines cold counts two primary misses, because an ALU write clears the replayed bit and the A1 bypass gives 0.
     - Every write's replayed bit is the OR of its sources' bits, and every operand source carries one, queue rows and the multiply and divide results included.
     - fixed in release 1.3
     - ``dependent_chain`` in the ``fence`` run, failing on release 1.2 (PRIMARY_MISSES 2, DEPENDENT_MISSES 0) and passing on release 1.3.
