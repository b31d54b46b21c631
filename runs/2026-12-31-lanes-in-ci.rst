Logic of more than 4 lanes in CI
================================

Sign-off's bench builds the design with its default of 4 lanes, so the logic that is built only
with more than 4 lanes (the packer's backlog, the record reader's word queue, the wider unpacker
ring, the decoder's symbol cache and the merge's third event buffer) was tested by ``make lanes``
alone, and ``make lanes`` was not part of ``make ci``. Two one-line faults in that logic therefore
passed CI on 31a401c:

.. list-table::
   :header-rows: 1

   * - Fault
     - Line
     - Change
   * - Packer backlog held in reset while running
     - ``rtl/record_packer.sv``, 378
     - ``if (!rst_n)`` made ``if (!(!rst_n))``
   * - Word queue closes each group as it starts
     - ``rtl/pm_record_reader.sv``, 856
     - ``group_closed <= 1'b0`` made ``1'b1`` on a new group

We ran ``make lanes LANE_COUNTS=16 LANES_WIDE=16`` on a copy of 31a401c with each fault in turn, and
``make lanes`` on 31a401c itself. ``make ci`` now runs ``make lanes`` on cores 8 to 14 beside the
other steps and fails when any of its runs fails.

Results at 16 lanes
-------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that pass
     - Failures
   * - 31a401c
     - 49 of 49 (125 of 125 at 4, 8 and 16 lanes, in 397 s)
     - none; ``refine_block_cycles`` 4.484 to 7.820 on 18 refinement cases
   * - Backlog fault
     - 24 of 49
     - 6 runs of the design's bench (``workload``, ``wide420``, ``features``, ``bad_streams``,
       ``mixed`` twice) and 19 of the rate bench end with no end of image. The backlog's count
       is cleared on every clock, so a word that enters it is lost
   * - Word-queue fault
     - 31 of 49
     - the 18 refinement cases, at 10.867 to 18.227 cycles a block against the limit of 8. By
       our reading of the code, every record start then flushes the queue, so every word is read
       from the buffer port

Lines from the logs::

    lanes 16  jpegdec_tb       test=workload             -        -        FAIL (case workload: no end of image within 459920 cycles (STATUS 00000000, 4260 of 4260 words, 0 of 3072 beats))
    lanes 16  jpegdec_rate_tb  rate_refine_sparse        -        -        FAIL (no end of image (STATUS 00000001, 1169 of 1169 words, 0 of 1024 beats))
    lanes 16  jpegdec_rate_tb  rate_refine8              18.227   8.000    FAIL (refine_block_cycles 18.227 is over its limit of 8.000)
    lanes 16  jpegdec_rate_tb  rate_refine_sparse_3      10.867   8.000    FAIL (refine_block_cycles 10.867 is over its limit of 8.000)

The faults were run at 16 lanes only, and neither was run at 8 lanes. The word queue's fault shows
only as a rate, because a word that the queue does not hold is read from the buffer port with the
same value. No other fault of the logic of more than 4 lanes was tried.
