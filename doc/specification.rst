Koblenz-JPEGDEC specification
=============================

Koblenz-JPEGDEC decodes progressive JPEG for the label and photo printer SoC. It takes the
compressed stream from the west, keeps the image's coefficients in DRAM pages that a page mover
brings in and out over the north edge, and sends 8x8 blocks of 8-bit samples east to the halftone
block. The block is built in IHP SG13G2 with a 133 MHz core clock and is hardened flat as
``jpegdec``. Ports and registers are listed in :doc:`interface`, and the SoC-side duties in
:doc:`integration`.

Operation
---------

A decode is a sequence of passes over the coefficient store. The CPU programs the page pool
(``POOL_FIRST``, ``POOL_COUNT``) and sets ``CTRL.START``. The entropy decoder then accepts stream
words, parses the headers and decodes one scan after the other. For every scan the page manager
walks the blocks that the scan covers:

- A DC scan writes the DC value of every block into the DC pages. A refinement scan ORs one bit into
  each value.
- An AC scan covers one component. The page manager reads every record of that component, the record
  unpacker expands it into 64 coefficients, the refinement merge applies the scan's band and bit
  plane, and the record packer writes the record back in its new and usually longer form.

After EOI the final pass reads every block once more, component by component in raster order, joins
its DC value, dequantizes, runs the inverse DCT and sends the samples east. ``STATUS.DONE`` and the
interrupt follow the last pixel beat. The next image needs another ``CTRL.START``.

Supported streams
~~~~~~~~~~~~~~~~~

- SOF2 with 8-bit samples, one or three components. Three components must be 4:4:4 (all 1x1) or
  4:2:0 (luma 2x2, chroma 1x1).
- DHT, DQT with 8-bit entries, DRI, SOS, RST0 to RST7 and EOI. APP0 to APP15 and COM are skipped by
  their length.
- Up to four Huffman tables of each class and four quantization tables. Tables do not carry over
  from one image to the next, so each image must define every table that its scans use.
- Al of at most 9. Every other value of the standard's progressive mode is accepted.

Anything else ends the image with an error (see `Errors`_). Besides the unused tables and table
selectors that `Errors`_ lists, three rules of the standard are not checked:

- A refinement scan whose Ah is not the Al of the band's preceding scan (ITU-T T.81, B.2.3) is not
  checked. Its output is undefined, and it may end with BAD_HUFFMAN or TRUNCATED, where a run
  counted against the block's own history passes Se or the scan's data ends before its blocks do.
  Only Al = Ah - 1 within one scan header is checked.
- An EOB run longer than the blocks left in the scan ends with the scan, or with its restart
  interval.
- A component that has no DC first scan in the image is decoded with the old content of its DC
  pages as DC values.

Coefficient store
-----------------

The store lives in DRAM in pages of 256 words of 64 bits (2 KB), numbered from ``POOL_FIRST``. Bits
of a word are numbered from 0 at the least significant end.

Geometry
~~~~~~~~

The geometry is that of the JPEG standard (ITU-T T.81, A.1.1). For component ``c`` with sampling
factors ``Hc`` and ``Vc``:

- the component is ``Xc = ceil(X*Hc/Hmax)`` samples wide and ``Yc = ceil(Y*Vc/Vmax)`` high,
- its non-interleaved block grid is ``bw = ceil(Xc/8)`` by ``bh = ceil(Yc/8)`` blocks,
- the MCU grid is ``ceil(X/(8*Hmax))`` by ``ceil(Y/(8*Vmax))`` MCUs (``mcux`` by ``mcuy``).

A one-component frame has one block per MCU, and its grids are the non-interleaved grid.

Pool layout
~~~~~~~~~~~

At SOF the page manager lays out the pool from ``POOL_FIRST`` upward, in this order:

1. the DC region of each component, ``ceil(mcux*mcuy*Hc*Vc / 1024)`` pages, with ``Hc = Vc = 1`` in
   a one-component frame, whose DC slots are the ``bw*bh`` blocks of its grid,
2. the home region of each component, ``ceil(bw*bh / 32)`` pages.

Overflow pages follow from the next free page, in the order in which groups first spill.
``POOL_USED`` shows the pages taken. A layout or an overflow that needs a page past
``POOL_FIRST + POOL_COUNT - 1`` ends the image with ``POOL_EXHAUSTED``.

DC pages
~~~~~~~~

Every block has a DC slot holding its DC coefficient at full scale as a 16-bit two's complement
value. Four slots share a word, slot ``s`` in bits ``16*(s%4)+15:16*(s%4)`` of word ``(s/4)%256``
of page ``dc_base + s/1024``. Slots are kept in MCU order, so that an interleaved scan walks each
component's DC pages front to back:

.. code-block:: text

   s = ((by / Vc) * mcux + bx / Hc) * (Hc * Vc) + (by % Vc) * Hc + (bx % Hc)

where ``(bx, by)`` is the block's position in the component. In a one-component frame
``s = by*bw + bx``. A first scan writes ``(pred + diff) << Al``, and a refinement scan ORs
``bit << Al`` into the slot. We keep DC values as two's complement rather than sign and magnitude
because an arithmetic shift of a negative first-scan value cannot be refined as a magnitude.
Slots that no scan writes (MCU padding of a component that only non-interleaved scans cover) are
undefined and never used.

A DC first scan reads every word of its DC pages before it writes it, so the pool's DC pages are
read before this image has written them. Their old content is not used, apart from the missing DC
scan under `Supported streams`_. An SoC whose DRAM checks ECC on reads must allow for these reads.

Records
~~~~~~~

Each block's AC coefficients are kept as one record:

- word 0 is the nonzero map, bit ``k`` set when coefficient ``k`` in zigzag order is nonzero
  (bit 0 is always 0, since the DC value lives in the DC pages),
