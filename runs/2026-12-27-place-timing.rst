Placement timing of the merged RTL
==================================

The merged RTL of release 1.1 (b399500) placed at a setup WNS of -0.778 ns and a TNS of -76.8 ns
over 293 endpoints, where 0485698 had placed at -0.275 ns over 19. The new failures came from two
of the changes since 0485698, and we restructured both without changing a rate. Every run below is
``make report THREADS=3 CPUS=12-14`` in its own build folder, with ideal clocks and placement
parasitics at the slow corner.

Causes
------

The worst path on b399500 ran from the stream input's byte index through the two-byte select, the
FF and 00 compares and the push decision of the bit window, and only then into the buffer write and
the 64-bit rotate that aligns the window::

  Startpoint: u_entropy.u_stream_input.byte_index[0]$_DFFE_PN0P_
  Endpoint: u_entropy.u_bit_window/window[29]$_DFF_P_
                                    -0.778   slack (VIOLATED)

The other 261 failures all started at the DC store's access state. The read-ahead had put a 2:1
multiplexer on the DC store's read port, steered by a decode of that state. Its page reached the
link's write-done check 2.8 ns into the cycle, and the link's grant then fans into the DC store's
ways, the link's tags and the sequencer's page-in counters::

  Startpoint: u_pages/u_dc/state[2]$_DFFE_PN0P_
  Endpoint: u_pages/u_sequencer/headers_left[20]$_DFFE_PP_
                                    -0.557   slack (VIOLATED)

Fixes
-----

- The bit window writes its free slots whenever room and room_pair say they are free, with the
  bytes that a push would write, and no longer waits for the push decision (f7b6f81). A slot that
  takes no byte lies past the fill and is written again before the pointer reaches it.
- The DC store keeps a fetching flop beside its state, and the flop steers the read port's request
  and page (3176dce, d1fa972).
- The first run of these two showed the next path. The window starts in the cycle that commits the
  scan, so its active input carries the sequencer's scan_ready, which reached the rotate amount and
  the level flags (-0.355 ns). The rotate amount is now the running pointer plus the consumed bits in
  every cycle, since the fill is zero after an idle or flush cycle, and the level flags and
  fill_base are formed for each push count, which then only selects among them (518a6fb).

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Failing registers
   * - 0485698
     - -0.275
     - -1.222
     - 19
     - bit window 16, scatter_mask, walk_hit, record_end
   * - b399500
     - -0.778
     - -76.762
     - 293
     - bit window 32, DC store 113, link 36, sequencer 112
   * - 3176dce
     - -0.355
     - -1.522
     - 11
     - bit window 7, room, room_pair, bits_16, bits_32
   * - d1fa972
     - -0.117
     - -0.117
     - 1
     - bit window 1
   * - c8de522 (reverted)
     - -0.591
     - -13.121
     - 81
     - link 23, sequencer 28, stream input words 26, bit window 2, walk_hit 2

The one failure left on d1fa972 is the path that 0485698 also had, from the scan decoder's
consumed bits through the pointer sum into the rotate. Here it starts at the DC store's ready to the
scan decoder, which had 0.078 ns of slack on 0485698 and 0.150 ns on b399500. Hold at the fast corner
before the clock tree is -0.250 ns, against -0.253 and -0.257 ns on the earlier RTLs.

We then drove the DC ready from a flop of its own (c8de522), to take that path off the window. The
window's failures fell to two of under 0.02 ns, but the placement moved paths that no change had
touched, from the sequencer's state through the record reader into the link's beat registers, and
the run failed 81 endpoints by up to 0.591 ns. The page manager's paths had 0.09 to 0.14 ns of slack
on d1fa972, so they sit within the spread of one placement to the next. We reverted the change
(c1c65b6), and the reverted RTL placed again to the same endpoint report as d1fa972.

The function checks (``signoff run signoff/jpegdec.toml --only design,bench,coverage``) pass on
d1fa972, and so does ``scripts/reset_sim.py``. The rate bench gives the same figures as on
b399500: symbol_cycles 3.000 for 26-bit symbols (6,047 cycles for 2,016 symbols, against 6,048),
2.998 for 24-bit symbols, refine_block_cycles 15.914 dense and 14.117 for 8-word records, and
final_block_cycles 32.000. The workload gives 2.987, 15.883 and 32.000. Mutants, equivalence, the
clock tree, routing and the rest of sign-off were not run on this RTL.
