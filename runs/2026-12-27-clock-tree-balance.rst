Clock tree of the gated RTL: balancing, small gates and slew
===========================================================

The first layout of the gated RTL missed the insertion limit (3.164 ns at the slow corner by the
final stage's report) and sign-off's clock-pin slew (170.5 ps at the typical corner on four pins of
``u_unpack``'s ``map_entry`` gate). The tree of 4090e1b, with buf_8 and buf_16 above the clusters,
had been judged only at global route. This record reads that tree's arrivals branch by branch, and
gives the changes to ``flow/cts.tcl`` and their figures.

The check on a routed database
------------------------------

``make clock-tree`` extracted a routed database in its own session and read the arrivals at once,
but an extraction reaches the timer only through a SPEF read, so its figures were those of no wire
parasitics at all. It now writes the extraction, scales its capacitance as sign-off does (1.12 at
the slow corner, 0.88 at the fast one) and reads it back, and fails where a clock net carries no
parasitics. On the routed database of main at 0485698 (RTL of 8c17e0c, tree of 4090e1b):

.. code-block:: text

   FAIL func slow core_clk: insertion 3.017 ns at u_pages/u_reader/store_map[149]$_DFFE_PP_/CLK, 13451 pins (at most 2.7)
   FAIL func slow core_clk: skew 0.699 ns, 2.318 at u_entropy.u_huffman/u_mem/A_CLK to 3.017 (at most 0.6)
   PASS func fast core_clk: insertion 1.315 ns at u_unpack/map_queue[7]$_DFFE_PP_/CLK, 13451 pins (at most 2.7)
   PASS func fast core_clk: skew 0.307 ns, 1.009 at u_entropy.u_huffman/u_mem/A_CLK to 1.315 (at most 0.6)

The shift mode reads the same. The script as it stood read 2.203 ns of insertion (a pass) and
0.747 ns of skew on the same database, the flow's own SPEF read back at nominal capacitance gives
2.932 ns, and the route stage's report at global route had read 2.884 and 0.648 ns. The routed
layout therefore reads about 0.13 ns more insertion and 0.05 ns more skew than global route, and we
judge trees at global route with that margin. A SPEF with the trunk's net left out stops the check
with ``FAIL 1 of 3781 clock nets without parasitics, such as clock_spine_trunk_out``.

The ECO's sign-off now lists the kit's three corners with the fast one's cells from its
``fast_lib`` variable. An early run of ``signoff/jpegdec_eco.toml`` on the placed database with
``-D fast_lib`` naming a copy of the kit's fast Liberty read that copy in both modes' fast sessions
and passed sdc, constrained and exceptions.

How the figures were taken
--------------------------

Every tree below was built by ``flow/cts.tcl`` up to ``4_1_tree.odb`` on one placement of the gated
RTL (8c17e0c, ``3_place.odb`` of a full ``make gds`` of main). Arrivals are read one corner a
session with the SDC's derates: at the tree stage from the placement estimate with clock wires as
Metal4, as the stage itself sees them, and at global route after the route stage's layer settings
and ``global_route`` with ``estimate_parasitics -global_routing``. Insertion is the latest rising
arrival at a core clock pin, skew the spread over registers and memories, as ``make clock-tree``
counts them. Slew is the larger of rise and fall at a flop's clock pin. A script of our own walked
each pin's path up to the clock port and took out the pads' own delays, which gives the arrival
that the tree would have had without balancing.

The tree of 4090e1b
-------------------

At the tree stage the unpadded arrivals spread from 1.48 to 2.50 ns, the small gates' registers the
latest (hung at the leaves of a tap's tree, three buffer levels below the tap). After balancing
the latest register was 3.078 ns, 0.58 ns above the latest unpadded one, and every one of the
13,451 clock pins had a pad on its path:

.. code-block:: text

   clock_spine_quadrant_0_1   buf_16   in 0.871
   clock_pad_17051145         buf_8    in 1.026   shared chain at the members' centroid
   clock_pad_16951144         buf_8    in 1.139
   clock_pad_17151146         buf_2    in 1.404   495 um of wire from the chain
   clock_tap_1_3              buf_16   in 1.638
   ...
   even_entry[105]            flop     at 3.078

Two faults made it:

- A branch that one round's pads had made late became the aim of every other branch in the next
  round, since each branch was aimed at its parent's latest sink. The round-by-round pad counts
  (166, 193, 198 buffers) only ever rose.
- A shared chain stood at the centroid of the branches it fed. For branches spread over a quadrant
  that made a detour of up to 800 um, and such a pad took 0.25 ns where the rounds assumed 0.12.

Changes
-------

- No branch is aimed later than the latest sink of the tree as built. A pad that leaves its
  branch later than that by half its own delay comes out again, the deepest first.
- A shared chain stands at its driver and repeats the driver's buffer, whose own delay sets its
  length. The rest of each lead is made of buf_2 pads, rounded to the nearest pad, whose delay is
  taken from the pads already in front of the same kind of cell (0.18 to 0.26 ns in front of a
  spine buffer, 0.13 in a chain).
- Each tap drives a buffer for its registers and memories, whose tree the builder makes, and feeds
  of at most eight small gates each (43 feeds).
- A register over 200 um from a driver other than a cluster buffer gets a buf_8 halfway along its
  wire (96), and a cluster whose pins read over 120 ps at the slow corner gets a buf_8 (13).

Feeding the four gates over 500 registers from the half nodes was tried as well and dropped: the
extra loads slowed every quadrant node by about 0.09 ns, and the aim rose from 2.575 to 2.687 ns.

Results
-------

.. list-table:: Core clock, slow corner, ``func``
   :header-rows: 1

   * - Tree
     - Insertion, tree stage (ns)
     - Skew, tree stage (ns)
     - Insertion, global route (ns)
     - Skew, global route (ns)
     - Slew at global route (ps)
   * - 4090e1b
     - 3.078
     - 0.552
     - 2.884
     - 0.648
     - not read
   * - Balancing and small-gate feeds
     - 2.644
     - 0.451
     - 2.480
     - 0.551
     - 184.3
   * - Present tree
     - 2.654
     - 0.418
     - 2.510
     - 0.475
     - 153.0

The 4090e1b row at global route is the route stage's own report (``5_grt_clock.txt``), which loads
both corners. The other rows at global route are the tree-stage database before the stage's timing
repair. The tree-stage slew of the present tree is at most 119.4 ps, and at global route one
pin reads over 150 ps at the slow corner (``u_unpack/map_queue[2]``); sign-off judges it at the
typical corner on the routed layout. With the slew repair judged by the estimate alone, the
map_entry gate's registers read 223 ps at global route where the placement estimate had read 105 to
118 ps, so far registers now get a buffer by distance as well.

OpenSTA's clock group at the typical corner with default activity reads 33.3 mW on the present
tree's tree-stage database against 33.2 mW for 4090e1b's, with 3,656 clock buffers against 3,493.

Route of the present tree
-------------------------

``make route`` of the present tree (e2ad283) on the same placement, with four threads. The tree
stage ended at -0.06 ns of setup slack (TNS -0.08) where 4090e1b's had ended at -0.24 (-1.18), and
the route stage's report at global route read 2.151 to 2.532 ns for the registers and 2.054 to 2.150
for the memories. ``make clock-tree`` on ``5_route.odb``:

.. code-block:: text

   FAIL func slow core_clk: insertion 2.755 ns at u_unpack/map_queue[10]$_DFFE_PP_/CLK, 13451 pins (at most 2.7)
   PASS func slow core_clk: skew 0.552 ns, 2.203 at u_pages/u_pgbuf_out0/u_mem/A_CLK to 2.755 (at most 0.6)
   PASS func fast core_clk: insertion 1.268 ns at u_unpack/map_queue[10]$_DFFE_PP_/CLK, 13451 pins (at most 2.7)
   PASS func fast core_clk: skew 0.283 ns, 0.985 at u_pages/u_pgbuf_out0/u_mem/A_CLK to 1.268 (at most 0.6)

Shift mode reads the same. The largest register clock slew on the routed extraction is 132.5 ps at
the slow corner (``u_pages/buffer_data[139]``). Routing added 0.1 to 0.31 ns to each register's
arrival at global route, 0.18 ns on average, and the most on the registers of the first
``map_entry`` gate: four of them lie 300 um south of the gate's tree, each behind its own buf_8
halfway along a wire of the page channel, and they are 0.09 ns later than any other register.

.. code-block:: text

   clkbuf_4_2_0_u_unpack\/g_map_entry\[0\].u_map_gate.gclk   buf_16   in 2.350   (2011, 1410)
   u_unpack/clock_slew_5051025                                  buf_8    in 2.571   (1976, 1172)
   u_unpack/map_queue[10]                                       flop     at 2.755   (1941, 1104)

Sign-off on the routed and repaired database (``5_repair.odb`` given as the build's final database,
``signoff run signoff/jpegdec.toml --only clocks`` and then ``--only power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Gated RTL, first layout
     - Present tree, first route
   * - Clock-pin slew, typical corner
     - 170.5 ps on 4 pins (fail)
     - 94.8 ps (pass)
   * - Mean clock arrival, slow corner
     - 2.863 ns
     - 2.362 ns
   * - Clock skew, sign-off's measure
     - 0.496 ns
     - 0.430 ns
   * - Port skew
     - 0.192 ns
     - 0.111 ns
   * - Workload power, typical corner
     - 69.88 mW
     - 70.33 mW
   * - Clock network
     - 24.53 mW
     - 25.18 mW

Every item of the clocks check passed. The check failed only because the pending row of the slew
(``jpegdec:clocks:slew/*``) now has nothing under it.

What was not run: the final stages of the present tree and the rest of sign-off on it. The first ``replace_cell`` in the slew repair stopped a later ``insert_buffer`` with
EST-0104, so the clusters are resized after the buffers go in.
