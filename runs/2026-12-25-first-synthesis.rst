First synthesis and placement
=============================

These were the first runs of the whole design from synthesis through detailed placement. The RTL was
still being written, so each run names the state of the RTL that it read. ``LANES`` was 8 until
ae40276 set it to 4. Timing is at the slow corner with 5% OCV, 0.22 ns setup uncertainty, ideal
clocks and placement parasitics, hold at the fast corner before any hold repair.

- At 05:10 UTC ``pm_link.sv`` used ``input_pop`` ahead of its declaration, so that run read a copy with
  the one declaration moved up.
- At 05:30 the working tree elaborated as it stood, and the outline was derived from it.
- At 05:50 the RTL had grown again. It ran first with the stock synthesis script, then with Yosys's
  generic ABC pass left out (``SYNTH_ARGS = -noabc``, see the synthesis run-time record), and then
  with the kit's own cell views (revision 0.1.4, which sign-off reads) in place of the platform's
  older copy (0.1.3).
- At 07:05 the committed RTL (ae40276) had ``LANES`` at 4.
- At 07:35 the committed RTL (9965f3b) had a new final pass with a third fewer flops. That run is the
  flow as it stands, and the tables below describe it unless they say otherwise.

Netlist
-------

The committed RTL at 9965f3b, as the floorplan reads it after ABC's buffers are removed:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_pages`` (page manager)
     - 34,517
     - 4,023
   * - ``u_final`` (final pass)
     - 31,447
     - 2,898
   * - ``u_entropy`` (entropy decoder)
     - 16,964
     - 2,100
   * - ``u_merge`` (refinement merge)
     - 8,189
     - 1,773
   * - ``u_unpack`` (record unpacker)
     - 6,609
     - 871
   * - ``u_pack`` (record packer)
     - 5,563
     - 757
   * - ``u_host`` and the reset synchronizers
     - 155
     - 155
   * - top level
     - 2,448
     - 0
   * - total
     - 105,892
     - 12,577

Synthesis wrote 115,734 cells, of which 9,842 were ABC's buffers. Standard cells take 1,422,300 um2
before scan. Earlier states gave 105,247 cells and 13,717 flops (ae40276), and at 8 lanes 104,956
cells and 13,677 flops (05:50 RTL, stock script) or 112,733 and 13,698 (``-noabc``).

The plan counted about 32,000 cells and 5,500 flops, so the design as written has 3.3 times the cells
and 2.5 times the flops. It is also above the ceiling of 64,000 cells in the sign-off limits. The lane
datapath (unpack, merge, pack) holds only a fifth of the cells, so ``LANES`` at 4 did not bring the
count down: the page manager and the final pass grew in the same hour.

About 10,700 flops have no reset. The floorplan gives each of them a tie cell on ``RESET_B``
(repair_tie_fanout), and detailed placement then lets neighbouring pins share one, up to eight::

    [INFO FLW-0020] 10692 sg13g2_tiehi cells shared as 2439
    [INFO FLW-0020] 1179 sg13g2_tielo cells shared as 166

After placement and repair the last run holds 127,692 cells (19,234 of them buffers from timing-driven
placement, port buffering and repair_design, 2,605 tie cells).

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
   * - ae40276, 4 lanes
     - 2,400,600
     - 2608.3 x 1738.8
     - 52.9%
   * - 9965f3b, 4 lanes
     - 2,330,600
     - 2568.5 x 1712.3
     - 53.0%

The last row is the outline in the floorplan script. It will move with the RTL until RTL freeze, which
is why the floorplan check allows 1.5 points. The change from ae40276 to 9965f3b alone moved it by
1.5 points, so the outline has to be derived again after each large change of the RTL.

Placement
---------

Global placement raised its target density from 0.60 to 0.71 to fit the cells. Detailed placement
moved cells 2.6 um on average. The chains of the last run came out as::

    [INFO FLW-0005] stitched 12577 flops into 8 chains of 1573 1572 1572 1572 1572 1572 1572 1572, with 2 lockup latches

The floorplan and scan check passed all 25 items on the 05:10, 05:50, ae40276 and 9965f3b placements.
``signoff run --early`` on the 9965f3b placement (in a clean clone) passed lock, constrained and
exceptions in both modes and failed sdc,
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
   * - ae40276, 4 lanes
     - -6.643
     - -3915.7
     - 2,122
     - -0.249
   * - 9965f3b, 4 lanes
     - -6.671
     - -3540.1
     - 2,114
     - -0.258

Worst path of each pair of units in the last run, the flow as it stands:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Failing endpoints
     - Worst (ns)
     - Worst path
   * - ``u_pages`` to ``u_entropy``
     - 233
     - -6.671
     - ``u_reader/field_bits`` to ``u_bit_window/read_pointer``
   * - ``u_pages`` to ``u_pages``
     - 1,589
     - -4.331
     - ``u_reader/field_bits`` to ``u_dc/comp_slot``
   * - ``u_pages`` to ``u_pack``
     - 137
     - -2.852
     - ``u_reader/field_bits`` to ``u_pack/spare``
   * - ``u_entropy`` to ``u_entropy``
     - 48
     - -1.178
     - ``u_block_counter.slot`` to the address of ``u_huffman``
   * - ``u_final`` to ``u_unpack``
     - 62
     - -0.655
     - ``u_coefficient_buffer/part`` to ``u_unpack/select_width``
   * - ``u_pack`` to ``u_merge``
     - 38
     - -0.653
     - ``u_pack/pop`` to ``staged_magnitude``
   * - ``u_final`` to ``u_final``
     - 7
     - -0.064
     - ``stage2_high`` to ``odd_entry`` in ``u_coefficient_buffer``

In the 05:50 run with the platform's views ``pg_wdata_ready`` also failed, by 4.979 ns into the decoder's
``u_bit_window/read_pointer`` and by 2.370 ns into ``u_reader/map_entry``, and ``u_link.tag_head`` led
the ``u_pages`` to ``u_entropy`` group. Which of these paths comes out worst moves between runs, since
they are all of the same kind.

The page manager binds. The record reader's field-width sums (``field_bits``, at 05:10
``count_plane``) and its link state (``tag_head``) run combinationally through the page manager into the
entropy decoder's block counter and bit window, the DC store and the packer, 40 to 45 cells deep.
In the 05:30 and 05:50 RTL ``pg_wdata_ready`` and ``pg_wcmd_ready`` were used without a register,
although every port is meant to be registered inside the block, and with the 3.75 ns input budget
``pg_wdata_ready`` had only 3.5 ns to reach the decoder's read pointer. At ae40276 neither fails. The
page manager's paths need pipelining or registers in the RTL. The Huffman
address path misses by 1.2 to 2.4 ns and the packer to merge path by 0.65 to 1.5 ns across the runs.
The rest is within 0.7 ns, which repair after the clock tree may close. After repair_design no slew,
capacitance or fanout limit is broken in the last run (in the ae40276 run one output of ``u_qtable``
drove 0.08 pF against its 0.06 pF limit).

Not run or not checked
----------------------

- No clock tree, routing, extraction or timing repair, so all figures are placement estimates.
- The testbench was not part of these runs. Run on its own at 06:45 (``signoff run --only
  lock,design,bench``), it failed all 12 runs (DONE read before the last pixel beat), so the placed
  netlist is not known to be functionally right.
