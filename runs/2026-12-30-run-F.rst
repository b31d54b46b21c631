Run F: the DC read of the final pass, and the refinement rate at 8 lanes
========================================================================

Run F lays out the RTL of 13872d1, which mends a final-pass gap that 74bcfb2 brought in. It
replaces run E, whose sign-off was cut off (run record *Run E: final-pass read-ahead and the DC
refinement hang*).

Small DC page under the walk
----------------------------

A 4:4:4 image of 384 x 256 (48 by 32 blocks, 1,536 blocks a component, 5.8% of its AC
coefficients nonzero) took 32.056 final-pass cycles a block at 4 lanes and 32.049 at 8 on f74df29,
with one gap of 128 cycles halfway through component 0. Each component's DC values fill a page
of 256 words and 128 words of the next. Since 74bcfb2 that 128-word page is read into the walk's own
buffer once the walk has passed 128 words. Page-in beats are written from the fill stage ahead of
every other access of a buffer's port, and a DC beat was always taken, so the walk's reads of that
buffer were refused for most of the fill and the final pass waited for its DC values.

Since 13872d1 a DC beat waits one cycle whenever the DC store was refused the port of the buffer
that the beat fills, and never two cycles running. The store then gets the port within three
cycles. The image is ``rate_final444_half`` (``model/gen_rate_cases.py``), in sign-off's rate bench
and in ``make lanes``:

.. code-block:: text

    f74df29   rate final_block_cycles 32.056 limit 32.000 (rate_final444_half)     4 lanes
    13872d1   rate final_block_cycles 32.000 limit 32.000 (rate_final444_half)     4 lanes

.. list-table:: final_block_cycles
   :header-rows: 1

   * - Case
     - f74df29, 4 / 8 lanes
     - 13872d1, 4 / 8 / 16 lanes
   * - ``rate_final444_half``
     - 32.056 / 32.049
     - 32.000 / 32.000 / 32.000
   * - ``rate_final444_tail``
     - 32.000 / 32.000
     - 32.000 / 32.000 / 32.000

``make lanes`` on 13872d1 passed 97 of 101 runs, with every functional run and both final-pass
cases at 4, 8 and 16 lanes. Sign-off's lock, design, bench (16 of 16 runs), coverage (97.9% of
lines, 97.0% of branches) and mutant checks passed on it. The Murphi models (``make model``) pass
as before (page link 377,025 states, record pipeline 8,115), but they do not model the DC store's
ways, so the read under the walk is not model-checked.

Refinement rate at 8 and 16 lanes
---------------------------------

Two images of 8-word records missed 8 cycles a block at 8 lanes, and new cases of 1,024 blocks of
7- and 8-word records (``rate_refine_long_large`` and ``rate_refine_wide_large``, run record
*Refinement cases of 7- and 8-word records*) took up to 8.189. Traced at the merge's input, the
unpacker's ring of 4 words filled after beats with few fields and refused the reader's next words,
and records of 7 and 8 words leave no spare cycle to make up a refused word. A ring of 8 words alone
slowed ``rate_refine_sparse_3`` from 6.938 to 7.938. With the reader further ahead, the next group's
maps went through the directory, and their read-ahead waited for the whole page-in of that group,
which never paused for a buffer that the reader was not reading. The packer and the writer also
lost single cycles, at a map word and at each group change.

With more than 4 lanes the ring now holds 8 words, a page-in pauses for one beat when the map
read-ahead is refused its buffer, and the packer holds four words with a backlog of 8 behind them
(7285e4c, 9a9f27d). Every block of ``rate_refine_wide_3`` then takes exactly 8 cycles in the record
path.

``rate_refine_dense`` was put down to the entropy decoder. Counted cycle by cycle at 8 lanes, a
refinement symbol took 4.8 cycles, not 3. Each 16-position slice past the first cost a walk step,
the exit's scatter kept the next code off the window for a cycle, and each block spent a cycle on
its map. With more than 4 lanes the decoder now decodes the next code behind the exit's correction
bits, takes most symbols from a flop copy of the table's first 32 symbols, steps over two slices
when the first has no zero, and takes the next map at a block's exit (05c1d33). That left 8.328 at
8 lanes, where 215 of 292 cycles that the decoder held were a set event that the merge's full event
buffer could not take. The merge's two event buffers let the decoder lead by two blocks only, and
its blocks of 3 to 6 symbols outran that lead. With more than 4 lanes a third buffer of flags and
signs now sits between the fill and read buffers in refinement scans (166b54f, 2296ada), and the
decoder commits up to three blocks ahead.

