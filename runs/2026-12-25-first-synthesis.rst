First synthesis and placement
=============================

These were the first runs of the whole design from synthesis through detailed placement. The RTL was
still being written, so each run names the state of the working tree that it read. ``LANES`` was 8
throughout. Timing is at the slow corner with 5% OCV, 0.22 ns setup uncertainty, ideal clocks and
placement parasitics, hold at the fast corner before any hold repair.

- At 05:10 UTC ``pm_link.sv`` used ``input_pop`` ahead of its declaration, so that run read a copy with
  the one declaration moved up.
- At 05:30 the working tree elaborated as it stood, and the outline was derived from it.
- At 05:50 the RTL had grown again. That netlist is the one described below, first with the stock
  synthesis script and then with Yosys's generic ABC pass left out (``SYNTH_ARGS = -noabc``), which is
  what the flow now uses (see the synthesis run-time record).

Netlist
-------

The 05:50 RTL, as the floorplan reads it after ABC's buffers are removed, with the stock script:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_pages`` (page manager)
     - 29,236
     - 3,679
   * - ``u_final`` (final pass)
     - 27,882
     - 4,031
   * - ``u_entropy`` (entropy decoder)
     - 17,629
     - 2,033
   * - ``u_unpack`` (record unpacker)
     - 10,403
     - 931
   * - ``u_merge`` (refinement merge)
     - 9,989
     - 1,874
   * - ``u_pack`` (record packer)
     - 8,827
     - 974
   * - ``u_host`` and the reset synchronizers
     - 155
     - 155
   * - top level
     - 835
     - 0
   * - total
     - 104,956
     - 13,677

Synthesis wrote 115,730 cells, of which 10,774 were ABC's buffers. Standard cells take 1,469,000 um2
before scan. With ``-noabc`` the same RTL gives 112,733 cells without ABC's buffers (1,531,900 um2) and
13,698 flops.

The plan counted about 32,000 cells and 5,500 flops, so the design as written has 3.3 times the cells
and 2.5 times the flops. It is also above the ceiling of 64,000 cells in the sign-off limits. The plan
sets ``LANES`` after this synthesis to come nearest 32,000 cells, but the lane datapath (unpack, merge,
pack) holds only a quarter of the cells, so ``LANES`` at 4 alone will not reach it.

About 11,700 flops have no reset. The floorplan gives each of them a tie cell on ``RESET_B``
(repair_tie_fanout), and detailed placement then lets neighbouring pins share one, up to eight::

    [INFO FLW-0020] 11664 sg13g2_tiehi cells shared as 2657
    [INFO FLW-0020] 1163 sg13g2_tielo cells shared as 169

Outline
-------

The outline follows the netlist as the floorplan holds it, after scan replacement (14.5 um2 more for
each flop) and tie insertion, macros included. The first attempt on the plan's outline (1893.6 x
1262.5 um core) stopped in global placement::

    [ERROR GPL-0301] Utilization 172.119 % exceeds 100%.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells and macros at the floorplan (um2)
     - Core (um)
     - Utilization
   * - 05:10
     - 2,421,300
     - 2619.4 x 1746.4
     - 52.9%
   * - 05:30
     - 2,352,500
     - 2619.4 x 1746.4
     - 51.4%
   * - 05:50, stock script
     - 2,400,200
     - 2608.3 x 1738.8
     - 52.9%
   * - 05:50, ``-noabc``
     - 2,463,600
     - 2642.4 x 1761.5
     - 52.9%

The last row is the outline in the floorplan script. It will move with the RTL until RTL freeze, which
is why the floorplan check allows 1.5 points.

Placement
---------

Global placement raised its target density from 0.60 to 0.71 to fit the cells. Detailed placement
moved cells 2.6 um on average. The chains of the 05:50 RTL came out as::

    [INFO FLW-0005] stitched 13677 flops into 8 chains of 1710 1710 1710 1710 1710 1709 1709 1709, with 2 lockup latches

The floorplan and scan check passed all 25 items on the 05:10 and 05:50 placements, and ``signoff run --early`` on the
05:10 placement passed sdc, constrained and exceptions in both modes, with port entries for the scan
ports and for shift mode that the sign-off configuration does not have yet.

.. image:: 2026-12-25-first-placement.png

Timing
------

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
   * - 05:10
     - -8.717
     - -7798.4
     - 3,132
     - -0.250
   * - 05:30
     - -5.695
     - -3816.9
     - 2,836
     - -0.255
   * - 05:50, stock script
     - -6.550
     - -5052.8
     - 2,573
     - -0.250
   * - 05:50, ``-noabc``
     - -5.038
     - -2983.2
     - 2,411
     - -0.259

Worst path of each pair of units in the 05:50 run with ``-noabc``, the flow as it stands:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Failing endpoints
     - Worst (ns)
     - Worst path
   * - ``u_pages`` to ``u_entropy``
     - 54
     - -5.038
     - ``u_link.tag_head`` to ``u_block_counter.mcu_x``
   * - ``pg_wdata_ready`` to ``u_entropy``
     - 190
     - -4.979
     - port to ``u_bit_window/read_pointer``
   * - ``u_pages`` to ``u_pack``
     - 149
     - -2.946
     - ``u_reader/field_bits`` to ``u_pack/pk_data``
   * - ``u_pages`` to ``u_pages``
     - 1,502
     - -2.939
     - ``u_sequencer/width_comp`` to ``u_reader/field_bits``
   * - ``pg_wdata_ready`` to ``u_pages``
     - 308
     - -2.370
     - port to ``u_reader/map_entry``
   * - ``u_entropy`` to ``u_entropy``
     - 10
     - -1.612
     - ``u_bit_window/read_pointer`` to the address of ``u_huffman``
   * - ``u_pack`` to ``u_merge``
     - 104
     - -0.736
     - ``u_pack/shift`` to ``staged_set``
   * - ``pg_wcmd_ready`` to ``u_pages``
     - 80
     - -0.423
     - port to ``u_link.done_page``
   * - ``u_unpack`` to ``u_unpack``
     - 7
     - -0.153
     - ``window_index`` to ``cf_data``
   * - ``u_final`` to ``u_final``
     - 7
     - -0.125
     - ``u_column_drain.count`` to ``upper_sample``

The page manager binds. Its link state (``tag_head``) and the record reader's field-width sums
(``field_bits``, in earlier runs ``count_plane``) run combinationally through the page manager into the
entropy decoder's block counter and bit window, the DC store and the packer, 40 to 45 cells deep.
``pg_wdata_ready`` and ``pg_wcmd_ready`` are used without a register, although every port is meant to
be registered inside the block, and with the 3.75 ns input budget ``pg_wdata_ready`` has only 3.5 ns to
reach the decoder's read pointer. These paths need pipelining or registers in the RTL. The Huffman
address path misses by 1.6 ns. The rest is within 0.75 ns, which repair after the clock tree may close.
One output pin of ``u_pgbuf_out0`` is over its 0.06 pF load limit by 0.01 pF after repair_design.

Not run or not checked
----------------------

- No clock tree, routing, extraction or timing repair, so all figures are placement estimates.
- ``signoff run --only lock,design,bench`` and the testbench were not part of these runs.
- The early sign-off run was repeated only on the 05:10 placement.
