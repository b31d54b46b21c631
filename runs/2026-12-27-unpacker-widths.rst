Unpacker widths by component tag
================================

The mend of f7d8d08 stored the 252 width bits with each of the unpacker's two map entries, so that
a component's last record in the final pass was not expanded with the next component's widths.
On 1f00517 this made the unpacker 131,863 um2 against 93,091 before, and the floorplan check
failed at 55.4%:

.. code-block:: text

   FAIL utilization at the floorplan 55.4% (53 +- 1.5)

We replaced the copy with a 2-bit component tag on each map word. The record reader takes it from
the directory entry when it starts a record and carries it through its output queue, the unpacker
keeps it with the map, and in the final pass the width table reads the component of the unpacker's
head map. The table does not change in the final pass, so the tag selects the same widths that the
copy held. AC scans keep reading the scan's component, because the scan ends only after its last
record has left the packer.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1f00517
     - 2c1eabd
   * - Unpacker area (synthesis, um2)
     - 131,863
     - 93,599
   * - Record reader area (synthesis, um2)
     - 121,497
     - 124,859
   * - Total area (synthesis, um2)
     - 2,177,373
     - 2,143,797
   * - Utilization at the floorplan
     - 55.40%
     - 54.39%
   * - Setup WNS and TNS at placement (ns)
     - -0.117 and -0.117 (d1fa972)
     - -0.026 and -0.032
   * - Flops and flops behind gates
     - 14,358 and 10,681
     - 13,870 and 10,189

The reader carries 12 more flops. A Yosys synthesis of the reader alone with a plain ABC mapping
puts them at 623 um2, and the rest of its growth in the flow comes from a different mapping by the
flow's timing-driven ABC script. The two failing endpoints after placement are counters of the DC
store (``fetch_count[7]`` at -0.026 ns, ``next_count[4]`` at -0.006 ns), which this change does not
touch. The unpacker's beat select, which now reads the table through the tag, has 0.876 ns of slack.

The design bench, the port bench and the rate bench pass, with the same rates as before (symbol
3.000 and 2.998, refinement 14.117 and 15.914, final pass 32.000, and 2.987, 15.883 and 32.000 in
the workload). With the tag ignored in the final pass the port bench's ``widths`` run fails again
(``expected 49beb45ff00ff00ff, got 4aa95ff008aff00ff``).

The target of 54.3% is missed by 0.09 points. Mutants, gate-level simulation, routing and the
remaining sign-off checks were not run on this RTL.