- then, for every nonzero ``k`` in increasing order, a field of ``1 + w(k)`` bits holding the sign
  (1 for negative) in its lowest bit and the magnitude shifted down by ``al(k)`` above it, LSB first,
- fields are packed from bit 0 of word 1 upward across word boundaries, and unused bits of the last
  word are 0.

``al(k)`` is the lowest bit plane decoded so far for position ``k`` of that component, that is the
Al of the last AC scan that covered ``k``. The width is ``w(k) = 10 - al(k)``, because an 8-bit
image has AC magnitudes below 1024. A record is therefore 1 to 12 words long:

.. code-block:: text

   L = 1 + ceil( sum over nonzero k of (1 + w(k)) / 64 )

We keep each sign next to its magnitude, not all signs ahead of the magnitudes, because the number
of signs is known only at the end of a block. The packer can then stream a block without holding it.

Home pages and spills
~~~~~~~~~~~~~~~~~~~~~

Block ``b`` of component ``c`` (raster order in the non-interleaved grid) belongs to group ``b/32``,
whose home page is ``home_base(c) + b/32``. A group is addressed as 512 logical words: words 0 to 255
are its home page, and words 256 to 511 its overflow page once one is linked.

- Word 0 is the header: ``used`` in bits 9:0 (logical words in use, header included), ``ovf_valid``
  in bit 10 and ``ovf_page`` in bits 31:16.
- The group's records follow back to back from word 1, in block order.

A group of 32 records of up to 7 words fits its home page, so growth in later scans is absorbed
inside the page. When a scan makes the group need more than 256 words, the page manager links an
overflow page from the pool, or reuses the one already linked, and the rest continues there. The
largest group (32 records of 12 words and the header, 385 words) always fits in two pages.

Only the used words move over the page link. A page-in of a group is three commands at most: the
header word, the rest of the home page up to ``used``, and the used part of the overflow page.
The header is taken by the sequencer and never lands in a page buffer, so word 0 of an inbound
buffer stays free. An overflow of one word (``used`` of 257, as for 32 records of 8 words) is paged
into that word of the group's home buffer, and the group keeps a single inbound buffer. A longer
overflow takes the other inbound buffer, and the next group's page-in then waits until the spilled
group has been read, about 256 cycles.

On the way out a spilled group holds both outbound buffers while its records are written. Its
overflow page goes out before its home page, so the next group takes the overflow buffer as soon as
those beats have left and fills it while the home page drains. The next group waits only if it
reaches its own overflow before that drain ends.

A component with no AC scan yet has no records. Its home pages are never read, and every block
reads as an empty map. This also covers a file whose chroma never gets an AC scan, which the
standard allows, so chroma AC coefficients are zero and no stale DRAM content is used.

Entropy decoder
---------------

The decoder removes stuffed bytes and markers, parses the headers and decodes one Huffman symbol
with its extra bits every three cycles:

1. The bit-pointer loop closes in one cycle. The bit window is aligned to the pointer, compared
   with the 16 code-length limits of the active table (held in flops), and the pointer advances by
   the code length.
2. The symbol is read from the Huffman lookup. The word address leaves the first cycle, and the
   code's top 16 bits and length hits are registered beside it. The byte within the word is
   selected again from these registers in the lookup cycle, so the late RAM data passes only the
   byte pick on its way to the symbol register.
3. The extra bits are taken from the window and the pointer advances by their count.

The bit window takes up to two stream bytes a cycle and removes stuffed bytes on the way in. It
therefore fills faster than the longest symbol drains it, a 16-bit code with 10 extra bits every
three cycles (8.7 bits a cycle). A marker in the first byte leaves the second in the stream input.
The window starts to fill in the cycle that commits a scan, a cycle ahead of the scan decoder, so
the scan's first code is compared in the decoder's first cycle.

The Huffman lookup holds the code-length counts and symbol values of all eight tables (table
``t = class*4 + id``):

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - ``t*4`` to ``t*4+3``
     - number of codes of length ``l`` (1 to 16) in byte ``(l-1)%4`` of word ``t*4 + (l-1)/4``
   * - ``32 + id*3`` to ``34 + id*3``
     - DC symbol values, four per word, first in byte 0
   * - ``44 + id*41`` to ``84 + id*41``
     - AC symbol values, four per word

At SOS the decoder builds the limits of the scan's tables (at most three in a DC scan, one in an AC
scan) into flops from the counts. The builder reads one count word a cycle and builds the four code
lengths of a word together, so a table takes six cycles from the read of its first word. An AC scan
names its table before Ss, so a nonzero Ss byte starts its build, which runs while the rest of the
header is read and checked. Only a defined table is built that early. The tables of a DC scan are
built after the check. A table error found by the builder is reported only once the header has
passed its check, so the error code is the same as with a build after the check.

At a component's first scan the decoder copies that component's quantization table into the upper
half of ``u_qtable``, so that a DQT arriving later cannot change the final pass.

The three sets of limit flops form a ring with one entry for each table that the scan builds. Each
table is built into the first set and the ring turns by one once it is complete, so the scan's first
table is back in the first set after the last one. In a DC scan of two or three components the ring
turns again whenever the block counter moves on to the next component. The first set therefore
always holds the current block's table, and only that set is compared with the window.

In an AC refinement scan the decoder needs each block's nonzero map before it can take correction
bits, because only positions with a nonzero history get one. The page manager reads every record's
map word ahead and passes it to the decoder, which registers it before walking it. A block inside an
EOB run therefore starts its walk in the cycle after its map arrives. The correction bits that fall
before the next new coefficient are taken from the window as one group, not one per cycle.

Events reach the refinement merge through a double-buffered event buffer. Each block of an AC scan
is committed, an empty one too, so that the decoder and the record path stay in step block by block.

