First routed layouts
====================

Three netlists were taken from placement through detailed routing with the clock tree, global
route, routing and finishing stages, each at its first version. All figures are at the slow
corner with 5% OCV, and hold at the fast corner. Routed figures come from the nominal extraction
with the capacitance scaled by 1.12 (slow) and 0.88 (fast).

Routed timing fell far behind global route
------------------------------------------

On the netlist of the early pipeline fix the routed layout missed setup by 1.2 ns more than the
global route had foretold. The extracted report showed weak drivers on long nets::

    1.24    3.93 ^ rebuffer64479/Y (sg13g2_inv_2)
    1.20   11.69 v rebuffer54808/X (sg13g2_buf_1)

The net behind ``rebuffer64479`` ran 1.7 mm from x = 1968 um to x = 3665 um. Its estimated wire
capacitance was 0.25 pF, well below the extracted load, because the estimates used the
platform's per-layer values and not the extraction rules. The repairs at the tree and at global
route therefore left the driver as it was.

The estimates now come from the kit's extraction rules (a hook of the layout tool), and the
routed layout gets a repair on extracted wires. On the next netlist the routed slack came within
0.35 ns of the global route.

Global-route adjustments
------------------------

The adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above left 55,000 gcell edges over
their adjusted capacity, mostly horizontal, in a band east of the centre where the register
files' read ports run along the long axis. Routes detoured round them. Trials on one clock-tree
database, before repair:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / upper
     - Edges over adjusted capacity
     - WNS (ns)
     - TNS (ns)
   * - 0.65 / 0.5 / 0.15
     - 52,601
     - -1.82
     - -3,666
   * - 0.5 / 0.3 / 0.15
     - 10,602
     - -1.06
     - -1,656
   * - 0.4 / 0.2 / 0.1
     - 536
     - -0.86
     - -1,047
   * - 0.3 / 0.15 / 0.05
     - 1,506
     - -0.59
     - -702

The last was taken. No gcell edge is over its real capacity, and detailed routing stays at zero
violations in one and a half to four minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Tree
     - Global route
     - Routed
     - Hold
     - Router violations
   * - RTL before ``f98d85d``, first settings
     - -3.51
     - -4.22
     - -5.36
     - +0.02
     - 0
   * - RTL of ``0a019d5``, first settings
     - -0.47
     - -1.75
     - -2.99
     - +0.04
     - 0
   * - RTL between ``0a019d5`` and ``dc415ad``, rule estimates, new adjustments, routed repair
     - -1.86
     - -1.79
     - -2.14
     - +0.06
     - 0
   * - commit 4b51cb4
     - -0.79
     - -0.47
     - -0.92
     - +0.06
     - 0

The worst routed path of the last run ends at ``u_pipe.u_queue.u_sram_lane1_low.u_macro/A_DIN[30]``
after two unbuffered nets of 1.5 and 1.8 mm driven by a ``buf_2`` and an ``inv_2``. Repair now
buffers every net over 600 um and aims 0.2 ns past zero at global route and 0.45 ns after
routing, for the slow corner's extra capacitance.

Sign-off found ten times the via resistance
--------------------------------------------

The full sign-off run on the layout of commit ``4b51cb4`` read setup 1.7 ns worse than the flow
and found 114 pins over the 2.507 ns slew limit::

    fail setup/func/slow_1p08V_125C: -2.6314 ns (at least 0) ... 7031 of 27645 endpoints miss
    fail slew/func/slow_1p08V_125C: 114 pins over; worst rebuffer4438/A 7.401 ns (at most 2.507)

Both files had the same capacitance on ``net8092`` (0.52 pF), but sign-off gave it 5.0 kohm
against 1.3 kohm in the flow's SPEF. Sign-off sets every via cut to the technology LEF's 20 ohm,
while the platform's wire values, which the flow had sourced since placement, give 2 ohm and are
saved in the database. With the vias at 20 ohm the flow's own extraction gave 4.98 kohm. Every
stage now sets the cuts to the LEF's values. The same run failed port_buffers on 21 ports whose
nets also fed logic, so the clock tree stage now starts with port buffers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Slew over limit
     - Port buffers
   * - 4b51cb4, 2 ohm vias
     - -2.63
     - -0.17
     - 114 pins
     - 21 missing
   * - 60b9db7, 20 ohm vias, routed margin 0.2 ns
     - -0.19
     - +0.081
     - 0
     - 0
   * - 60b9db7, routed margin 0.45 ns
     - +0.083
     - +0.081
     - 0
     - 0

What was not checked
--------------------

Only the first layout had a full sign-off run; the later ones ran slack and electrical (and
clocks once). DRC, LVS, routing and IR drop passed on the first layout and were not repeated.
