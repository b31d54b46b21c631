Trial of the hold and transition ECO
====================================

The production revision takes the routed base database and tightens hold uncertainty to 0.06 ns and
the core-net transition limit to 0.75 ns, with setup held at WNS >= 0 and TNS 0 at the slow corner.
This trial ran ``make eco-revision`` (``eco/eco.mk``) on a copy of the runE base
(``/var/cache/jpegdec/runE/main/build/jpegdec``: ``6_final.odb``, ``6_final.spef``, ``1_synth.v``,
8052fc1 with the flow of dd351a5 and its post-route ECO), copied into ``build/jpegdec``. That base
is older than the current RTL and flow, so the figures below describe the ECO stage, not the
production database. OpenROAD ran with three threads on cores 12 to 14, with
``ECO_AFTER=`` because the base was copied in and not built.

.. image:: 2026-12-26-eco-trial.png

The picture marks each changed cell with a 12 um square: delay cells for hold in red, repair buffers
in blue, resized cells in green (``make eco-image``).

Hold paths of the base
----------------------

``make eco-survey`` read the base with its own extraction and the ECO's constraints. In both modes
the same 16 endpoints had less than 0.03 ns of fast-corner hold slack, the worst at 0.0004 ns:

- 8 data inputs of the quantization table (``u_final.u_qtable/u_mem/A_DIN``), from the header
  parser's write register, along the table's lower edge
- 3 data inputs of the block directory (``u_pages/u_blkdir/u_mem/A_DIN``) on its upper edge, in the
  band between the south-west clock pin and the southern memories
- 5 scan inputs (``SCD``) of row-pass and column-pass registers beside the transpose buffer

Shift added no endpoint of its own. Of the 91 pins over 0.75 ns at the slow corner, 57 were in the
page manager, and 43 in all lay in the northern band between the page buffers.

The stage therefore puts one delay cell in front of each receiving pin (``insert_buffer -load_pins``
at the pin's place) and not where ``repair_timing -hold`` would put it, midway along the path. All 16
went in as ``sg13g2_dlygate4sd1_1`` within 20 um of their pins, the memories' ones just outside their
10 um keep-out, and none needed a slower cell.

Runs
----

Three attempts stopped before a database was written:

- ``set_dont_touch`` on the registers (to keep sinks of the frozen tree as they were) stopped
  ``repair_design`` at a memory input, which ``all_registers`` includes: ``[ERROR RSZ-3006] Failed to
  insert buffer before loads for net u_pages/u_pgbuf_out0/net37154``. The same held for the clock
  gates' enables once only tree cells were held. Now only clock nets are held, and the stage stops
  with its own error if any tree cell changed.
- ``filler_placement`` after ``odb::dbInst_create`` of the base's fill in the same session filled the
  whole core again (``[WARNING DPL-0005] Overlap check failed (190901)``), after 40 minutes of routing.
  Fill is now its own stage (``eco/fill.tcl``): base fill cells go back under their names where
  nothing new stands, and the gaps get ``ECO_FILLER_*`` cells.

The first complete run (run 1) repaired slews on the base's extraction alone. Nets that the repair
made had no wire at all (``[WARNING EST-0027] no estimated parasitics``), so it left a new fanout
buffer of the header parser at size 1 on a net that routed to 130 fF::

    1.274    6.398 ^ u_entropy.u_header_parser/fanout51545/X (sg13g2_buf_1)
   -0.176   slack (VIOLATED)

Run 2 estimates parasitics from placement before it reads the extraction, so that every changed
net is estimated again. The same fanout buffer became a ``sg13g2_buf_4``, and the flow's extraction
read no slew over 0.75 ns. Sign-off still found 24 pins over the limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 24 pins over; worst fanout49451/A 0.7795 ns (at most 0.75)

Run 3 aimed the repair 22% under each limit instead of 15%, since sign-off's slow corner takes the
extraction rules' capacitance times 1.12 and the flow does not. It added 164 cells where run 2 added
90, yet sign-off found the same nets at 0.755 to 0.761 ns, and one more at 0.793 ns
(``u_pages/u_link/_4613_/Y``). All but that one are leaves of the scan-enable buffer tree (from
``input_scan_en48123``), which both modes hold constant by case analysis, so the flow's timer gives
them no slew and the repair never saw them, however wide its margin. Sign-off judges them as they
switch. Run 4 releases ``scan_en`` and ``test_mode`` while the slew repair runs and restores the
functional constraints before hold repair. The repair then found 349 pins to mend where run 3 found
337, and resized 226 cells where run 3 resized 214. Why the page link's net reads 0.793 ns at
sign-off and under 0.585 ns here is not known yet.

Run 4's ``eco.tcl`` was edited while it ran (a fix to the test that finds an earlier delay cell by
name, which no run reached, since every endpoint was mended in the first round). OpenROAD reads its
script as it goes, so the stage wrote ``7_eco_route.odb`` and then stopped on the shifted tail
(``invalid command name "rite_db"``), and ``make`` left it without a stamp. Fill and final ran by
hand with the stage's own commands, and ``make eco-revision`` will run the whole ECO again.

