Release 1.1: clock trim and sign-off of run D
=============================================

Run C passed sign-off in both revisions, but ``make clock-tree`` found the base's core clock skew
over its 0.6 ns limit by under 1 ps at the slow corner (run record *Release 1.1: sign-off of run C*).
A new stage, the clock trim, now follows the post-route repair. Run D is run C's post-route
database taken through it and then through fill, final, GDS, the ECO and both sign-off runs. Its
synthesis, placement, tree and route are run C's, from the RTL of f86f57d, and sign-off's rtl check
proves it against the RTL of 79f263e, as it did run C.

Cause
-----

We read run C's final database at the slow corner with its SPEF and 1.12 times the capacitance, as
the clock-tree check reads it:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arrival (ns)
   * - ``u_final.u_transpose/u_mem`` A_CLK and B_CLK, the earliest
     - 2.010
   * - the other seven memories' clock pins
     - 2.071 to 2.198
   * - earliest flop (``u_pages/u_sequencer``)
     - 2.244
   * - latest flop, ``u_pages/u_widths/width[183]``
     - 2.611

The tree builder aims every memory 0.3 ns ahead of the registers and balances on placement
estimates, and routing adds 0.1 to 0.31 ns to a register's arrival. The latest registers are all in one
gate tree of the width table (``g_width[2]``): six of its leaf buffers, each a ``sg13g2_buf_4`` with
three to eight flops, ended 2.591 to 2.611 ns from the pin. The transpose memory's read path had
0.73 ns of setup slack and its inputs 0.08 ns of hold slack at the slow corner, so delaying the
memory would cost hold, while the width registers had 1.92 ns of setup slack into them and 0.54 ns
of hold slack from them.

Clock trim
----------

``flow/clock_trim.tcl`` (``make clock-trim``, between ``post-route-repair`` and ``final``) extracts
the post-route database, reads the SPEF at each corner with sign-off's capacitance, and takes every
core clock pin later than the earliest by more than 0.57 ns. The buffer that drives each of them is
made one size larger, the arrivals are read again, and this repeats for up to three rounds. Only the
resized cells move, and their nets are routed again. Memories are never delayed.

On run C's post-route database (the stage ran from 04:50 to 05:04 with eight threads):

.. code-block:: text

    [INFO FLW-0100] core clock at the slow corner before the trim: skew 0.600 ns, 2.010 at u_final.u_transpose/u_mem/B_CLK to 2.611 at u_pages/u_widths/width[183]$_DFFE_PN0P_/CLK
    [INFO FLW-0101] trim round 1: 6 clock buffers made one size larger, skew 0.567 ns, 2.010 at u_final.u_transpose/u_mem/B_CLK to 2.577 at u_pages/u_widths/width[246]$_DFFE_PN0P_/CLK
    [INFO FLW-0104] 6 clock buffers resized, 0 cells added, 8 nets routed again

The six were ``clkbuf_leaf_0``, ``_2``, ``_3``, ``_24``, ``_34`` and ``_35`` of
``u_pages/u_widths/g_width[2].u_width_gate.gclk``, each from ``sg13g2_buf_4`` to ``sg13g2_buf_8``.
Five moved by 2 to 8 um. The route left no DRC marker and no antenna violation. The flow's setup
and hold slack with sign-off's capacitance stayed at +0.115 and +0.027 ns. Fill, final and GDS
took 4 minutes.

Base revision
-------------

