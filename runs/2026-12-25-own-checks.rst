Own checks: first runs and failing inputs
=========================================

Six scripts cover the targets that sign-off does not measure. Each is a target of ``flow/checks.mk``,
prints one ``PASS``, ``FAIL`` or ``REPORT`` line per item and exits with 1 on a miss or when it cannot
run. ``make own-checks`` runs them all and fails if any failed. The runs before 08:30 called the fragment
as ``make -f Makefile -f flow/checks.mk TARGET``, since the Makefile did not include it yet.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
     - Default input
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, ``tb/scan_shift_tb.sv``
     - every chain shifts a 256-bit pattern out after exactly its length; lengths within one flop
     - ``6_final.v`` (``SCAN_DESIGN``, a netlist or a database)
   * - ``reset-sim``
     - ``scripts/reset_sim.py``, ``tb/reset_x_tb.sv``
     - no X or Z on a control output after both resets and after each alone
     - the RTL of ``design.json``
   * - ``clock-tree``
     - ``scripts/clock_tree_report.tcl``
     - core clock insertion at most 2.7 ns, skew at most 0.6 ns, at slow and fast in ``func`` and ``shift``
     - ``6_final.odb`` (``CLOCK_DATABASE``)
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - 53% within 1.5 points at the floorplan, reported at every later stage
     - ``2_floorplan`` to ``6_final`` (``UTILIZATION_DATABASES``)
   * - ``tm2-spacing``
     - ``scripts/tm2_spacing.py``
     - no place breaking TM2.bR
     - ``6_final.gds`` (``TM2_GDS``)
   * - ``hold-buffers``
     - ``scripts/hold_buffers.tcl``
     - reported in the base revision; under ``HOLD_LIMIT`` percent (8 for the ECO)
     - ``6_final.odb`` (``HOLD_DATABASE``)

Neither SDC sets ``set_max_transition -clock_path``, so there is no clock-path slew check of our own.
Sign-off's 150 ps limit on clock-pin slew at the typical corner still applies.

How the scripts measure
-----------------------

- Scan shift. The chains are traced in the netlist from ``scan_in[i]`` through buffers, the scan flops'
  ``SCD`` to ``Q`` and lockup latches' ``D`` to ``Q`` to ``scan_out[i]``. Verilator then builds the netlist
  with cell models that Yosys derives from the kit's typical Liberty, our own models of the two clock
  gates (Liberty gives them no function) and the kit's SRAM models. Both clock ports run in phase at
  40 ns with ``scan_en`` and ``test_mode`` at 1 and the resets released, for the longest chain plus 256
  cycles.
- Reset simulation. Icarus runs the RTL with the kit's SRAM and cell models from a fully unknown
  state. Both resets are held for the specification's minimum of 80 ns and released off either clock's
  edge, then each alone. All inputs sit at idle values (no valid, every ready high, an idle AHB bus).
  From the third edge after a release, every edge of either clock samples the control outputs for
  300 core cycles. Payload buses (``ahb_hrdata``, the page commands' fields, ``pg_wdata``, ``px_data``,
  ``px_comp``) are left out and only noted. The script refuses a bench that misses an output of the top.
- Clock tree. One OpenROAD session for each mode and corner, as sign-off times it, with the mode's SDC
  and propagated clocks. The rising edge's late arrival, with the SDC's 5% derate, is read at every
  register, latch and memory clock pin. Insertion is the latest of these, and skew is their spread
  within one clock. The script stops when a clock port drives more than eight clock pins directly,
  which means no tree. It extracts a routed database with the flow's rules, reads sign-off's SPEF when
  ``CLOCK_SPEF_DIR`` is given, and otherwise estimates from placement and says so.
- Utilization. Standard cells (filler excluded) and macros over the core box.
- TopMetal2. The kit's derivation of TM2.bR in KLayout: wide parts are what survives a shrink and
  regrowth by 2.5 um, and their separation from all TopMetal2 is checked at 5 um where the projection
  exceeds 50 um. Shielding is off, because a line's own wide part would hide it, and nothing can stand
  between two edges under 5 um apart at 2 um width and 2 um space.
- Hold buffers. Buffer and delay cells whose name ends in ``hold`` and a number, as ``repair_timing``
  names them (``u_final/hold76151``), plus, with ``PRE_REPAIR`` set to the database from just before
  hold repair, every buffer or delay cell that it lacks. The share is of the standard-cell area without
  filler and macros.

Results on the current databases
--------------------------------