Results
-------

Flow figures are from the stage's own extraction (``eco/survey.tcl`` on the base,
``reports/7_final_summary.txt`` after the ECO). Sign-off figures are from
``signoff run signoff/jpegdec_eco.toml --only timing,frozen,placement,goals -j 3``. Hold is at the
fast corner with 0.06 ns uncertainty, setup at the slow corner, slews at the slow corner against
0.75 ns (the fast corner had none over in any run). Cells are counted without fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Read by
     - Hold WNS func (ns)
     - Hold WNS shift (ns)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Pins over 0.75 ns
     - Cells added
     - Cells moved
   * - base
     - flow
     - 0.000
     - 0.000
     - 0.199
     - 0
     - 91
     -
     -
   * - 1
     - flow
     - 0.030
     - 0.030
     - -0.176
     - -0.176
     - 12
     - 89
     - 44
   * - 2
     - flow
     - 0.030
     - 0.030
     - 0.195
     - 0
     - 0
     - 90
     - 44
   * - 2
     - sign-off
     - 0.026
     - 0.026
     - 0.227
     - 0
     - 24
     - 90
     - 44
   * - 3
     - flow
     - 0.030
     - 0.030
     - 0.196
     - 0
     - 0
     - 164
     - 94
   * - 3
     - sign-off
     - 0.026
     - 0.026
     - 0.229
     - 0
     - 24
     - 164
     - 94
   * - 4
     - flow
     - 0.030
     - 0.030
     - 0.196
     - 0
     - 0
     - 164
     - 101
   * - 4
     - sign-off
     - 0.026
     - 0.026
     - 0.229
     - 0
     - 2
     - 164 (0.142%)
     - 101 (0.087%)

For comparison, runE's own sign-off of the base at the base's limits read 0.034 ns of hold (0.04 ns
uncertainty, so 0.014 ns at 0.06 ns) and 0.232 ns of setup, with 3 pins over 1.0 ns.

The base has 115,463 cells besides fill (115,455 without the macros), so the budgets are 3,463 cells
added and 2,309 moved. Run 3 used 0.14% and 0.08% (sign-off's goals ``eco_added_pct`` 0.142 and
``eco_moved_pct`` 0.081). Sign-off's ``cells_added`` leaves out the two antenna diodes of the ECO's
route, which ``eco/budget.tcl`` counts (167). In runs 2 and 3 the frozen check passed all six items
(logic, clock tree, ports, pins, pin order, outline) with 30 scan flops resized from
``sg13g2_sdfrbpq_1`` to ``_2`` by the slew repair. Of the base's 191,170 fill cells, 190,612 went
back under their own names in run 3, and 793 new ones filled the rest.

Checks of the stage's own
-------------------------

``eco/budget.tcl`` counts cells added and moved against the base's database. On run 3 it said::

    PASS 167 cells added (0.14%), 94 moved (0.08%), 213 resized, 0 removed, against 115463 base cells; limits 3.0% added and 2.0% moved

