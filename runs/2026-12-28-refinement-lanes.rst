Refinement rate at 8 and 16 lanes
=================================

The refinement rate was met at 4 lanes, where the layout is built, but not at 8 and 16, where the
specification asks 8 cycles a block for records of up to 8 words. Two refinements of 128 blocks
showed it: ``rate_refine_sparse`` (5- and 6-word records, one new coefficient and a few correction
bits a block) and ``rate_refine_wide`` (records grown from 7 to 8 words, 38 correction bits a
block). The RTL change of b953656 is built only with more than 4 lanes, so run D stays the layout of
the changed RTL, and both of its revisions were signed off again.

Cause
-----

We built the rate bench at 8 lanes with counters on the record reader and the page-buffer ports. In
``rate_refine_wide``, over the 1,671 cycles of the scan's window, the reader waited 695 cycles for
the inbound buffer's port and 773 record beats were paused. The page-in of a group writes the buffer
that the reader reads, and at 4 lanes record beats leave the port to the reader every other cycle.
Reader and page-in then run at half rate each, and because the next group's page-in starts only when
this one ends, the reader meets it again at the start of every group. Giving the page-in the port
instead left the reader idle for most of the first group (27 cycles a block for the first 8 blocks
of ``rate_refine_sparse``), and reading at the fill front with the reader first starved the decoder
of maps (15 cycles a block, every block in series).

A record of ``L`` words needs ``L`` writes and ``L - 1`` reads of one port, more than 8 cycles for
``L`` of 5 or more, unless the reader takes words as they are written. Two smaller limits showed
once the port was mended: the map capture held one beat a record back while it summed the record's
length, so the page-in took ``L + 1`` cycles a record, and the packer, holding at most two words,
stopped the merge for a cycle whenever a map word left in a block of 8 words.

Fix
---

With ``LANES`` above 4 (b953656):

- The record reader keeps a 16-word queue of the record words of its group and the next group,
  written from the fill stage as each word goes into the buffer, and takes the head word without a
  port access. The word reaches the output queue two cycles later, as a port read does. Record beats
  for the reader's buffer pause while the reader reads landed words from the port and while 14
  words are queued. The rest of a group's words are dropped once its last word is read.
- The map capture passes a record's words in the cycle in which its length is summed.
- The packer holds three words.

At 4 lanes the three are not built. There the record path's 16 cycles a block are the bound, and the
queue's 1,300 flops would not fit the outline, whose utilization at the floorplan is already 54.39%
of the allowed 53 +- 1.5%. Sign-off's rtl check proved run D's netlist against b953656 (7 of 7
items, 742 s), as it had against 79f263e.

Review
------

The queue was then reviewed by working cases through simulations at 8 and 16 lanes, with a checker
that compared every word and map the reader sent against a copy of the inbound buffers (no wrong word
in 85 runs). A 4:4:4 image of 1,025 blocks a component hung in the final pass at both lane counts:

.. code-block:: text

    watchdog: the run took more than 2 ms of simulated time
    BENCH FAIL

The reader had finished component 0's last group, of one block, and waited for the sequencer to
reach component 1. The queue held 16 words of component 1's first group, and the reader's buffer
number, left from its last record, matched the buffer into which component 1's second group was
being paged, so the pause held that page-in from cycle 81,802 on. The DC page read that the
sequencer waited for was two commands behind it. Since 9056190 a full queue pauses the page-in
outside a refinement scan only while a record is read. The image is now case
``rate_final444_tail`` of ``make lanes``, and it decodes at all three lane counts.

Results
-------

``make lanes`` on 9056190 (70 of 77 runs pass in 291 s), and before on 5e46050 by the same rate
bench. Every run of the design's bench and of the port bench passes at 8 and 16 lanes.

