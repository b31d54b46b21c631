Runs of make signoff and the post-route repair on the routed database
======================================================================

We ran ``make signoff`` five times on the RTL of 8052fc1 (HEAD's RTL until the synthesis change), each
in a checkout of its own under ``/var/cache/jpegdec``, with the flow of the commit named. Each run
pinned its cores and threads on the command line (``CPUS``, ``BACKEND_CPUS``, ``BACKEND_THREADS``).
runA, runB and runD started from a clean clone. runC and runE were seeded with an earlier run's
stages, and ``make`` kept every stage whose inputs had the same content and reran the rest.

.. image:: 2026-12-25-post-route-repair.png

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Start
     - Reached
   * - runA
     - 5d67712, the flow of the frozen RTL's route
     - clean clone
     - sign-off until DRC, then stopped to free its cores
   * - runB
     - 5ec5d6b, skew balancing and the memory-pin pass
     - clean clone
     - sign-off until DRC, then stopped to free its cores
   * - runC
     - dd351a5, the post-route margin pass for every net
     - runB's stages through routing
     - sign-off killed by the kernel (out of memory, with three other runs on the machine) after the
       IR check, so DRC, rtl and mutants did not finish; own checks complete
   * - runE
     - a9ca994, a side branch: dd351a5 with the commit 93f414f of the routed-database stage applied, so the same flow as
       93f414f with the stock synthesis
     - runC's stages through the post-route repair
     - whole sign-off and own checks
   * - runD
     - 93f414f, HEAD's synthesis that keeps register names, with the routed-database stage
     - clean clone
     - see below

Stage times
-----------

From runB's logs (four threads for synthesis and placement, five for the later stages) and runE's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2
   * - floorplan and placement
     - 8
   * - clock tree, balancing and shift hold repair
     - 5
   * - global and detailed route with antenna rounds
     - 71
   * - post-route repair (runB; 28 in runC)
     - 22
   * - extraction and routed-database stage (runE)
     - 25
   * - fill, final and GDS
     - 5
   * - sign-off (runE, six jobs)
     - 66

Sign-off by run
---------------

Only the checks that failed in some run are listed. Every run passed lock, design, size, bench,
coverage, structure, placement, grid, antenna, crossings, equiv, parasitics, corners, routing,
constrained, exceptions, sdc and power, and, where they ran, lvs, gatesim, macros and ir.

.. list-table::
   :header-rows: 1

   * - Check
     - runA
     - runB
     - runC
     - runE
   * - setup, slow corner
     - -0.464 ns, 3 endpoints (sequencer into ``u_pgbuf_out1`` ``A_DIN[7]``)
     - -0.059 ns, 2 endpoints (header parser)
     - -0.102 ns, 2 endpoints (sequencer into ``u_pgbuf_out1`` ``A_DIN[7]``)
     - pass, +0.232 ns
   * - recovery, slow corner
     - pass
     - -0.122 ns, 8 endpoints (core reset into the width table)
     - -0.122 ns, 8 endpoints
     - pass, +0.834 ns
   * - hold, fast corner
     - pass
     - pass
     - pass
     - pass, +0.034 ns
   * - slew, slow corner
     - 77 pins, worst 1.707 ns
     - 90 pins, worst 1.667 ns
     - 82 pins, worst 1.667 ns
     - 3 pins, worst 1.096 ns
   * - slew, typical and fast corners
     - 37 pins (typical)
     - 28 (typical), 1 (fast)
     - 26 (typical), 1 (fast)
     - pass
   * - capacitance
     - 2 pins, worst 67.1 fF (memory outputs)
     - pass
     - pass
     - pass
   * - port skew
     - pass
     - pass
     - pass
     - pass
   * - drc
     - not finished
     - not finished
     - not finished
     - 0 violations (65 minutes)
   * - rtl
     - not reached
     - not reached
     - not finished
     - open, 3038 of 13,461 registers and 183 memory inputs not proved

In runA to runC the worst slews were a ``sg13g2_buf_1`` that the post-route repair had put on a
long header-parser net (three antenna diodes on it), memory data inputs behind long-wire buffers
that the repair had placed up to 440 um from the pin (1.2 ns), and a ``sg13g2_buf_1`` on the core
reset at 1.24 ns, which made the recovery miss. The setup misses into ``A_DIN[7]`` came from the
same slow memory-pin slews. The margin passes in the post-route repair (5ec5d6b, dd351a5) judged the
nets that the repair itself had just added from estimates, so they missed most of these.

The stage on the routed database (``flow/route_eco.tcl`` when these runs were made, named the ECO then,
and since part of the base flow's post-route repair as ``flow/post_route_repair.tcl``) reads the extraction of the routed database and takes every
net with a pin over 0.8 ns, a memory input over 0.45 ns or a memory output over 45 fF. In runE it
took 65 nets, resized 61 drivers to the size 8 buffer or inverter and put 4 buffers in, then routed
the changed nets again (0 router markers, 4 antenna nets and 5 diodes, then 0). The flow's extraction
of the final database read setup +0.199 ns and hold +0.020 ns.

Three pins still break their slew limit in runE. Two are one net of the page buffer's write data,
``u_pages/u_pgbuf_out1/net37497`` (a ``sg13g2_buf_1`` into a ``sg13g2_buf_2``), which the stage did not
edit. Its detailed route rerouted the net, and its extracted load grew from 0.105 to 0.152 pF. The
third is ``u_pgbuf_out0`` ``A_DIN[20]`` at 0.612 ns against 0.595. The stage read the extraction only
before its own route, so a second round on the extraction after it is the next fix.

Own checks (runC and runE)
--------------------------

runE's own checks, which ``make signoff`` ran after sign-off, all pass. runC's gave the same figures,
apart from the final utilization (57.12%).

- Scan shift: 8 chains of 1689 to 1690 flops (2 lockup latches on chain 0), 256 bits through each
  after exactly its length, 13,516 scan flops on a chain.
- Four-state reset simulation: the 13 control outputs are known after both resets and after each
  alone.
- Clock tree, both modes: insertion 1.832 ns slow and 0.801 ns fast (limit 2.7), skew 0.411 ns slow
  and 0.184 ns fast (limit 0.6), 0.250 and 0.108 ns among flops and latches. The earliest sink is the
  transpose memory, which the balancing keeps 0.3 ns ahead.
- Utilization: 53.10% at the floorplan, 57.15% in the final database.
- TopMetal2: no shape.
- Hold buffers: 447, 7,299 um2, 0.40% of the cell area.

runE's sign-off verdict was FAIL. Under the pending list of that run, clocks and electrical failed
only on its rows for port skew and capacitance, under which nothing failed any more, and record on
the setup slack (0.232 ns against the 0.065 ns recorded for the frozen RTL's route). The two rows were
removed and the slew row rewritten, and sign-off ran again on the same layout with ``--record``
(``build/signoff/record``, 65 minutes): SIGNOFF OPEN, 27 checks passed, open only rtl and electrical,
both on the pending list, and its figures are now ``runs/signoff.csv``.

runD
----

runD is a clean clone of 93f414f, which has the synthesis that keeps the RTL's register names (run
record *Final netlist against the RTL*) and the routed-database stage. With four threads it reached the tree at
19:45 (register skew 0.219 ns, all sinks 0.471 ns in the flow's report, setup 0.00 ns after the tree's
repair, hold +0.04 ns) and the end of routing at about 21:00 (setup -0.17 ns and TNS -1.96 ns on
global routes after their repair, no overflow; -0.03 ns on the route's extraction). The post-route
repair buffered 59 memory nets and 12 others, the routed-database stage took 75 nets (67 drivers resized, 8 buffers),
and the GDS was written at 22:14. The flow's extraction of its final database reads setup +0.051 ns
and hold +0.029 ns, and 0.514 ns of clock skew over all sinks at the slow corner in the flow's report
(both corners loaded). Its sign-off and own checks had not finished when this record was written.
