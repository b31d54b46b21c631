Integration notes
=================

``jpegdec`` is delivered as a hard block of 2571.36 x 1723.68 um in IHP SG13G2. Around it the SoC
provides the core clock and the fabric clock, two resets, a page mover on the page link, the
halftone block on the pixel output, an AHB-Lite master, the TopMetal2 power grid and scan access.
In return it gets the views listed under `Hand-off views`_, for the base revision and for the ECO
revision. Ports and registers are described in the *Interface* document, and the design in the
*Koblenz-JPEGDEC specification*.

Release 1.1, the block's power recovery, keeps the ports, pins, outline, modes and every budget
below. Its registers load through 280 clock gates in place of 70, and its clock tree has smaller
buffers, so the block's clock insertion delay and the Liberty's clock-to-output figures differ
from release 1.0's. Both revisions of release 1.1 are signed off on run D's layout, and its views
replace release 1.0's.

Clocks
------

- ``core_clk`` runs at 133 MHz (7.5 ns) from the SoC's clock generator. Its pin is at the west end
  of the south edge, within 250 um of the south-west corner, and the block's clock spine starts
  there (*Koblenz-JPEGDEC specification*, section *Clock distribution*).
- The page mover and the halftone block must run from the same source as ``core_clk``, because the
  page link and the pixel output have no synchronizer.
- ``hclk`` is the 100 MHz fabric clock. Its pin is on the west edge among the AHB pins. It is
  asynchronous to ``core_clk`` and needs no phase relation.

The port budgets below count from the clock at the block's registers, not at the clock pin. The
SoC's clock tree must therefore be balanced against the block's insertion delay, which the Liberty
models carry as the clock tree path of each clock (section `Hand-off views`_). The latest register
of release 1.0's core clock is 2.557 ns from the pin at the slow corner, by the final stage's own
report on the rebuilt base of 028c89c, which reads the stage's SPEF back. The ECO keeps the tree.
In release 1.1 the latest register is 2.579 ns from the pin at the slow corner and 1.137 ns at the
fast one, by ``make clock-tree`` with sign-off's capacitance, in both revisions.

Port timing
-----------

The functional constraints give each port group an input and an output delay, which is the SoC's
share of the period outside the block. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``strm_data``, ``strm_valid``, ``strm_ready``
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns
   * - ``pg_*``
     - ``core_clk``
     - 3.75 ns
     - 3.75 ns
   * - ``px_ready``, ``px_*`` outputs
     - ``core_clk``
     - 2.7 ns
     - 2.7 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.75 ns
     - 3.75 ns
   * - ``ahb_*``
     - ``hclk``
     - 5.0 ns
     - 5.0 ns

The delays are taken against a register near the mean clock arrival of each clock. In the
hand-off SDC that register's clock pin is named with ``-reference_pin``. Every input is assumed to
be driven by ``sg13g2_buf_4`` and every output to drive 0.020 pF. The block is timed with 5% OCV
derates, 0.22 ns setup uncertainty and 40 ps hold uncertainty, a 1.0 ns transition limit and a
fanout limit of 8. The ECO revision's constraints raise the hold uncertainty to 0.06 ns and lower
the transition limit to 0.75 ns, and its hand-off SDC carries these values.

Both clocks are asynchronous in functional mode. Crossings inside the block are bounded by
``set_max_delay -ignore_clock_latency 7.5`` and have no hold check.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously. Each is released through
a two-flop synchronizer in its own domain, so the SoC may release them at any time. The rules are
those of the *Interface* document, sections *Clocks and resets* and *Minimum reset length*:

- Each reset must stay low for at least 8 periods of each clock, which is 80 ns at the functional
  clocks.
- Either reset can be asserted alone. ``core_rst_n`` alone clears the core side and leaves the AHB
  side working, and ``hresetn`` alone clears the AHB side while the decode goes on.
- After ``hresetn`` rises, a bus master must start its first transfer at the third ``hclk`` edge or
  later. After ``core_rst_n`` rises, a core register access gets ERROR up to the fourth ``hclk``
  edge and is served from the fifth. Software can poll ``HOST_STATUS.CORE_READY`` instead.

Inside the block the reset ports reach every register within 7.5 ns (``set_max_delay`` from the
ports, clock latency ignored), so an assertion takes effect within one core period of the pins.

Page mover
----------

The page mover owns the translation from page numbers to DRAM addresses. A page is 256 words of
64 bits (2 KB). The block only uses pages from ``POOL_FIRST`` to ``POOL_FIRST + POOL_COUNT - 1``,
which the CPU reserves for it. The mover must:

