Placement after pipelining the page manager
===========================================

The placement of 9965f3b missed by 6.67 ns, almost all of it on paths that started in the page
manager's record reader (``u_pages/u_reader/field_bits``, 40 to 45 cells deep into the entropy
decoder, the DC store and the packer). We pipelined the page manager in steps and placed each step
in its own build folder with ``make place report BUILD=build/pm2_<step> THREADS=4``.

- Page-buffer read data is registered at the macros, whose read data leaves 5.5 ns after the clock
  at the slow corner.
- The record length is summed in groups over the capture and sum stages, and the beat check compares
  against a registered record end.
- Sequencer counters count down to zero tests, and ``POOL_USED`` is registered.
- Packed words, the decoder's map and ``width_new`` leave from flops.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - WNS (ns)
     - Page manager to page manager (ns)
     - Page manager to entropy decoder (ns)
   * - build/jpegdec (9965f3b)
     - -6.671
     - -4.331
     - -6.671
   * - pm2_base (36d0452)
     - -1.964
     - -1.529
     - -1.085
   * - pm2_new5 (96f441b)
     - -0.801
     - -0.581
     - -0.762

The worst path of the last run is inside the final pass (455 endpoints, -0.801 ns, TNS -90.6 ns),
followed by the page manager into the entropy decoder, whose map now leaves from a register, so the
rest is the decoder's own input logic. Hold at the fast corner is -0.257 ns before any hold repair.
Some runs include other units' commits, and a path that did not change read between -0.70 and
-1.41 ns in different runs, so single figures are only indicative. The placement is still outside
the 5% of the period (-0.375 ns) that the next step needs.
