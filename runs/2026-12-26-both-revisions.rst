Both revisions from one clean checkout (runG)
=============================================

We cloned 7a46730 into ``/var/cache/jpegdec/runG`` with ``build`` a link to an empty folder there,
and started at 04:25::

    make signoff BUILD=build/jpegdec CPUS=0-3 THREADS=4 BACKEND_CPUS=7-14 BACKEND_THREADS=8 \
      SIGNOFF_CPUS=0-6 ECO_CPUS=7-14 ECO_THREADS=8 CHECK_CPUS=0-3 SIGNOFF_FLAGS="--record --release"

A CI run of a clean clone of the same commit shared the cores for its first 36 minutes (it passed).
No file of the checkout changed during the run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - synthesis, floorplan
     - 04:30
     -
   * - placement
     - 04:48
     -
   * - clock tree, both modes
     - 04:57
     -
   * - routing with repair on global routes
     - 06:25
     - 0 violations after the last detailed-routing pass
   * - repair on extracted parasitics
     - 07:00
     -
   * - post-route repair rounds
     - 07:54
     - round 1: 60 nets, 67 memory inputs and 9 memory outputs near their limits, fast-corner hold
       -0.092 ns; 1 driver resized, 78 buffers and 2 hold buffers inserted. Round 2: 4 buffers.
       Round 3: nothing near a limit, hold +0.025 ns
   * - fill, final, GDS of the base
     - 07:58
     - 3 h 33 min from the start
   * - ECO stage, fill, final, GDS, picture
     - 08:33
     - beside the base's sign-off run, which had already stopped (below)

The base took twice as long as runF's 1 h 38 min, with the same command on a replaced machine; the
routing stage alone took 88 minutes. The base is the same layout as runF's by every figure that both
runs report: 115,710 cells, 1,841,150 um2 of cells in the final database, core clock insertion
1.920 ns slow and 0.835 ns fast, skew 0.498 ns slow and 0.217 ns fast.

Sign-off with ``--record --release``
------------------------------------

