Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through
it. A second set of cases came from a later reading of the plan. Each finding below changed the
plan, and each names the test or run that covers it. Testbench runs are the ``+test=`` entries of
``design.json``, cases are files in ``tests/cases/``, and the Murphi models are run by
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 4:2:0 file with interleaved DC scans and one-component AC scans. Records kept in MCU order
       make a luma AC scan skip the chroma records, outbound pages never complete and both outbound
       buffers are held (deadlock above about 176 px).
     - high
     - AC records per component in raster block order. DC values in their own DC pages in MCU
       order, joined to the records in the final pass. Components leave one after the other.
     - runs ``wide420`` (1032 px, not a multiple of the MCU, then case ``dc_evict``) and
       ``wide444`` (1024 px), model ``page_link.m``
   * - A refinement scan over 8-word records moves whole 2 KB pages and the directory band every
       scan: 8.75 cycles per block.
     - high
     - Only used words move. A group's header gives its length, so no directory goes to DRAM.
     - run ``workload`` (``refine_block_cycles``), mover checks of each command's word count
   * - An AC refinement block needs its map before its correction bits. The 9-cycle record path had
       no slot for the decode, so decode and record path ran one after the other.
     - high
     - Map words read ahead into a FIFO to the decoder, and a double-buffered event buffer between
       decoder and merge.
     - model ``record_pipeline.m``, run ``workload``, and the record path checker
       (``tb/record_path_checker.sv``) in the extra bench of the workload run. The checker times
       every block at the ports of the page manager and the refinement merge and fails above 9
       cycles. The workload gave 767 blocks without contention and 8 cycles at worst. The page
       manager's own buffer read and write are not seen at these ports, so they are not in the
       figure. With a page mover that stalls, a block whose map word reached the unpacker late took
       up to 12 cycles, and the checker does not run there.
   * - Records that outgrow their slot in later scans, with an overflow page held in one buffer of
       each pair, stop the ping-pong for every block.
     - medium
     - Records of a group packed back to back, so growth is absorbed inside the page. A spill links
       one overflow page for the group, and its stall is stated.
     - case ``spill`` in run ``features``, model ``page_link.m`` with spills
   * - A DC first scan at Al = 1 stores -5 as -3 by an arithmetic shift. Refined as sign and
       magnitude it becomes -7, and +1 stays 0.
     - medium
     - DC kept as two's complement, refined by ORing the bit in.
     - case ``dc_al`` (-5, -1, 0, +1 at Al 1 and 2) in run ``features``
   * - A one-page grayscale label with ten scans: the next scan's page-in of the page is issued
       while its page-out is still under way, and stale records are read.
     - high
     - Write-done response on the page link. A page-in waits until every page-out of that page is
       acknowledged.
     - run ``tenscan`` with a mover that delays write-done, mover check of reads against
       unacknowledged writes, model ``page_link.m``
   * - ``core_rst_n`` asserts while the CPU waits for a core register. HREADYOUT stays low for the
       whole reset, and the core acts on a stale request after release.
     - high
     - Core-ready flag on the ``hclk`` side, cleared within three ``hclk`` edges of the core reset. Core accesses get
       ERROR while it is low, and the minimum reset length covers the handshake.
     - runs ``core_reset``, ``host_reset``, ``reset_min`` and ``reset_sweep``
   * - A DQT redefines luma's table after its last scan. The final pass reads the new table.
     - medium
     - Each component's table is copied at its first scan, and the final pass reads the copy.
     - case ``dqt_redef`` in run ``features``
   * - The farthest page-channel register is about 2.75 mm from the south-west clock entry. A stock
       tree comes to about 3 ns of insertion delay.
     - medium
     - Hand-placed clock spine on TopMetal1 and Metal5, tree below its taps.
     - ``make clock-tree`` at every corner and mode. Release 1.1's final database (run record
       *Release 1.1: clock trim and sign-off of run D*) gives 2.579 ns insertion and 0.568 ns skew
       at the slow corner, within 2.7 and 0.6 ns
   * - With ``LANES`` at 12 or 16, 64 / ``LANES`` asks 4 cycles per block, but an 8-word record takes
       8 reads from a single-port buffer.
     - medium
     - Target max(8, 64 / ``LANES``). With more than 4 lanes the record reader takes the words of its
       group from the page-in as they are written (a 16-word queue), so a group being paged in is
       read without a second port access for each word.
     - run ``workload`` (goal ``refine_rate_ratio``), and ``make lanes``, which runs the refinement
       cases at 4, 8 and 16 lanes
   * - The planned cell area allowed about 3,000 flops where the units need about 5,500.
     - medium
     - Area estimate raised, outline derived from the first synthesis.
     - first synthesis record in ``runs/``, utilization item of the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A group's used length and overflow link were kept only in the directory band in flight, so
       a later scan could not size its first page-in or find a spilled group's overflow page.
     - high
     - Word 0 of every home page is a header with the used length and the overflow link. A page-in
       reads the header first. No per-band state is kept between scans.
     - case ``spill`` (a group spills in scan 3 and is read in scan 4)
   * - An interleaved DC scan of a wide image needs the luma, Cb and Cr DC pages open at once.
     - medium
     - DC slots in MCU order per component, one buffer for each component's DC stream in a DC scan
       (three components, four buffers).
     - runs ``wide420`` and ``wide444``, and case ``dc_evict`` in run ``wide420``. Luma of
       ``dc_evict`` has 1040 DC slots, so both of its interleaved DC scans write out its first DC
       page and read its second inside MCU row 3. The testbench counts these page changes at the
       page link and fails when the count differs from the one that the frame and its scans give
       (2 seen). Model ``page_link.m``.
   * - The core is reset during a page-out. The mover still expects the rest of the beats and takes
       the next page-out's words as the old page's.
     - high
     - Flush request and acknowledge on the page link after every core reset.
     - run ``core_reset`` (mover model drops its traffic on the flush), model ``page_link.m``
   * - The core-ready flag, cleared asynchronously by ``core_rst_n``, fed AHB logic directly and
       could change inside a flop's setup window.
     - medium
     - The flag passes two further ``hclk`` flops before any AHB logic uses it. A pending access
       that sees it fall ends with ERROR and withdraws its request.
     - runs ``reset_sweep`` and ``reset_min``
   * - A file whose chroma gets DC scans but no AC scan. The final pass read chroma records that were
       never written.
     - medium
     - A component with no AC scan reads every block as an empty map and no page.
     - case ``chroma_no_ac`` in run ``features``
   * - Reading each record's map ahead costs buffer cycles, so two single-port inbound buffers
       cannot keep up with 8-word records at 8 cycles per block.
     - medium
     - The read-ahead uses buffer cycles that the record reader leaves free. At 4 lanes page-in beats
       leave the port to the reader every other cycle while both use one buffer, and the target is 16
       cycles per block. With more lanes the reader takes queued words from the page-in instead.
     - run ``workload``: 15.898 cycles a block against 16, and ``make lanes``