We ran ``make own-checks`` at 07:10 with the placed database of the 06:40 run (``3_place.odb``, written to
a netlist by ``write_verilog``), its floorplan, and the first clock tree built on it (``4_1_tree.odb``,
placement parasitics, no hold repair yet). No routed database or GDS existed. The whole run took 4
minutes on four cores beside placement and tree jobs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, ``3_place``
     - pass
     - 8 chains of 1,712 to 1,713 flops (13,698 of 13,698), 2 lockup latches in chain 0; each pattern out
       after exactly its chain's length; 2 minutes, 90 s of it the Verilator build
   * - scan shift, ``4_1_tree``
     - pass
     - the same chains through the clock tree's buffers
   * - reset simulation
     - cannot run
     - Icarus stops on five enum assignments from a conditional in the page manager (below)
   * - clock tree, ``4_1_tree``, ``func`` slow
     - fail
     - core insertion 3.163 ns, skew 1.116 ns (``u_blkdir`` clock pin at 2.047 ns to a ``u_dc`` flop at 3.163)
   * - clock tree, ``4_1_tree``, ``func`` fast
     - fail
     - core insertion 1.942 ns passes, skew 0.680 ns
   * - clock tree, ``shift``
     - fail
     - the same figures as ``func``, since both modes propagate the same tree
   * - clock tree, ``hclk``
     - report
     - 0.492 ns insertion and 0.029 ns skew slow, 0.234 and 0.035 fast, 76 pins
   * - clock tree, ``3_place``
     - cannot run
     - ``FAIL no clock tree on core_clk: 13633 clock pins hang on the port net``
   * - utilization
     - pass
     - 52.93% at the floorplan; 56.09% placed (+3.16), 58.42% with the tree (+5.49)
   * - TopMetal2
     - cannot run
     - ``FAIL build/jpegdec/6_final.gds does not exist``
   * - hold buffers, ``4_1_tree``
     - report
     - 0 hold buffers of 2,079,466 um2 of cells, as expected before hold repair

The tree figures rest on placement parasitics and a tree still being built. The stage's own
``report_clock_latency`` gives 1.35 ns of skew on the same tree, because it sets the latest late arrival
against the earliest early one and so adds the 10% between the derates. Our skew compares late arrivals
only. The memory clock pins are
the earliest, and without them the slow-corner skew is 0.772 ns among the 13,624 flop and latch clock
pins (a ``REPORT`` line that the script added after this run). Every one of the 13,709 clock pins is
reached by a clock in both modes.

At 07:14 the first database with timing repair after the tree appeared (``4_cts.odb``, built from the same
placement). We ran the scan shift, clock tree, utilization and hold-buffer checks on it.

.. list-table::
   :header-rows: 1

   * - Check
     - ``4_1_tree``
     - ``4_cts``
   * - scan shift
     - pass
     - pass, through the tree and the hold buffers
   * - core insertion, slow / fast (ns)
     - 3.163 / 1.942
     - 3.161 / 1.944
   * - core skew, slow / fast (ns)
     - 1.116 / 0.680
     - 1.117 / 0.684
   * - core skew among flops and latches, slow / fast (ns)
     - 0.772 / not run
     - 0.768 / 0.537
   * - utilization
     - 58.42%
     - 58.52%
   * - hold buffers
     - 0
     - 177 ``sg13g2_dlygate4sd3_1``, 2,890 um2, 0.14% of 2,084,143 um2

The 177 hold buffers equal the count in the stage's log (``RSZ-0032 Inserted 177 hold buffers``). The
first version of the script matched names that begin with ``hold`` and found only the 33 at the top
level, since ``repair_timing`` puts each buffer in the scope of the pin it drives
(``u_final/hold76151``). With the prefix matched on the name's last part it also counted flops such as
``hold_even[85]`` and tie cells beside them (709 cells). It now takes buffer and delay cells whose name
ends in ``hold`` and a number.

At 07:35 we ran ``make own-checks`` again on the next flow run (RTL of 07:08, its floorplan, placement
and ``4_cts.odb`` of 07:28). The scan shift passed on 13,717 flops in chains of 1,714 and 1,715. Utilization
was 52.93% at the floorplan, 55.32% placed and 57.74% after the tree. There were 142 hold buffers (0.12%
of cell area), again the count in the stage's log. The reset simulation stopped because ``design.json``
still names ``rtl/fp_block_buffer.sv``, which the RTL no longer has.

.. list-table::
   :header-rows: 1

   * - ``4_cts`` of 07:28, core clock
     - slow
     - fast
   * - insertion (ns)
     - 3.211
     - 1.984
   * - skew, all clock pins (ns)
     - 1.188
     - 0.743
   * - skew, flops and latches alone (ns)
     - 0.900
     - 0.597
   * - insertion and skew of flops and latches with clock wires as Metal4 (ns)
     - 2.483, 0.662
     - not run

The stage's own report gives 2.483 ns of insertion and 0.662 ns of skew among the registers at the slow
corner. Its session estimates clock wires as Metal4, and with that one setting added our script gives the
same figures. Our script keeps the platform's wire RC, which is higher, until the database is routed and
extracted. Which one is nearer the routed tree will only show after extraction.

