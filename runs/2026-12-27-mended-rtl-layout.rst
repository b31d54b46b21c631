Layouts of the mended RTL
=========================

We laid out the RTL with the port-fault mends twice, with the clock tree of e2ad283, using ``make
gds`` from a clean build folder each time:

- run A, the RTL of 1f00517, with the mends but with the unpacker's width copy;
- run B, the RTL of f86f57d, with the unpacker's component tag, which is the RTL on ``main``.

.. image:: 2026-12-27-mended-rtl-route.png
   :width: 480

The picture is run A's routed database.

Clock tree
----------

.. list-table:: Core clock at the slow corner, ``func``
   :header-rows: 1

   * - Stage
     - Run A
     - Run B
   * - Tree, placement estimate
     - registers 2.402 to 2.623 ns, memories 2.134 to 2.293 ns
     - registers 2.349 to 2.601 ns, memories 2.128 to 2.245 ns
   * - Global route estimate
     - registers 2.162 to 2.430 ns, memories 1.889 to 2.164 ns
     - registers 2.107 to 2.392 ns, memories 1.891 to 2.009 ns
   * - Routed, ``make clock-tree``
     - insertion 2.602 ns, skew 0.525 ns
     - insertion 2.611 ns, skew 0.600 ns
   * - Final database, ``make clock-tree``
     - insertion 2.601 ns, skew 0.525 ns
     - insertion 2.610 ns, skew 0.600 ns

On run A's routed database (``5_route.odb``, before post-route repair) ``make clock-tree`` gave::

    PASS func slow core_clk: insertion 2.602 ns at u_pages/u_reader/out_last[1]$_DFFE_PP_/CLK, 14222 pins (at most 2.7)
    PASS func slow core_clk: skew 0.525 ns, 2.077 at u_pages/u_pgbuf_out1/u_mem/A_CLK to 2.602 (at most 0.6)
    REPORT func slow core_clk: skew 0.250 ns among the 14213 flop and latch clock pins
    PASS func fast core_clk: insertion 1.168 ns at u_pages/u_reader/out_last[1]$_DFFE_PP_/CLK, 14222 pins (at most 2.7)
    PASS func fast core_clk: skew 0.243 ns, 0.925 at u_pages/u_pgbuf_out1/u_mem/A_CLK to 1.168 (at most 0.6)

On run B's routed database the check passed at every corner and in both modes, with no margin
left on skew::

    PASS func slow core_clk: insertion 2.611 ns at u_pages/u_widths/width[183]$_DFFE_PN0P_/CLK, 13734 pins (at most 2.7)
    PASS func slow core_clk: skew 0.600 ns, 2.011 at u_final.u_transpose/u_mem/B_CLK to 2.611 (at most 0.6)
    REPORT func slow core_clk: skew 0.367 ns among the 13725 flop and latch clock pins
    PASS func fast core_clk: insertion 1.143 ns at u_pages/u_widths/width[183]$_DFFE_PN0P_/CLK, 13734 pins (at most 2.7)
    PASS func fast core_clk: skew 0.243 ns, 0.900 at u_final.u_transpose/u_mem/B_CLK to 1.143 (at most 0.6)

Shift mode read the same. The skew is set by the transpose buffer, whose clock pin is aimed 0.3 ns
ahead of the registers and arrives 0.6 ns ahead of the latest one.

The same tree on the older placement of 8c17e0c read 2.755 ns, with its latest registers behind
``u_unpack``'s first ``map_entry`` gate (run record *Clock tree of the gated RTL: balancing, small
gates and slew*). On run A the latest register is in the record reader. Routing added 0.17 ns to the
global route estimate of the latest arrival, against 0.22 ns on the older placement.

Routing
-------

Both global routes had no overflow (run A: Metal2 64.8%, Metal3 60.2% of the resources), and both
detailed routes ended with 0 violations. Run B's repair at global route took setup from -1.01 ns
(TNS -102.8 ns) to -0.12 ns (TNS -0.71 ns). Repair at global route took setup from -0.58 ns (TNS -29.2 ns) to
-0.07 ns (TNS -0.19 ns) on the global route's estimate, with +0.05 ns of hold, before detailed
routing and the repair stages that follow it.

Run A's final database
----------------------

Run A reached GDS at 20:30. Its final stage reads +0.191 ns of setup slack at the slow corner (TNS
0) and +0.031 ns of hold at the fast corner, on the flow's extraction, with 1,956,315 um2 of cells
without fill. On that database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree``, slow corner, both modes
     - insertion 2.601 ns, skew 0.525 ns (0.250 ns among flops and latches)
   * - ``make clock-tree``, fast corner, both modes
     - insertion 1.168 ns, skew 0.243 ns
   * - ``signoff run --only clocks``
     - every clock item passes: clock-pin slew at most 80.2 ps at the typical corner (limit 150),
       skew at the port registers 0.096 ns, mean arrival 2.318 ns at the slow corner
   * - ``signoff run --only power``
     - 71.26 mW on the workload (clock network 25.95, sequential 30.45, combinational 8.45, macros
       6.42)

The clocks check failed on one item only, the pending row for clock-pin slew, with nothing failing
under it, and the row was then removed from ``tb/pending``.

Run B's final database
----------------------

Run B reached its final database at 21:12 and GDS at 21:14. Its final stage reads +0.127 ns of
setup slack at the slow corner (TNS 0) and +0.032 ns of hold at the fast corner, on the flow's
extraction, with 1,911,763 um2 of cells without fill, 44,552 um2 less than run A.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree``, slow corner, both modes
     - insertion 2.610 ns, skew 0.600 ns, from the transpose buffer at 2.010 ns to
       ``u_pages/u_widths/width[183]``
   * - ``make clock-tree``, fast corner, both modes
     - insertion 1.143 ns, skew 0.243 ns
   * - ``signoff run --only clocks``
     - every clock item passes: clock-pin slew at most 84.0 ps at the typical corner, skew at the port
       registers 0.148 ns, mean arrival 2.276 ns at the slow corner
   * - ``signoff run --only power``
     - 70.20 mW on the workload (clock network 24.89, sequential 30.47, combinational 8.43, macros
       6.41)

As on run A, the clocks check's one failing item was the pending slew row of the checkout it ran
from (f86f57d), which has nothing under it.

The other own checks on run B:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make utilization``
     - 54.39% at the floorplan (target 53 +- 1.5), 55.43% placed, 58.80% in the final database
   * - ``make tm2-spacing``
     - 0 TopMetal2 shapes
   * - ``make hold-buffers``
     - 613 hold buffers, 10,010 um2, 0.52% of the cell area
   * - ``make scan-shift``
     - 8 chains of 1724 and 1725 flops, every bit through after exactly its chain's length
   * - ``make reset-sim``
     - pass, after both resets and after each alone

What was not run
----------------

- The back-end stages of both runs took cores 8 to 14 from the back-end defaults of
  ``flow/backend.mk``, so they shared seven cores with each other and with a clock experiment until
  run A was moved to cores 0 to 7. Run A's route took 1 h 56 min.
- Neither run has had a full sign-off run, ECO or views.
- Run A was judged only by the checks above. Its full sign-off, ECO and views were not run, since
  its RTL is not the one on ``main``.
