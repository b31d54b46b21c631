Release 1.1: sign-off of run C
==============================

We ran sign-off on run B's final database (run record *Layouts of the mended RTL*), and it failed
two checks. Both causes were mended, and run C, which is run B's routed database taken through the
mended post-route repair, was signed off in both revisions. Every other check of run B had passed.

Run B's base
------------

The run started at 22:12 on cores 0 to 6 with six jobs, beside the ECO stage::

    signoff run signoff/jpegdec.toml --out build/signoff/full -j 6 --record

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 540 s
            fail setup/func/slow_1p08V_125C: -0.092474 ns (at least 0), u_pages/u_sequencer/state[1]$_DFFE_PN0P_/Q to u_pages/u_pgbuf_out0/u_mem/A_DIN[59]; 5 of 28374 endpoints miss, by 0.1756 ns in all
    FAIL  rtl          5 of 6 items passed, 2656 s
            fail registers: 154 of 13880 registers' next states differ from the RTL: u_pages.u_dc.ahead_state, u_pages.u_dc.way_comp[0][0], ...
            note: 1 registers of the RTL have no partner: u_pages.u_dc.ahead_way[1]

We stopped it in the kit's first extra DRC deck, once both failures were known. The main DRC decks
and five of the six extra ones had found no violation by then. The other 25 checks passed,
with 70.20 mW in the workload and clock-pin slew of at most 84.0 ps.

Setup. The final stage had read +0.127 ns of setup slack, but on the extraction at its nominal
capacitance, while sign-off times the slow corner with 1.12 times that capacitance. The five
endpoints were outbound page buffer data inputs and the record writer's ``field_index``, at the end
of long paths from the page sequencer's state through weak repair buffers. Read with sign-off's
capacitance, OpenROAD gave -0.28 ns on run B's final database and -0.70 ns on its route-repaired
database. None of the post-route rounds repaired setup.

RTL. The DC store's read-ahead way register had no reset, and its high bit only ever loaded 1.
Synthesis made that bit a constant, so the rtl check found no partner for it and could not prove
the 154 registers that it reaches. This is the same pattern that the record writer's outbound
buffer numbers had before the RTL freeze.

Fixes
-----

- 424d8ef: the post-route rounds and the final report read the extraction with 1.12 times its
  capacitance at the slow corner and 0.88 times at the fast one, as the ECO already did, and a
  round that finds under 0.03 ns of setup slack repairs setup with a margin of 0.05 ns. Only cells
  that changed master move. The repair at global route still judges the nominal extraction.
- 79f263e: the DC store keeps only the low bit of the read-ahead way (``ahead_select``). The
  netlist of run B already holds exactly that, so its layout is proved against the new RTL.
- 002660f and c3bf9fb: the ECO buffers every net that ``repair_design`` leaves over 0.65 ns, and
  mends the nets that its route leaves over 0.70 ns in one round of extraction (below).

Run C
-----

Run C reran the post-route repair, fill, final and GDS stages on run B's route-repaired database
(``5_repair.odb``) with the flow of 424d8ef. Its synthesis, placement, clock tree and route are run
B's, from the RTL of f86f57d, and the RTL of 79f263e differs from that only in the register above.

.. list-table:: Post-route rounds, with sign-off's capacitance
   :header-rows: 1

   * - Round
     - Setup at start
     - Hold at start
     - Found
     - Edits
   * - 1
     - -0.701 ns (TNS -13.4)
     - +0.026 ns
     - 78 nets, 55 memory inputs, 15 memory outputs
     - 15 drivers resized, 111 buffers, setup repair to +0.054 ns
   * - 2
     - -0.029 ns
     - +0.027 ns
     - 4 nets, 4 memory inputs, 1 memory output
     - 1 driver resized, 8 buffers, setup repair to +0.069 ns
   * - 3
     - -0.005 ns
     - +0.027 ns
     - 1 memory output
     - 1 buffer, setup repair to +0.126 ns
   * - 4
     - +0.115 ns
     - +0.027 ns
     - nothing
     - none (the last round only judges)