Routed database
---------------

At 08:36 the first routed database, its netlist and its GDS appeared (``6_final.odb``, ``6_final.v``,
``6_final.gds``, from the same placement as the 07:28 tree). We ran every check on them except the reset
simulation, which still cannot elaborate the RTL. The clock sessions extracted the routed database with the
flow's rules (130,321 nets), one session for each mode and corner, four at a time.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, ``6_final.v``
     - pass
     - 8 chains of 1,714 and 1,715 flops (13,717 of 13,717), each pattern out after exactly its length;
       no net in this netlist shares a name with an instance
   * - clock tree, slow, ``func`` and ``shift``
     - pass
     - core insertion 1.464 ns, skew 0.585 ns (memory clock pins at 0.879 ns, flops and latches alone 0.402)
   * - clock tree, fast, ``func`` and ``shift``
     - pass
     - core insertion 0.644 ns, skew 0.258 ns (flops and latches alone 0.175)
   * - clock tree, ``hclk``
     - report
     - 0.372 ns slow and 0.163 ns fast, 76 pins, skew 1 ps
   * - utilization
     - pass
     - 52.93% at the floorplan; 55.32% placed, 57.74% after the tree, 57.75% routed and final (filler excluded)
   * - TopMetal2
     - pass
     - 0 places, 0 TopMetal2 shapes (the same GDS has 15,833 TopMetal1 and 82,095 Metal5 shapes)
   * - hold buffers
     - report
     - 142 ``sg13g2_dlygate4sd3_1``, 2,319 um2, 0.12% of 1,979,539 um2 of cells (base revision, no limit)

The core clock's skew at the slow corner, 0.585 ns, is within 15 ps of the limit, and the memories'
early clock pins set a third of it. At the slow corner our figures equal the final stage's own report
(registers 1.062 to 1.464 ns, skew 0.402). At the fast corner that report gives 0.564 ns and 0.156 ns,
against our 0.644 and 0.175. Its session holds both corners, ours only the fast one, as sign-off times
it. The routed tree is much faster than either placement estimate above.

At 08:44 ``make own-checks`` ran with its defaults on ``build/jpegdec`` and gave the same results, the
reset simulation failing as before. By then the floorplan and placement in that folder came from a newer
front-end run (52.99% on a core of 4,398,111 um2) while the later stages still had the older outline
(4,535,347 um2). The utilization script now prints a ``NOTE`` when a stage's core differs from the
floorplan's.

The netlists contain nets that share their name with an instance (``scan_lockup_0`` and ``_1`` from the
scan stitching, 25 ``clock_spine_*`` and ``clock_tap_*`` nets from the tree script). That is illegal
Verilog and Verilator stops on it. The scan shift renames such nets in its own copy and prints a
``NOTE``. The stage scripts should give those nets names of their own before the final netlist is
written.

The reset simulation elaborates once the page manager's five state assignments from a conditional
(``pm_record_reader.sv``, ``pm_record_writer.sv`` twice, ``pm_dc_store.sv``, ``pm_sequencer.sv``) carry a
cast to the state type. On such a copy in ``build/`` all three sequences passed, with 1,049 samples each
and no unknown control output. The page commands' fields, ``pg_wdata`` and ``px_data`` stay unknown
while idle, behind their valid at 0.

The same casts on the RTL of 07:39, with the new final pass, elaborate, and then every sequence fails::

    FAIL both resets: X or Z on px_first px_last at 127.5 ns
    FAIL core_rst_n alone: X or Z on px_first px_last at 2497.5 ns
    FAIL hresetn alone: X or Z on px_first px_last at 4867.5 ns

``fp_row_pass.sv`` now loads ``px_first`` and ``px_last`` in the unreset register block with ``px_data``
and ``px_comp``, so they stay unknown until the first pixel beat. They are control outputs here and need
a reset. That result does not count until the RTL itself elaborates.

Failing inputs
--------------

Each script was run once on an input that breaks its limit. The inputs were made in ``build/checks/bad``.

Scan shift, with the scan enable of one flop of chain 0 (``u_ahb_reset.meta``) tied to 0 in a copy
of the netlist, so that it takes its functional input::

    python3 scripts/scan_shift.py build/checks/bad/scan_enable_cut.v --build build/checks/bad/scan_shift

    PASS chain lengths 1712 to 1713 (differ by one at most)
    FAIL chain 0: pattern never emerged (125 of 256 bits differ at 1713 shifts)
    FAIL scan shift: 7 of 8 chains shifted correctly