For every changed module a Yosys equivalence check (``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``, ``equiv_status -assert``) proved the 4-lane elaboration equal to that of
13872d1, and a deliberate 4-lane difference failed it. The whole design at 4 lanes was proved equal
too (42,943 of 42,943 cells). These scripts were run by hand and are not in the repository.
Sign-off's rtl check proves run F against the RTL on which it is signed off.

.. list-table:: refine_block_cycles in make lanes, before on 13872d1 and after on f6995b9
   :header-rows: 1

   * - Case
     - 4 lanes
     - 8 lanes, before
     - 8 lanes, after
     - 16 lanes, before
     - 16 lanes, after
   * - ``rate_refine8``
     - 14.117
     - 7.953
     - 7.117
     - 7.164
     - 7.117
   * - ``rate_refine_dense``
     - 15.914
     - **11.414**
     - 7.938
     - **11.094**
     - 7.820
   * - ``rate_refine_sparse``, four seeds
     - 13.578 to 13.984
     - 6.938 to 7.172
     - 6.852 to 7.070
     - 5.797 to 6.180
     - 4.484 to 4.633
   * - ``rate_refine_wide``, four seeds
     - 15.555 to 15.688
     - 7.992 to **8.055**
     - 7.859 to 7.930
     - 7.820 to 7.922
     - 7.711 to 7.797
   * - ``rate_refine_long``, four seeds
     - 13.703 to 14.070
     - 7.617 to 7.906
     - 7.039 to 7.219
     - 7.117 to 7.281
     - 6.953 to 7.148
   * - ``rate_refine_long_large``, two seeds
     - 15.698, 15.745
     - **8.189**, **8.160**
     - 7.857 to 7.882
     - 7.307, 7.270
     - 7.247 to 7.287
   * - ``rate_refine_wide_large``, two seeds
     - 15.942, 15.945
     - **8.019**, **8.020**
     - 7.980 to 7.983
     - 7.518, 7.537
     - 7.501 to 7.521

The long cases' figures before are the rate bench's on 13872d1, run outside ``make lanes``. The
4-lane figures are the same before and after. ``make lanes`` on f6995b9 passed 125 of 125 runs in
344 s. With the decoder changes but without the third event buffer (d686608) it passed 124 of 125,
and ``rate_refine_dense`` took 8.328 at 8 lanes.

Layout
------

.. image:: 2026-12-30-run-F-final.png
   :width: 480

Run F is ``make gds`` of a clean build at 13872d1, with four threads for the front end on cores 10
to 13 and eight for the back end on cores 8 to 14. It reached GDS in 5 h 21 min (01:09 to 06:30),
beside test and equivalence runs on the other cores. Its synthesis and placement are those of CI on
f6995b9, whose floorplan check passed 25 of 25 items at 54.3% utilization, with 8 chains of 1,725
and 1,726 of 13,801 scan flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - setup -0.02 ns, hold +0.04 ns
   * - Global route
     - no overflow; WNS -0.54 ns and TNS -14.60 ns before repair, -0.05 and -0.38 after
   * - Detailed route
     - 0 violations, after one round of antenna repair
   * - Route repair
     - setup +0.24 ns, hold -0.02 ns
   * - Post-route repair, four rounds
     - setup -0.255, +0.014, +0.045 and +0.045 ns, hold +0.020 ns; 74 nets, 72 memory inputs and
       18 memory outputs near their limits in round 1, none in round 4
   * - Clock trim
     - skew 0.559 ns, no buffer resized
   * - Final database
     - setup +0.045 ns slow, hold +0.020 ns fast, TNS 0, cell and macro area 2,550,458 um2

The final stage's clock report, on its own extraction read with sign-off's capacitance factors:

.. code-block:: text

    func   slow  registers sinks 13728  insertion 2.289 to 2.706 ns  skew 0.417 ns
    func   slow  memories  sinks     9  insertion 2.148 to 2.313 ns  skew 0.165 ns
    func   fast  registers sinks 13728  insertion 0.904 to 1.059 ns  skew 0.155 ns

The latest register, a bit of the width table (``u_pages/u_widths/width[751]``), is clocked 2.706
ns after the core clock's port at the slow corner, over the limit of 2.7 ns. Run D's was 2.579 ns
and run E's 2.652 ns. The clock trim resizes buffers only for skew over 0.57 ns, so it left this
one. The own check of insertion (``make clock-tree``) had not run on run F when this was written.

Not done
--------

Run F's sign-off runs were started on f6995b9 at 06:30, the base's beside the ECO stages, and were
stopped before they ended. Neither revision of run F has a sign-off verdict, and the base's own
checks, ``make lanes`` inside ``make signoff`` and the ECO revision's checks did not finish. The
insertion delay above must be brought under 2.7 ns before run F can pass the own checks.
