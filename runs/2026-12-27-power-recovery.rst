Power recovery: clock gates and a lighter clock tree
=====================================================

Release 1.0 (028c89c) drew 150.4 mW at the typical corner on the testbench's workload, and nine
tenths of it followed the clock. This record measures where that power went, derives the clock
gating plan from the registers' load activity, and gives the figures of the first layout of the
gated RTL.

Release 1.0, measured
---------------------

We rebuilt 028c89c's base to GDS with ``make gds`` on this machine (2 h 47 min, the same repair
rounds as before) and ran ``signoff run signoff/jpegdec.toml --only power`` on it (406 s). It gave
150.36 mW, as the release record. ``scripts/power_breakdown.py`` sums the run's
``power/instances.tsv`` by unit and group, with the clock network's cells found by
``scripts/clock_network.tcl`` on the same database.

.. list-table:: Power of release 1.0 by unit and group (mW, typical corner)
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - Macros
     - Total
   * - Clock network
     - 67.09
     -
     -
     -
     - 67.09
   * - Page manager
     -
     - 27.31
     - 0.79
     - 3.12
     - 31.23
   * - Record path
     -
     - 16.31
     - 1.69
     -
     - 18.00
   * - Final pass
     -
     - 11.62
     - 3.93
     - 1.43
     - 16.99
   * - Entropy decoder
     -
     - 12.27
     - 1.56
     - 1.94
     - 15.77
   * - Host interface, top and repair cells
     -
     - 0.81
     - 0.48
     -
     - 1.28
   * - All
     - 67.09
     - 68.33
     - 8.45
     - 6.49
     - 150.36

Sign-off's own groups read 67.34 mW for the clock, 68.33 sequential, 8.20 combinational and 6.49
for the macros. The script puts a clock net's switching power on its driver, as sign-off's table
does, and counts every cell of the tree as clock.

.. list-table:: The clock network of release 1.0
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Wire (mm)
     - Power (mW)
   * - Spine (trunk, H nodes, taps, gate feeds)
     - 32
     - 1,372
     - 13.9
     - 1.14
   * - Tap trees
     - 2,072
     - 90,686
     - 251.9
     - 58.20
   * - Clock gates
     - 70
     - 2,159
     -
     - 0.16
   * - Gate trees
     - 697
     - 29,203
     - 83.7
     - 7.22
   * - Skew pads
     - 52
     - 472
     -
     - 0.24
   * - Fabric clock tree
     - 26
     - 856
     - 1.7
     - 0.37

The leaf nets (1,912 nets to 13,523 clock pins) hold 211.1 mm of the 351.2 mm of clock wire. Almost
every tree buffer was a ``sg13g2_buf_16``: the builder was offered ``buf_8`` and ``buf_16`` and took
the larger nearly everywhere, so the tap trees alone drew 58 mW, most of it internal power of
buffers that drive eight flops each.

Load activity
-------------

``make load-activity`` runs the workload on the RTL with a counter on every bank's load condition
(a bank being the flops of one instance that share one condition). On 1.0's RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Sequential power (mW)
     - Mean load activity
     - Flop clock edges per cycle
   * - Entropy decoder
     - 2,223
     - 12.27
     - 11.6%
     - 2,223
   * - Record path
     - 3,150
     - 16.31
     - 16.7%
     - 3,150
   * - Page manager
     - 5,018
     - 27.31
     - 24.9%
     - 5,018
   * - Final pass
     - 3,042
     - 11.62
     - 55.2%
     - 1,762
   * - Host interface and top
     - 156
     - 0.76
     - 12.2%
     - 156

Of 13,589 flops, 7,592 sat in banks that load in under 5% of cycles, yet only the final pass's
2,581 flops were gated. The plan that follows is in the specification (*Koblenz-JPEGDEC
specification*, section *Clock gating*), and the review of it in the design review (section
*Review of the clock gating plan*).

The gated RTL
-------------

With the plan's rules the RTL gained 218 gates, 288 in all, and 9,930 of the 13,589 flops now sit
behind a gate. Flop clock edges per core cycle in the workload fall from 12,309 to 5,182 (``make
load-activity`` on 8c17e0c). The bench passes 12 of 12 with the figures unchanged (symbol 2.987
cycles, refinement 15.898 per block, final pass 32, 61,571 cycles), and the CI checks pass on the
merged RTL (``signoff run --only lock,design,bench,coverage,mutants``): coverage 97.9% of lines and
97.2% of branches, mutants 49 caught, 5 equivalent, 4 set aside and the one known survivor (the lost
reset of ``stage4_valid``, record *Mutant survivors: three new test cases*).

Two faults came up on the way and are in the design review. With ``test_mode`` at 1 the gates are
open, and a gated register without its load condition loaded on every edge: the bench's
``reset_min`` run read ``POOL_FIRST`` as 6 after the reset bypass. Every gated register now keeps its
condition. Arrays gated entry by entry were read by Yosys as memories whose write ports sit on
different clocks, which ``memory_map`` skips; those arrays are packed, and the synthesized netlist
has all 13,514 flops.

Clock tree
----------