With more than 4 lanes the record path takes a block in 8 cycles, while a dense refinement block
carries three or four symbols, so the decoder takes a refinement symbol in about two cycles there.
A correction walk's exit compares the next code behind the correction bits that it takes, on a
48-bit window, when 32 bits remain after them. The first 32 AC symbol values of the table written
last are mirrored in flops as the parser writes them, and a refinement code found among them skips
the lookup. Its extra bits are then taken behind the registered code length, because the window
has not yet moved past the code. A counting walk step that finds no zero in its own slice goes on
into the next one, and a block-ending exit takes the next map word and carries on with that block.
An exit, or a block's first scatter, does not wait for a set event or a commit that leaves in the
same cycle. In a refinement scan the merge keeps a third event buffer, of flags and signs only,
between its fill and read buffers, and a committed block moves on from the fill buffer as soon as
that buffer is free. The decoder can then commit three blocks ahead of the merge instead of two,
and the dense blocks use the slack of the blocks inside EOB runs. None of this is built at 4 lanes,
where the record path's 16 cycles a block bound the rate.

Record path
-----------

The record unpacker, refinement merge and record packer handle ``LANES`` coefficients per cycle
(4 in this build). A beat carries zigzag positions ``j*LANES`` to ``j*LANES+LANES-1`` as 12-bit two's
complement values at full scale. We set ``LANES`` to 4, the smallest width that the requirements
accept, because the first synthesis came to 108,799 cells against the 32,000 planned and the lane
datapath was the only part that the parameter shrinks. The refinement target is then 16 cycles per
block.

For each position ``k`` in the scan's band (Ss to Se) the merge computes:

.. list-table::
   :header-rows: 1

   * - Scan
     - Old value
     - New value
   * - first (Ah = 0)
     - 0
     - the decoded value shifted left by Al
   * - refinement (Ah > 0)
     - nonzero
     - magnitude ORed with ``corr(k) << Al``, sign kept
   * - refinement (Ah > 0)
     - zero
     - ``+1 << Al`` or ``-1 << Al`` if the decoder set a new coefficient there, else 0

Positions outside the band pass unchanged. The packer writes the record with the widths that
include the scan's band (``w(k) = 10 - Al`` for ``k`` in the band) and sends the map word last, so
that the page manager can place it at the record's first word.

The event buffer keeps one flag, a sign and a magnitude for each position. The flag marks a new
coefficient or a correction bit, and the merge tells the two apart by the old value, because the
decoder sets new coefficients only at positions whose history is zero and correction bits only at
positions whose history is not.

The page manager keeps ``w(k)`` of every component in a table that is written when an AC scan
ends. The table is not cleared for a new image, because a width is used only for a nonzero
coefficient, whose position a scan of the running image has covered.

The unpacker expands a record with the widths of its own component. Each map word carries the
component of its block, 2 bits from the record reader's directory entry through the reader's output
queue into the unpacker's two map entries, and in the final pass the table reads the component of
the unpacker's head map. This matters because the sequencer moves on to the next component as soon
as the coefficient buffer takes that component's first DC descriptor, while the unpacker may still
be expanding the previous component's last record. In an AC scan the table reads the scan's
component. Every record of the scan has that component, and the scan ends only when its last record
has left the packer, so no record is in the unpacker when the table's component or widths change.

The record reader sends a record's map word from the map store, which already holds it, and reads
only the field words from the inbound buffer. A record of ``L`` words takes ``L`` cycles of the
reader and ``L - 1`` reads of the buffer port, and the read-ahead gets the port in the cycle of the
map word. A word's place in the four-entry output queue is counted from its read and returns four
cycles later, so the reader sustains one word per cycle, which a ``LANES`` of 8 or more needs for
records of 8 words.

A block takes ``64 / LANES`` beats through the unpacker, merge and packer. An AC scan is accepted
once the inbound buffers are free, without waiting for the previous scan's last page-out to drain.
The first group of a scan is read from the buffer that its page-in is still filling, and at the end
of each group the reader catches up with the page-in of the next. How the two share the buffer's
one port depends on ``LANES``:

- At 4 lanes a block takes 16 cycles, which leaves the port time for a page-in write and a read of
  every record word. While the reader reads the buffer that a page-in is filling, record beats leave
  the port to the reader every other cycle.
- With more lanes a block takes 8 cycles or fewer, and a record of ``L`` words would need ``2 L``
  port cycles. The reader therefore keeps a 16-word queue of the record words of its group and of
  the next group, written from the page-in's fill stage as each word goes into the buffer. A word at
  the queue's head is taken without a port access, and the read reaches the output queue two cycles
  later, as a port read does. Record beats for the reader's buffer pause while the reader reads
  landed words from the port, and while 14 or more words are queued. In the reader's buffer the
  page-in then runs about 16 words ahead of the reader, and the maps in that lead have already been
  captured for the decoder. A page-in into the other buffer pauses for one beat when the map
  read-ahead is refused that buffer. Without that pause the read-ahead of a map that went through
  the directory waits for the whole page-in, and the decoder runs out of maps (a block of 136
  cycles at a group change of ``rate_refine_sparse_3`` with an 8-word ring). Once the reader has
  read the last word of its group, the rest of that group's words are dropped from the
  queue, because the words after a group's last record are never read and must not hold the
  page-in back. A group that does not follow the queued one empties the queue.
- With more lanes the map capture also passes a record's words in the cycle in which its length is
  summed, so a record of 4 or more words takes ``L`` cycles of the page-in instead of ``L + 1``.
- With more lanes a block of 8-word records needs a record word in every cycle, so the unpacker
  must never refuse one. Its ring holds 8 words at 8 lanes instead of 4 (16 lanes already had 8),
  which also covers the words that arrive while a beat passes from select to extract. With 4 words
  the ring filled after beats with few fields and refused the next words, and each refused word
  cost a cycle.
- With more lanes the packer holds up to four words instead of two, so that the cycle in which a map
  word leaves does not stop the merge. Behind it an 8-word backlog takes the words that the writer
  cannot take, which is the case for a few cycles at each group change while the writer waits for
  the outbound buffer to drain. The 7-word records drain the backlog later. A word goes past an
  empty backlog without delay.

