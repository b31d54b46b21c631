Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
0.22 ns setup uncertainty, hold at the fast corner with 0.04 ns, both with ideal clocks until the clock tree exists.
Area is the standard-cell area without the macros (639,800 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - `2026-12-25 first synthesis <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -8.717
     - -7798.4
     - -0.250
     - not routed
     - not run
     - 2,013,600
