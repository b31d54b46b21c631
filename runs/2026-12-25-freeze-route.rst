Route of the frozen RTL
=======================

This run took the frozen RTL (2a861e5) through every stage to GDS in ``build/be2`` with the flow
of 3c101a7, then ran the whole sign-off on it from a checkout of the freeze
(``signoff run signoff/jpegdec.toml -D build=build/be2 --record``) and the own checks. OpenROAD
ran with six threads for placement and eight for the later stages, on cores 8 to 14.

.. image:: 2026-12-25-freeze-route.png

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
   * - synthesis
     - 3
     -
     -
     -
     - 102,364 cells with ABC's buffers, 13,486 registers
   * - floorplan, placement, report
     - 17
     - -0.418
     - -0.978
     - -0.256
     - 53.0% at the floorplan, 53.9% placed
   * - clock tree, repair, shift hold
     - 9
     - -0.01
     - -0.02
     - 0.05 (shift)
     - 16 taps of 467 to 908 sinks, 70 gated nets, 92 shift hold buffers on 82 endpoints
   * - global route and repair
     - 51 for the stage
     - -0.65, then -0.15
     - -22.3, then -0.71
     - 0.05
     - no overflow, Metal2 64% and Metal3 58% used
   * - detailed route
     -
     -
     -
     -
     - 26,993 markers in the first pass, 0 at the end; 72 antenna nets, 0 after one repair round
   * - post-route repair
     - 22
     - +0.13 before
     -
     -
     - 86 slew and 20 capacitance pins before, 374 nets changed, 9 antenna nets then 0
   * - fill, final, GDS
     - 4
     - +0.144
     - 0
     - +0.030
     - flow's own extraction

Sign-off
--------

Sign-off ran with twelve jobs beside the own checks. The checkout of the freeze still held the
pending rows of the earlier layout, so its verdict also failed on rows under which nothing failed any
more, and ``signoff/pending`` was rewritten from this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (bench on both netlists)
   * - size
     - pass, 94,732 cells against 96,000, 13,486 registers
   * - equiv
     - pass
   * - rtl
     - open: 705 registers and 172 memory inputs differ, 75 undecided, 2,368 RTL registers without a
       namesake in the netlist (not diagnosed; the second route showed the same pattern)
   * - structure, crossings, placement, grid, routing, macros, antenna, corners, parasitics, lvs
     - pass
   * - slack
     - pass: setup +0.065 ns at the slow corner, hold +0.014 ns at the fast corner in both modes
   * - electrical
     - slew: 59 pins at the slow corner, 26 at the typical one, all memory data inputs (worst 1.084 ns
       against 0.595); capacitance: 7 pins at the slow corner (worst 73.9 fF against 64)
   * - clocks
     - port skew 0.637 ns against 0.5 (2 of 545 port registers, behind a final-pass clock gate);
       the rest passes
   * - sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: 150.5 mW in the workload (67.6 mW in the clock network), 0.08% drop on VDD and 0.09% on VSS
   * - drc
     - pass, 0 violations in 77 minutes (density was not checked, and the memories are black boxes)

The power figure was first read from a run of the power check alone on the same database
(``--only power --out build/signoff/be2_power``), and the whole run gave the same 150.48 mW. The run
took about 75 minutes, most of it in DRC, and wrote its main figures to ``runs/signoff.csv`` (``--record``).
With the rewritten ``signoff/pending`` every failing item of this run is listed.

Own checks
----------

- Scan shift: 8 chains of 1685 to 1686 flops, 256 bits through each after exactly its length.
- Four-state reset simulation: failed to compile, because the clock gate's model needs the kit's
  primitives file, which the script did not read. The script now reads it, and the simulation
  passes on the RTL of 8052fc1, after the fix below.
- Clock tree: insertion 1.894 ns at the slow corner and 0.831 ns at the fast one, within 2.7 ns.
  Skew 1.015 ns at the slow corner (0.849 ns among flops and latches) and 0.444 ns at the fast
  one, against 0.6 ns. The latest registers are those behind the final pass's clock gates.
- Utilization: 53.00% at the floorplan, 56.99% in the final database (cells 1,833,404 um2).
- TopMetal2: no shape.
- Hold buffers: 458 cells, 7,479 um2, 0.41% of the cell area.

Hand-off views
--------------

``flow/views.tcl`` ran on this database once for each corner, as ``make views`` runs it: GDS, abstract
LEF, netlist, both SDCs, and Liberty and SPEF at the slow, typical and fast corners, all written. The
kit has one extraction rule file, so the three SPEF files are equal. The views were not read back by
another tool.

Diagnosis
---------

Clock skew. The final pass now gates its clocks (70 gate outputs). Each gate is a sink at the leaf
level of its tap's tree, and its own net gets a tree of up to five levels below it, so its registers
arrive about 0.85 ns after the others at the slow corner. The tree builder does not balance gated
branches against the rest. ``flow/cts.tcl`` now feeds the four gates over 65 registers from the
spine's quadrant nodes. Run on this placement as far as the tree stage only, that took the register
skew from 1.092 to 0.955 ns and the latest arrival from 2.867 to 2.730 ns (placement parasitics),
with the column transform's gated tree still the latest: its five levels over about 1,000 registers
spread across the final pass take longer than a tap's. It needs a shallower tree under that gate, or
the gate split by region, before the next route.

Slew and capacitance. What is left is at the memories: the outbound page buffers' data inputs, whose
limit is 0.6 ns, and a few memory outputs. The repair on the flow's extraction saw 14 slew and 20
capacitance pins in its last pass and placed no buffer, and sign-off's extraction reads the slews
higher. A buffer in front of each data input, placed in the channel beside the pin row, is the next
step.

Reset simulation and Icarus. The entropy decoder change after freeze (32ff855) used a cast and a
part-select of a variable index into a packed array inside a loop, which Icarus rejects. Both were
rewritten with plain temporaries, which gives the same logic.