The trace still passes, since the stitching is intact, and only the simulation finds the fault. The
copy was made from the netlist that the check had written::

    sed "/sg13g2_sdfrbpq_1 .u_ahb_reset.meta/,/;/ s/\.SCE([a-z0-9_]*)/.SCE(1'b0)/" \
      build/checks/scan_shift/netlist.v > build/checks/bad/scan_enable_cut.v

Reset simulation, on the cast copy of the RTL with the reset of ``flush_state`` and ``pg_flush_req``
removed from ``pm_link.sv``::

    sed -i '/^      flush_state <= FLUSH_WAIT_LOW;$/d; /^      pg_flush_req <= 1.b0;$/d' \
      build/checks/bad/rtl_lost_reset/pm_link.sv

    python3 scripts/reset_sim.py --rtl build/checks/bad/rtl_lost_reset --build build/checks/bad/reset_sim

    FAIL both resets: X or Z on pg_rdata_ready pg_flush_req at 127.5 ns
    FAIL core_rst_n alone: X or Z on pg_rdata_ready pg_flush_req at 2497.5 ns
    FAIL hresetn alone: X or Z on pg_rdata_ready pg_flush_req at 4867.5 ns

The unchanged RTL fails as well, on elaboration::

    /work/main/rtl/pm_record_reader.sv:203: error: This assignment requires an explicit cast.
    FAIL iverilog stopped with 5 (log .../build/checks/reset_sim/iverilog.log)

Clock tree, on the placed database, which has no tree, and on ``4_1_tree.odb``, which misses both limits
at the slow corner (figures above)::

    make -f Makefile -f flow/checks.mk clock-tree-func-slow CLOCK_DATABASE=build/jpegdec/3_place.odb
    FAIL no clock tree on core_clk: 13633 clock pins hang on the port net

Utilization, on the floorplan database with the core's width cut by 4%, written by these lines in an
openroad session::

    read_db build/jpegdec/2_floorplan.odb
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    $core set_xhi [expr {[$core xMin] + int([$core dx] * 0.96)}]
    $block setCoreArea $core
    write_db build/checks/bad/2_floorplan_narrow.odb

and then::

    make -f Makefile -f flow/checks.mk utilization UTILIZATION_DATABASES=build/checks/bad/2_floorplan_narrow.odb
    FAIL 2_floorplan_narrow: utilization 55.13% (cells 1823757 um2, macros 639816 um2, core 4468353 um2), target 53.0 +- 1.5

TopMetal2, on the layout that ``tests/cases/tm2_close_lines.py`` draws: two 10 um lines 3 um apart over
100 um, next to three pairs that the rule allows (6 um apart, 3 um apart over only 40 um, and two 4 um
lines 3 um apart)::

    $PYTHON_EXE tests/cases/tm2_close_lines.py build/checks/bad/tm2_close_lines.gds
    make -f Makefile -f flow/checks.mk tm2-spacing TM2_GDS=build/checks/bad/tm2_close_lines.gds
      under 5.0 um at (10.00, 0.00) to (13.00, 100.00)
    FAIL TM2.bR in tm2_close_lines: 1 places under 5.0 um (8 TopMetal2 shapes, 6 wider than 5.0 um)

The kit's 256x64 SRAM layout, which has no TopMetal2, passes with 0 shapes, and so do the kit's I/O
cells with their TopMetal2 rails (``sg13g2_IOPadVdd``, ``sg13g2_Corner`` and the gallery of all pads,
195 shapes).

The kit's own deck misses the violating pair. ``run_drc.py --table=topmetal2`` with the recommended rules
enabled ran TM2.bR on the same file and reported no violation. Its separation check keeps the default
shielding, and the wide part of each line lies on the line's own edges, so the neighbour is never seen.
That is why our script turns shielding off.

Hold buffers, on the placed database with 12,000 ``sg13g2_dlygate4sd3_1`` cells named ``hold1`` and on
added, as a repair that ran away would leave it::

    read_db build/jpegdec/3_place.odb
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    for {set index 1} {$index <= 12000} {incr index} {
      odb::dbInst_create $block $master hold$index
    }
    write_db build/checks/bad/3_place_runaway_hold.odb


    make -f Makefile -f flow/checks.mk hold-buffers HOLD_DATABASE=build/checks/bad/3_place_runaway_hold.odb HOLD_LIMIT=8
      by cell: sg13g2_dlygate4sd3_1 12000
    FAIL 3_place_runaway_hold: 12000 hold buffers, 195955 um2, 9.04% of 2167021 um2 of cells, not under 8%

Not yet run
-----------

- The clock tree with sign-off's SPEF (``CLOCK_SPEF_DIR``), since sign-off has not yet extracted the
  routed database.
- The reset simulation on the RTL as committed. At 08:40 Icarus still stopped on six assignments from a
  conditional to an enum in the page manager.
- The hold-buffer limit, which applies to the ECO's database.