Findings from unit tests
------------------------

These came from the units' own tests after the plan, and the testbench was extended to reach them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A block whose DC descriptor arrives after its first coefficient pair is written raw and
       dequantized in place later. The next block's descriptor can be taken during that fix-up, and
       the fix-up read the table of the component which that descriptor names.
     - medium
     - The coefficient buffer keeps the raw block's component for its fix-up.
     - case ``late_dc`` in run ``features``. Its last scan refines the DC values, and the mover
       holds every DC-page write-done for 300 cycles, so the final pass reads luma's DC page 295
       cycles after luma's record (both figures are in the run's log). Luma's only block is written
       raw and Cb's descriptor is taken during its fix-up. A copy of the RTL whose fix-up used the
       current descriptor's component failed this run at the first pixel beat and passed the
       testbench as it was before. Five runs, ``features`` among them, write 18 other blocks raw
       (counted by a probe bound to the buffer outside the testbench), but the descriptor taken
       during those fix-ups is always of the same component.

Review of the clock gating plan
-------------------------------

The clock gating plan was reviewed from the requirements and the specification's clocking sections
alone, before the gates reached the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A gate whose clock pin is 1.0 ns ahead of its registers and whose enable is launched in
       another quadrant has about 5.5 ns for its enable logic, against 6.3 ns for a D pin of the
       same bank. Until the tree is built the flow times clocks as ideal and cannot see it.
     - high
     - Gates only on load conditions from registers and short decodes. Enables from a memory's read
       data or from an adder or comparator chain in the same cycle stay on their multiplexer. After
       the tree the flow repairs setup with the gating checks included, and the tree stage reports
       the worst gating slack.
     - sign-off ``slack`` (gating checks) of both revisions at the slow corner, and the tree
       stage's report ``4_cts_timing.rpt``
   * - With the test enable on ``test_mode`` every gate passes the capture edge, so a stuck enable
       that only reaches a gate escapes a scan test. With ``test_mode`` at 1 and ``scan_en`` at 0
       the bench's reset bypass read ``POOL_FIRST`` as 6 in place of 0, because its gate was open and
       the register had lost its load condition.
     - medium
     - The load condition stays in front of every gated register, so a bank loads only on its
       condition whatever the gate does, and a stuck condition shows in capture through the
       multiplexer. Only a fault on the branch into the gate's own enable pin stays unobservable,
       which we accept, since the specification keeps the test enable on ``test_mode``.
     - run ``reset_min`` (core register read in test mode), sign-off ``equiv`` and ``rtl``
   * - A small gate that is a sink of its tap's tree shares a leaf net with up to 7 ungated
       registers, which then arrive one gate and one buffer (about 0.75 ns) ahead of the gate's own
       registers. A chain at each register's pin costs one chain per register.
     - high
     - The skew balancing gives all inputs of one net that lead their parent one shared chain, as
       long as the shortest lead, and pads only the rest of each lead on its own pin.
     - ``make clock-tree`` at every corner and mode, pad count in the tree stage's log
   * - About 250 gates could need some 4,700 pad buffers at one chain per register, 15% of the
       cells, all toggling on every edge in the crowded page channel.
     - medium
     - Shared chains as above. The pad count and the clock network's power are recorded for each
       run.
     - tree stage log (``FLW-0035``), power record in ``runs/``
   * - A quadrant node drives four taps. A fifth gate over 64 registers in one quadrant gives it 9
       loads, over the fanout limit of 8, and splitting them adds a stage to that quadrant only.
     - medium
     - Each quadrant node drives at most four feeds. Where more large gates lie in a quadrant,
       neighbours share a feed at their centroid.
     - tree stage log (``FLW-0034``), sign-off ``electrical`` (fanout), ``make clock-tree``
   * - At the fanout limit of 8, 64 registers need one level below a gate and 65 need two, so a gate
       of exactly 65 registers at a tap's leaf is one stage deeper than the rest.
     - low
     - A gate is fed from the spine from 65 registers up (more than 65 pins on its net, the gate's
       own output included). The specification now says so.
     - tree stage log (``FLW-0034``)
   * - The ECO's limit of 0.75 ns applies to the frozen tree too. A gate's output with 0.12 to 0.16 pF
       of load meets 1.0 ns in the base and cannot be repaired in the ECO.
     - medium
     - Every gated net gets a tree of its own, so a gate drives only the first buffer of its tree
       and its wire. Sign-off judges the clock nets against 0.75 ns in the ECO revision.
     - sign-off ``electrical`` of the ECO revision
   * - The ECO's hold repair could put delay cells on a net that reaches a gate's enable, spending
       the enable's shorter setup budget.
     - low
     - No change: the ECO puts each delay cell in front of the pin that misses hold, and a gate's
       enable has the easier hold budget.
     - sign-off ``slack`` (gating checks) of the ECO revision
   * - The skew balancing would pad a memory's branch, which leads the registers on purpose.
     - low
     - No change to the flow, which adds the memories' 0.3 ns lead to their arrival before it
       compares branches. The specification now says so.
     - ``make clock-tree`` (memories reported apart)
   * - A bank on ``hclk`` behind a gate arrives about 0.75 ns after the other ``hclk`` registers,
       since the fabric clock has a plain tree that nothing balances against a gate's branch.
     - low
     - No gates on ``hclk``. The AHB side has 53 qualifying flops, whose saving is small.
     - sign-off ``slack`` (hold) of ``hclk`` in both modes
   * - "One gate per entry" of an indexed array and "at least 8 flops" conflict for arrays with
       entries narrower than 8 bits.
     - low
     - Entries under 8 bits stay on their multiplexer.
     - the register bank table in the power record

