RTL freeze: size and placement
==============================

The placement of 96f441b missed by 0.801 ns and its synthesis counted 121,146 cells, about 106,000
without ABC's buffers and ties against sign-off's ceiling of 96,000. We reworked the three large
units for size and timing, each in its own branch with the testbench passing at every commit, and
merged them at 2a861e5. The unit records are
`Record path and page manager: size, timing and refinement rate <2026-12-25-record-path-size.rst>`_
and the commit messages of the final pass and the entropy decoder.

- Final pass: clock gates in place of enable multiplexers on the transforms, the fetch, write, pixel
  and beat registers and each of the 64 coefficient entries (about 6,000 cells), and a column
  transform that adds the even and odd products of a column in one step (four 32-bit accumulators
  fewer). The fix-up of a raw block now keeps that block's component, a fault found by a unit
  comparison and now reached by case ``late_dc``.
- Page manager and record path: one width sum from the captured map with balanced adder trees, the
  map word read from the page buffer like the other words, a 192-bit packer accumulator, and a scan
  start that waits only for free inbound buffers (``refine_block_cycles`` 16.885 to 15.898).
- Entropy decoder: one Huffman table compared in the pointer loop, its limit sets turned as a ring,
  registered window level flags, and a block walk from the registered map.

Cells by unit, from the flow's synthesis (ABC's buffers included):

.. list-table::
   :header-rows: 1

   * - Unit
     - 96f441b
     - 2a861e5
   * - entropy decoder (``ed_*``)
     - 20,743
     - 18,121
   * - final pass (``fp_*``)
     - 31,970
     - 24,403
   * - page manager and record path
     - 65,085
     - 57,082
   * - top level and host interface
     - 3,317
     - 2,727
   * - whole block
     - 121,146
     - 102,364

Sign-off's size check counts 94,732 cells at freeze, buffers and ties aside, within the ceiling of
96,000 (``signoff run --only size`` on ``build/be2``). It is still three times the plan's 32,000.

Outline
-------

The floorplan of 2a861e5 holds 1,660,100 um2 of standard cells after scan replacement and tie
insertion and 639,800 um2 of macros. At 53% the core is 2551.2 x 1701.0 um (5315 sites by 450 rows),
and the die 2571.36 x 1723.68 um, 4,432,202 um2. ``flow/floorplan.tcl`` holds these figures from
2407077 on. The RTL was frozen as merged at 2a861e5.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst unit pair
   * - ``build/pm2_new5``, 96f441b
     - -0.801
     - -133.7
     - ``u_final`` to ``u_final``, 455 endpoints
   * - ``build/be2``, 2a861e5 (freeze)
     - -0.418
     - -0.978
     - ``u_entropy`` to ``u_entropy``, 5 endpoints (-0.924 ns); ``u_final``, 3 endpoints at -0.037 ns
   * - entropy decoder branch at d965b9e, the RTL of 32ff855
     - +0.003
     - 0
     - none failing
   * - clean clone of 32ff855 (CI run, then ``make report``)
     - +0.099
     - 0
     - none failing

The freeze placement missed the 5% target (-0.375 ns) by 0.043 ns, on five endpoints inside the
entropy decoder: the byte select behind the Huffman lookup, the symbol register after the lookup's
byte multiplexer, and the correction walk's slice counts. The tree stage's repair closed them (-0.01
ns after the tree in ``build/be2``). The entropy decoder change of 32ff855 recomputes the byte select
in the lookup cycle from registered code bits and hits, folds the symbol register's hold into the
byte pick and counts each slice's ones from registers. Its placement met in that branch's own build
folder with 0.003 ns to spare and ten paths under +0.15 ns, and in a clean clone of 32ff855 with
0.099 ns to spare, so the margin is thin. It is
the first change after freeze, with this placement as its reason, and the layout of ``build/be2``
does not contain it.
