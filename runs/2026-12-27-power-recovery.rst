Power recovery: clock gates and a lighter clock tree
=====================================================

Release 1.0 (028c89c) drew 150.4 mW at the typical corner on the testbench's workload, and nine
tenths of it followed the clock. This record measures where that power went, derives the clock
gating plan from the registers' load activity, and gives the figures of the first layout of the
gated RTL.

Release 1.0, measured
---------------------

We rebuilt 028c89c's base to GDS with ``make gds`` on this machine (2 h 47 min, the same repair
rounds as before) and ran ``signoff run signoff/jpegdec.toml --only power`` on it (406 s). It gave
150.36 mW, as the release record. ``scripts/power_breakdown.py`` sums the run's
``power/instances.tsv`` by unit and group, with the clock network's cells found by
``scripts/clock_network.tcl`` on the same database.

.. list-table:: Power of release 1.0 by unit and group (mW, typical corner)
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - Macros
     - Total
   * - Clock network
     - 67.09
     -
     -
     -
     - 67.09
   * - Page manager
     -
     - 27.31
     - 0.79
     - 3.12
     - 31.23
   * - Record path
     -
     - 16.31
     - 1.69
     -
     - 18.00
   * - Final pass
     -
     - 11.62
     - 3.93
     - 1.43
     - 16.99
   * - Entropy decoder
     -
     - 12.27
     - 1.56
     - 1.94
     - 15.77
   * - Host interface, top and repair cells
     -
     - 0.81
     - 0.48
     -
     - 1.28
   * - All
     - 67.09
     - 68.33
     - 8.45
     - 6.49
     - 150.36

Sign-off's own groups read 67.34 mW for the clock, 68.33 sequential, 8.20 combinational and 6.49
for the macros. The script puts a clock net's switching power on its driver, as sign-off's table
does, and counts every cell of the tree as clock.

.. list-table:: The clock network of release 1.0
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Wire (mm)
     - Power (mW)
   * - Spine (trunk, H nodes, taps, gate feeds)
     - 32
     - 1,372
     - 13.9
     - 1.14
   * - Tap trees
     - 2,072
     - 90,686
     - 251.9
     - 58.20
   * - Clock gates
     - 70
     - 2,159
     -
     - 0.16
   * - Gate trees
     - 697
     - 29,203
     - 83.7
     - 7.22
   * - Skew pads
     - 52
     - 472
     -
     - 0.24
   * - Fabric clock tree
     - 26
     - 856
     - 1.7
     - 0.37

The leaf nets (1,912 nets to 13,523 clock pins) hold 211.1 mm of the 351.2 mm of clock wire. Almost
every tree buffer was a ``sg13g2_buf_16``: the builder was offered ``buf_8`` and ``buf_16`` and took
the larger nearly everywhere, so the tap trees alone drew 58 mW, most of it internal power of
buffers that drive eight flops each.

Load activity
-------------

``make load-activity`` runs the workload on the RTL with a counter on every bank's load condition
(a bank being the flops of one instance that share one condition). On 1.0's RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Sequential power (mW)
     - Mean load activity
     - Flop clock edges per cycle
   * - Entropy decoder
     - 2,223
     - 12.27
     - 11.6%
     - 2,223
   * - Record path
     - 3,150
     - 16.31
     - 16.7%
     - 3,150
   * - Page manager
     - 5,018
     - 27.31
     - 24.9%
     - 5,018
   * - Final pass
     - 3,042
     - 11.62
     - 55.2%
     - 1,762
   * - Host interface and top
     - 156
     - 0.76
     - 12.2%
     - 156

Of 13,589 flops, 7,443 sat in banks that load in under 5% of cycles, yet only the final pass's
2,581 flops were gated. The plan that follows is in the specification (*Koblenz-JPEGDEC
specification*, section *Clock gating*), and the review of it in the design review (section
*Review of the clock gating plan*).