Review of the refinement rate change
------------------------------------

A refinement of 32 records of 8 words a group (257 words with the header) spilled every group and
ran at 20 to 23 cycles a block at ``LANES`` 4 against 16. The change sends a spilled group's overflow
page out first, pages a one-word overflow into word 0 of the home buffer, and lets the record reader
send each map word from the map store. This review was written by the change's author, not by an
outside reviewer. Each row is a hazard we worked through before the change landed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A folded overflow writes word 0 of an inbound buffer. If any beat of the group's own page-in
       landed there, the overflow word would overwrite it.
     - high
     - Only the header uses word 0 of a home page, and header beats go to the sequencer and are
       never written to a buffer. The fold is taken only for a ``used`` of exactly 257, so the
       overflow page-in is one beat at word 0.
     - ``record_pipeline.m`` (pattern 2 has a group of five words in four-word pages, and the fill
       asserts that it overwrites no word still to be read)
   * - A folded group that still marked an overflow buffer as its own would free the other inbound
       buffer at its end, while the next group's page-in fills it.
     - high
     - The walker's table records an overflow buffer only for ``used`` above 257, and the reader's
       overflow buffer of a folded group is its home buffer.
     - ``page_link.m`` (a buffer has one owner). No committed case has a ``used`` of 257 yet. The
       8-word refinements below were decoded outside the testbench runs, every pixel checked.
   * - A folded overflow command waiting for a free inbound buffer, as a longer overflow does, stalls
       until the previous group has been read (16.6 cycles a block for 8-word records).
     - medium
     - The folded command is chosen at once and keeps the home buffer's pick.
     - an 8-word refinement of 128 blocks outside the testbench runs, 15.6 cycles a block at
       ``LANES`` 4
   * - Sending the overflow page before the home page could let a later page-in read one page of a
       group before the other's write has landed.
     - high
     - No change needed. A page-in of either page waits for the write-done of that same page,
       whatever the order of the two page-outs.
     - ``page_link.m`` with the overflow page-out first (377,025 states)
   * - The map store frees an entry when the reader starts its record, and a new map may fill that
       entry in the next cycle, before the map word has reached the output queue.
     - high
     - The map is copied into a register at the start. A record does not start while that register's
       map is still one cycle short of the queue, so two one-word records in a row take three cycles.
     - run ``features`` (case ``chroma_no_ac``, whose chroma blocks are all one-word records)
   * - With one word a cycle out of the reader, a word read four cycles before its room returns
       would find the two-entry queue full.
     - medium
     - The output queue has four entries and room is counted from the read, without the word that
       leaves in the same cycle, so ``rec_ready`` stays off the port arbitration.
     - runs ``workload`` and ``mixed``
   * - A block whose field words arrive from the reader just behind its map, after the previous
       block's last beat, waits for the unpacker's pipeline although the unpacker never sees an empty
       input. The latency check then reads 11 cycles against the bound of 9, for a record that
       waited on the page-in.
     - low
     - No change to the design. Such a block has contention by the specification's definition,
       because its record waited for page-buffer words. The check at the unit ports sees a wait only
       while the unpacker's input is empty, so it counts the block.
     - the latency check of the workload run passes (worst 8 cycles). On an 8-word refinement
       decoded outside the testbench runs it reports such a block.

