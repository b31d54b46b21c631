Second route, with the revised back end
=======================================

This run took the RTL of dfcd7cc through every stage to GDS in ``build/be1``, with the back end of
0c7a32a and d694324, and ran the whole sign-off on it (``signoff run signoff/jpegdec.toml -D
build=build/be1``). Its purpose was to find what the back end still lacked before the RTL was frozen.
OpenROAD ran with seven threads for placement and eight for the later stages, on cores 8 to 14.

What changed in the flow since the first route:

- Clock drivers over the fanout limit of 8 are split by position (``clknet_0_hclk`` drove 16).
- Hold is repaired in shift mode after the tree, with the shift constraints loaded: 99 buffers on
  86 endpoints, all from the fabric domain into the core domain.
- Slew, capacitance, setup and hold are repaired on the global routes.
- Lockup latch nets are named apart from their cells.

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - synthesis to placement
     - 16
     - -0.900
     - -95.4
     - -0.259
     - 53.9% after placement, ideal clocks
   * - clock tree and repair
     - 11
     - -0.81
     - -80.7
     - 0.05 (shift)
     - 16 taps of 931 to 1,096 sinks, one of 410 sinks
   * - global route, before repair
     - 82 for the stage
     - -1.62
     - -824.1
     - 0.03
     - no overflow, Metal2 65% and Metal3 59% used
   * - global route, after repair
     -
     - -1.06
     - -180.8
     - 0.05
     - 164 antenna nets before repair, 0 after
   * - detailed route
     -
     -
     -
     -
     - 31,150 markers in the first pass, 0 after 14 passes; 116 antenna nets, 2 after one round, 0 after two
   * - final, flow's extraction
     - 8
     - -0.620
     - -16.5
     - -0.015
     - insertion 1.68 to 2.16 ns, skew 0.48 ns (slow, registers)

The router's antenna rounds took most of the route stage. The first detailed route left 116 nets over
the ratio, though the check on global routes had found none after repair.

Sign-off
--------

Sign-off ran on cores 8 to 14 with seven jobs. The results, with the rows of ``signoff/pending``
that they answered:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, design, lock
     - pass
   * - gatesim
     - pass on both netlists (the pending row was stale)
   * - equiv
     - pass (the pending row was stale)
   * - rtl
     - open: 2613 registers differ, because the RTL had changed since dfcd7cc
   * - size
     - 110,670 cells against 96,000
   * - placement, structure, crossings, grid, routing, macros, corners, parasitics, lvs
     - pass
   * - drc
     - pass, 0 violations in 91 minutes (density was not checked, and the memories are black boxes)
   * - antenna
     - pass
   * - slack
     - setup -0.635 ns, 108 of 28,342 endpoints, -17.5 ns in all
       (``u_pages/u_reader/walk_width[193]`` to ``width_group[1][20]``); hold passes in both modes
   * - electrical
     - 123 slew pins (worst 1.399 ns on ``u_pages/u_dc``) and 37 capacitance pins (memory outputs,
       worst 99.9 fF against 64); fanout passes
   * - clocks, constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass: 170.0 mW in the workload (76.2 mW of it in the clock network), 0.10% static drop with VDD
       fed at 420 and VSS at 385 points of ``[power] sources``
   * - goals
     - ``refine_rate_ratio`` 1.055 (the RTL of dfcd7cc)

The own checks passed on it: scan shift through all 8 chains (1740 and 1741 flops), the four-state
reset simulation, and the clock tree at every corner and mode (slow corner 1.385 ns insertion and
0.505 ns skew including the memories, 0.341 ns among flops and latches).

Diagnosis and fix
-----------------

The global routes had promised 3 slew and capacitance violators after their repair, and the routed
layout had 94 on the flow's extraction. The wires that the router drew are longer than the global
routes, mostly at the memories' pins, whose inputs allow only 0.6 ns. We added a post-route repair
stage (``flow/route_repair.tcl``): slew, capacitance, setup and hold repair on the extracted
parasitics, after which the wires of every changed net are removed and drawn again. On this database
it changed 866 nets, and the router ended with no markers and, after two antenna rounds, no antenna
nets. It left 42 violators and -0.53 ns (TNS -26.9 ns), because the setup repair pushed memory data
inputs back over their limit. The stage now repairs slew and capacitance once more after setup and
hold, which was not run on this database.

The setup miss was in the page manager's width sums, which the RTL at freeze builds as balanced
trees. The ``rtl`` figure only says that the RTL had moved on, and ``record`` failed because
``runs/signoff.csv`` did not exist yet.
