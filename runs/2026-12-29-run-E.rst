Run E: final-pass read-ahead and the DC refinement hang
=======================================================

Three faults were open on c756364. At 8 and 16 lanes the final pass hung on images whose last scan
is a DC refinement. At every lane count a 4:4:4 image of 1,025 blocks a component took 32.239
final-pass cycles a block against 32. At 8 lanes two images of 8-word records missed the refinement
rate of 8 cycles a block. The mend of the second fault changes logic that is built at 4 lanes, so
run E lays out the RTL again, by one ``make signoff`` from a clean checkout.

DC refinement last, 8 and 16 lanes
----------------------------------

A greyscale image of 12 blocks whose last scan is a DC refinement stopped with every stream word
taken and no pixel beat sent. The DC refinement's write-done comes after the final pass has asked
for its first group's header and body, so the DC page read leaves third on the link. The final pass
cannot take a block before its DC value, so the unpacker and the record reader's output filled, the
reader stayed in its first record, the word queue reached 14 words, and the pause of record beats
for a full queue held back the very beats in front of the DC page. 9056190 had lifted the pause for
an idle reader only. Since c76954e a full queue pauses the page-in only in a refinement scan, where
every map of the queued words is already captured. Elsewhere a word that finds the queue full is
read from the buffer port. This logic is built only with more than 4 lanes.

The image and six variants (greyscale, 4:2:0 and 4:4:4, written by ``model/gen_cases.py``) are
``decode`` runs of the rate bench with write-done 15 cycles after a write's last beat. Built with
c756364's record reader at 8 lanes, each of the seven ends as below, and with c76954e each passes at
4, 8 and 16 lanes:

.. code-block:: text

    274357.5 ns decode dc_refine_last: no end of image (STATUS 00000001, 179 of 179 words, 0 of 96 beats)
    BENCH FAIL

The test was first written into the design's bench, whose file is locked. The first sign-off run of
run E stopped at its lock check (``1 of 105 locked files are missing or changed:
tb/jpegdec_tb.sv``), the bench went back to its locked copy, and the runs moved to the rate bench.

One-block last DC page
----------------------

The rate bench's trace of ``rate_final444_tail`` at 4 lanes showed where the 416 cycles before
block 1,025 went. Component 0's DC values fill one page and one slot of the next. The read-ahead of
the next page in walk order starts once the walk is on the newest page, so component 1's first page
was asked for when the walk reached block 1,024, 32 cycles before it was needed. Four record
commands of component 1's first groups were then outstanding, the walk's own fetch of the page left
23 cycles later behind 64 record beats, and its 256 beats landed 412 cycles after block 1,024.

With two outbound buffers for DC pages, the current page, the small page and the page after it cannot
each have a buffer. Since 74bcfb2 a next page of at most half the words of the walk's page is read
into the walk's own buffer, at its own word addresses, once the walk has passed that many words and
will not come back to them (the start of the MCU row on an even row of the 4:2:0 luma grid). The
page after it is then read ahead into the other buffer at once. The small page is the component's
next page or the next component's first page. The DC store gains five flops.

Layout
------

.. image:: 2026-12-29-run-E-final.png
   :width: 480

Run E is one ``make signoff`` of a clean build at aca92f4 (RTL of c76954e and 74bcfb2), with four
threads for the front end and eight for the back end. Its stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan check
     - 25 of 25 items, utilization 54.343%, chains of 1,725 and 1,726 of 13,802 scan flops
   * - Clock tree
     - setup +0.06 ns
   * - Global route, after repair
     - WNS -0.20 ns, TNS -0.75 ns, no overflow
   * - Detailed route
     - 0 violations
   * - Post-route repair, round 2
     - setup +0.080 ns, hold +0.013 ns
   * - Final database
     - setup +0.080 ns slow, hold +0.011 ns fast, cell and macro area 2,550,036 um2
   * - ECO revision
     - 307 cells added (0.25% of 121,186), 342 resized, 123 moved, 38 hold cells; setup +0.094 ns,
       hold +0.007 ns fast in both modes, no slew over 0.75 ns

The core clock reached the registers at 2.357 to 2.652 ns and the memories at 2.116 to 2.242 ns at
the slow corner (final stage's report), and at 0.891 to 1.033 ns at the fast corner.

The first sign-off run stopped at its lock check, as told above, and the second one was restarted on
the same build at f74df29, where every stage was kept. At 1,452 s it had passed 26 checks (lock,
design, size, structure, crossings, equiv, placement, bench with 16 of 16 runs, grid, parasitics,
electrical, slack, corners, antenna, coverage with 97.9% of lines and 97.0% of branches, exceptions,
constrained, clocks, sdc, routing, power, macros, rtl, lvs, gatesim and ir), with DRC and the rest
still running, when the machine stopped. Nothing of the ECO revision's sign-off, the own checks or
``make lanes`` ran. Run E has no verdict.

Run E was not taken up again. A 4:4:4 image of 384 x 256 showed that the small page's read under the
walk's page holds the walk off for most of its fill (run record *Run F: the DC read of the final
pass*), and the mend changes logic that is built at 4 lanes, so the layout is made again as run F.
