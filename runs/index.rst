Runs
====

One row per run that decided something. Slack is at the slow corner with 5% derates and 0.25 ns
of setup uncertainty; placed and global-route figures use ideal or estimated clocks, routed
figures extracted parasitics. The record of each run gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis, 1/2/3 contexts
     - before ``f98d85d``
     - synthesis
     - -2.23 (estimate, 2 contexts)
     -
     -
     -
     -
     -
     - "Trial synthesis by thread contexts"
   * - first placement
     - before ``f98d85d``
     - placement
     - -5.97
     - -23,590
     - -0.63
     -
     -
     - 2.18 (with scan)
     - "First placement at full size"
   * - placement with repair
     - ``0a019d5``
     - placement
     - -0.72
     - -668
     -
     -
     -
     -
     - "First placement at full size"
   * - first full sign-off
     - ``4b51cb4``
     - sign-off
     - -0.92 (flow), -2.63 (sign-off)
     - -1,652 (flow)
     - -0.17 (fast corner)
     - 0
     - 0
     - 2.47
     - "First full sign-off run"
   * - RTL timing rounds 0 to 8
     - ``dc415ad`` to ``60b9db7``
     - placement
     - -0.33 to +0.26
     - -350 to 0
     -
     -
     -
     -
     - "Placed timing closed in the RTL"
   * - routed layouts
     - ``4b51cb4`` to ``60b9db7``
     - routed, slack and electrical
     - -0.19 to +0.083 (sign-off)
     - 0
     - +0.081
     - 0
     - 0
     -
     - "First routed layouts"
   * - final layout
     - ``9cb6cd0`` (frozen), scripts ``20fd938``
     - sign-off
     - +0.047 (sign-off)
     - 0
     - +0.067 (fast corner)
     - 0 over real capacity
     - 0
     - 2.47
     - "Final layout and sign-off"
   * - first closing layout
     - ``9714366``, scripts ``4367ef5``
     - sign-off
     - +0.117 (func), -2.137 (shift recovery)
     - 0 (func)
     - +0.055 (fast corner)
     - 0 over real capacity
     - 0
     - 2.49
     - "Closure"
   * - release run
     - ``9714366``, scripts ``a5d19e5``, commit ``11b309c``
     - sign-off with release bars
     - +0.104 (sign-off)
     - 0
     - +0.051 (fast corner)
     - 0 over real capacity
     - 0
     - 2.45
     - "Closure"
   * - second release run (bench with the parked write-back error case)
     - ``9714366``, layout scripts ``a5d19e5``, view checks ``f8b88ce``, commit ``6891df3``
     - sign-off with release bars
     - +0.104 (sign-off)
     - 0
     - +0.051 (fast corner)
     - 0 over real capacity
     - 0
     - 2.45
     - "Release 1.0"
   * - third release run (hand-off SDC by mode and corner, benches moved)
     - ``9714366``, layout scripts ``a5d19e5``, commit ``a1f6fdf``
     - sign-off with release bars
     - +0.104 (sign-off)
     - 0
     - +0.051 (fast corner)
     - 0 over real capacity
     - 0
     - 2.45
     - "Release 1.0"
   * - functional ECO of release 1.1, first form (memory idle term in the combinational restart condition)
     - ``9714366`` with ``eco/rtl.patch``, scripts before ``3472a68``
     - ECO layout, flow extraction
     - -3.282 (flow)
     - 
     - +0.051 (fast corner)
     - 
     - 0
     - 2.45
     - "Functional ECO"
   * - functional ECO of release 1.1, whole sign-off run
     - ``9714366`` with ``eco/rtl.patch``, scripts ``482f309``, commit ``8020b0a``
     - whole sign-off, ECO configuration
     - +0.104 (sign-off)
     - 0
     - +0.051 (fast corner)
     - 
     - 0
     - 2.45
     - "Functional ECO"
   * - release 1.2, first whole run
     - ``0a1b858``, scripts ``e082d59``
     - sign-off slack and electrical
     - +0.103 (sign-off)
     - 0
     - +0.057 (fast corner)
     - 
     - 
     - 
     - "Release 1.2 layout"
   * - release 1.2 with the port buffer rule
     - ``0a1b858``, scripts ``dd1414c``, views ``ec3581d``
     - sign-off, all but bench, coverage and mutants
     - +0.144 (sign-off)
     - 0
     - +0.064 (fast corner)
     - 
     - 0
     - 2.49
     - "Release 1.2 layout"
   * - release run of release 1.2
     - ``0a1b858``, commit ``959e53c``
     - sign-off with release bars
     - +0.144 (sign-off)
     - 0
     - +0.064 (fast corner)
     - 
     - 0
     - 2.49
     - "Release 1.2 layout"
   * - release 1.3 layout
     - ``72cca80``, sources of ``f627d4c``
     - ECO layout, sign-off in parts
     - -0.27 (global route), +0.081 (sign-off)
     - -1.48 (global route), 0
     - +0.040 (fast corner)
     - 
     - 0
     - 
     - "Release 1.3 layout"
   * - record runs of release 1.3
     - ``72cca80``, commit ``4a64d23``
     - sign-off exceptions, routing, power, placement, size and constrained with ``--record``
     - 
     - 
     - 
     - 
     - 0
     - 2.46
     - "Release 1.3 layout"
   * - release run of release 1.3
     - ``72cca80``, commit ``632c6bc``
     - sign-off with release bars
     - +0.081 (sign-off)
     - 0
     - +0.040 (fast corner)
     - 
     - 0
     - 2.46
     - release record, "Release 1.3"
   * - loop arrangements
     - ``72cca80``, bench of ``a66f199`` with ``r11-loop-variants.patch``
     - bench ``workload`` only, five loops
     - 
     - 
     - 
     - 
     - 
     - 
     - "Loop arrangements"

``signoff.csv`` holds the main figures that the sign-off command wrote with ``--record``: those
of the whole run of the first closing layout, with the slack and exception figures renewed by a
run of those checks on the second layout, and the exception and routing figures renewed on the
layout of release 1.2, where the excepted endpoints rose from 12,940 to 12,956 and the wire
length fell by 2.1%. On the layout of release 1.3 the size, area, power, wire, exception and
endpoint figures were renewed (excepted endpoints 13,094, wire length 1.380e7 um), and the slack
figures were kept. A later run must lie within 2% of them (a slack within 2% of the period). The rows named ``core-eco`` are those of the whole run of the ECO configuration.
