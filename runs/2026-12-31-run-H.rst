Run H: clock trim for insertion delay
=====================================

Run H lays out the RTL of f6995b9, which is main's RTL, with a clock trim that also cuts the
core clock's insertion delay. It replaces run F (run record *Run F: the DC read of the final pass,
and the refinement rate at 8 lanes*), whose final stage clocked the latest register 2.706 ns after
the port at the slow corner, against the limit of 2.7 ns.

Clock trim
----------

The trim reads the core clock's arrivals on the routed extraction at the slow corner, with
sign-off's capacitance factors. Up to run F it made a leaf buffer one size larger only for
registers clocked more than 0.57 ns after the earliest pin, so that skew stayed under 0.6 ns.
Run F's skew was 0.559 ns there, so nothing was resized, and its latest register, in the page
manager's width table, stayed at 2.706 ns. Runs D, E and F clocked their latest register at 2.579,
2.652 and 2.706 ns, so the figure moves from run to run by more than the margin left.

Since 4dda3f7 the trim also takes every register clocked more than 2.62 ns after the port. The
0.08 ns between that aim and the limit covers the change from the trim's extraction to the final
stage's, which reads the routing after fill. On run H the trim found one register past the aim and
made its buffer one size larger:

.. code-block:: text

    [INFO FLW-0100] core clock at the slow corner before the trim: skew 0.531 ns, 2.093 at u_pages/u_pgbuf_out1/u_mem/A_CLK to 2.623 at u_pages/u_widths/width[35]$_DFFE_PN0P_/CLK
    [INFO FLW-0101] trim round 1: 1 clock buffers made one size larger, skew 0.521 ns, 2.093 at u_pages/u_pgbuf_out1/u_mem/A_CLK to 2.613 at u_pages/u_widths/width[33]$_DFFE_PN0P_/CLK
    [INFO FLW-0104] 1 clock buffers resized, 0 cells added, 2 nets routed again

The final stage's clock report, on its own extraction:

.. code-block:: text

    func   slow  registers sinks 13728  insertion 2.318 to 2.617 ns  skew 0.298 ns
    func   slow  memories  sinks     9  insertion 2.093 to 2.299 ns  skew 0.206 ns
    func   fast  registers sinks 13728  insertion 0.903 to 1.034 ns  skew 0.132 ns
    func   fast  memories  sinks     9  insertion 0.828 to 0.910 ns  skew 0.083 ns

.. list-table:: Core clock at the slow corner, final stage
   :header-rows: 1

   * - Figure
     - Run F
     - Run H
   * - Latest register
     - 2.706 ns
     - 2.617 ns
   * - Earliest pin (a memory)
     - 2.148 ns
     - 2.093 ns
   * - Skew, memories and registers
     - 0.558 ns
     - 0.524 ns

Run H's latest register is 0.089 ns earlier than run F's, and the trim gave 0.010 ns of that, so
most of the gain comes from the run's own placement and routing and not from the trim.

Layout
------

.. image:: 2026-12-31-run-H-final.png
   :width: 480

Run H was built on a new machine from an empty build folder. ``make post-route-repair`` ran at
31a401c and ``make gds`` at 4dda3f7, both with ``THREADS=8 CPUS=0-7 BACKEND_THREADS=14
BACKEND_CPUS=0-14``. The two commits differ only in the clock trim, which no earlier stage reads.
The makefile's defaults are four front-end and eight back-end threads, and ``make gds`` with those
may place and route differently. Run H reached GDS in 3 h 43 min (02:26 to 06:09), beside the
``make lanes`` and CI runs of run record *Logic of more than 4 lanes in CI*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - setup -0.15 ns, hold +0.04 ns; insertion 2.379 to 2.604 ns on placement parasitics
   * - Global route
     - no overflow; WNS -0.66 ns and TNS -96.43 ns before repair, -0.17 and -0.95 after
   * - Detailed route
     - 0 violations, after antenna repair
   * - Route repair
     - setup +0.28 ns, hold 0.00 ns
   * - Post-route repair, four rounds
     - setup -1.303, +0.048, +0.048 and +0.048 ns, hold +0.015 ns; 69 nets, 52 memory inputs and
       12 memory outputs near their limits in round 1 (page buffer data inputs at up to 1.11 ns of
       slew against 0.6), none in round 4
   * - Clock trim
     - one buffer resized, latest register 2.623 to 2.613 ns
   * - Final database
     - setup +0.048 ns slow, hold +0.015 ns fast, TNS 0, cell and macro area 2,547,816 um2

