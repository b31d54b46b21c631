Interface
=========

``jpegdec`` has two clock domains. The AHB-Lite slave and the interrupt run on ``hclk``, and every
other functional port runs on ``core_clk``. Registers live in the core domain and are reached from
the AHB side through a request and acknowledge handshake. Every output comes straight from a flop,
and every valid/ready port transfers on a rising clock edge at which both are high. Once the block
raises a valid output, it holds it and its payload steady until the transfer. The block uses a
valid input and its payload only at a transfer, so a sender may change or withdraw them before it.
The formats of the coefficient store and the arithmetic are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 9 61

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 133 MHz (7.5 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz (10 ns), asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-side reset, active low
   * - ``strm_data``
     - in
     - 32
     - core
     - four bytes of the compressed stream, the earliest in bits 7:0, then 15:8, 23:16, 31:24
   * - ``strm_valid``
     - in
     - 1
     - core
     - ``strm_data`` holds a word
   * - ``strm_ready``
     - out
     - 1
     - core
     - the decoder takes the word
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size. Only 2 (32 bits) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data, valid in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus ready, an address phase is taken only while it is 1
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1 is ERROR, always a two-cycle response
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``pg_rcmd_valid``
     - out
     - 1
     - core
     - read command (page-in) offered
   * - ``pg_rcmd_ready``
     - in
     - 1
     - core
     - the page mover takes the read command
   * - ``pg_rcmd_page``
     - out
     - 16
     - core
     - page number of the read
   * - ``pg_rcmd_word``
     - out
     - 8
     - core
     - first 64-bit word of the read in the page
   * - ``pg_rcmd_count``
     - out
     - 9
     - core
     - words to read, 1 to 256
   * - ``pg_rdata_valid``
     - in
     - 1
     - core
     - read data beat offered
   * - ``pg_rdata_ready``
     - out
     - 1
     - core
     - the block takes the read beat
   * - ``pg_rdata``
     - in
     - 64
     - core
     - read data beat
   * - ``pg_wcmd_valid``
     - out
     - 1
     - core
     - write command (page-out) offered
   * - ``pg_wcmd_ready``
     - in
     - 1
     - core
     - the page mover takes the write command
   * - ``pg_wcmd_page``
     - out
     - 16
     - core
     - page number of the write
   * - ``pg_wcmd_word``
     - out
     - 8
     - core
     - first 64-bit word of the write in the page
   * - ``pg_wcmd_count``
     - out
     - 9
     - core
     - words to write, 1 to 256
   * - ``pg_wdata_valid``
     - out
     - 1
     - core
     - write data beat offered
   * - ``pg_wdata_ready``
     - in
     - 1
     - core
     - the page mover takes the write beat
   * - ``pg_wdata``
     - out
     - 64
     - core
     - write data beat
   * - ``pg_wdone``
     - in
     - 1
     - core
     - one-cycle pulse per write command once its data is in DRAM
   * - ``pg_flush_req``
     - out
     - 1
     - core
     - the block asks the page mover to drop everything from before the core reset
   * - ``pg_flush_ack``
     - in
     - 1
     - core
     - the page mover has dropped it
   * - ``px_valid``
     - out
     - 1
     - core
     - pixel beat offered
   * - ``px_ready``
     - in
     - 1
     - core
     - the receiver takes the pixel beat
   * - ``px_data``
     - out
     - 64
     - core
     - one row of 8 samples of an 8x8 block, sample ``x`` in bits ``8x+7:8x``
   * - ``px_comp``
     - out
     - 2
     - core
     - component of the block, 0 to 2 in frame order
   * - ``px_first``
     - out
     - 1
     - core
     - first beat (row 0) of a block
   * - ``px_last``
     - out
     - 1
     - core
     - last beat of the image
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs. The RTL drives 0, and scan insertion connects the chains

``LANES`` (default 4, legal 4, 8 and 16) sets the coefficients handled per cycle. It is visible only
in the ``ID`` register and in the throughput.

Compressed stream
-----------------

The stream port is a plain valid/ready channel. ``strm_ready`` is 0 while the core is in reset and
while the decoder is idle, and it rises only after ``CTRL.START``. The decoder then takes words up to
the one that holds EOI and none after it, so the next image's first word stays with the
source. Each image starts in a new word, and stream bytes that follow EOI in the same word are not
used. A stream that stops is not an error, and the decoder simply waits. After an error the decoder
keeps taking words and drops their bytes up to and including the next SOI marker, then goes idle with
``strm_ready`` at 0. An SOI that causes the error (a second SOI in one image) does not end the drain,
which stops at the next SOI after it. The decoder takes no word after the one that holds the SOI that
ends the drain, and the next ``START`` continues with the markers that follow it.

Page link
---------

The page link connects the block to the SoC's page mover, which runs on ``core_clk``. A page is 256
words of 64 bits (2 KB), and the mover maps page numbers to DRAM. Every page number that the block
sends lies in ``POOL_FIRST`` to ``POOL_FIRST + POOL_COUNT - 1``. Page numbers are 16 bits, so a pool
that reaches past page ``0xFFFF`` is used only up to that page, and a layout or an overflow that needs
a page beyond it ends the image with ``POOL_EXHAUSTED``.

Read channel:

- A read command asks for ``pg_rcmd_count`` words from word ``pg_rcmd_word`` of page
  ``pg_rcmd_page``. ``pg_rcmd_word + pg_rcmd_count`` never exceeds 256.
- The mover returns exactly ``pg_rcmd_count`` beats per command on ``pg_rdata``, in command order and
  in word order. The block may hold ``pg_rdata_ready`` low at any time.
- A read command is outstanding from its transfer until its last beat is transferred. At most four
  are outstanding.

Write channel:

- A write command announces ``pg_wcmd_count`` words from word ``pg_wcmd_word`` of page
  ``pg_wcmd_page``, with the same range rule as a read.
- Write beats follow on ``pg_wdata`` in command order and word order, ``pg_wcmd_count`` beats per
  command. A beat is offered only once its command has been taken, so the mover may take commands
  and beats independently.
- The mover pulses ``pg_wdone`` for one cycle per write command, in command order, once that
  command's data is in DRAM, so that a later read of the page returns it. ``pg_wdone`` has no ready,
  and the block takes a pulse in every cycle.
- A write command is outstanding from its transfer until its ``pg_wdone``. At most four are
  outstanding.

The two channels are independent, and the mover may serve them in any order relative to each
other. The block keeps the order itself and issues a read command of a page only once every write
command of that page already issued has had its ``pg_wdone``. A testbench mover can therefore delay
write completion freely and must still see fresh records in every scan.

Flush after a core reset:

- While ``core_rst_n`` is low every valid and ready output of the page link is 0, and so is
  ``pg_flush_req``.
- After release the block waits until ``pg_flush_ack`` is 0, so that an acknowledge left over from
  an earlier flush is not taken for a new one. It then raises ``pg_flush_req`` and keeps it high
  until it sees ``pg_flush_ack`` high, and lowers it after that.
- The mover drops every command, beat and write-done from before the reset, then raises
  ``pg_flush_ack`` and holds it high while ``pg_flush_req`` is high. It lowers ``pg_flush_ack``
  after the request has fallen.
- The block issues no command while ``pg_flush_req`` is high. It may issue commands from the cycle
  after the request falls, while ``pg_flush_ack`` is still high.

Pixel output
------------

Pixel beats leave on a valid/ready channel, one row of one 8x8 block per beat. A block is 8 beats,
row 0 first and marked by ``px_first``, with sample ``x`` of the row in bits ``8x+7:8x`` of
``px_data``. Samples are the level-shifted and clipped output of the inverse DCT, 0 to 255.

Blocks come component by component in frame order (``px_comp`` 0, then 1 and 2 for a colour frame).
Within a component they follow the raster order of its non-interleaved block grid, ``bw`` blocks
across and ``bh`` down, as defined in :doc:`specification`. An image therefore has
``8 * sum(bw * bh)`` beats, and ``px_last`` marks the last of them. Blocks at the right and bottom
edges of a component carry samples beyond its width and height, which the receiver drops.

``px_valid`` is 0 while the core is in reset. After an error the output stops at a block boundary
and ``px_last`` does not appear for that image.

AHB-Lite slave
--------------

The slave takes an address phase at a rising edge of ``hclk`` where ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1. Its outputs are registered, so the response to a transfer
starts in the cycle after the address phase.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0, any address
     - ERROR, no effect, no handshake
   * - ``ID``, ``HOST_STATUS`` or an unmapped offset
     - OKAY with no wait state. Unmapped offsets read 0 and ignore writes
   * - core register (``0x04`` to ``0x1C``) while ``CORE_READY`` is 0
     - ERROR, no handshake
   * - core register while ``CORE_READY`` is 1
     - OKAY after wait states while the access crosses to the core

An ERROR response is always two cycles: ``ahb_hresp`` 1 with ``ahb_hreadyout`` 0, then ``ahb_hresp``
1 with ``ahb_hreadyout`` 1. An address phase in the second cycle is taken as usual. Writes to
read-only registers and read-only fields complete with OKAY and change nothing.

A core register access holds ``ahb_hreadyout`` low while the request crosses to the core, the core
serves it in one ``core_clk`` cycle, and the acknowledge crosses back. The request rises one cycle
after the address phase, takes two core flops to cross and one core cycle to be served, and the
acknowledge takes two ``hclk`` flops back. An access on its own therefore lasts between
``3 Th + 2 Tc`` and ``4 Th + 3 Tc`` before ``ahb_hreadyout`` returns, which is 5 or 6 wait states
at the functional clocks (``Th`` and ``Tc`` are the ``hclk`` and ``core_clk`` periods). The handshake
is four-phase, and a new request starts only once the acknowledge of the previous one has returned
to 0, which takes up to ``3 Tc + 2 Th`` after the previous access ends. A core access whose address
phase comes within three ``hclk`` cycles of the end of the previous core access can therefore wait
up to 3 more cycles. A synchronizer that resolves late adds one cycle. No core access takes more
than 12 wait states at the functional clocks.

A read returns the register as it stood at the ``core_clk`` edge that served it. A write takes
effect at that edge, and ``CTRL.START`` then gives the decoder a one-cycle start pulse. The core
therefore acts on a write before its AHB response, since the acknowledge still has to cross back.
After ``START``, for example, ``strm_ready`` can rise up to three ``hclk`` cycles before
``ahb_hreadyout`` returns high, and a testbench must allow stream words to be taken from then on.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - Offset
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``ID``
     - RO, AHB side
     - ``0x4A50`` in 31:16, version 1 in 15:8, ``LANES`` in 7:0 (``0x4A500104`` at 4 lanes)
   * - ``0x04``
     - ``CTRL``
     - RW
     - start and interrupt enables
   * - ``0x08``
     - ``STATUS``
     - RO and W1C
     - busy, done, error and error code
   * - ``0x0C``
     - ``POOL_FIRST``
     - RW
     - first page of the pool in 15:0
   * - ``0x10``
     - ``POOL_COUNT``
     - RW
     - pages in the pool in 16:0
   * - ``0x14``
     - ``POOL_USED``
     - RO
     - pages assigned for the current or last image in 16:0
   * - ``0x18``
     - ``IMAGE_SIZE``
     - RO
     - width X in 15:0 and height Y in 31:16, from the frame header
   * - ``0x1C``
     - ``SCAN_COUNT``
     - RO
     - scans completed in this image in 15:0. A scan counts once the write commands of its pages
       have been issued, and a scan cut short by an error does not count.
   * - ``0x40``
     - ``HOST_STATUS``
     - RO, AHB side
     - ``CORE_READY`` in bit 0

``ID`` and ``HOST_STATUS`` are held on the AHB side. They answer without a handshake and never give
ERROR, so software can read them while the core is in reset. Every other offset of the window is
unmapped. Bits not listed read 0, and every core register resets to 0 with ``core_rst_n``.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 10 20 12 58

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - ``START``
     - W, reads 0
     - writing 1 starts the decode of the next image
   * - 1
     - ``IRQ_DONE_EN``
     - RW
     - interrupt on ``DONE``
   * - 2
     - ``IRQ_ERR_EN``
     - RW
     - interrupt on ``ERROR``

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 20 12 58

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - ``BUSY``
     - RO
     - a decode is under way, or after an error the block is still completing page commands or
       dropping stream bytes up to the next SOI. At the end of an image ``BUSY`` falls one
       ``core_clk`` cycle before ``DONE`` is set, so a read served in that cycle returns neither.
   * - 1
     - ``DONE``
     - W1C
     - set when the last pixel beat of an image has been sent
   * - 2
     - ``ERROR``
     - W1C
     - set when an image ends with an error
   * - 7:4
     - ``ERR_CODE``
     - RO
     - code of the last error (see :doc:`specification`), cleared to 0 with ``ERROR``

``START`` clears neither ``DONE`` nor ``ERROR``.

The interrupt is ``(DONE and IRQ_DONE_EN) or (ERROR and IRQ_ERR_EN)``. It is formed in a core flop,
crosses through a two-flop synchronizer and leaves through one more ``hclk`` flop, so ``ahb_irq``
follows a change of the register bits within one ``core_clk`` cycle and four ``hclk`` cycles. A W1C
write of the pending bit clears it.

Software programs ``POOL_FIRST`` and ``POOL_COUNT`` and then writes ``CTRL.START`` while ``BUSY`` is
0. The page manager reads the pool registers while the decode runs, so they must not change while
``BUSY`` is 1. ``START`` must not be written while ``BUSY`` is 1. After an error ``BUSY`` falls
once every page command is complete and the decoder has taken the next SOI.

Clocks and resets
-----------------

Both resets are active low, asserted asynchronously and released through a two-flop reset
synchronizer in their own domain (bypassed by ``test_mode``). Either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While low
     - After release
   * - ``core_rst_n`` alone
     - Every core register, pipeline, buffer pointer and the registers ``CTRL``, ``STATUS``,
       ``POOL_*`` go to 0. ``strm_ready``, ``px_valid``, every ``pg_*_valid``, ``pg_rdata_ready``
       and ``pg_flush_req`` are 0. ``CORE_READY`` falls, and core register accesses get ERROR. The
       AHB side keeps working.
     - The core leaves reset at the second ``core_clk`` edge. The block runs the page-link flush
       and waits for ``CTRL.START``. ``CORE_READY`` rises at the fourth ``hclk`` edge.
   * - ``hresetn`` alone
     - The AHB side is cleared: ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``ahb_hrdata`` 0,
       ``ahb_irq`` 0. The core keeps decoding and keeps its registers.
     - The AHB side leaves reset at the second ``hclk`` edge. ``ahb_irq`` follows the register bits
       again from the fifth ``hclk`` edge.
   * - both
     - both of the above
     - each side as above, in either order

Edges are counted from the release of the reset port, and each count can be one higher when the
port rises within a setup time of an edge.

Reset during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` asserting during a core register access ends the access in one of two ways, and a
testbench must accept both:

- The acknowledge had already crossed to the AHB side before ``CORE_READY`` fell. The access ends
  with OKAY. A read returns the value from before the reset, and a write took effect and was then
  cleared by the reset.
- Otherwise ``CORE_READY`` falls first, which takes at most three ``hclk`` edges. The access ends with
  an ERROR response, and its request is withdrawn. The core never serves a request that was issued
  before its reset, so every core register reads 0 after release until software writes it again.

``hresetn`` asserting during a core register access drops the AHB side of it. A read's data is lost.
A write either takes effect completely or not at all, because the held write data and address are
not reset and stay stable until the core has seen the request fall. A bus master that is not reset
with the slave sees its transfer end with OKAY and read data 0.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Address phase sampled at
     - Outcome
   * - first or second ``hclk`` edge after ``hresetn`` rises
     - The AHB side is still in reset and the transfer is lost. It completes with OKAY and no wait
       state, a read returns 0 and a write has no effect. A bus master must start at the third edge
       or later.
   * - third ``hclk`` edge after ``hresetn`` rises, or later
     - served as usual. ``CORE_READY`` is kept through ``hresetn``, so a core register access is
       served at once if the core is out of reset.
   * - first to fourth ``hclk`` edge after ``core_rst_n`` rises
     - A core register access gets ERROR, since ``CORE_READY`` is still 0. ``ID`` and
       ``HOST_STATUS`` are served, the latter reading 0.
   * - fifth ``hclk`` edge after ``core_rst_n`` rises, or later
     - served. Software can poll ``HOST_STATUS.CORE_READY`` instead of counting edges.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 8 periods of each clock, 80 ns at the functional clocks. We
derive the host interface's own need below, with ``Th`` and ``Tc`` the ``hclk`` and ``core_clk``
periods and ``D`` = 7.5 ns the bound on every crossing path:

- ``core_rst_n``. ``CORE_READY`` is low on the AHB side at most ``3 Th`` after the reset asserts, and
  the pending request is withdrawn at the next edge, so by ``4 Th``. The withdrawal must reach the
  core's request synchronizer, ``D`` later, before that synchronizer takes its first sample after
  release, which is at least ``2 Tc`` after the reset port rises. This gives
  ``L >= 4 Th + D - 2 Tc``, which is 32.5 ns at 10 and 7.5 ns.
- ``hresetn``. The request falls at once. The core sees it within ``D + 2 Tc`` and lowers its
  acknowledge one cycle later, and the acknowledge takes ``D`` to reach the AHB side. The AHB side
  can raise a new request and look at the acknowledge again no earlier than ``3 Th`` after release,
  so ``L >= 2 D + 3 Tc - 3 Th``, which is 7.5 ns at 10 and 7.5 ns and 22.5 ns with the periods
  swapped.
- Both together. The two ``CORE_READY`` flops after the reset synchronizer have no reset of their
  own, so the flag is valid across ``hresetn``. They need up to ``3 Th`` of ``core_rst_n`` to clear.

The worst case over periods of 7.5 and 10 ns is 32.5 ns, so we keep the 80 ns minimum, which
leaves margin for the host interface. Every other pipeline and port handshake resets asynchronously and is clear
as soon as the reset asserts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - W1C write of ``DONE`` in the same ``core_clk`` cycle as a new done event
     - ``DONE`` stays set and the interrupt stays asserted. The same holds for ``ERROR``, and
       ``ERR_CODE`` then holds the new code.
   * - read of ``STATUS`` or another core register in the cycle of an update
     - the read returns the value before the edge that serves it. The update is seen by the next read.
   * - a new error while ``ERROR`` is already set
     - ``ERR_CODE`` takes the new code
   * - write of ``CTRL`` with ``START`` and enable bits together
     - both take effect at the same edge
   * - ``START`` while ``BUSY`` is 1
     - not allowed. Software waits for ``DONE`` or ``ERROR`` and for ``BUSY`` to fall.
   * - page-in of a page whose page-out is still under way
     - the read command waits until every write command of that page already issued has had its
       ``pg_wdone``. The read therefore returns the written data.
   * - read and write channels of the page link in the same cycle
     - independent. The order between them is free for the mover, apart from the rule above.
   * - block directory and map words inside the page manager
     - a block's directory entry and map word are written before they are read (read after write).
       A record read back in a later scan is the one written in the earlier scan.
   * - ``core_rst_n`` during a register access
     - OKAY or ERROR as described under `Reset during a register access`_
   * - ``hresetn`` during a register write
     - the write takes effect completely or not at all
   * - ``core_rst_n`` and ``hresetn`` together
     - each side resets as if alone. The order of release is free. No stale request survives.
   * - core register access right after either reset
     - as in `First access after a reset`_
