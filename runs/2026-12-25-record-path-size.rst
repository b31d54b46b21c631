Record path and page manager: size, timing and refinement rate
==============================================================

The placement of 96f441b left the page manager and the record path at 65,085 cells, about half of
the block's 121,146, with the page manager's own paths at -0.581 ns and its paths into the entropy
decoder at -0.762 ns. The testbench workload measured ``refine_block_cycles`` at 16.885 against 16.
We reworked these units in steps. Each step passed all twelve testbench runs, and the three
placements below were made from snapshots of the RTL with
``make place report BUILD=build/place<n> THREADS=4 CPUS=4-7``, and the last three with
``make place report BUILD=build/place THREADS=4 CPUS=4-7`` in the same folder, at 54f12ab, c05aa01
and 2afb619. The figures of the first two of those are from their reports before the folder was
used again.

Cells
-----

The largest saving is in the record reader. It summed the field widths of both entries of the
link's beat queue and selected one afterwards, and it kept its own copy of the walked component's
widths. It now sums once, from the captured map, in four groups of sixteen with balanced adder
trees. It reads a record's map word from the page buffer like the other words, instead of carrying
it from the map store through two register stages, so a record now costs its length plus the map
read-ahead in buffer reads (9 of 16 cycles for an 8-word record). Its output queue holds two words
and selects page buffer data by the low buffer bit, since records lie in the inbound pair only.

- The packer keeps the record's map out of the accumulator, with a count of the words that leave
  ahead of it, and takes a beat while fewer than two words are held. The accumulator shrinks from
  320 to 192 bits without a change in rate.
- The unpacker holds one field word instead of three while its ring is full.
- The merge keeps one flag per position for a new coefficient or a correction bit.
- The geometry holds the shared chroma grid once and runs three products instead of four.

.. list-table::
   :header-rows: 1

   * - Module
     - 96f441b
     - 2afb619
   * - ``pm_record_reader``
     - 13,275
     - 7,631
   * - ``refine_merge``
     - 9,478
     - 9,232
   * - ``record_unpacker``
     - 7,519
     - 6,873
   * - ``pm_width_table``
     - 6,586
     - 6,747
   * - ``pm_dc_store``
     - 6,372
     - 6,398
   * - ``record_packer``
     - 5,969
     - 5,010
   * - ``pm_link``
     - 4,183
     - 4,334
   * - ``pm_geometry``
     - 3,990
     - 3,717
   * - ``page_manager``
     - 3,981
     - 3,482
   * - ``pm_sequencer``
     - 3,732
     - 3,827
   * - these units
     - 65,085
     - 57,251
   * - ``jpegdec``
     - 121,146
     - 113,719

Counts are from ``logs/1_synth_stat.txt`` of each build, ABC's buffers included. The width table
and the link grew because they now register the walked widths and the head command for timing, and
the merge gave back 435 cells of its saving to the last timing fix.

Timing
------

The first placement (``build/place1``) missed by 6.1 ns in the reader's width sum, which Yosys had
built as a serial chain of sixteen adds. It also showed that the decoder's ``map`` register had
become a read address register of an inferred memory, with the map leaving through a multiplexer:

.. code-block:: text

   u_pages/u_reader/_17599_/D -> u_pages/u_reader/pointer_next[0]
   u_pages/u_reader/_09101_/Y -> map[38]

Storing the map store as a packed array keeps the register. The other fixes register the walked
widths, the page link's head command and ``map_valid``, keep ``rec_ready`` and ``cf_ready`` off
wide fanouts, and put page-out beats behind a port register with a ring, so ``pg_wdata_ready``
reaches 64 flops instead of 256.

.. list-table::
   :header-rows: 1

   * - Build (RTL)
     - WNS (ns)
     - Page manager to page manager (ns)
     - Page manager to decoder (ns)
     - Other paths of these units (ns)
   * - pm2_new5 (96f441b)
     - -0.801
     - -0.581
     - -0.762
     - none listed
   * - place1 (973715c)
     - -6.125
     - -6.125
     - -0.815
     - unpacker -0.566, merge -0.438, packer recovery -0.323
   * - place2 (bf22f09)
     - -1.420
     - -1.420
     - -1.002
     - unpacker to page manager -0.234, ``pg_wdata_ready`` -0.096
   * - place3 (5e59fdd)
     - -0.845
     - -0.149
     - met
     - ``pg_wdata_ready`` -0.177
   * - place (54f12ab)
     - -1.425
     - met
     - met
     - met
   * - place (c05aa01)
     - -1.101
     - met
     - met
     - unpacker to merge -0.109
   * - place (2afb619)
     - -0.741
     - met
     - met
     - met

The unpacker's output became a two-entry queue for the final pass's late ``cf_ready``, so its data
reaches the merge through a multiplexer. At c05aa01 that cost 0.109 ns into the merge's lane
arithmetic. The merge now forms the event value and the corrected history value beside the history
tests, which only select at the end.

In the last run the only failing pairs are ``u_entropy -> u_entropy`` (62 endpoints, -0.741 ns) and
``u_final -> u_final`` (67, -0.488 ns). TNS is -26.5 ns, hold at the fast corner -0.259 ns, and the
cell area 2,436,000 um2 (2,541,928 um2 at 96f441b).

Refinement rate
---------------

A probe of the workload's refinement scan showed no wait on decoder events. The unpacker starved in
two places instead. The scan waited 196 cycles for the previous scan's last page-out to leave an
outbound buffer, and during the first group's page-in the beats took the inbound buffer's port in
almost every cycle, so the reader could rarely read. An AC scan now starts once the inbound buffers
are free, and record beats leave the port to the reader every other cycle while both use one buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - 96f441b
     - 2afb619
     - Limit
   * - ``refine_block_cycles``
     - 16.885
     - 15.898
     - 16
   * - ``symbol_cycles``
     - 2.987
     - 2.987
     - 3
   * - ``final_block_cycles``
     - 32.167
     - 32.000
     - 32

What failed or was not checked
------------------------------

- ``make check-floorplan`` on the build of 54f12ab failed on utilization at the floorplan, 51.2%
  against 53 +- 1.5, because the outline was derived from the larger RTL of 96f441b. Every other
  item of the check passed. At 2afb619 the standard cells take 1,731,633 um2 at the floorplan
  (50.9%), so the outline derived from this RTL would be a 2590.7 x 1727.1 um core. The check was
  not run again on that build.
- Coverage (97.5% of lines, 96.4% of branches) and mutants (28 of 30, control 17 of 20) passed at
  2afb619. The one survivor in these units makes the reader's length stage update its registers in
  every cycle, which repeats the same values until the next map is summed. The bench, the reset
  simulation and 25 further seeds of the random runs passed at 2afb619.
- The Murphi models were not rerun. The new scan start is the order the page-link model already
  allows, since its scan sequence never waited for page-outs to drain.
- No routing was run.
