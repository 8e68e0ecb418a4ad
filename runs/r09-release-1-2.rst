Release 1.2 layout
==================

Release 1.2 changes the data cache and the wait slots (design review, findings PR-2 and PR-3), so
the block is laid out again from synthesis with the flow of release 1.0. The floorplan, pin order
and placement scripts are unchanged. Two checks failed on the first whole run of the new RTL
and were mended in the flow, one at the clock tree stage and one in the timing views.

Port buffer on ``ring_rst_n``
-----------------------------

The first whole run (RTL ``0a1b858``, scripts of ``e082d59``) failed the sign-off electrical
check on one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: ring_rst_n drives load_slew80121/A, u_ring_reset.stage1$_DFF_PN0_/RESET_B

Placement repair had split the ``ring_rst_n`` net over two buffers (``rebuffer42691`` and
``rebuffer42692``). The clock tree stage's ``buffer_ports`` passes over an input whose net
already ends on buffers, and the stage then marks as don't-touch only a port buffer that is the
net's single load. Timing repair after the tree removed ``rebuffer42692`` and hung the first
reset synchronizer flop straight on the port, beside a new slew buffer. On release 1.0's layout
the same two buffers had survived.

The clock tree stage now gives any input whose net has several loads, or a load that is not a
buffer, a port buffer of its own (``sg13g2_buf_2`` at the pin) right after ``buffer_ports``, and
the don't-touch pass then keeps it. The rule found one such input, ``ring_rst_n``::

    cts: port buffer on ring_rst_n, 2 loads

Liberty hold arcs of ``bus_req_ready``
--------------------------------------

On the layout with the port buffer the view check failed on the Liberty of the slow and
typical corners::

    FAIL agreement: bus_req_ready hold rise to clk: model 0.367 ns, layout 0.327 ns, off by +40 ps (allowed 20)
    FAIL agreement: bus_req_ready hold fall to clk: model 0.431 ns, layout 0.402 ns, off by +29 ps (allowed 20)
    FAIL agreement: bus_req_ready hold rise to clk: model 0.298 ns, layout 0.272 ns, off by +26 ps (allowed 20)

The shortest path from ``bus_req_ready`` ends on ``u_dcache.u_miss_buffer.bus_req_id[1]``
through an ``sg13g2_a22oi_1`` whose inputs B1 and B2 both come from the ready signal. The
layout tool's timer takes such inputs as switching together, which shortens the early delay of
that gate by 28 ps at the slow corner, while OpenROAD's timer, which the view check and the
sign-off timing use, takes them one at a time. The model written by the layout tool therefore
asked 40 ps more hold at the pin than the block's own timing gives. This is a difference of the
timers, not of the layout, and it appears only where a gate's inputs share one source on the
shortest path from a port.

The view stage now writes the model with that joint timing turned off (the tools' view hook).
With it, the hold arcs of ``bus_req_ready`` lie within 0.3 ps of the block's own timing, and the
worst hold arc of the bus group within 2.7 ps at the slow corner.

Figures
-------

Sign-off figures are from ``signoff run --only slack,electrical`` and the project's checks on
each layout. The release run (release record, section "Release 1.2", commit ``959e53c``)
rebuilt the last layout from a clean checkout, the same ECO DEF byte for byte, and passed every
sign-off check but the mutant check, with the same slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release run)
     - First run of release 1.2 (``0a1b858``)
     - Release 1.2 (``dd1414c``, views ``ec3581d``)
   * - Synthesized cells (registers)
     - 147,525
     - 147,920 (14,368)
     - 147,920 (14,368)
   * - Setup slack, func, slow corner (ns)
     - +0.104
     - +0.103
     - +0.144
   * - Hold slack, worst corner (ns)
     - +0.051
     - +0.057
     - +0.064
   * - Electrical items passed
     - 19 of 19
     - 18 of 19 (``port_buffers``)
     - 19 of 19
   * - Router violations
     - 0
     - 0
     - 0
   * - Liberty link arcs beyond 5% or 20 ps (slow / typical / fast)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 2 / 1 / 0, then 0 / 0 / 0 with the view hook

The first run's Liberty arcs passed, and its paths from ``bus_req_ready`` were not examined. The flow's own routed timing agreed with sign-off within
1 ps at the slow corner (+0.143 ns against +0.144 ns).

Mutants
-------

The draw falls on the RTL of release 1.2. The mutant check of ``make function`` on ``e082d59``
(the release 1.2 RTL with the bench before ``restart_stale_repeat``) caught 23 of 30 over all
modules (26 needed) and 18 of 20 in control logic::

    OPEN  mutants      1 of 2 items passed, 1723 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The survivors over all modules are those of release 1.1 (1, 5, 6, 13, 18, 25 and 27), the same
faults at the same expressions, and their arguments in the run records "Closure" and "Functional
ECO" still hold. The changes of release 1.2 touch none of the expressions they mutate, and the
argument for mutant 6 (a wait slot left out of the thread's busy term) is unchanged: the error
that halts a thread kills its wait slots in the same cycle, and any other halt waits for an empty
window, so a halted thread never has a parked load when the settled status is sampled. Mutants 1
and 18 rest on the sequence window rule across restarts, which release 1.2 keeps. The control
draw's mutant 104 is 103 of release 1.1 (lane 1 of the A-pipe never marked beaten), with the same
argument.

Mutant 91 is new. It has the port register's generation load the generation of the lowest ready
wait slot in every cycle instead of only at a pick. A repeat whose slot is not the lowest ready
one is then dropped at its grant and picked again, which costs cycles and changes no result. A
stale repeat acts only where, in the cycle before its grant, no lower slot is ready or the
chosen slot is its own, and its slot was given to a load of the other thread at least a cycle
before the grant. A copy of the RTL with this change passed ``restart_stale_repeat`` at all 63
alignments, where release 1.1's RTL fails at 6. Which of the conditions above the six
alignments miss was not examined inside the design. The mutant's case looks reachable with a
repeat held longer in the port register, so it is listed as a weakness of the bench, not as
unreachable. The control bar (14 of 20) is met without it.

Not checked
-----------

The port buffer rule was run on this layout only, where it found one input. No other timer
setting of the layout tool was compared with OpenROAD's, and the joint timing of gate inputs is
still on in the flow's repairs, where it is the more pessimistic of the two for hold.
