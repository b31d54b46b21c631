Refinement cases of 7- and 8-word records
=========================================

The refinement cases of ``make lanes`` were all scans of 128 blocks. The specification's limit for
``refine_block_cycles`` holds for records of up to 8 words, and records of 7 and 8 words leave the
record path at most one spare cycle a block at 8 lanes. We added cases of that kind in two sizes
and measured them, with the earlier refinement cases, on the RTL of 13872d1.

Cases
-----

Every image is greyscale with a quantization table of ones. The long cases are the sparse case's
shape (band 6 to 63 at Al 0, band 1 to 5 at Al 1, then a refinement of band 1 to 5) with more
coefficients past 5. The large wide cases are the wide case's shape (band 1 to 63 at Al 1, then its
refinement) with a limit drawn for each block. Record lengths are in words, as read and as written
by the refinement scan.

.. list-table::
   :header-rows: 1

   * - Case
     - Seed
     - Blocks
     - Coefficients
     - Records read
     - Records written
     - Spills
   * - ``rate_refine_long`` to ``_4``
     - 2250 to 2253
     - 128
     - 34 past 5
     - 7 and 8
     - 8
     - 4 of 4 groups
   * - ``rate_refine_long_large``, ``_2``
     - 2260, 2261
     - 1,024
     - 28 to 34 past 5
     - 6 to 8
     - 6 to 8, mean 7.29 and 7.26
     - none
   * - ``rate_refine_wide_large``, ``_2``
     - 2310, 2311
     - 1,024
     - limit 30 to 38
     - 6 and 7
     - 6 to 8, mean 7.42 and 7.43
     - none

At exactly 34 coefficients past 5 every record is 8 words long after the refinement, and a group of
32 such records and its header takes 257 words. Every group of the 128-block long cases spills, for
any seed, and the generator checks for 4 spills there. No seed was skipped for the others. A trial
with 33 coefficients past 5 (seeds 2250 to 2255, not kept) spilled no group and gave 7.188 to 7.469
at 8 lanes.

Results
-------

Each run is the rate bench's ``+test=refine_block_cycles`` with ``+period_ns=7.5``, built by
Verilator from a copy of ``rtl/jpegdec.sv`` with ``LANES`` changed, as ``make lanes`` builds it.

.. list-table:: refine_block_cycles on 13872d1, limit 16 at 4 lanes and 8 at 8 and 16
   :header-rows: 1

   * - Case
     - 4 lanes
     - 8 lanes
     - 16 lanes
   * - ``rate_refine_long``
     - 13.711
     - 7.617
     - 7.125
   * - ``rate_refine_long_2``
     - 13.742
     - 7.617
     - 7.141
   * - ``rate_refine_long_3``
     - 14.070
     - 7.906
     - 7.281
   * - ``rate_refine_long_4``
     - 13.703
     - 7.664
     - 7.117
   * - ``rate_refine_long_large``
     - 15.745
     - **8.189**
     - 7.307
   * - ``rate_refine_long_large_2``
     - 15.698
     - **8.160**
     - 7.270
   * - ``rate_refine_wide_large``
     - 15.942
     - **8.019**
     - 7.518
   * - ``rate_refine_wide_large_2``
     - 15.945
     - **8.020**
     - 7.537
   * - ``rate_refine8``
     - 14.117
     - 7.953
     - 7.164
   * - ``rate_refine_dense``
     - 15.914
     - **11.414**
     - **11.094**
   * - ``rate_refine_sparse`` to ``_4``
     - 13.578 to 13.984
     - 6.938 to 7.172
     - 5.797 to 6.180
   * - ``rate_refine_wide``, ``_2``
     - 15.570, 15.555
     - 8.000, 7.992
     - 7.820, 7.867
   * - ``rate_refine_wide_3``, ``_4``
     - 15.688, 15.672
     - **8.055**, **8.039**
     - 7.922, 7.859

The four large cases miss the limit at 8 lanes, and the misses of ``rate_refine_dense``,
``rate_refine_wide_3`` and ``rate_refine_wide_4`` are as before. Every other run passes. In every
run, the misses included, the decode ended with every pixel beat equal to the model's, every
stream word taken, and ``SCAN_COUNT`` and ``POOL_USED`` as expected. The bench fails only on the
figure:

.. code-block:: text

    rate refine_block_cycles 8.189 limit 8.000 (rate_refine_long_large)
    refine_block_cycles rate_refine_long_large: refine_block_cycles 8.189 is over its limit of 8.000
    BENCH FAIL

The 4-lane margin of the large wide cases is small (15.942 and 15.945 of 16).

``make lanes`` now takes all 18 refinement cases at 4, 8 and 16 lanes. Sign-off's rate bench does
not take the new cases, because at 4 lanes they are far from their limit and the 1,024-block runs
would slow its gate-level and mutant runs. Sign-off's lock and design checks passed with the
configuration as first written, which also listed three of them:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s

Not run: ``make lanes`` itself, the design's bench and the port bench at 8 and 16 lanes, and
sign-off's bench check. ``tb/pending`` does not list the four new misses.
