Base revision: make signoff from a clean checkout
==================================================

We cloned 5573f28 into ``/var/cache/jpegdec/runF`` with ``build`` a link to an empty folder there,
and started at 22:56::

    make signoff BUILD=build/jpegdec CPUS=0-3 THREADS=4 BACKEND_CPUS=0-7 BACKEND_THREADS=8 \
      CHECK_CPUS=0-3 SIGNOFF_FLAGS=--record

While the router ran, the checkout was fast-forwarded to 54a57a8, which adds the hold round to the
post-route repair. No input of a stage that had started changed. The GDS was written at 00:33, 1 h
38 min after the start. Sign-off then failed at once on ``signoff/pending``, which still held the slew
and rtl rows (nothing failed under them, so sign-off asked for their removal), and we stopped it.
The checkout was fast-forwarded to ae282d9, which empties the list, and ``make signoff`` was started
again with the same command. Every stage was kept by its content stamp, and sign-off and the own
checks ran on the same layout.

.. image:: 2026-12-26-base-signoff.png
   :width: 480

Verdict
-------

``signoff run signoff/jpegdec.toml`` in ``make signoff`` gave SIGNOFF PASS with ``--record`` and an
empty ``signoff/pending``: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing
to judge. It took about 63 minutes with six jobs, bound by DRC (62 minutes beside the other checks). The make target ended with status 0.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 343 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  lvs          14 of 14 items passed, 1124 s
    PASS  rtl          7 of 7 items passed, 1284 s
            note: not a full proof: 18 of 42873 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 3741 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Netlist against the RTL
-----------------------

On the synthesis that keeps register names, the rtl check left 33 registers unproved, all reading
five registers without reset that only ever load 1 and that synthesis ties to 1. In the RTL their
value before the first load is unknown, so the check could not equate them. They are bit 1 of the
record writer's home and overflow buffer numbers and of the finisher's copies (outbound buffers are
2 and 3), and bit 0 of the scan decoder's band mask (the DC position is always in the band). At
9f9aabf the writer keeps only the low bit of each buffer number and the band mask holds bit 0 as a
constant. The bench passed 16 of 16 on the change.

On the routed layout the check passes. 18 of 42,873 compare points rest on 20,000 random cycles
instead of a proof, because the solver did not decide them:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cause
   * - ``u_final.u_column_pass.u_transform.product_b[17]``, ``[19]``, and the same two bits of
       ``u_final.u_row_pass.u_transform.product_b``
     - sums of shifted copies of one coefficient (the odd-part constant multiply), which synthesis
       rebuilds as other adder trees
   * - ``u_pages.u_reader.width_group[0][1..7]`` and ``width_group[2][1..7]``
     - sums of eight field widths each, rebuilt by synthesis in the same way

The check also notes that ``u_final.u_transpose.u_mem/A_ADDR[7]`` is unknown in every random cycle
of the RTL and is not compared there. A placed database of 9f9aabf gave 20 undecided points, the
same registers and two more product bits.

Slew and load
-------------

The repair on the routed database judged its results on the flow's extraction, and sign-off read
slews about a tenth higher. The cause is the cut resistance. The platform's ``setRC.tcl`` sets
``set_layer_rc -via`` to 2 ohm for Via1 to Via4 and 0.4 ohm for TopVia1, and that value is written
into the database's technology layers, where extraction takes it. Sign-off extracts with the kit's
technology LEF values (22 ohm for Cont, 20 for Via1 to Via4, 4.0 for TopVia1, 2.2 for TopVia2), with
the same rules file. ``extract_routed`` in ``flow/setup.tcl`` now sets those values before every
extraction of the flow (route, post-route repair, final, views), and the own clock-tree check does
the same.

The second cause was that the stage judged only the extraction made before its own detailed route,
which lengthened a write-data net that it had not edited (0.105 to 0.152 pF). The post-route repair
now runs in rounds (``scripts/post_route_repair.sh``): extraction, judgement, edits, route of the
changed nets. It stops at the first round that finds nothing, and after three rounds of edits a
fourth only judges and reports. A memory input over its margin gets its own ``sg13g2_buf_4`` at the
pin, unless a buffer or inverter near the pin already drives it alone, which then becomes size 8.
Each round also repairs hold when the fast corner has under 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Round (runF)
     - Found on the round's extraction
     - Setup, slow
     - Hold, fast
     - Edits
   * - 1
     - 60 nets, 67 memory inputs, 9 memory outputs; worst pins 1.03 ns (limit 1.0) and a memory
       data input at 0.95 ns (limit 0.595)
     - -0.051 ns
     - -0.092 ns
     - 1 driver resized, 78 buffers, 2 hold buffers
   * - 2
     - 1 memory input, 3 memory outputs
     - +0.020 ns
     - +0.025 ns
     - 4 buffers
   * - 3
     - nothing
     - +0.020 ns
     - +0.025 ns
     - none

