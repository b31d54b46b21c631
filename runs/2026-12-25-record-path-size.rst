Record path and page manager: size, timing and refinement rate
==============================================================

The placement of 96f441b left the page manager and the record path at 65,085 cells, about half of
the block's 121,146, with the page manager's own paths at -0.581 ns and its paths into the entropy
decoder at -0.762 ns. The testbench workload measured ``refine_block_cycles`` at 16.885 against 16.
We reworked these units in steps. Each step passed all twelve testbench runs, and the three
placements below were made from snapshots of the RTL with
``make place report BUILD=build/place<n> THREADS=4 CPUS=4-7``. The last row is
``make place report BUILD=build/place THREADS=4 CPUS=4-7`` at 54f12ab.

Cells
-----

The largest saving is in the record reader. It summed the field widths of both entries of the
link's beat queue and selected one afterwards, and it kept its own copy of the walked component's
widths. It now sums once, from the captured map, in four groups of sixteen with balanced adder
trees. Its output queue holds two words and selects page buffer data by the low buffer bit, since
records lie in the inbound pair only.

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
     - 54f12ab
   * - ``pm_record_reader``
     - 13,275
     - 8,237
   * - ``refine_merge``
     - 9,478
     - 8,797
   * - ``record_unpacker``
     - 7,519
     - 6,870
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
     - 57,419
   * - ``jpegdec``
     - 121,146
     - 113,812

Counts are from ``logs/1_synth_stat.txt`` of each build, ABC's buffers included. The width table
and the link grew because they now register the walked widths and the head command for timing.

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

In the last run the only failing pairs are ``u_final -> u_final`` (589 endpoints, -1.425 ns) and
``u_entropy -> u_entropy`` (53, -0.717 ns). TNS is -210.1 ns, hold at the fast corner -0.260 ns,
and the cell area 2,450,243 um2 (2,541,928 um2 at 96f441b).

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
     - 54f12ab
     - Limit
   * - ``refine_block_cycles``
     - 16.885
     - 15.893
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

- ``make check-floorplan`` on the last build fails on utilization at the floorplan, 51.2% against
  53 +- 1.5, because the outline was derived from the larger RTL of 96f441b. Standard cells take
  1,743,332 um2 at the floorplan, so the outline derived from this RTL would be a
  2597.0 x 1731.3 um core. Every other item of the check passed.
- Coverage (97.5% of lines, 96.4% of branches) and mutants (29 of 30, control 17 of 20) passed at
  54f12ab. The reset simulation passed after every step that touched reset or the geometry.
- The Murphi models were not rerun. The new scan start is the order the page-link model already
  allows, since its scan sequence never waited for page-outs to drain.
- No routing was run.