- return ``pg_rcmd_count`` read beats per read command, in command order and word order,
- accept write beats in command order and word order,
- pulse ``pg_wdone`` for one cycle per write command, in command order, only once the data is in
  DRAM, so that a later read of the same page returns it.

The block keeps at most four read and four write commands outstanding.

Flush handshake
~~~~~~~~~~~~~~~

After every release of ``core_rst_n`` the block flushes the page link, so that commands, beats and
write-done pulses of an earlier decode cannot reach the new one (*Interface* document, section
*Page link*):

1. While ``core_rst_n`` is low, ``pg_flush_req`` and every valid and ready output of the page link
   are 0.
2. After release the block waits until ``pg_flush_ack`` is 0, then raises ``pg_flush_req``.
3. The mover drops every command, beat and write-done from before the reset, then raises
   ``pg_flush_ack`` and holds it high while ``pg_flush_req`` is high.
4. The block lowers ``pg_flush_req`` once it sees the acknowledge. The mover lowers
   ``pg_flush_ack`` after the request has fallen.

The block issues no command while the request is high, and may issue one from the cycle after the
request falls, while the acknowledge is still high. A mover that is not reset with ``core_rst_n``
must implement the handshake, and one that is must still answer it, since the block waits for the
acknowledge after every core reset.

Pool size
~~~~~~~~~

The pool must hold the DC pages, the home pages and the overflow pages of one image. With ``B``
blocks in a component and ``S`` DC slots, the layout takes ``ceil(S/1024) + ceil(B/32)`` pages for
it, and each group that outgrows its home page takes one more. A 24-megapixel 4:2:0 image has
about 562,500 blocks and needs about 18,100 pages (37 MB) before spills, and at most twice the home
pages in the worst case.

Pixel output
------------

Samples leave component by component, blocks in raster order, one row of eight samples per beat.
The halftone block must hold ``px_ready`` low when it cannot take a beat. There is no upsampling or
colour conversion. A 4:2:0 image gives a full-size luma plane followed by two half-size chroma
planes, each padded to whole blocks.

Scan
----

The registers form 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, with a lockup latch
wherever a chain passes from one clock to the other. On the signed-off base layout the chains hold
1689 and 1690 flops (``make scan-shift``).

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, which bypasses the reset synchronizers
   * - ``core_rst_n``, ``hresetn``
     - functional resets
     - held at 1 by the tester
   * - ``core_clk``, ``hclk``
     - 7.5 ns and 10.0 ns
     - 40 ns (25 MHz) each, from one tester source

In shift mode the clock gates are open and the registers shift (*Koblenz-JPEGDEC specification*,
section *Clocks, resets and modes*). The shift constraints time both clocks as one, with their
edges at the same time at the two clock pins. The SoC must therefore bring the tester clock to
``core_clk`` and ``hclk`` with matched delay. In shift mode the tester applies ``scan_in`` and strobes ``scan_out`` within 10 ns of the
clock edge, a quarter of the period, with a minimum of 0 ns. The functional ports keep the same
10 ns budget against their own clock in shift mode, because the tester holds the inputs and
ignores the outputs. In functional mode ``scan_en`` and ``test_mode`` must be tied or driven to 0.

Pins and power grid
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``strm_*``, ``ahb_*``, ``hclk``, ``hresetn``
   * - North
     - ``pg_*``, over the gap between the inbound page buffers
   * - East
     - ``px_*``
   * - South, west end (first 250 um)
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run north to south, are
4.0 um wide and repeat every 75.6 um for each net, the two nets 37.8 um apart. Their centres lie at
x = 23.68 + n * 75.6 um for ``VSS`` and x = 61.48 + n * 75.6 um for ``VDD`` (die coordinates, 34
straps each). Nothing of the block is drawn on TopMetal2, which belongs to the SoC grid.

The SoC's TopMetal2 straps run east to west over the block, each net every 151.2 um and the two
nets 75.6 um apart. They land by TopVia2 wherever they cross a TopMetal1 strap of their own net:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap centres
     - Landing points
   * - ``VDD``
     - y = 37.8 + n * 151.2 um, 37.8 to 1701.0 um
     - 408
   * - ``VSS``
     - y = 113.4 + n * 151.2 um, 113.4 to 1625.4 um
     - 374