The queue, the backlog and these changes are built only with more than 4 lanes. At 4 lanes they
would not raise the refinement rate, whose bound there is the record path's 16 cycles a block, and
the queue's 1,300 flops would not fit the outline, which is fixed for 4 lanes (section *Floorplan*).
With them every block of ``rate_refine_wide_3`` at 8 lanes takes exactly 8 cycles in the record
path.

Final pass
----------

The final pass takes one block per 32 cycles:

- Dequantization multiplies each coefficient by the entry of the component's copied table as it
  arrives, in zigzag order, and saturates the product to 16 bits. The DC value comes from the DC slot.
- The inverse DCT is separable. The column pass computes one 8-point transform per 4 cycles and
  writes 32 words per block into the two-port transpose buffer, each word holding two vertically
  adjacent 16-bit results. The row pass reads them back and produces one row of samples per 4 cycles.
- The level shift adds 128 and the result is clipped to 0 to 255.

The DC store keeps two DC pages in the outbound buffers and reads a page when the walk first needs
it. Once the walk is on the newest page and will not come back to an older one, the store also reads
the next page in walk order into the other buffer, which after a component's last page is the next
component's first. That page is then in place before the walk reaches it, rather than queued behind
the record page-ins on the link. In the luma grid of a 4:2:0 frame the odd block row of an MCU row
returns to the page on which the even row started, so there the read-ahead waits for an odd or the
last block row.

A component's last page can hold few blocks (1,025 blocks fill one page and one slot of the next).
Read ahead into the other buffer, such a page would leave the following page only those few blocks
to arrive in, behind the record page-ins of the next component. So when the next page holds at most
half the words of the walk's page, the store reads it into the walk's own buffer instead, at its own
word addresses, once the walk has passed that many words and will not come back to them (in the luma
grid, the start of the MCU row on an even block row). The buffer then holds both pages, and the
page after the small one is read ahead into the other buffer at once.

The small page's beats and the walk's reads then share that buffer's one port. Page-in beats are
written ahead of the store's reads, so a 128-word page would hold the walk off for most of its fill.
Whenever the store is refused the port of the buffer that the next DC beat fills, that beat waits
one cycle, and the store gets the port within three cycles.

The coefficient buffer holds one block of 64 dequantized 16-bit entries, split into even and odd
rows so that the column pass reads one of each per cycle. Every entry has a full flag. A pair is
written only when both of its entries are empty, and a read empties its entry, so the next block
fills in behind the column pass without a second buffer. Dequantization takes four stages: the
coefficient pair and the table read, the registered table word, the selected quantizers, and the
registered product, which is saturated on its way to the entries. The table word is registered
whole because the RAM's read data arrives late in the cycle. Beats enter through a current and a spare register, so that
``cf_ready`` comes from a flop and the issue logic stays out of the unpacker's paths.

A block whose DC descriptor has not arrived at its first pair is written raw (quantizer 1, DC 0), so
coefficient beats never wait for descriptors. When the descriptor is there and the column pass is
idle, the buffer reads the block back through its two read ports and writes it again dequantized,
with the table of the component that the descriptor names.

Both transforms take one even and one odd input per cycle, the even inputs in the order 2, 0, 4, 6
and the odd inputs in the order 1, 3, 7, 5. The odd products (8035, 6811, 4551 and 1598 times the
input) always go to the same four slots, and each output pair ``y`` and ``7-y`` moves from slot to
slot between steps, so no product is steered. The row pass gets the even half of a row four cycles
before its odd half, because a transpose word holds two rows, so its transform sums the even half
first and starts the odd half from those sums while the next row's even half begins. The column
pass delays its even values by four steps instead, and its transform adds the even and the odd
product of a column in the same step. This saves the four even accumulators. The ports of the
coefficient buffer keep reading the even rows of column ``u+1`` with the odd rows of column ``u``,
because a column read on both ports at once waits longer for its last zigzag entries (34.9 cycles per
block in the testbench instead of 32).

The transforms, the delay and fetch registers, the transpose write and pixel registers, the beat
registers and each coefficient entry run on clocks gated by their write condition (the pass's advance
for a transform), in place of an enable multiplexer on every register. In ``shift`` mode
``test_mode`` opens the gates.

The arithmetic is fixed bit for bit, and the reference model uses the same:

.. code-block:: text

   C[x][u] = round_half_away(16384 * c(u)/2 * cos((2x+1) u pi / 16)),  c(0) = 1/sqrt(2), c(u) = 1
   column:  s[u][y] = sat16((sum_v C[y][v] * F[v][u] + 512) >> 10)
   row:     p[y][x] = (sum_u C[x][u] * s[u][y] + 131072) >> 18
   sample:  clamp(p[y][x] + 128, 0, 255)

Shifts are arithmetic. Because ``C[7-x][u] = (-1)^u C[x][u]`` holds exactly for the rounded
constants, the hardware computes even and odd halves and forms ``x`` and ``7-x`` from them without
changing a bit. The column pass comes first so that the row pass delivers whole rows of samples.
The constants are 14-bit signed values and the column pass keeps four fractional bits. With 13-bit
constants and three fractional bits the overall mean square error of the IEEE 1180 test was 0.022
for the -256 to 255 range, above the limit of 0.02, so we took one more bit in each.
``model/idct_accuracy.py`` runs the test on this arithmetic (10,000 blocks for each range and sign):

.. list-table::
   :header-rows: 1

   * - Range
     - Peak error
     - Worst position MSE
     - Overall MSE
     - Worst position mean
     - Overall mean
   * - -256 to 255
     - 1
     - 0.0131
     - 0.0107
     - 0.0032
     - 0.00015
   * - -5 to 5
     - 1
     - 0.0118
     - 0.0091
     - 0.0028
     - 0.00021
   * - -300 to 300
     - 1
     - 0.0130
     - 0.0098
     - 0.0028
     - 0.00009
   * - limit
     - 1
     - 0.06
     - 0.02
     - 0.015
     - 0.0015