``make own-checks`` on run D (06:04, beside the base's sign-off run):

.. code-block:: text

    PASS func slow core_clk: insertion 2.579 ns at u_pages/u_widths/width[145]$_DFFE_PN0P_/CLK, 13734 pins (at most 2.7)
    PASS func slow core_clk: skew 0.568 ns, 2.011 at u_final.u_transpose/u_mem/B_CLK to 2.579 (at most 0.6)
    REPORT func slow core_clk: skew 0.335 ns among the 13725 flop and latch clock pins
    PASS func fast core_clk: insertion 1.137 ns at u_pages/u_reader/out_data[37]$_DFFE_PP_/CLK, 13734 pins (at most 2.7)
    PASS func fast core_clk: skew 0.238 ns, 0.898 at u_pages/u_pgbuf_out0/u_mem/A_CLK to 1.137 (at most 0.6)
    PASS 2_floorplan: utilization 54.39% (cells 1720614 um2, macros 639816 um2, core 4339591 um2), target 53.0 +- 1.5
    PASS TM2.bR in jpegdec: 0 places under 5.0 um (0 TopMetal2 shapes, 0 wider than 5.0 um)
    REPORT 6_final: 613 hold buffers, 10010 um2, 0.52% of 1913657 um2 of cells (no limit set)

Shift mode reads the same as ``func`` at both corners. Scan shift passed through all 8 chains (1724
and 1725 flops) and the four-state reset simulation passed after both resets and each alone.

The sign-off run with ``--record`` started at 05:08 from a worktree at 58a45c4, on cores 0 to 7
with six jobs, beside the ECO stage and the own checks, and gave SIGNOFF PASS after 80 minutes:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 1961 s
            note: not a full proof: 25 of 43696 compare points rest on 20000 random cycles (u_final.u_column_pass.u_transform.product_b[18], ...)
    PASS  lvs          14 of 14 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 3453 s
    PASS  drc          3 of 3 items passed, 4757 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run C
     - Run D
   * - Setup, func, slow
     - +0.299 ns
     - +0.299 ns
   * - Hold, fast, both modes
     - +0.038 ns
     - +0.038 ns
   * - Worst slew, slow
     - 0.442 ns at a memory input (limit 0.595)
     - the same
   * - Clock-pin slew, typical
     - 83.8 ps
     - 83.8 ps
   * - Workload power, typical
     - 70.21 mW (clock 24.89)
     - 70.21 mW (clock 24.89)
   * - IR drop, VDD and VSS
     - 0.052% and 0.064%
     - 0.052% and 0.064%
   * - Cell area without fill
     - 1,913,602 um2
     - 1,913,657 um2
   * - DRC, LVS
     - 0 of 862 rules, pass
     - 0 of 862 rules, pass
   * - ``make clock-tree``, slow: insertion, skew
     - 2.611 ns, 0.600 ns (FAIL by under 1 ps)
     - 2.579 ns, 0.568 ns

ECO revision
------------

``make eco-gds eco-image ECO_AFTER=`` ran on run D's base from 05:08 to 05:54 with eight threads,
beside the base's sign-off run. The ECO buffered 9 nets that ``repair_design`` left over 0.65 ns,
inserted 46 delay cells for hold, and added 319 cells (0.26% of 121,708) and moved 143 (0.12%),
as on run C. Its route left no net over 0.70 ns, so the slew round changed nothing. The final
report read +0.193 ns of setup and +0.010 ns of hold with sign-off's capacitance.

The sign-off run with ``--record`` started at 06:28 on cores 0 to 7 with six jobs, beside ``make
views`` and ``make eco-checks``, and gave SIGNOFF PASS after 86 minutes:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 376 s
    PASS  frozen       6 of 6 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 1688 s
    PASS  mutants      2 of 2 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 5131 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run C's ECO revision
     - Run D's ECO revision
   * - Setup, func, slow
     - +0.304 ns
     - +0.304 ns
   * - Hold, fast, 0.06 ns uncertainty
     - +0.010 ns
     - +0.010 ns
   * - Worst slew, slow (limit 0.75)
     - 0.692 ns
     - 0.692 ns
   * - Workload power, typical
     - 70.23 mW
     - 70.23 mW
   * - Added and moved (sign-off)
     - 321 (0.26%) and 143 (0.12%)
     - 319 (0.26%) and 143 (0.12%)
   * - Frozen items
     - 6 of 6 unchanged
     - 6 of 6 unchanged
   * - DRC, LVS
     - 0 of 862 rules, pass
     - 0 of 862 rules, pass

``make eco-checks`` (06:43 to 06:54) passed every check: insertion 2.579 ns and skew 0.565 ns at the
slow corner (2.014 at the transpose memory to 2.579), 1.137 and 0.239 ns at the fast one, in both
modes; 932 hold buffers and delay cells, 0.72% of the cell area; 342 cells added (0.28%, with the
route's 23 antenna diodes) and 143 moved; 8 macros unchanged; scan shift, reset simulation,
utilization (58.96% in the final database) and TopMetal2 spacing as on the base.

Views
-----

``make views-base views-eco`` (06:28 to 06:44, eight threads) wrote both revisions' views, and
their check passed:

.. code-block:: text

    PASS build/jpegdec/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF, core_clk tree 2.323 / 1.542 / 1.101 ns, constraints stand alone
    PASS build/jpegdec_eco/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF, core_clk tree 2.317 / 1.542 / 1.101 ns, constraints stand alone

The core clock's tree path in the Liberty models is 18 to 23 ps shorter than run C's at the slow
corner (2.341 and 2.340 ns).

Release bars
------------

The release runs, as ``make release`` runs them, followed on cores 8 to 14 with six jobs, from the
worktree of both record runs and beside a CI run of 83e40dd from a clean clone (27.8 minutes, exit
0):

.. code-block:: text

    signoff run signoff/jpegdec.toml --release --out build/signoff/release -j 6
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS jpegdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/jpegdec_eco.toml -D build=build/jpegdec_eco -D base=build/jpegdec -D fast_lib=... --release --out build/signoff/release_eco -j 6
    PASS  drc          3 of 3 items passed, 1993 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS jpegdec_eco: 31 passed; not applicable: rebuilt, levels, faults

Each ran 590 DRC rules, without the kit's extra decks, which sign-off leaves out of a release run
of over 10,000 cells. The base took 41 minutes (07:57 to 08:38) and the ECO revision 37.

Not run
-------

One uninterrupted ``make signoff`` of a clean checkout. Such a run synthesizes the RTL of 79f263e
afresh, and that netlist differs from run C's (the DC store's register), so it would build a new
placement, tree and route; no such layout has been built.

The picture of run D's final layout is ``2026-12-28-release-1.1-run-D-final.png``.