Review of the word queue at more than 4 lanes
---------------------------------------------

The record reader's word queue, built only with more than 4 lanes, was reviewed from the
specification and the RTL by working cases through simulations at 8 and 16 lanes, with a checker
that compared every word and map that the reader sent against a copy of the inbound buffers. Over
85 runs it found no wrong word and no word out of order.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 4:4:4 image of 1,025 blocks a component hung in the final pass. The reader had finished
       component 0's last one-block group and waited for the sequencer to reach component 1. The
       queue held 16 words of component 1's first group, and the reader's buffer number, left from
       its last record, matched the buffer that component 1's second group was paged into, so that
       page-in paused for good. The DC page read that the sequencer waited for lay behind it.
     - high
     - A full queue pauses the page-in only in a refinement scan, where every map of the queued
       words is already captured, so the reader moves on. Elsewhere a word that finds the queue full
       is read from the buffer port.
     - ``make lanes``, case ``rate_final444_tail`` at 8 and 16 lanes
   * - A greyscale image of 12 blocks whose last scan is a DC refinement hung in the final pass
       with the queue paused for a reader in component 0's first record. The final pass could take
       no block before its DC value, and the DC page read had left after the home page's body read,
       so its beats lay behind the paused ones.
     - high
     - As above, the pause only in a refinement scan.
     - sign-off's rate bench and ``make lanes``, the ``decode`` runs of case ``dc_refine_last``
       and six variants, with write-done 15 cycles after a write's last beat
   * - ``rate_refine_dense`` takes 11.4 cycles a block at 8 lanes and 11.1 at 16. A cycle count of
       the decoder gives 4.8 cycles a refinement symbol, not 3. Every 16-position slice past the
       first costs a walk step, the exit's scatter keeps the next code off the window for a cycle,
       and each block spends a cycle on its map.
     - medium
     - With more than 4 lanes the decoder decodes the next code behind a walk's correction bits,
       takes most symbols from a copy of the table's first 32 symbols, steps over two slices and
       takes the next map at a block's exit, and the merge's third event buffer lets it commit
       three blocks ahead (specification, *Entropy decoder*). This gives 7.938 at 8 lanes and 7.820
       at 16. With the decoder changes alone it gave 8.328 at 8 lanes.
     - ``make lanes``, case ``rate_refine_dense``
   * - Two of four images of 8-word records take 8.055 and 8.039 cycles a block at 8 lanes, and
       images of 1,024 blocks of 7- and 8-word records take up to 8.19. The unpacker's ring of 4
       words fills after beats with few fields and then refuses the reader's words, and the packer
       and the writer lose single cycles at a map word and at a group change.
     - medium
     - With more than 4 lanes the ring holds 8 words, a page-in pauses a beat when the map
       read-ahead is refused its buffer, and the packer keeps a backlog of 8 words (specification,
       *Record path*). The larger ring alone slowed an image of 6-word records from 6.938 to 7.938,
       because the map read-ahead then waited for a whole page-in, which the pause mends.
     - ``make lanes``, cases ``rate_refine_wide`` and ``rate_refine_long``, four seeds each, and
       ``rate_refine_long_large`` and ``rate_refine_wide_large``, two each (7.865 to 7.992 at 8
       lanes)
   * - The same 4:4:4 image took 32.239 final-pass cycles a block at 4 lanes, with 416 cycles
       before the first block of component 1. This predates the queue. Component 0's last DC page
       holds one block, so component 1's first page was read ahead only one block before it was
       needed, behind the record page-ins of component 1's first groups.
     - medium
     - A next page of at most half the words of the walk's page is read into the walk's own
       buffer, under the words that the walk has passed, and the page after it into the other
       buffer at once (specification, *Final pass*).
     - sign-off's rate bench and ``make lanes``, case ``rate_final444_tail`` (32.000 at 4, 8 and
       16 lanes)
   * - With that fix, a 4:4:4 image of 384 x 256 (1,536 blocks a component) took 32.056 cycles a
       block at 4 lanes, with one gap of 128 cycles halfway through component 0. Its second DC page
       holds 128 words and was read into the walk's buffer, and page-in beats took that buffer's
       port ahead of the walk's reads for 116 of the fill's 175 cycles.
     - medium
     - A DC beat waits one cycle whenever the DC store is refused the port of the buffer that the
       beat fills (specification, *Final pass*).
     - sign-off's rate bench and ``make lanes``, case ``rate_final444_half`` (32.000 at 4, 8 and
       16 lanes)

The review did not reach the queue's drop of a group's unread words, which no case made happen, or
the timing of the queue and of the early end at more than 4 lanes, which are not laid out.
