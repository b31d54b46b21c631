First synthesis and placement
=============================

This was the first run of the whole design, from synthesis through detailed placement, with the outline
derived from it afterwards. The RTL was the working tree of 05:10 UTC, with ``LANES`` at 8. One file did not
yet elaborate (``pm_link.sv`` used ``input_pop`` ahead of its declaration), so the run read a copy with that
one declaration moved up. Nothing else was changed.

Netlist
-------

The figures are from the netlist as the floorplan reads it, after ABC's buffers (11,257) were removed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_pages`` (page manager)
     - 28,318
     - 3,538
   * - ``u_final`` (final pass)
     - 27,825
     - 3,883
   * - ``u_unpack`` (record unpacker)
     - 19,892
     - 1,152
   * - ``u_entropy`` (entropy decoder)
     - 13,941
     - 2,183
   * - ``u_merge`` (refinement merge)
     - 9,954
     - 1,769
   * - ``u_pack`` (record packer)
     - 7,880
     - 841
   * - ``u_host`` and the reset synchronizers
     - 155
     - 155
   * - top level
     - 834
     - 0
   * - total
     - 108,799
     - 13,521

Standard cells take 1,492,900 um2 before scan. The plan counted about 32,000 cells and 5,500 flops, so the
design as written is 3.4 times the planned cell count and 2.5 times the planned flops. It is also above the
ceiling of 64,000 cells in the sign-off limits. The plan sets ``LANES`` after this synthesis to come nearest
32,000 cells, but the lane datapath (unpack, merge, pack) is only a third of the cells, so ``LANES`` at 4
alone will not reach it.

About 11,600 flops have no reset. Each one gets its own tie cell on ``RESET_B`` (11,590 ``sg13g2_tiehi``,
92,300 um2 with the tie-low cells).

Outline
-------

The floorplan holds 2,421,300 um2 after scan replacement (13,521 flops at 14.5 um2 more each) and tie
insertion, macros included. At 53% that needs 4,568,500 um2 of core, so the core is 2619.4 x 1746.4 um
(5457 sites by 462 rows) and the die 2639.5 x 1769.0 um. The floorplan check then reads 52.9%.

A first attempt on the plan's outline (1893.6 x 1262.5 um core) stopped in global placement::

    [ERROR GPL-0301] Utilization 172.119 % exceeds 100%.

Placement
---------

Global placement raised its target density from 0.60 to 0.71 to fit the cells, and timing-driven repair
grew the area by 8%. Detailed placement moved cells 2.6 um on average. The chains came out as::

    [INFO FLW-0005] stitched 13521 flops into 8 chains of 1691 1690 1690 1690 1690 1690 1690 1690, with 2 lockup latches

The floorplan and scan check passed all 25 items, and ``signoff run --early`` on ``3_place.odb`` passed
sdc, constrained and exceptions in both modes (with port entries for the scan ports and for shift mode,
which the sign-off configuration does not have yet).

.. image:: 2026-12-25-first-placement.png

Timing
------

Slow corner, 5% OCV, 0.22 ns setup uncertainty, ideal clocks, placement parasitics: WNS -8.717 ns, TNS
-7798.4 ns over 3,132 failing endpoints. Hold at the fast corner is -0.250 ns before any hold repair. No slew,
capacitance or fanout limit is broken after repair_design.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Failing endpoints
     - Worst (ns)
     - Worst path
   * - ``u_pages`` to ``u_entropy``
     - 200
     - -8.717
     - ``u_reader/count_plane`` through the reader's length sums to ``u_block_counter.mcu_y``
   * - ``u_entropy`` to ``u_entropy``
     - 59
     - -5.673
     - ``u_huffman`` read data to ``u_scan_decoder/dc_value``
   * - ``u_pages`` to ``u_pages``
     - 1,845
     - -5.333
     - ``u_reader/count_plane`` to ``u_dc/slot``
   * - ``u_pages`` to ``u_pack``
     - 395
     - -4.689
     - ``u_reader/count_plane`` to ``u_pack/accumulator``
   * - ``u_final`` to ``u_final``
     - 596
     - -0.732
     - ``u_column_drain.write_pair`` to ``u_pixel_output.pixel``
   * - ``u_merge`` to ``u_merge``
     - 31
     - -0.571
     - ``beat`` to ``mg_data``
   * - ``u_unpack`` to ``u_unpack``
     - 5
     - -0.362
     - ``window`` to ``cf_data``
   * - ``u_pack`` to ``u_unpack``
     - 1
     - -0.160
     - ``group_valid`` to ``map_queue``

The worst path is about 45 cells deep: the record reader adds up its bit-plane counts
(``count_plane``) and the sum runs combinationally through the page manager into the entropy decoder's
block counter and the DC store. The Huffman read data, which arrives late from the SRAM, is also used
without a register. Both need pipelining in the RTL. The final pass, merge and unpacker are within
0.75 ns, which placement repair after the clock tree may close.

Not run or not checked
----------------------

- No clock tree, routing, extraction or hold repair, so the figures are estimates from placement.
- The testbench and ``signoff run --only lock,design,bench`` were not part of this run.
- The outline will be derived again once the RTL compiles as committed.