.. list-table:: refine_block_cycles, limit 16 at 4 lanes and 8 at 8 and 16
   :header-rows: 1

   * - Case
     - 4 lanes
     - 8 lanes, before
     - 8 lanes
     - 16 lanes, before
     - 16 lanes
   * - ``rate_refine_sparse``, four seeds
     - 13.578 to 13.984
     - 8.258 (first seed)
     - 6.938 to 7.172
     - 8.258 (first seed)
     - 5.797 to 6.180
   * - ``rate_refine_wide``, four seeds
     - 15.555 to 15.688
     - 13.055 (first seed)
     - 7.992 to 8.055
     - 13.055 (first seed)
     - 7.820 to 7.922
   * - ``rate_refine8``, every group spilled
     - 14.117
     - 13.344
     - 7.953
     - 13.367
     - 7.164
   * - ``rate_refine_dense``
     - 15.914
     - 12.961
     - 11.414
     - 12.922
     - 11.094

The 4-lane figures are the same as before the change.

Sign-off of run D on the changed RTL
------------------------------------

Run D's databases were judged again from a checkout of 9056190 (``tb/pending`` and the new final-pass
case of 74b3f9c came into that checkout while the base's run was under way; sign-off's rate bench
reads neither). Both runs took ``--record`` and wrote the same figures to ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 1052 s
    PASS  rtl          7 of 7 items passed, 2076 s
    PASS  mutants      2 of 2 items passed, 4226 s
    PASS  drc          3 of 3 items passed, 5743 s
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO revision's run, from 17:49 to 19:14 on the same checkout, gave SIGNOFF PASS with 30 checks,
the frozen items 6 of 6 with 0 changes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D on 79f263e
     - Run D on 9056190
   * - Setup, slow corner (base, ECO)
     - +0.299, +0.304 ns
     - +0.299, +0.304 ns
   * - Hold, fast corner (base, ECO)
     - +0.038, +0.010 ns
     - +0.038, +0.010 ns
   * - Workload power, typical corner
     - 70.21 mW
     - 70.21 mW
   * - Line and branch coverage
     - 98.0%, 97.1%
     - 98.0%, 97.1%
   * - Mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - ``refine_block_cycles`` in the workload
     - 15.883
     - 15.883

``make own-checks`` on the same build passed again (8 chains, reset simulation, core clock 2.579 ns
insertion and 0.568 ns skew at the slow corner, 0 TopMetal2 places, 0.52% hold buffers). A clean
clone of d8176a0 passed CI in 26.3 minutes beside the base's sign-off run, and one of fb4576f in
23.4 minutes beside the ECO revision's. The ECO's own checks were not run again, since its database
is unchanged and its reset simulation is the base's.

What is still missed
--------------------

- ``rate_refine_wide`` at 8 lanes: 8.000 and 7.992 on two seeds, 8.055 and 8.039 on the other two.
  At 8 lanes every block takes exactly 8 cycles in the unpacker, merge and packer, and the window
  starts 36 cycles before the first coefficient beat (12 cycles of the SOS header after the first
  entropy-coded word, the group header's round trip and the first group's page-in, and the first
  block's decode). The end of the window gives back what the decoder runs ahead of the record path,
  about the same, so these scans land on the limit.
- ``rate_refine_dense`` at 8 and 16 lanes: 11.4 and 11.1. The entropy decoder is the bound. Its
  blocks hold 2.1 Huffman symbols and 38 correction bits each, and it held an offered map in 1,270
  of the window's 1,461 cycles at 8 lanes, and was busy decoding in 1,306 of them. At three cycles a symbol, which the requirements ask, a
  block of three symbols alone takes 9 cycles.

- ``rate_final444_tail`` takes 32.239 final-pass cycles a block at 4 lanes (32.219 and 32.198 at 8
  and 16) against 32, with 416 cycles before the first block of component 1. The 4-lane RTL has had
  this all along. The run is too long for sign-off's rate bench, whose runs must stay short.

All three stand in ``tb/pending`` under ``lanes``.

Not run: the Murphi models, since the queue changes which port a word comes from but not the order
of page-ins, page-outs or reads, and no layout at 8 or 16 lanes, so the timing of the queue and of
the early end is not known. No case made the queue drop a group's unread words.
