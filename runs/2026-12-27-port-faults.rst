Faults found at the ports, and three rates
==========================================

Tests driven at the block's ports against the interface and the specification found ten faults
and three missed rates on 0485698, the gated RTL of release 1.1. We wrote two new benches from the
documents, mended the RTL, and ran the function checks again on the merged result (branch point
c0be550).

The new benches are ``jpegdec_port_tb`` (ten runs, cases from ``model/gen_port_cases.py``) and
``jpegdec_rate_tb`` (five runs, cases from ``model/gen_rate_cases.py``). Sign-off runs them as
extra benches, inside its coverage and mutant checks. Every run of both failed on 0485698.

Faults
------

.. list-table::
   :header-rows: 1

   * - Run
     - Failing line on 0485698
     - Cause
     - Mend
   * - ``widths``
     - ``expected 49beb45ff00ff00ff, got 4b377ff7800ff00ff``
     - the final pass moved the field widths to the next component while the unpacker still
       expanded the last record of the current one
     - each map entry carries the widths that were in force when its map arrived (f7d8d08)
   * - ``slow_page_in``
     - ``expected 49beb45ff00ff00ff, got 4959494a2caffffff``
     - the record reader moved its fill tail to a blank group's number, so words of a page-in that
       was still arriving counted as landed
     - the tail moves only at a group with records (ad5005d)
   * - ``empty_maps``
     - ``no word, beat or page transfer for 6000 cycles (430 of 430 words, 1792 of 2688 beats)``
     - blank groups were issued without limit and overwrote the four in-flight entries, so an
       inbound buffer was never released
     - no group is issued while four are open (aee8ed2)
   * - ``stream_end``
     - ``38 stream words taken after its end, the image has 37``
     - the stream input kept its two-word buffer full until the parser had reached EOI
     - no word is taken while an FF D8 or FF D9 is held or being taken, and the parser stops the
       stream once the window has caught EOI (eeb1f23)
   * - ``frame_limits``
     - ``wide_row: ERROR with code 4 (STATUS 00000045)``
     - the luma block grid was a 16-bit sum that wrapped above 65528
     - a 17-bit sum, as the chroma terms had (52e9ce0)
   * - ``pool_top``
     - ``write command of page 0000 outside the pool fffb to 0000ffff``
     - the pool's end was not bounded at page 0xFFFF
     - the pool ends at 0xFFFF, and a layout that needs more gives POOL_EXHAUSTED (d955244)
   * - ``error_drain``
     - ``STATUS reads 00000044 with 1 read and 0 write commands outstanding``
     - the link's halt fell for the one cycle of the clear pulse at the end of a drain, and the DC
       store's page-in went out
     - halt holds through the clear cycle (4a85478)
   * - ``busy_level``
     - ``STATUS reads 00000000 with 0 of 32 pixel beats sent``
     - BUSY took the page manager's busy and a flag that followed its done pulse a cycle late
     - the done pulse itself holds BUSY (b1d5d3c)
   * - ``pool_used``
     - ``register 014 reads 0001edcc, expected 00000000``
     - POOL_USED was formed every cycle from the live POOL_FIRST
     - it is updated only while an image is under way (6a75662)
   * - ``symbol_limits``
     - ``ac_size_al1: pixel beat offered, the image should have ended with an error``
     - the AC size limit ignored Al, and a ZRL past Se ended the block without an error
     - BAD_HUFFMAN for a size above 10 - Al and for a ZRL past Se, in first and refinement scans
       (ac0b7e7)

The reference model accepted a ZRL past Se and a pool past page 0xFFFF, and was corrected to the
specification (8c12be0, d955244). Every earlier case decodes to the same beats and pages with it.

Eight of the mends were also reverted one at a time on a merge of the RTL branches, and the run of
each failed again. The stream-end mend could not be reverted alone, as a later commit builds on it,
and the frame-size mend was not reverted.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Limit
     - 0485698
     - c0be550
   * - ``symbol_cycles``, every AC code 16 bits (26-bit symbols)
     - 3
     - 3.266
     - 3.000
   * - ``symbol_cycles``, every AC code 14 bits
     - 3
     - 3.012
     - 2.998
   * - ``refine_block_cycles``, 8-word records, every group spilled by one word
     - 16
     - 22.219
     - 14.117
   * - ``refine_block_cycles``, dense refinement at Al 0
     - 16
     - 16.164
     - 15.914
   * - ``final_block_cycles``, 96 x 64 4:4:4
     - 32
     - 32.557
     - 32.000

- The bit window takes two stream bytes a cycle (42f5181), and the scan's setup fell from 28
  cycles to 11: the limit builder works out four code lengths a cycle (f75c9ce), an AC scan's
  table build starts at its Ss byte (111329c), and the window fills from the cycle that commits the
  scan (afe95c6). The 16-bit case takes 6,047 cycles for 2,016 symbols, one cycle under the limit.
- A spilled group's overflow page goes out before its home page (2ccfdeb), a one-word overflow is
  paged into word 0 of the home buffer (2e0057a), and the record reader sends map words from its
  map store with a four-entry queue (9fd5fc9). The Murphi models follow both page changes
  (d74b4a4), and the design review has a section for the change, written by its author.
- In the final pass the DC store reads the next DC page ahead (c0d85d4).

The workload's figures are 2.987, 15.883 and 32.000 (61,539 cycles, 61,571 before).

Checks
------

``signoff run signoff/jpegdec.toml --only design,bench,coverage,mutants -j 3`` on the merged RTL
passed. The bench passed 12 of 12 runs, and the three benches together covered 98.1% of lines and
97.1% of branches (97.9% and 96.9% by the design's own bench). They caught 30 of 30 mutants and 19
of 20 in control logic (28 and 19 by the design's own bench). The one survivor is the known
``stage4_valid`` reset of the coefficient buffer.

``make reset-sim`` failed on 0485698: Icarus 13 stopped at ``refine_merge.sv:152`` on the read
buffer's per-lane copy. The copy now moves one packed word a beat (c0be550), and the simulation
passes after both resets and after each alone.

What is open
------------

- ``refine_block_cycles`` at ``LANES`` = 16, measured with a probe outside the project (a bench may
  not set parameters), is 10.1 with 6-word records and 13.6 with 8-word records, against 8. The
  link carries 257 beats for every 32 blocks of 8-word records, 8.03 cycles a block, so the limit
  cannot be met there with one beat a cycle. The block is built with ``LANES`` = 4.
- On a probe of 8-word records at ``LANES`` = 4, one block took 11 cycles through the record path
  while it waited for a page-in. The specification counts that as contention, but the record path
  checker, which sees only waits with the unpacker's input empty, would flag it. The workload run
  passes the checker.
- ``frame_limits`` compares pixels for the first 31 blocks of its 8192-block frames and every DC
  slot, then resets the core, to keep the run short.
- Gate-level simulation, equivalence and layout of this RTL were not run here.