To see it fail, it compared runE's routed base with that run's clock-tree database
(``4_cts.odb``) as if that were the start, a revision that moved nearly half the cells. It said::

    FAIL 464 cells added (0.40%), 51327 moved (44.63%), 93 resized, 0 removed, against 114999 base cells; limits 3.0% added and 2.0% moved

and exited with 1. ``scripts/hold_buffers.tcl`` with ``HOLD_LIMIT=8`` and the base as
``PRE_REPAIR`` counts every buffer and delay cell that the base lacks, and the base's own hold
buffers by name::

    PASS 6_final: 611 hold buffers, 9112 um2, 0.49% of 1842665 um2 of cells, under 8%

The sign-off goals ``eco_added_pct`` and ``eco_moved_pct`` hold the same budgets from sign-off's own
figures, with the base's count taken as ``placed_cells - cells_added + cells_removed``.

On the signed-off base
----------------------

We ran the stage twice on runF's base (run record *Base revision: make signoff from a clean
checkout*), each in a clone of main with the ECO branch merged and ``build/jpegdec`` linked to
runF's build folder, with ``make eco-gds eco-image ECO_AFTER=``. The first (ecoF) had the stage of
0e0e775, the second (ecoF2) that of d1c22ae. ef827cd, which main holds, changes the delay-cell swap
after both.

.. image:: 2026-12-26-eco-base-runF.png
   :width: 480

The picture shows ecoF2's changes. Its 13 delay cells lie at the receiving memory pins in the south
and the north. The ECO of runG (run record *Both revisions from one clean checkout*) drew the same
picture, byte for byte, with the same counts, and its change list names the memories: the block
directory and the transpose buffer in the south and the outbound page buffer 1 in the north. An
earlier version of this paragraph named the quantization table and the refinement buffers, read off
the picture alone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ecoF, 0e0e775
     - ecoF2, d1c22ae
   * - Sign-off run
     - every check
     - electrical, slack, frozen and goals only
   * - Setup, slow
     - +0.035 ns
     - +0.037 ns
   * - Hold, fast, 0.06 ns uncertainty, both modes
     - +0.027 ns
     - +0.027 ns
   * - Pins over 0.75 ns, slow
     - 19 (worst 0.846 ns, fanout nets of the row transform and the page reader with antenna diodes)
     - none (worst 0.682 ns)
   * - Cells added, moved, resized
     - 95, 31, 84 (0.08% and 0.03% of 115,710)
     - 158, 82, 201 (0.14% and 0.07%)
   * - frozen
     - pass, 6 of 6
     - pass, 6 of 6
   * - Hold buffers (``make eco-checks``)
     - 0.52% of the cell area
     - not run

ecoF's full sign-off gave SIGNOFF FAIL with 29 checks passed. It failed on electrical and on record,
which wants a row of ``runs/signoff.csv`` that only a run with ``--record`` writes. DRC found 0
violations, and LVS, equiv, rtl, antenna, IR (0.09%) and power (150.4 mW) passed. ecoF2's run of
four checks failed goals only because such a run measures no bench figure. Its full sign-off was not
run, and the ECO is not signed off.

Not run or open
---------------

- Run 4 still has two pins over 0.75 ns at sign-off's slow corner (``u_pages/u_link/_4613_/Y`` and
  ``place38160/A``, 0.793 ns), listed in ``signoff/pending``. Its placement, frozen, parasitics,
  slack, corners, clocks, constrained, exceptions and sdc checks passed, and the goals
  ``eco_added_pct`` 0.142 and ``eco_moved_pct`` 0.087 met their bounds. The goals check still failed
  on the throughput goals, whose bench figures a run with ``--only`` does not measure.
  ``eco/budget.tcl`` did not run on run 4.
- The full sign-off of the ECO configuration (about 65 minutes) was not run: function, equivalence,
  crossings, routing, antennas, power, IR drop, DRC and LVS are unchecked on the ECO database.
- The revised fast-corner Liberty does not exist yet. Every figure here is with the kit's
  ``sg13g2_stdcell_fast_1p32V_m40C.lib``, the default of ``FAST_LIB``.
- The base was runE's older layout, not a base built from the current checkout.
