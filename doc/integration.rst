Integration notes
=================

These notes list what the SoC must provide around ``jpegdec`` and what it gets back. Port and
register details are in :doc:`interface`.

Clocks and resets
-----------------

- ``core_clk`` runs at 133 MHz (7.5 ns) from the SoC's clock generator and enters at the south-west
  corner of the block. The page mover must run from the same source, because the page link has no
  synchronizer.
- ``hclk`` is the 100 MHz fabric clock. It is asynchronous to ``core_clk`` and needs no phase relation.
- ``core_rst_n`` and ``hresetn`` are asynchronous, active low, and can be asserted alone. Each must stay
  low for at least 8 periods of each clock (80 ns). The block synchronizes their release itself.
- In scan shift both clocks come from the tester at 25 MHz, ``scan_en`` and ``test_mode`` are 1, and
  the 8 chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In functional mode both must be tied
  or driven to 0.

Page mover
----------

The page mover owns the translation from page numbers to DRAM addresses. A page is 2 KB. The block
only uses pages inside ``[POOL_FIRST, POOL_FIRST + POOL_COUNT)``, which the CPU reserves for it.

The mover must:

- return read beats in command order, and accept write beats in command order,
- pulse ``pg_wdone`` once per write command, in command order, only once the data is in DRAM, so
  that a later read of the same page returns it,
- answer ``pg_flush_req`` by dropping every command, beat and write-done of earlier traffic, then
  raise ``pg_flush_ack`` and hold it while the request is high. The block raises the request after
  every core reset, so a mover that is not reset with ``core_rst_n`` must implement it.

The block keeps at most four read and four write commands outstanding.

Pool size
---------

The pool must hold the DC pages, the home pages and the overflow pages of one image. With ``B``
blocks in a component and ``S`` DC slots, the layout takes ``ceil(S/1024) + ceil(B/32)`` pages for
it, and each group that outgrows its home page takes one more. A 24-megapixel 4:2:0 image has
about 562,500 blocks and needs about 18,100 pages (37 MB) before spills, and at most twice the home
pages in the worst case.

Pixel output
------------

Samples leave component by component, blocks in raster order, one row of eight samples per beat.
The halftone block must hold ``px_ready`` low when it cannot take a beat. There is no upsampling or
colour conversion: a 4:2:0 image gives a full-size luma plane followed by two half-size chroma
planes, each padded to whole blocks.

Physical view
-------------

- Supply pins ``VDD`` and ``VSS`` are TopMetal1 straps. TopMetal2 is left free for the SoC grid,
  which should drop onto the TopMetal1 straps.
- West edge: ``strm_*``, ``ahb_*``, ``hclk``, ``hresetn``. North edge: ``pg_*``. East edge:
  ``px_*``. South edge, west end: ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_mode``.
- The hand-off views are the GDS, LEF, Liberty (slow, typical and fast), the final netlist, SPEF
  and the SDC of each mode, built by ``make views``.