Both sign-off runs inside ``make signoff`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A run that writes the record cannot also apply the release bars. The target went on to the own
checks of both revisions, which all passed, and ended with status 1 for the two sign-off runs. At
2d7329f ``make signoff`` takes ``SIGNOFF_FLAGS=--record`` alone, and ``make release`` applies the
release bars to both revisions in a run of its own, after the record.

At 08:33 the two record runs were started by hand in the same checkout on the same layout, side by
side, the base on cores 0 to 6 and the ECO on cores 7 to 14, each with six jobs::

    signoff run signoff/jpegdec.toml --out build/signoff/base_rec -j 6 --record
    signoff run signoff/jpegdec_eco.toml -D build=build/jpegdec_eco -D base=build/jpegdec \
      --out build/signoff/eco_rec -j 6 --record

The base's run passed 27 checks and had met no failure when this record was written at 10:13,
100 minutes after its start, with DRC still running (two of the kit's extra rule decks left). Its
last lines::

    PASS  lvs          14 of 14 items passed, 2191 s
    PASS  macros       23 of 23 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2423 s
    PASS  gatesim      24 of 24 items passed, 2437 s
    PASS  rtl          7 of 7 items passed, 2945 s
    PASS  mutants      2 of 2 items passed, 3400 s

It has no verdict here and wrote no row of ``runs/signoff.csv``. Its timing reports
(``build/signoff/base_rec/timing``) give setup +0.033 ns at the slow corner and hold +0.032 ns at the
fast corner in both modes, and a worst slew of 0.496 ns on a memory input against its own 0.595 ns:
runF's signed-off figures.

The ECO's run passed 20 checks in 22 minutes, then stopped with no verdict: at about 08:59 the
kernel's out-of-memory killer ended its main process, which held 16.9 GB, while the base's run and
its DRC held most of the rest of the 47 GB (``dmesg``: ``Out of memory: Killed process 15637
(python3) ... anon-rss:16854528kB``). Its last lines::

    PASS  electrical   19 of 19 items passed, 477 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  corners      12 of 12 items passed, 497 s
    PASS  equiv        6 of 6 items passed, 509 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  constrained  19 of 19 items passed, 871 s
    PASS  clocks       16 of 16 items passed, 872 s
    PASS  sdc          23 of 23 items passed, 874 s
    PASS  frozen       6 of 6 items passed, 1306 s

Before them lock, design, size, bench, structure, crossings, placement, coverage, grid, antenna and
parasitics passed. LVS, DRC, IR, power, rtl, gatesim, mutants, macros, routing, goals and record did
not finish, and the run wrote no report and no row of ``runs/signoff.csv``. Its timing reports
(``build/signoff/eco_rec/timing``) give, with 0.06 ns hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.037
     - +0.108
   * - func, fast
     - +2.137
     - +0.027
   * - shift, slow
     - +16.056
     - +0.108
   * - shift, fast
     - +18.170
     - +0.027

The worst slew is 0.682 ns against 0.75 ns at the slow corner
(``u_final.u_coefficient_buffer/place41623/A``), and 0.181 ns against a memory input's own 0.380 ns
at the fast corner. These are the figures of ecoF2 on runF's base (run record *Trial of the hold and
transition ECO*), and the stage drew the same picture of its changes, byte for byte.

Here two sign-off runs side by side did not fit in the machine's 47 GB. ``make signoff`` runs them
one after the other, the ECO's beside the base's own checks only, and from the same commit that
records this run ``make release`` runs its two release runs one after the other as well.

Own checks
----------

From the log of ``make signoff``, on the base (``make own-checks``) and on the ECO revision
(``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Scan shift, 8 chains
     - pass, 1689 and 1690 flops, 256 bits through each
     - pass, the same
   * - Four-state reset simulation
     - pass, 13 control outputs known after both resets and each alone
     - pass, the same
   * - Core clock insertion, every corner and mode (at most 2.7 ns)
     - 1.920 ns slow, 0.835 ns fast
     - the same
   * - Core clock skew, every corner and mode (at most 0.6 ns)
     - 0.498 ns slow, 0.217 ns fast
     - the same
   * - Utilization at the floorplan (53% +- 1.5)
     - 53.11%, 57.17% in the final database
     - 53.11%, 57.23% in the final database
   * - TopMetal2 spacing
     - 0 shapes
     - 0 shapes
   * - Hold buffers (under 8% after the ECO)
     - 516 delay cells, 0.46% (no limit on the base)
     - 674 buffers and delay cells, 0.55%
   * - ECO budget (3% added, 2% moved)
     -
     - 169 added (0.15%), 82 moved (0.07%), 201 resized, 0 removed, of 115,710

The hold-buffer count of the ECO takes every buffer and delay cell that the base lacks with the
base's own delay cells, so it includes the 145 slew-repair buffers. The budget counts 169 added cells
where the stage's own log counts 158, because the stage counts before routing: the other 11 are
antenna diodes (``sg13g2_antennanp``, ``ANTENNA_178`` to ``ANTENNA_188``) that the ECO's routing
added, found by comparing the two final databases' cell names with the stage's change list.

The ECO stage
-------------

.. image:: 2026-12-26-eco-cells.png
   :width: 480

The picture (``make eco-image``) marks each changed cell with a 12 um square: delay cells for hold in
red, repair buffers in blue, resized cells in green.

The stage read the base with the fast-corner Liberty of the kit (``FAST_LIB``). The slow corner's
slew repair, with ``scan_en`` and ``test_mode`` released, found 323 slew violations and one fanout
violation; it resized 202 cells and put 145 buffers on 136 nets. In functional mode 13 endpoints had
under 0.03 ns of fast-corner hold slack with 0.06 ns uncertainty, and each got one
``sg13g2_dlygate4sd1_1`` in front of its pin; none needed a slower cell, and shift mode had none. The
13 went in beside their memories (``reports/7_eco_changes.tsv``): 5 on the upper edge of the block
directory (``u_pages/u_blkdir``, y = 144 to 151 um) and 5 on that of the transpose buffer
(``u_final.u_transpose``, y = 159 to 166 um), both in the band north of the southern memories, and
3 at the outbound page buffer 1 (``u_pages/u_pgbuf_out1``, y = 1406 um). Legalizing moved 82 cells, at most 141 um. 885 nets were routed again.

The stage's own extraction gave setup +0.021 ns at the slow corner, hold +0.020 ns at the fast
corner in functional mode and +0.031 ns in shift mode, and no pin over 0.75 ns at either corner
(``reports/7_final_summary.txt``).

Not run or open
---------------

- A sign-off verdict on either revision of runG. The base's run was still in DRC, and the ECO's was
  killed after 20 checks; neither wrote its row of ``runs/signoff.csv``.
- ``make release`` (``signoff run --release``) on both revisions, which needs those rows first.
- ``make views`` on runG's layouts.
- A ``make signoff`` of a clean checkout with ``SIGNOFF_FLAGS=--record`` alone, as the target now
  stands, from start to end.
