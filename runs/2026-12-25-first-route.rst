First clock tree and route
==========================

This was the first run of the back-end stages (``flow/backend.mk``: ``cts``, ``route``, ``final``,
``gds``) on the whole design. It read the placement of 07:17 on the 2608.3 x 1738.8 um outline with four
lanes (127,141 cells before the tree), so its timing still carries the page manager's misses that the RTL is
being changed for. OpenROAD ran with eight threads on cores 8 to 14 (six during routing).

.. image:: 2026-12-25-first-route.png

Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Steps
   * - ``cts``
     - 8
     - spine and leaf trees under 1, setup repair (300 iterations) and hold repair 7
   * - ``route``
     - 48
     - pin access and global route 5, antenna repair 5, detailed route 30, second antenna round 8
   * - ``final`` and ``gds``
     - 2.5
     - fill, views, extraction and reports, stream

Clock tree
----------

The core clock runs from the south-west pin on a spine of sg13g2_buf_16 cells: a root at the pin, one
repeater on the 1,862 um trunk, a centre node, two half nodes, four quadrant nodes and sixteen taps.
Non-leaf clock nets route on Metal5 and TopMetal1. ``clock_tree_synthesis`` then built a tree under
each tap, clusters of at most 8 and buffers at most 200 um apart. The tap outputs arrived within
25 ps of each other at the slow corner, so the spine itself is balanced.

In this run the taps covered four bands of equal sink count. The northern band, which holds the page
channel and the memories beside it, became 960 x 640 um for a tap, and its tree took six buffer levels
where the others took four::

    03       n= 851 min 1.809 max 1.971 mean 1.953
    30       n= 850 min 2.090 max 2.255 mean 2.133
    31       n= 854 min 1.740 max 1.786 mean 1.752

(per tap: sinks and late arrival in ns at the slow corner, global-route parasitics). That tap alone
put register skew at 0.706 ns, over the 0.6 ns target. ``flow/cts.tcl`` now cuts the core into bands
of equal height instead. On the placement that was current at 07:47 this gave 0.317 ns at the same
point (insertion 1.702 to 2.019 ns). That tree was only built and globally routed as a study, and the
routed database below still has the equal-count taps. The next ``make cts`` rebuilds it.

Insertion delay and skew of the core clock, at the slow corner from late arrivals and at the fast corner
from early ones. The first three rows are ``flow/clock_report.tcl`` on the flow's own parasitics
(13,642 flop and latch clock pins). The last rows are the clock-tree own check
(``scripts/clock_tree_report.tcl``) on sign-off's extracted SPEF of this database, the same in
``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast insertion (ns)
     - Fast skew (ns)
   * - placement, after repair
     - 1.821 to 2.483
     - 0.662
     - 0.782 to 1.078
     - 0.297
   * - global route
     - 1.548 to 2.254
     - 0.706
     - 0.636 to 0.982
     - 0.346
   * - OpenROAD extraction in ``flow/final.tcl``
     - 1.062 to 1.464
     - 0.402
     - 0.408 to 0.564
     - 0.156
   * - sign-off SPEF, flops and latches
     - up to 2.587
     - 0.935
     - up to 1.234
     - 0.485
   * - sign-off SPEF, memories included
     - 1.411 to 2.587
     - 1.176
     - 0.636 to 1.234
     - 0.599

Insertion delay meets 2.7 ns, with 0.11 ns to spare at the slow corner. Skew misses 0.6 ns there, among
the flops alone too. The latest pins (``u_pages/u_dc/way_page``) hang under the deep page-channel tap.
The memories' clock pins arrive earlier still, because the tree builder gives them their own short
branch under each tap. The in-flow extraction read far less delay than sign-off's and is not to be
trusted as it stands (see below).

Routing
-------

Global routing used Metal2 to TopMetal1 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and ended without overflow::

    Metal2          335272        216692           64.63%             0 /  0 /  0
    Metal3          621027        364811           58.74%             0 /  0 /  0
    Metal4          819882        175445           21.40%             0 /  0 /  0
    Metal5         1112826        160245           14.40%             0 /  0 /  0
    TopMetal1          91912          8890            9.67%             0 /  0 /  0
    Total          2980919        926083           31.07%             0 /  0 /  0

Antenna repair after global routing found 102 violations and cleared them with 140 jumpers and 43
diodes. Detailed routing went from 28,787 markers to none in eight iterations. Its wires broke the
antenna rules on 67 nets, so 113 more diodes went in and a second detailed route again ended with no
marker. Two nets still fail ``check_antennas`` (``u_pages/u_sequencer/net55677`` and
``u_entropy.u_scan_decoder/net59604``). The stage allows one round only, so these were left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - placement, ideal clocks
     - -6.643
     - -3915.7
     - -0.249
   * - after the tree and repair
     - -4.39
     - -2739.1
     - 0.04
   * - global route
     - -5.15
     - -3803.0
     - -0.04
   * - extracted (OpenROAD, ``flow/final.tcl``)
     - -1.476
     - -257.4
     - -0.143
   * - sign-off, ``func``
     - -4.452
     - -2900
     - -0.150
   * - sign-off, ``shift``
     - met
     - 0
     - -0.906

The extraction in ``flow/final.tcl`` (``extract_parasitics`` with the platform's rules, both corners
loaded in one session) read 3 ns less setup miss and a third of the clock delay that sign-off reads.
The same extraction written as SPEF and read for each corner gave -4.344 ns, -2771.6 ns and a hold
WNS of -0.192 ns, near sign-off's, and ``flow/final.tcl`` now does that. The run table gives sign-off's
figures.

Setup repair after the tree was bounded at 300 iterations (256 buffers, 209 resizes), since the misses
come from the RTL. Hold repair with a 0.05 ns margin on both corners added 142 buffers. Routing left
6.87 m of wire and 933,839 vias, and fill added 201,957 cells (no decap). The final database holds
130,026 standard cells of 1,979,500 um2 without fill and macros (1,978,700 um2 after the tree).

Sign-off's netlist reader stopped on this run's first final netlist, because each spine buffer shared
its name with its output net (``clock_spine_centre``), and so did the two scan lockup latches and one
of their tie cells from scan stitching. ``flow/cts.tcl`` now names the spine nets ``*_out``. The routed
database of this run had its 28 clashing nets renamed in place (wires untouched) by a one-off
OpenROAD step, and fill, the final views and the GDS were then made again by ``make``. The lockup
latch names come from ``flow/scan_stitch.tcl``.

Sign-off
--------

The whole sign-off ran once on this database (``signoff run signoff/jpegdec.toml --out
build/signoff/full -j 6``). Routing, LVS, placement, grid, macros, parasitics, corners, sdc,
constrained and exceptions passed. The failures and their causes stand in ``signoff/pending``. Two
of them come from the run itself. ``files.synth`` had been synthesized again at 07:37 from RTL that
was being changed, after the 07:08 netlist that this layout was built from, so equiv and rtl compare
different designs. Hold in ``shift`` misses on the paths between the clocks (61 to 83 endpoints, worst
``u_host.u_ahb.request`` to ``u_host.u_request_sync.meta``), because the fabric clock's own tree
arrives at 0.2 to 0.5 ns and the core clock's at up to 2.6 ns, and shift mode times the two together.

Not checked in this run: the clock tree of the equal-height bands after detailed routing, and the two
remaining antenna nets after more rounds.
