Final layout and sign-off
=========================

RTL freeze is at commit ``9cb6cd0``. The outline was frozen at commit ``ab27c77`` from that
netlist: 2,183,137 um2 of standard cells with their scan flops and 1,084,453 um2 of macros over
a core of 4586.40 x 1149.12 um is 62.00% at 3.99:1, in a die of 4606.56 x 1171.80 um. The
layout was built from a clean tree with the scripts of commit ``20fd938`` (routed repair aiming
0.45 ns past zero) and judged by a whole sign-off run in both modes at the slow, typical and fast
corners, on four cores, in about 65 minutes.

Verdict: SIGNOFF OPEN, 28 checks passed, mutants open (listed in ``signoff/pending``)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN core (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - synthesis
     - +0.15 (estimate)
     -
     -
     - 148,305 cells in synthesis's own count, 14,352 registers
   * - placement
     - +0.18
     - 0
     - -0.57 (not yet repaired)
     - data SRAM read path +0.47 ns
   * - clock tree
     - +0.09
     - 0
     - +0.10
     - 14,277 sinks, 12 levels, data macros clocked 0.40 to 0.49 ns ahead of their output registers
   * - global route
     - -0.10
     - -0.87
     - +0.10
     - 603 gcell edges over adjusted capacity, none over real capacity
   * - routed, the flow's extraction
     - -0.06
     - -0.06
     - +0.06
     - 0 router violations, 0 antenna violations
   * - sign-off, func, slow
     - +0.047
     - 0
     - +0.288
     -
   * - sign-off, func, typical
     - +1.829
     - 0
     - +0.158
     -
   * - sign-off, func, fast
     - +2.583
     - 0
     - +0.067
     -
   * - sign-off, shift, slow / typical / fast
     - +0.462 / +3.328 / +4.931
     - 0
     - +0.287 / +0.158 / +0.067
     -

Other figures of the run: 148,295 synthesized cells in sign-off's count (135,655 without buffers and ties),
185,783 placed cells, cell area 2.475 mm2, utilization 67.5% after the tree and repairs, power
99.2 mW on the sustained workload at the typical corner, IR drop 0.029% (0.34 mV) on each rail
fed over the TopMetal1 pins, clock latency 2.02 ns and skew 0.22 ns at the slow corner, port
skew 0.06 ns, clock slew 121 ps at typical, 0 DRC markers, 0 router violations, 14.4 m of wire,
coverage 99.2% of lines and 98.3% of branches, ipc 1.694 and a load hit of 4 cycles.

The flow's own extraction reads the routed setup slack 0.11 ns lower than sign-off's; the
project's end check lists that reading as open (``flow_setup_slow``). The ECO stage, run on this
layout, resized 18 cells and took sign-off's setup slack to +0.204 ns in a scratch run of the
slack, electrical, routing and antenna checks; DRC, LVS and the rtl check were not run on it, so
the layout judged here is the one before the ECO.

Mutants that survived this run, and why the tests at the ports did not catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports cannot see it
   * - 1
     - same-cycle ordering of two register-file write ports
     - the younger port overrides anyway; it would differ only for sequence numbers outside the window
   * - 5
     - redirect PC bit 30 of a waiting redirect
     - a thread never requests redirects in two consecutive cycles, so its redirect never waits
   * - 12
     - a load data buffer valid bit not cleared by a restart
     - every entry is written invalid when it is allocated, before any row reads it
   * - 18
     - the sequence compare of one write port's gate
     - on the multiply and divide port no younger write of the register can be applied first, because the E-pipe holds it behind the pending result
   * - 25
     - the queue macro's write clock inverted
     - the row is written half a cycle early and never read on that edge, which zero-delay simulation cannot show

The review of later changes found one open fault of the design, the ignored write-back error
(LR-3). It was on the pending list at this run and was fixed after it (run record "Closure").

The project's own checks on this layout: the grid current check (``make check-current``) read
sign-off's current files and found every segment and via of both nets within the technology
LEF's DC current limit, the worst a Metal1 rail stub at 0.141 of its limit; the flow's end check
(``make check-flow``) found no unmatched constraint, no unconstrained endpoint, every macro
fixed inside the die, both supplies connected, no unrouted net and no router violation, and
listed the flow's own setup reading as open.

Excerpt of the placed timing report (slow corner, ideal clocks, 5% derates)::

    Startpoint: u_pipe.u_issue.g_thread[0].u_thread.u_buffer.slots[139]$_DFFE_PP_
    Endpoint: u_pipe.u_issue.u_redirect.redirect_pc[0]$_DFF_PP0_
    Path Group: clk
               7.13   data required time
              -6.96   data arrival time
               0.18   slack (MET)
    worst slack max 0.18
    worst slack min -0.57
    tns max 0.00

Hold at placement is repaired after the clock tree, where it reaches +0.10 ns.