A trial on runD's routed database (the previous flow) took 59 nets, 64 memory inputs and 6 memory
outputs in its first round (72 buffers, 3 resized drivers), 1 net, 3 memory inputs and 1 memory
output in its second, and nothing in its third. Its first second round stopped with a Tcl error
because the script was edited while the round ran. The round was run again from the saved database
of the first.

The margins are kept from the earlier stage. A core pin is taken at 0.8 ns against the 1.0 ns
limit because each round's route changes neighbouring wires, and what the last judging round
finds stays unmended. A memory input is taken at 0.45 ns against the Liberty's 0.595 ns, because
the memory's setup and hold times grow with the input slew, and the buffer at the pin brings the
slew well under the margin at little cost. A memory output is taken at 45 fF against 64 fF,
because its clock-to-output delay grows with load and the Huffman lookup's read path sets the
clock. At sign-off the worst slew is ``u_pages/u_pgbuf_out0/u_mem/A_DIN[10]`` at
0.496 ns against 0.595 and the worst load ``u_pages/u_pgbuf_in1/u_mem/A_DOUT[7]`` at 49.1 fF against
64, both at the slow corner. Sign-off still reads about a tenth above the flow. It notes that the
rules file is nominal and takes the slow corner's capacitance 1.12 times, which the flow does not,
and the margins cover that.

Timing
------

Sign-off's own extraction gives setup +0.033 ns at the slow corner (``func``), on inputs from the
page link (``pg_rdata_valid`` into ``u_pages/u_link/input_data``), whose 3.75 ns input budget leaves
the least time. Hold is +0.032 ns at the fast corner in both modes, at the block directory's write
data, and +0.102 ns at the slow corner. The flow's extraction of the final database read +0.020 ns
and +0.025 ns. The port skew is 0.081 ns and sign-off's clock skew 0.265 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass, 13,514 scan flops on 8 chains of 1689 and 1690, every bit through at 40 ns
   * - ``make reset-sim``
     - pass, 13 control outputs known after both resets and after each alone
   * - ``make clock-tree``
     - pass, insertion 1.920 ns slow and 0.835 ns fast, skew 0.498 ns slow (0.342 ns among flops and
       latches) and 0.217 ns fast, the same in both modes
   * - ``make utilization``
     - pass, 53.11% at the floorplan, 57.17% in the final database
   * - ``make tm2-spacing``
     - pass, no TopMetal2 shape
   * - ``make hold-buffers``
     - 516 delay cells, 0.46% of the cell area (no limit in the base revision)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runE (a9ca994, RTL of 8052fc1)
     - runF (ae282d9, RTL of 9f9aabf)
   * - Verdict
     - SIGNOFF OPEN (slew and rtl pending)
     - SIGNOFF PASS
   * - Slew over the limit
     - 3 pins (1.096 ns, 0.612 ns on a memory input)
     - none; worst 0.496 ns on a memory input (limit 0.595)
   * - rtl check
     - 3038 of 13,461 registers and 183 memory inputs not proved
     - pass, 18 of 42,873 points on random cycles
   * - Setup, slow
     - +0.232 ns
     - +0.033 ns
   * - Hold, fast, both modes
     - +0.034 ns
     - +0.032 ns
   * - Clock insertion, slow
     - 1.832 ns
     - 1.920 ns
   * - Clock skew, slow
     - 0.411 ns
     - 0.498 ns
   * - IR drop
     - 0.10%
     - 0.09%
   * - Power, workload
     - 150.6 mW
     - 150.4 mW
   * - Logic cells
     - 94,951
     - 95,069
   * - DRC, LVS
     - 0, pass
     - 0, pass

Setup fell from +0.232 to +0.033 ns, because the kit's cut resistances slow every wire with vias.
runE was judged with them too, since sign-off always uses them, but its flow repaired timing on the
lighter wires. runF's flow repaired on the same resistances and stopped at the repair's margin.

Stage times
-----------

Synthesis took 1.5 minutes, floorplan and placement 8, the clock tree 4, routing 42, the repair on
the route's extraction 15, the post-route repair rounds 25, fill, final database and GDS 3, with
eight threads for the back end. Sign-off took about 63 minutes and the own checks 10.

What was not checked
--------------------

- DRC does not check density and treats the memories as black boxes, as LVS does.
- The mutant figures of this run (28 of 30, 18 of 20) come from the bench of ae282d9. The three
  cases added later are in the run record *Mutant survivors: three new test cases*.
- The first sign-off of this layout was stopped by us after 15 checks, because of the stale pending
  rows, and its partial results were not kept.