The final stage read +0.115 ns of setup slack and +0.027 ns of hold slack with sign-off's
capacitance. The cell area grew from 1,911,763 to 1,913,602 um2.

Base revision
-------------

The base's sign-off run with ``--record`` started at 23:34 from a worktree at 79f263e, on cores 0
to 6 with six jobs, beside the ECO stage and the own checks. It gave SIGNOFF PASS after 83 minutes,
bound by the kit's extra DRC decks:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 1191 s
            note: not a full proof: 25 of 43696 compare points rest on 20000 random cycles (u_final.u_column_pass.u_transform.product_b[18], ...)
    PASS  lvs          14 of 14 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 2964 s
    PASS  drc          3 of 3 items passed, 4970 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run B
     - Run C
   * - Setup, func, slow
     - -0.092 ns, 5 endpoints
     - +0.299 ns
   * - Hold, fast, both modes
     - +0.038 ns
     - +0.038 ns
   * - Worst slew, slow
     - 0.487 ns at a memory input
     - 0.442 ns at a memory input (its limit 0.595 ns)
   * - rtl
     - 154 registers not proved
     - pass
   * - Power, workload, typical corner
     - 70.20 mW
     - 70.21 mW (clock 24.89, sequential 30.47, combinational 8.44, macros 6.41)
   * - Clock-pin slew, typical corner
     - 84.0 ps
     - 83.8 ps
   * - Static IR drop
     - 0.052% VDD, 0.064% VSS
     - 0.052% VDD, 0.064% VSS
   * - DRC
     - 0 in the decks that finished
     - 0 violations of 862 rules
   * - Cell area
     - 1,911,763 um2
     - 1,913,602 um2

ECO revision
------------

The ECO stage of the previous commit, run on run C's base, left 14 pins of two page-link nets over
the ECO's 0.75 ns transition limit in its own final report (0.80 ns at worst). Both nets are driven
by a ``mux2_1`` whose two data inputs share one tie cell, over 0.12 pF of wire. ``repair_design``
reported them before and after its repair and did not change them. From 002660f the ECO buffers
every net that is still over 0.65 ns after ``repair_design`` beside its driver. It buffered 9 nets,
and the stage then added 320 cells (0.26% of 121,708), resized 359 and moved 143 (0.12%).

Its final report still had 4 pins over 0.75 ns (0.76 ns at worst), all on the output net of
``u_pages/u_link/pg_wcmd_page[9]``. The net had been routed again because a neighbour on it was
resized, and had been under 0.65 ns before. From c3bf9fb the ECO extracts its route once, and every
net with a pin over 0.70 ns gets a size 8 driver, or a size 8 buffer beside any other driver, and is
routed again. On run C it found that one net and buffered it, and the final report then had no pin
over the limit, with +0.193 ns of setup and +0.010 ns of hold.

