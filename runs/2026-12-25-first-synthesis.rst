First synthesis and placement
=============================

These were the first runs of the whole design from synthesis through detailed placement. The RTL was
still being written, so each run names the state of the working tree that it read. ``LANES`` was 8
throughout. Timing is at the slow corner with 5% OCV, 0.22 ns setup uncertainty, ideal clocks and
placement parasitics, hold at the fast corner before any hold repair.

- At 05:10 UTC ``pm_link.sv`` used ``input_pop`` ahead of its declaration, so that run read a copy with
  the one declaration moved up.
- At 05:30 the working tree elaborated as it stood, and the outline was derived from it.
- At 05:50 the RTL had grown again. That RTL is the one described below, first with the stock
  synthesis script, then with Yosys's generic ABC pass left out (``SYNTH_ARGS = -noabc``, see the
  synthesis run-time record), and last with the kit's own cell views (revision 0.1.4, which sign-off
  reads) in place of the platform's older copy (0.1.3). The last is the flow as it stands.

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

    [INFO FLW-0020] 11685 sg13g2_tiehi cells shared as 2648
    [INFO FLW-0020] 1164 sg13g2_tielo cells shared as 174

After placement and repair the last run holds 139,363 cells (23,841 of them buffers from timing-driven
placement, port buffering and repair_design, 2,822 tie cells).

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
moved cells 2.6 um on average. The chains of the last run came out as::

    [INFO FLW-0005] stitched 13698 flops into 8 chains of 1713 1713 1712 1712 1712 1712 1712 1712, with 2 lockup latches

The floorplan and scan check passed all 25 items on every 05:10 and 05:50 placement. ``signoff run
--early`` on the last placement passed lock, constrained and exceptions in both modes and failed sdc,
because the sign-off configuration gives no port budget for the scan ports in ``func`` or for any
port in ``shift``. With those entries (tried in a scratch copy on the 05:10 placement) sdc passed too.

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
   * - 05:50, ``-noabc``, kit's cell views
     - -6.097
     - -3716.3
     - 2,463
     - -0.262

Worst path of each pair of units in the last run, the flow as it stands:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Failing endpoints
     - Worst (ns)
     - Worst path
   * - ``u_pages`` to ``u_entropy``
     - 244
     - -6.097
     - ``u_reader/field_bits`` to ``u_block_counter.interval_count``
   * - ``u_pages`` to ``u_pages``
     - 1,828
     - -3.294
     - ``u_reader/field_bits`` to ``u_dc/comp_slot``
   * - ``u_pages`` to ``u_pack``
     - 152
     - -3.091
     - ``u_reader/field_bits`` to ``u_pack/pk_data``
   * - ``u_entropy`` to ``u_entropy``
     - 29
     - -2.405
     - ``u_bit_window/read_pointer`` to the address of ``u_huffman``
   * - ``u_pack`` to ``u_merge``
     - 81
     - -1.540
     - ``u_pack/shift`` to ``g_lane[0].event_magnitude``
   * - ``u_final`` to ``u_final``
     - 25
     - -0.471
     - ``u_column_drain.count`` to ``lower_sample``
   * - ``u_pack`` to ``u_unpack``
     - 58
     - -0.410
     - ``shift`` to ``map_queue``
   * - ``u_unpack`` to ``u_unpack``
     - 12
     - -0.303
     - ``window_index`` to ``cf_data``
   * - ``pg_wcmd_ready`` to ``u_pages``
     - 34
     - -0.130
     - port to ``u_link.done_page``

In the run before it (platform views) ``pg_wdata_ready`` also failed, by 4.979 ns into the decoder's
``u_bit_window/read_pointer`` and by 2.370 ns into ``u_reader/map_entry``, and ``u_link.tag_head`` led
the ``u_pages`` to ``u_entropy`` group. Which of these paths comes out worst moves between runs, since
they are all of the same kind.

The page manager binds. The record reader's field-width sums (``field_bits``, at 05:10
``count_plane``) and its link state (``tag_head``) run combinationally through the page manager into the
entropy decoder's block counter and bit window, the DC store and the packer, 40 to 45 cells deep.
``pg_wdata_ready`` and ``pg_wcmd_ready`` are used without a register, although every port is meant to
be registered inside the block, and with the 3.75 ns input budget ``pg_wdata_ready`` has only 3.5 ns to
reach the decoder's read pointer. These paths need pipelining or registers in the RTL. The Huffman
address path misses by 1.6 to 2.4 ns and the packer to merge path by up to 1.5 ns. The rest is within
0.5 ns, which repair after the clock tree may close. No slew, capacitance or fanout limit is broken
after repair_design in the last run (one SRAM output was 0.01 pF over in the run before).

Not run or not checked
----------------------

- No clock tree, routing, extraction or timing repair, so all figures are placement estimates.
- The testbench was not part of these runs. Run on its own at 06:45 (``signoff run --only
  lock,design,bench``), it failed all 12 runs (DONE read before the last pixel beat), so the placed
  netlist is not known to be functionally right.