These landing points are the supply sources of the sign-off IR-drop analysis (the ``[power]``
sources of ``signoff/jpegdec.toml``, written by ``make power-sources``). On the signed-off base layout
sign-off found 0.09% static drop, and 150.4 mW in the workload at the typical corner, in release
1.0. Release 1.1's base gives 0.064% and 70.2 mW. A grid with another pitch or offset must be
checked again.

Hand-off views
--------------

``make views`` writes the views of the base revision into ``build/jpegdec/views`` and those of the
ECO revision into ``build/jpegdec_eco/views``. The two folders hold the same files:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``jpegdec.gds``
     - all
   * - Abstract
     - ``jpegdec.lef``
     - all
   * - Netlist
     - ``jpegdec.v``
     - all
   * - Timing model
     - ``jpegdec_slow.lib``
     - slow: cells at 1.08 V and 125 C, memories at 1.08 V and 125 C
   * - Timing model
     - ``jpegdec_typ.lib``
     - typical: cells and memories at 1.20 V and 25 C
   * - Timing model
     - ``jpegdec_fast.lib``
     - fast: cells at 1.32 V and -40 C, memories at 1.32 V and -55 C
   * - Parasitics
     - ``jpegdec_slow.spef``, ``jpegdec_typ.spef``, ``jpegdec_fast.spef``
     - slow, typical, fast
   * - Constraints
     - ``jpegdec_func.sdc``
     - functional mode
   * - Constraints
     - ``jpegdec_shift.sdc``
     - scan shift mode

- The GDS and the netlist are copies of the revision's final layout and netlist. The abstract LEF
  is written from the final database with the occupied layers bloated.
- Each corner is written in an OpenROAD session of its own, because with several corners loaded
  the fast model got the slow corner's clock-to-output. The timing models describe the functional
  mode and leave out the input driving cells. OpenROAD writes ``VDD`` and ``VSS`` as signal inputs,
  and they are written again as supply pins at the corner's voltage.
- Every SPEF is extracted in its corner's session with the kit's cut resistances (Cont 22 ohm,
  Via1 to Via4 20 ohm, TopVia1 4.0 ohm, TopVia2 2.2 ohm). The kit's extraction rules hold one
  model, so the three SPEF files carry the same parasitics.
- The SDC files are generated from the revision's constraints by ``flow/views_sdc.tcl``, which reads
  them on the extracted layout and writes them out with OpenSTA. They stand alone, with every value
  written out, and contain no ``source`` command, variable or path of the build machine. The
  read-back of the functional SDC below is not part of ``make views``, and the shift SDC of
  release 1.0 was not read back.
- ``scripts/check_views.py`` runs at the end of ``make views`` and fails when a view is missing or
  empty, when the pins of the LEF, the Liberty models or the SPEF differ from the netlist's ports,
  when the core clock's delay does not fall from the slow to the fast model, or when an SDC holds a
  ``source``, a variable or an absolute path.

The ECO was closed on the kit's fast corner, because the revised fast-corner library does not
exist yet, and its fast views are made with the kit's library as well. A revised Liberty is one
make setting, ``FAST_LIB``, whose default is the kit's fast-corner cell Liberty. The ECO's hold
repair, its sign-off (``make eco-signoff``, ``make signoff`` and ``make release``, which pass it as
``-D fast_lib``), the clock-tree check of ``make eco-checks`` and the ECO revision's fast views all
take it. The base revision stays on the kit's library, and the memories keep the kit's fast views
in both revisions.

Release 1.0 (028c89c) hands over the views that ``make views`` wrote from runG's two layouts, both
signed off (*README*, opening section). Its check passed on both revisions, and the Liberty
models give the core clock's tree path as 2.381, 1.598 and 1.144 ns at the slow, typical and fast
corners for the base, and 2.381, 1.597 and 1.143 ns for the ECO revision. The functional SDC of each
revision was also read back by hand in a plain OpenSTA session with the views' netlist and one
corner's SPEF, the kit's cell and memory Liberty and a 5% derate, and neither printed a warning.
That read-back gave setup slack of +0.008 ns (base) and +0.009 ns (ECO) at the slow corner and
hold slack of +0.025 ns and +0.031 ns at the fast corner, a little below sign-off's own figures.

Release 1.1's views were written by ``make views`` from run D's two layouts, and the check passed on
both revisions. The Liberty models give the core clock's tree path as 2.323, 1.542 and 1.101 ns at
the slow, typical and fast corners for the base, and 2.317, 1.542 and 1.101 ns for the ECO revision.
Their SDC files were not read back by hand.
