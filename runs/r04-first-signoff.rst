First full sign-off run
=======================

The layout of commit ``4b51cb4`` (the RTL before the E-pipe timing work) was taken through the
clock tree, global and detailed routing, extraction and the GDS merge, and the whole sign-off
command was run on it in both modes, at the slow, typical and fast corners. It took 70 minutes on
four cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - clock tree
     - -0.79
     - -1,458
     - +0.10
     - 13,294 sinks on clk, 10 levels, insertion 1.73 to 1.85 ns at the slow corner
   * - global route
     - -0.47
     - -813
     - +0.10
     -
   * - routed, extracted
     - -0.92
     - -1,652
     - +0.04
     - 0 router violations, 0 antenna faults

Verdict: SIGNOFF FAIL, 24 checks passed, 6 failed. Lines of the report::

    FAIL  crossings    6 of 7 items passed
            fail unlisted/func: 74 crossings with no [[crossing]] entry: u_ring.u_packet.request_address[7] (ring_clk) to u_ring.u_registers.command_address[7] (clk), ...
    FAIL  electrical   12 of 19 items passed
            fail slew/func/slow_1p08V_125C: 114 pins over; worst rebuffer4438/A 7.401 ns (at most 2.507)
            fail port_buffers: 21 ports meet logic with no buffer or pad between: bus_req_ready, bus_req_valid, ...
    FAIL  slack        34 of 39 items passed
            fail setup/func/slow_1p08V_125C: -2.6314 ns (at least 0), ...u_buffer.slots[36]$_DFFE_PP_/Q to ...u_buffer.slots[29]$_DFFE_PP_/D; 7031 of 27645 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.17223 ns (at least 0), ...g_register[4].value[5]$_DFF_PP0_/Q to ...g_register[6].value[5]$_DFF_PP0_/SCD; 224 of 27641 endpoints miss
    FAIL  rtl          5 of 6 items passed
            fail registers: 3595 of 13366 registers' next states differ from the RTL
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for core

Passed, among others: drc (0 markers), lvs, routing (0 violations), antenna, grid, ir (0.03% drop
with the block fed over its 276 TopMetal1 pin shapes), power (94.6 mW on the workload), gatesim,
equiv, structure, size (149,324 synthesized cells), clocks (skew 0.46 ns, port skew 0.24 ns,
clock slew 118 ps at typical), sdc, constrained and exceptions.

Diagnosis and what followed:

- The setup slack of sign-off's extraction (-2.63 ns) was far below the flow's own figure
  (-0.92 ns). The flow estimated wires before routing with the platform's layer values; it now
  uses the values of the extraction rules and reserves less of Metal2 and Metal3 in global
  routing, so its routed figure follows sign-off's more closely.
- The rtl check compared this layout with RTL that had changed since, which it reports as a
  mismatch. The next run is made from one commit throughout.
- The held data of the ring node's handshake had no ``[[crossing]]`` entry; both directions are
  now listed as qualified crossings.
- Hold at the fast corner fails on scan paths into SCD, because hold was repaired at the slow
  corner only. Slew fails on long nets behind repair buffers, and 21 ports reach logic without a
  buffer. These are layout fixes still to be made.