Round 1's setup of -1.303 ns was read before its repair, on the first extraction of the route, and
its slews were mended in the same round.

Sign-off
--------

The base revision's sign-off run (``make -o gds signoff SIGNOFF_FLAGS=--record`` in a work tree at
4dda3f7, from 06:10) passed 27 checks by 5,803 s: lock, design, size, structure, bench,
placement, crossings, antenna, coverage (97.9% of lines and 97.0% of branches), grid, equiv,
parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, routing, power, rtl,
macros, lvs, ir, gatesim and mutants. Its DRC check, with the kit's extra decks, was still running
when the run was stopped at the end of the session, so the run has no verdict and wrote no record.
The ECO revision's stages ran beside it, and its sign-off run did not start.

The base's own checks (``make own-checks``) ran at 4dda3f7:

.. code-block:: text

    PASS func slow core_clk: insertion 2.617 ns at u_pages/u_widths/width[33]$_DFFE_PN0P_/CLK, 13738 pins (at most 2.7)
    PASS func slow core_clk: skew 0.524 ns, 2.093 at u_pages/u_pgbuf_out1/u_mem/A_CLK to 2.617 (at most 0.6)
    PASS func fast core_clk: insertion 1.186 ns at u_pack/spare[37]$_DFFE_PP_/CLK, 13738 pins (at most 2.7)
    PASS 2_floorplan: utilization 54.30% (cells 1716767 um2, macros 639816 um2, core 4339591 um2), target 53.0 +- 1.5
    REPORT 6_final: utilization 58.71% (cells 1907999 um2, macros 639816 um2, core 4339591 um2), +4.41 points from the floorplan
    PASS TM2.bR in jpegdec: 0 places under 5.0 um (0 TopMetal2 shapes, 0 wider than 5.0 um)
    REPORT 6_final: 478 hold buffers, 7806 um2, 0.41% of 1907999 um2 of cells (no limit set)
    FAIL iverilog stopped with 1 (log build/checks/reset_sim/iverilog.log)

Scan shift passed on all 8 chains (1,725 and 1,726 flops, 256 bits each). The clock tree passed at
both corners in both modes. The reset simulation failed because Icarus would not elaborate
``rtl/ed_scan_decoder.sv``:

.. code-block:: text

    rtl/ed_scan_decoder.sv:929: error: This assignment requires an explicit cast.

That line, new in 05c1d33, chose the map exit's next state with a conditional between two states.
cfb206b writes it as an if and else with the same logic. The reset simulation then passes (13
control outputs known after both resets and after each alone), ``make lanes`` passes 125 of 125 runs,
and ``make ci``, which now runs the reset simulation, passed on a clean clone of cfb206b in 36.2
minutes. Run H's netlist was synthesized from the line as it was before, and no sign-off check has
been run against cfb206b.

Not done
--------

- The base's DRC check and so its sign-off verdict.
- The ECO revision's sign-off run and its own checks (``make eco-checks``).
- Sign-off of main (cfb206b), whose RTL differs from 4dda3f7's in the one line above.

All three were done on this build at bb5f59b, with SIGNOFF PASS in both revisions (run record *Run
H: byte pick at 8 and 16 lanes, and sign-off of both revisions*).