We judged the tree at the tree stage and at global route on the placement of the gated RTL, with
the flow's own clock report (``5_grt_clock.txt``). Power is OpenSTA's clock group at the typical
corner with default activity, on the tree stage's database.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock group (mW)
     - Insertion, slow, global route (ns)
     - Registers and memories, spread (ns)
   * - 1.0's tree on 1.0's placement (buf_8 and buf_16)
     - 61.8
     - 2.54
     - 0.52
   * - buf_4 and buf_8 throughout, gated RTL (first layout)
     - 22.9
     - 3.13
     - 0.61
   * - buf_4 clusters, buf_8 and buf_16 above, gated RTL (now in the flow)
     - 25.7
     - 2.82
     - 0.65

Two other changes to the skew balancing were tried at the tree stage and dropped: rounding each
chain to the nearest pad, which kept adding pads round after round (492 pads, 0.63 ns of spread),
and aiming every branch at the clock's latest sink from the root down, which overshot once the pads
proved slower than assumed (0.77 ns). A tree of our own below every gate, eight registers to a
buffer, made the gates' branches slower still (4.8 ns at the tree stage against 3.7). Each gate's
registers add the gate and its tree to their branch, and the balancing then delays the ungated
branches to match.

The global-route report proved a poor judge of the routed tree. ``make clock-tree`` extracts the
routed database itself, and on 1.0's layout it reads 1.920 ns of insertion and 0.498 ns of skew
where the global-route report had read 2.54 and 0.52. On the gated RTL's routed and repaired
database (tree of a776730, buf_4 and buf_8 throughout) it reads 2.425 ns of insertion, within the
limit, and 0.800 ns of skew at the slow corner in both modes, 0.759 ns among flops and latches
alone, where the global-route report had read 3.13 and 0.61. The fast corner reads 1.052 and 0.351
ns. Skew is the open item of this layout (``tb/pending``). The tree of 4090e1b, with stronger upper
levels, has been judged only at global route so far.

The final stage's own clock report on the same layout, which reads the SPEF that the stage wrote,
gives registers 2.702 to 3.164 ns and memories 2.601 to 2.749 ns at the slow corner (0.563 ns from
the earliest memory to the latest register), against ``make clock-tree``'s 1.625 to 2.425 ns from
its own extraction in the session. On 1.0's final database the two read 2.557 and 1.920 ns of
insertion. We have not yet found why the two extractions of one database differ by 0.6 ns of
insertion, and the skew limit is judged by ``make clock-tree``.

First layout of the gated RTL
-----------------------------

``make gds`` of the gated RTL (8c17e0c's RTL with the tree of a776730, buf_4 and buf_8 throughout)
on cores 8 to 14 beside the other runs of this record, in 2 h 56 min to GDS. Sign-off's power check
ran first on the routed and repaired database (``5_repair.odb``, ``signoff run
signoff/jpegdec.toml -D build=... --only power``, 364 s), which gave 69.88 mW, and again on the
final database, which gave 69.882 mW. The table gives the first run's groups.

.. image:: 2026-12-27-gated-first-layout.png
   :width: 480

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Gated RTL, first layout
   * - Clock network
     - 67.34
     - 24.53
   * - Sequential
     - 68.33
     - 30.53
   * - Combinational
     - 8.20
     - 8.32
   * - Macros
     - 6.49
     - 6.49
   * - Total
     - 150.36
     - 69.88

By unit the final pass now draws the most (16.65 mW, 11.41 of it sequential), because its
transforms' gates are opened by ``advance``, which is also true while the pass is idle. The page
manager follows with 16.47 mW (12.54 sequential), then the entropy decoder (6.26) and the record
path (5.16). The clock network splits into the spine (1.24 mW), tap trees (16.01), gates (0.63),
gate trees (5.39), pads (1.04) and the fabric clock's tree (0.23).

.. list-table:: The clock network of the first layout
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Wire (mm)
   * - Spine
     - 53
     - 1,925
     - 16.6
   * - Tap trees
     - 1,054
     - 21,615
     - 142.9
   * - Clock gates
     - 288
     - 8,883
     -
   * - Gate trees
     - 2,943
     - 61,145
     - 321.6
   * - Skew pads
     - 140
     - 1,428
     -
   * - Fabric clock tree
     - 26
     - 486
     - 1.8

The 4,504 cells of the clock network (2,879 buffers and 70 gates in 1.0) take 95,483 um2, against
124,747 um2 in 1.0, and the leaf nets hold 278.8 mm of the 483.0 mm of clock wire.

Sign-off's clocks check on the final database (``--only clocks``, 569 s) failed on clock-pin slew:
170.5 ps at the typical corner against 150 ps, on 4 of 13,516 pins at the end of one gate's tree
(``u_unpack/map_queue[45]``), in both modes. Its other figures: mean clock arrival 2.863 ns at the
slow corner, clock skew 0.496 ns by its own measure, port skew 0.192 ns. Both misses stand in
``tb/pending``.

What was not run on this layout: sign-off's other checks, the ECO and its sign-off, and the own
checks other than ``make clock-tree``.