Each row gives the worse of the two signs.

Samples leave as 8 beats per block, beat ``r`` holding row ``r`` with sample ``x`` in bits
``8x+7:8x``. Components follow one another in frame order, and within a component the blocks of the
non-interleaved grid go in raster order. ``px_first`` marks row 0 of every block and ``px_last`` the
last beat of the image.

Errors
------

.. list-table::
   :header-rows: 1

   * - ``ERR_CODE``
     - Name
     - Cause
   * - 1
     - ``BAD_MARKER``
     - a marker out of order (SOS or EOI before SOF, a second SOF or SOI, RSTn outside entropy data) or an unknown marker
   * - 2
     - ``BAD_HUFFMAN``
     - a code that the table does not hold, or a symbol value out of range (an AC size above 10 - Al, a run past Se)
   * - 3
     - ``UNSUPPORTED``
     - a frame or scan outside `Supported streams`_, or a marker of T.81 that the block does not
       support (frames other than SOF2, DAC, DNL, DHP, EXP)
   * - 4
     - ``TRUNCATED``
     - a marker other than the expected RSTn inside entropy data before the scan's blocks are complete
   * - 5
     - ``POOL_EXHAUSTED``
     - the pool has no page left for the layout or an overflow
   * - 6
     - ``BAD_TABLE``
     - a DHT with more than 12 DC or 162 AC codes, an overfull code space in a table that a scan
       uses (found at its SOS), a table cut short, a DQT with 16-bit entries, a scan that uses an
       undefined table (the DC table of a DC first scan, the AC table of an AC scan, the quantization
       table at a component's first scan)

Any other segment that breaks the standard (a wrong length, a table slot above 3, a Huffman class
above 1, a DC category above 11) ends the image with ``BAD_MARKER``, ``UNSUPPORTED`` or
``BAD_TABLE``, and which of the three is free. Table selectors that a scan does not use (Ta of a DC
scan, both of a DC refinement scan, Td of an AC scan) are not checked at all, because encoders
write Ta = 0 in DC scans before any AC table is defined.

On an error the block sets ``STATUS.ERROR`` and ``ERR_CODE`` and raises the interrupt if enabled. It
completes every page command already issued, waits for the outstanding write-done responses, drops
stream bytes up to the next SOI and goes idle. Pixel output stops at a block boundary. A stream that
simply stops is not an error: the block waits, and the CPU can reset the core.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Drives
   * - ``core_clk``
     - ``core_clk``
     - 7.5 ns
     - 40 ns
     - everything except the AHB side of the host interface
   * - ``hclk``
     - ``hclk``
     - 10.0 ns
     - 40 ns
     - AHB slave, interrupt, core-ready flag

The clocks are asynchronous in ``func``. Register accesses cross by a four-phase request and
acknowledge handshake with held data, and single status bits through two-flop synchronizers. Every
crossing path is bounded by ``set_max_delay -ignore_clock_latency 7.5``.

``core_rst_n`` and ``hresetn`` are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each must stay low for at least 8 periods of each clock (80 ns),
which covers the core-ready flag's synchronizer, the withdrawal of a pending request, the core-side
request synchronizer and every pipeline and port handshake, all of which reset asynchronously.

- ``core_rst_n`` alone clears the whole core side, the registers included. While it is low, no port
  of the core side accepts or offers a transfer. The core-ready flag on the ``hclk`` side falls
  within three ``hclk`` edges, and an AHB access that needs the core then gets an ERROR response
  without starting a handshake. After release the block raises ``pg_flush_req`` and issues no page
  command until the page mover answers with ``pg_flush_ack``, so commands, beats and write-done
  responses of the old decode cannot reach the new one.
- ``hresetn`` alone clears the AHB side. The decode goes on. A register write whose handshake was
  under way either takes effect completely or not at all.

The handshake's held-data registers are not reset. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1, clock gates are open, the reset synchronizers are bypassed, and the registers form 8 balanced
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, with a lockup latch wherever a chain passes
between the clocks.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition (measured at the ports by the testbench workload)
     - Limit
   * - ``symbol_cycles``
     - cycles between acceptance of the stream words holding the first and last entropy-coded byte
       of a dense AC first scan, divided by the scan's Huffman symbols, with a stream that never stalls
     - (3 N + 4) / N for N symbols, which allows 4 cycles for the words at the window's ends
   * - ``refine_block_cycles``
     - the same window over an AC refinement scan of records of up to 8 words, with a page mover that
       never stalls, divided by the scan's blocks
     - max(8, 64 / ``LANES``)
   * - ``final_block_cycles``
     - cycles from the first beat of the first block to the first beat of the last block, divided by
       the number of blocks less one, with ``px_ready`` held at 1
     - 32

The refine path's latency is bounded at 9 cycles without contention. A block's path starts in the
cycle after the last of three events: its map word is taken by the unpacker, its events are
committed by the decoder, and the previous block's last beat has left the unpacker. It ends with
the block's last packed word, less the ``64 / LANES - 1`` beats that follow its first. A block
whose record waits for a page-buffer word, or during which the page manager refuses a packed word,
has contention and is not bounded. The testbench measures this at the unit ports in the workload
run (``tb/record_path_checker.sv``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_pages.u_pgbuf_in0``, ``u_pgbuf_in1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - inbound pages
   * - ``u_pages.u_pgbuf_out0``, ``u_pgbuf_out1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - outbound pages (inbound in the final pass)
   * - ``u_pages.u_blkdir``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - record locations of the band of 256 blocks in flight
   * - ``u_entropy.u_huffman``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Huffman counts and symbol values
   * - ``u_final.u_qtable``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four quantization tables and a copy for each component
   * - ``u_final.u_transpose``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - IDCT transpose, four block slots in use

Each macro sits in a wrapper that ties its BIST port off and its delay select (A_DLY, B_DLY) to 1.

Floorplan
---------

The block is a 3:2 rectangle, wider than tall, sized so that standard cells and macros take 53% of
the core at the floorplan. The outline is derived again from every synthesis until RTL freeze:

.. code-block:: text

   core area = (standard cells after scan and tie insertion + macros) / 0.53
   width     = sqrt(1.5 * core area),  height = width / 1.5

The eight macros take 639,800 um2. The synthesis of the frozen RTL (``LANES`` = 4) gives
1,660,100 um2 of standard cells after scan replacement and tie insertion, so the core is
2551.2 x 1701.0 um (5315 sites by 450 rows) and the die, with margins of 10.08 um and 11.34 um,
2571.36 x 1723.68 um (4,432,202 um2). The outline is fixed from RTL freeze on. It is far above the
plan's estimate of about 630,000 um2 of cells for 32,000 cells, and the distances below grow with it.

.. code-block:: text

    north: pg_* pins over the gap between the inbound buffers
   +----------------------------------------------------------------+
   | [ u_pgbuf_in0   R0 ]          gap          [ u_pgbuf_in1   R0 ] |  pins face south
   |     page channel, 200 um: page-link registers, unpack, merge, pack  |
   | [ u_pgbuf_out0  MX ]                       [ u_pgbuf_out1  MX ] |  pins face north
   | [ u_huffman R0 ]                               [ u_qtable R0 ]   |  pins face south
   W   entropy decoder, host interface,   page manager,   final pass  E  px_*
   |  strm_*, ahb_*                                                   |
   |              [ u_blkdir MX ]              [ u_transpose MX ]     |  pins face north
   +----------------------------------------------------------------+
    south-west: core_clk, core_rst_n, scan ports, test_mode

- The page buffers stand two by two around the page channel, so that the unpack and pack shifters
  sit beside the 64-bit words that they read and write. The page link reaches the channel through
  the gap between the inbound buffers.
- The Huffman lookup and the quantization tables sit under the outbound row, facing the entropy
  decoder and the final pass. The directory and the transpose buffer sit on the south edge under
  their users, leaving the west end of the south edge to the clock, reset and scan pins.
- Every macro has a 10 um keep-out. Global placement caps the density in the page channel, which
  is where fast-corner hold buffers and the ECO will land.
- Signals route on Metal2 to TopMetal1. The power grid has Metal1 rails, Metal5 straps that cross
  the macros' Metal4 supply pins, and TopMetal1 straps that carry the block's supply pins.
  Nothing of the block is drawn on TopMetal2, which belongs to the SoC grid.

Clock distribution
------------------

``core_clk`` enters at the south-west corner. On the 05:50 outline the farthest page-channel
register lies about 2.6 + 1.55 = 4.2 mm away (Manhattan), against 2.8 mm in the plan, and a
stock tree of buffers every 200 um with four fanout-8 levels and a clock gate cannot stay within the
2.7 ns insertion limit there. The clock therefore runs on a hand-placed spine of large buffers, and
the tree is built below the spine taps:

- The core's registers are split into four bands of equal height, each cut into four columns of
  equal register count. Each of the 16 regions gets a tap buffer at its registers' centroid.
- An H over the taps (quadrant, half and centre nodes) puts every tap the same number of equal stages
  from the centre, and a trunk with one repeater runs from the clock pin to the centre.
- Spine nets and the upper tree levels route on Metal5 and TopMetal1, leaf nets with the signals.
  Below each tap the tree builder clusters at most 8 sinks, the kit's fanout limit. A cluster's
  buffer is a buf_4 and the levels above it are buf_8 and buf_16. With buf_16 allowed at the
  clusters the tree drew 58 mW of the workload's 150 mW (release 1.0), most of it in buffers that
  drive eight flops each.
- Nets behind clock gates get trees of their own below the gate. A gate over 64 registers
  is fed from its quadrant node by a feed buffer at the level of the taps, since its tree is as deep
  as a tap's. A quadrant node has at most four feeds, which neighbouring large gates share.
- Each tap drives a buffer for its registers and memories, whose tree the builder makes, and up to
  seven feeds of at most eight smaller gates each, all buf_16. A small gate's registers are then
  about as deep as the tap's own. At the leaves of the tap's tree they would be three levels deeper,
  and they set the insertion delay there. Beyond 56 small gates at one tap, the farthest stay at the
  leaves (taps 0_2 and 0_3 hold 43 and 49 on the gated RTL).
- The tree builder gave the fabric clock's root 16 loads, so any clock driver over the limit of 8
  has its loads split by position among new buffers, which delays all of that root's sinks alike.
- Sign-off holds every register's clock pin to 150 ps of slew at the typical corner. The builder
  leaves some registers at the far end of an upper level's wire, so a register over 200 um from a
  driver other than a cluster buffer gets a buf_8 halfway along that wire, and a cluster whose pins
  the placement estimate puts over 120 ps at the slow corner gets a buf_8 in place of its buf_4. On
  the present tree's first route sign-off reads at most 94.8 ps.
- The builder balances each net it is given on its own, so the branches of the core clock still end
  up about 1 ns apart. After the tree is built, every branch whose latest sink leads the latest sink
  of its parent's branch by half a pad or more gets a chain of buf_2 pads at its input, or a chain of
  its driver's own buffer where several inputs of one net share the delay. No branch is aimed later
  than the latest sink of the tree as built, and a pad that leaves its branch later than that by half
  its own delay comes out again. The memories' clock pins are aimed 0.3 ns ahead of the registers,
  because their read paths are the longest in the block.
- The routed tree's spread is known only after the route. Once the post-route repair is done, a
  trim stage reads the core clock's arrivals on the routed extraction at the slow corner, with
  sign-off's capacitance, and makes the buffer that drives each pin clocked more than 0.57 ns after
  the earliest one size larger, for up to three rounds. Memories are never delayed, because their
  inputs have the least hold margin in the block. On release 1.1's route it made six leaf buffers of
  ``u_pages/u_widths`` size 8.

The insertion budget is split into the spine (from the port to the last tap) and the leaf levels
below each tap, measured to the farthest register at every corner and mode by the project's
clock-tree script, which reads the routed database's extraction back through a SPEF with sign-off's
capacitance at each corner. ``hclk`` drives only the AHB side on the west edge and gets a plain tree.

.. list-table:: Core clock at the slow corner, ``func``
   :header-rows: 1

   * - Layout
     - Insertion (ns)
     - Skew (ns)
     - Measured by
   * - Release 1.0, rebuilt base of 028c89c
     - 2.557
     - not measured
     - the final stage's report, on its SPEF read back
   * - Gated RTL, first layout (tree of a776730)
     - 3.164
     - 0.563
     - the final stage's report, on its SPEF read back
   * - Gated RTL, tree of 4090e1b, routed
     - 3.017
     - 0.699
     - ``make clock-tree``
   * - Gated RTL, present tree, routed
     - 2.755
     - 0.552
     - ``make clock-tree``
   * - RTL of 1f00517, present tree, routed
     - 2.602
     - 0.525
     - ``make clock-tree``
   * - RTL of f86f57d, present tree, routed
     - 2.611
     - 0.600
     - ``make clock-tree``
   * - Run C, final database
     - 2.611
     - 0.600, over 0.6 by under 1 ps
     - ``make clock-tree``
   * - Release 1.1, final database of run D (run C's route after the clock trim)
     - 2.579
     - 0.568
     - ``make clock-tree``

The third and fourth rows are routes of one placement of 8c17e0c (main at 0485698), and the run
record *Clock tree of the gated RTL: balancing, small gates and slew* gives the runs. Both read the
same in shift mode. At the fast corner they read 1.315 and 0.307 ns, and 1.268 and 0.283 ns. On that
placement the present tree misses the insertion limit by 0.055 ns, at the registers of
``u_unpack``'s first ``map_entry`` gate, whose far registers hang on long wires in the page channel.
The last four rows are layouts of the RTL with the port-fault mends: two routed databases before
post-route repair (run record *Layouts of the mended RTL*), run C's final database (run record
*Release 1.1: sign-off of run C*), and release 1.1's, which is run C's route after the clock trim
(run record *Release 1.1: clock trim and sign-off of run D*). From f86f57d on, the skew is set by the
transpose buffer, aimed 0.3 ns ahead, against the width registers of ``u_pages/u_widths``, and reads
the same in shift mode. At the fast corner the f86f57d route and release 1.1 read 1.168 and 0.243
ns, and 1.137 and 0.238 ns. Routing added 0.1 to 0.31 ns to each register's arrival at global route
(0.18 ns on average), the most on such wires.

The post-route repair and the final stage's report read the extraction with sign-off's
capacitance at each corner as well. The nominal capacitance reads less insertion, 2.932 ns against
3.017 ns on the routed database of 0485698.

In shift mode both clocks come from one tester source and are timed together. The fabric clock's
tree is about 1 ns shorter than the core clock's, so the flow repairs hold in shift mode on its own
after the tree, with the shift constraints loaded (99 buffers on 86 endpoints in the run of
0c7a32a). The functional constraints leave those crossings without a hold check.

Clock gating
------------

Most registers of the block load rarely: a table is built once per scan, a record register once per
block, a geometry register once per image. Each bank of such registers runs on a clock gated by its
load condition, so that its flops see no clock edge while they hold. A bank is the set of flip-flops
of one module instance that share one load condition.

We measured the load activity of every bank on the RTL with the testbench's workload run
(``make load-activity``), the same run that gives sign-off its activity for power. The table counts
the flops of each unit of the 1.0 RTL by the fraction of core cycles in which their bank loads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Load every cycle
     - Under 5%
     - 5% to 50%
     - 50% or more
     - Gated already
   * - Entropy decoder (``u_entropy``)
     - 2,223
     - 234
     - 1,862
     - 127
     - 0
     - 0
   * - Record path (``u_unpack``, ``u_merge``, ``u_pack``)
     - 3,150
     - 341
     - 1,985
     - 823
     - 1
     - 0
   * - Page manager (``u_pages``)
     - 5,018
     - 1,192
     - 3,539
     - 284
     - 3
     - 0
   * - Final pass (``u_final``)
     - 3,042
     - 366
     - 75
     - 9
     - 11
     - 2,581
   * - Host interface (``u_host``) and top
     - 156
     - 24
     - 131
     - 0
     - 1
     - 0

The rules for gates:

- A bank of at least 8 flops whose load condition is true in under half of the workload's cycles gets
  a gate. Smaller banks stay on their multiplexer, because a gate's own clock pin and its branch of
  the tree cost about as much as the clock pins of a few flops.
- A bank whose load condition settles late in the cycle stays on its multiplexer. The gate's clock
  pin is earlier than its registers' by the depth of the gate's own tree (0.5 to 1 ns), so the
  condition has that much less time. The bit-pointer loop of the entropy decoder has no gate.
- Registers that load every cycle (pipeline stages, counters, state machines) have no gate.
- Registers on ``hclk`` have no gate. The fabric clock has a plain tree that nothing balances against
  a gate's branch, and its 53 qualifying flops save little.
- Every gate is a ``clock_gate`` wrapper of the kit's ``sg13g2_slgcp_1``, one for each bank and load
  condition. Its test enable is ``test_mode``, so in ``shift`` mode every gate is open and every
  chain shifts on every edge. In ``func`` ``test_mode`` is 0.
- The load condition also stays in front of the bank's registers. With ``test_mode`` at 1 and
  ``scan_en`` at 0 (the reset bypass, and capture) every gate is open, and the registers must still
  load only on their condition. Without it, a read of ``POOL_FIRST`` on the third edge after
  ``core_rst_n`` in test mode returned 6 in place of 0.
- A register array written at an index has one gate per entry. Entries under 8 bits stay on their
  multiplexer.
- Registers keep their names, and registers with an asynchronous reset keep it. A reset needs no
  clock edge, so a gated register is cleared like any other. The gate's latch has no reset. It is
  transparent while the clock is low, so it holds a known value after the first low phase, and a
  reset lasts at least 8 core cycles.
- The memories are not gated. Each macro draws its read and write power only when its chip enable
  is active.

The final pass already ran its transforms, delay, fetch, transpose-write and pixel registers, beat
registers and coefficient entries on gated clocks. With the rules above the block has 280 gates (counted
on the synthesized netlist) over 10,189 of the RTL's 13,870 flops (``make load-activity``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind gates
     - Banks that qualify but stay on their multiplexer
   * - Entropy decoder
     - 57
     - 1,741
     - the scan-header check's results (40 flops), the Huffman RAM address (8) and the block
       counters (44), whose conditions run through compare chains and adders
   * - Record path
     - 88
     - 2,787
     - none
   * - Page manager
     - 60
     - 2,984
     - 31 banks (about 1,080 flops) whose conditions come from page-link inputs, port grants and
       arbitration, the beat compares, the write-done page compares or the sequencer's issue chain
   * - Final pass
     - 72
     - 2,612
     - none
   * - Host interface
     - 3
     - 65
     - the AHB side, which is on ``hclk``

The largest banks that still load on every edge are the page manager's registered macro read data
(256 flops, by design), the width registers that follow the scan fields a cycle late (504 flops,
whose value changes in under 0.01% of cycles), the packer's accumulator (192) and the bit window
(128). The final pass's transforms run on gates opened by ``advance``, which is also true while the
pass is idle, so their 1,255 flops load in nearly every cycle of the workload.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

After placement each gate is moved to the centroid of its registers, so that its tree starts at its
centre, and legalized there. A gate over 64 registers, which needs two levels of its own below it at the
fanout limit of 8, is fed from its quadrant node of the spine, at the level of the taps. A quadrant
node drives its four taps and at most four such feeds, so where more large gates lie in a quadrant,
neighbours share a feed at their centroid. Smaller gates are fed from their tap, up to eight to a
feed buffer at their centroid, and have a short tree of their own below.

The skew balancing that follows the tree delays every branch whose latest sink leads its parent's
latest sink, the gates' branches included. The memories' arrivals count 0.3 ns late there, so that
their lead is kept. All inputs of one net that lead their parent share one chain of their driver's
own buffer, placed at the driver and as long as the shortest of their leads allows, and only the rest
of each lead is padded with buf_2 cells on its own pin. A pad's delay is taken from the pads already
placed in front of the same kind of cell, since a pad at the end of a long wire is about twice as
slow as one in a chain.

Because a gate's clock pin is early, its enable path is timed against that earlier edge (the
sign-off's gating check). Hold at a gate is the easier side, since its enable is launched by
registers whose clock arrives later than the gate's.

The ECO holds the clock tree frozen, the gates included. Its hold repair may add delay cells on a
gate's enable net, which is a signal net.

Page ownership and the record pipeline
--------------------------------------

The page link's ordering rules and the pipeline that reads maps and directory entries and writes
them later were model-checked in Murphi before their RTL was written (``make model``, models in
``model/murphi``). ``page_link.m`` has two groups, five pages, the four buffers, four outstanding
commands each way, one beat per command and two core resets at any point, over a DC first scan, an
AC first scan, an AC refinement scan, a DC refinement scan and the final pass (377,025 states, 7 s).
``record_pipeline.m`` follows one AC refinement scan cycle by cycle with two groups of two blocks,
four-word pages and records that grow and spill (8,115 states, 4 s). Both check ownership, data,
order and deadlock, and any message that a state does not expect is an error.

The rules that the models settled:

- A page-in of a page waits until every page-out of that page already issued has its write-done.
  Without this rule the model reads a stale header within seven steps.
- After a core reset the block waits for ``pg_flush_ack`` to be low, raises ``pg_flush_req``,
  waits for the acknowledge and drops the request. While the request is high ``pg_rdata_ready`` and
  ``pg_wdata_valid`` are 0 and ``pg_wdone`` is ignored. Without the first wait, a second reset
  right after a flush sees the old acknowledge, skips the flush and takes an old read beat.
- The header of group g+1 is read before the body of group g, so the next body command never waits
  a round trip for its word count.
- An AC scan starts once both inbound buffers are free, while the previous scan's last page-outs
  may still drain from the outbound pair. The writer claims an outbound buffer only when it is free,
  which is how the model's scan sequence already ran. DC scans and the final pass start with all
  four buffers free, because their DC pages use outbound buffers.
- A spilled group holds both outbound buffers, and both inbound buffers unless its overflow is one
  word, which lands in word 0 of its home buffer. Its overflow page goes out before its home page,
  and the next group waits for a free buffer. ``page_link.m`` lets any linked group take the
  one-word path, and ``record_pipeline.m`` takes it for a group of five words in four-word pages.
  In the final pass the DC pages use the outbound buffers, whose page-in waits for the last scan's
  page-out beats to leave them and for the write-done of the DC page.
- An image ends only when every write-done has arrived, so an error drain or a completed image
  leaves nothing outstanding.
- In a refinement scan the record reader sends a record only after the decoder has taken its map,
  because the map store frees an entry when the reader takes it.
- The record walker holds back the beat that may be the next map until the record's length is
  known, and the reader reads a word only when the page-in has passed it.

The models leave out commands of more than one beat, more than two groups, the error drain (the
same wait as the end of an image), DC scans and the final pass in the pipeline model, and the
record length arithmetic, which the testbench covers.