The ECO's sign-off run with ``--record`` started at 01:02 from a worktree at
c3bf9fb, alone on cores 0 to 6 apart from checks and views on other cores, once the base's run had
ended. It gave SIGNOFF PASS after 89 minutes:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 575 s
    PASS  slack        36 of 36 items passed, 581 s
    PASS  frozen       6 of 6 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 1914 s
    PASS  mutants      2 of 2 items passed, 3592 s
    PASS  drc          3 of 3 items passed, 5348 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: ECO revision, with 0.06 ns hold uncertainty and the 0.75 ns transition limit
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, slow
     - +0.304 ns (``u_unpack/map_read_slot`` to a width gate's enable in ``u_pages/u_widths``), TNS
       0
   * - Hold, func and shift, fast
     - +0.010 ns (``u_pages/u_reader/dir_wdata[12]`` to the block directory's ``A_DIN[12]``)
   * - Hold, func and shift, slow
     - +0.116 ns
   * - Slew, slow
     - 0 pins over, worst 0.692 ns of 0.75 (``u_pages/u_widths/place42116/A``)
   * - Capacitance, fanout
     - 0 pins over, worst 48.24 fF of 64 and 4 of 8
   * - Frozen logic, clock tree, ports, pins, pin order, outline
     - 0 changes each
   * - ``eco_added_pct``, ``eco_moved_pct``
     - 0.264% (321 cells) of at most 3, 0.117% (143 cells) of at most 2
   * - Static IR drop
     - 0.052% VDD, 0.064% VSS
   * - Power, workload, typical corner
     - 70.23 mW (clock 24.88, sequential 30.47, combinational 8.47, macros 6.41)
   * - DRC, LVS
     - 0 violations of 862 rules; LVS passes
   * - rtl
     - 13,803 of 13,828 registers proved, the other 25 on 64 random runs of 20,000 cycles

Sign-off counts 321 added cells where ``make eco-checks`` counts 346, because the own check also
counts the 25 antenna diodes that the ECO's routing placed.

Release bars
------------

With the figures of both record runs committed (fe9cc8c), the release runs were started by hand
from a worktree at that commit, one after the other::

    signoff run signoff/jpegdec.toml --release --out build/signoff/release -j 6

The base's gave SIGNOFF PASS with 30 checks in 38 minutes, and its record check held all 21
recorded figures. A release run leaves out the kit's extra DRC decks on a design of over 10,000
cells, so it ran 590 rules, with no violation.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2193 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2279 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS jpegdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's release run followed on all 15 cores with eight jobs and gave SIGNOFF PASS with
31 checks in 28 minutes. Its record check held all 23 recorded figures, and it too ran 590 DRC
rules with no violation.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS jpegdec_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

``make own-checks`` on run C's base and ``make eco-checks`` on its ECO revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - ``make clock-tree``, slow corner, both modes
     - insertion 2.611 ns; skew **over 0.6 ns by under 1 ps** (2.010 ns at the transpose buffer's
       ``B_CLK`` to 2.611 ns), 0.367 ns among flops and latches
     - insertion 2.610 ns, skew 0.597 ns (2.013 to 2.610 ns), 0.364 ns among flops and latches
   * - ``make clock-tree``, fast corner, both modes
     - insertion 1.143 ns, skew 0.245 ns
     - insertion 1.143 ns, skew 0.245 ns
   * - ``make utilization``
     - 54.39% at the floorplan, 58.84% in the final database
     - 58.96% in the final database
   * - ``make tm2-spacing``
     - 0 TopMetal2 shapes
     - 0 TopMetal2 shapes
   * - ``make hold-buffers``
     - 613 delay cells, 0.52% of the cell area
     - 934 buffers and delay cells that the base lacks with the base's own, 0.72% (limit 8%)
   * - ``make scan-shift``
     - 8 chains of 1724 and 1725 flops, every bit through
     - the same
   * - ``make reset-sim``
     - pass, after both resets and after each alone
     - the same
   * - ECO budget
     -
     - 346 cells added (0.28%), 143 moved (0.12%), 359 resized, 8 macros unchanged

The base's skew lies between 0.6000 and 0.6005 ns. It prints as 0.600, and the check compares the
unrounded figure with the limit. Run B's final database gave 0.600 ns and passed, with the same
tree: the post-route edits of run C moved the two ends of the spread by about a picosecond. The
ECO's route moved the transpose buffer's arrival 3 ps later. The transpose buffer's clock pin is
aimed 0.3 ns ahead of the registers (``memory_lead`` in ``flow/cts.tcl``), which leaves no margin on
this limit, so the miss stays in ``tb/pending`` until the tree is built again with a smaller lead.

What was not run
----------------

- No ``make signoff`` of a clean checkout was run for release 1.1. The stages of run C were run by
  hand in the order of ``make signoff``, and the two sign-off runs each shared the machine with
  layout stages, own checks or views on other cores. The release runs were started by hand in the
  order of ``make release``.
- Run C was not rebuilt from the RTL of 79f263e. A clean build synthesizes that RTL and places and
  routes it again, so its figures will differ from run C's.
- The repair at global route still judges setup on the nominal extraction.
- ``make views`` wrote and checked the views of both revisions (core clock tree path 2.341, 1.562
  and 1.113 ns at the slow, typical and fast corners for the base, and 2.340, 1.562 and 1.113 ns for
  the ECO revision). Their functional SDC was not read back by hand, as release 1.0's was.
