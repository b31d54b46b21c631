Run H: byte pick at 8 and 16 lanes, and sign-off of both revisions
===================================================================

Run H (run record *Run H: clock trim for insertion delay*) holds the final-pass mends of 74bcfb2
and 13872d1, but its sign-off had not finished. Before signing it off we mended a fault of the
entropy decoder that is built only with more than 4 lanes, and then ran sign-off in both revisions
from the mended RTL.

Byte pick behind a correction walk's exit
-----------------------------------------

With more than 4 lanes, a correction walk's exit in an AC refinement scan consumes its correction
bits and compares the next code behind them in the same cycle. The code's length hits and table
address come from the code window (``code_bits``, the window shifted past those bits). The byte
pick in ``S_LOOKUP`` works out which symbol of the four-symbol table word to take from the
registered code bits (``code_top``), and those were loaded from the unshifted window. So wherever
the two disagreed in the low index bits, the symbol came from the wrong byte of the word. This came
in with 05c1d33, which let a walk's exit decode the next code.

bb5f59b loads ``code_top`` from ``code_bits``. At 4 lanes the code window is the unshifted window,
so the 4-lane logic is unchanged. We read the other terms that are registered for a code or used
beside it in ``rtl/ed_scan_decoder.sv``. The length hits, the table address and the symbol cache's
index all come from the code window. The late extra bits after a cached code are taken behind the
registered length from a window that the bit window aligns after the walk's bits, and the scatter,
DC carry and extra bits read the window only in cycles without a code behind other bits. None of
them needed a change.

No case of ``make lanes`` reached the fault, because with more than 4 lanes a refinement code whose
symbol lies among the first 32 of its table takes it from the symbol cache and never reaches the byte
pick. Six new images (``refine_exit_code_gray_1`` to ``refine_exit_code_444_2``, written by
``model/gen_cases.py``) give every AC refinement scan a table that lists 40 symbols that no
refinement codes ahead of the refinement symbols, with codes of 10 to 14 bits. They are grey, 4:2:0
and 4:4:4, three of them with restart intervals, and ``make lanes`` decodes them at 4, 8 and 16 lanes
and compares their pixels.

.. list-table:: New cases in make lanes, restricted to the six (LANES_REFINE and LANES_FINAL empty)
   :header-rows: 1

   * - RTL
     - 4 lanes
     - 8 lanes
     - 16 lanes
     - All runs
   * - bb5f59b with the byte pick before it
     - 6 pass
     - 6 fail
     - 6 fail
     - 50 of 62 in 748 s
   * - bb5f59b
     - 6 pass
     - 6 pass
     - 6 pass
     - 62 of 62 in 509 s

Each failing run ends with BAD_HUFFMAN (``BUSY still set after DONE (STATUS 00000025)``). A probe
in a scratch copy of the RTL, not committed, showed that in every failing run the first lookup
after a walk's exit whose two byte selects differ takes the wrong symbol (0x00 for 0x01 with seven
correction bits ahead of the code in ``refine_exit_code_gray_1``, 0xF1 for 0xF0 with one in
``refine_exit_code_444_1``). The jpegdec_tb and jpegdec_port_tb runs at 8 and 16 lanes all passed on
the unmended RTL. The full ``make lanes`` on f5c9fe9 passes 143 of 143 runs in 519 s with three
cores. The refinement cases take 6.852 to 7.983 cycles a block at 8 lanes and 4.484 to 7.820 at 16,
and the final-pass cases 32.000 at every count, as before the mend.

Because the unused symbols fill most of the code space, every failure on these images is a
BAD_HUFFMAN stop. No case was made in which a wrong symbol is a legal refinement symbol and only the
coefficients and pixels come out wrong.

Sign-off of the base revision
-----------------------------

Sign-off ran on run H's build in a work tree at bb5f59b, with ``make -o gds signoff
SIGNOFF_FLAGS=--record`` and twelve cores (``BACKEND_CPUS=0-11``), so that no layout stage ran
again. The ECO revision's stages found their inputs unchanged and kept the databases of the earlier
run. The base's run took 7,895 s and ended with:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 2792 s
            note: not a full proof: 34 of 43714 compare points rest on 20000 random cycles (u_entropy.u_limit_builder.g_table[0].g_length[2].delta_stored[8], u_final.u_column_pass.u_transform.product_b[19], u_final.u_row_pass.u_transform.product_b[17] and 31 more)
    PASS  mutants      2 of 2 items passed, 4774 s
    PASS  drc          3 of 3 items passed, 7895 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check proves the netlist, synthesized from f6995b9, against the RTL of bb5f59b, and its 34
points on random cycles are the same kind as on the base of run D (25 there). After the mutants
check ended at 4,774 s only DRC ran, and the longest of the kit's extra decks took about 110
minutes on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run H
   * - Setup, slow corner
     - +0.299 ns
     - +0.122 ns, a page buffer's read data to ``u_pages/buffer_data[204]``
   * - Hold, fast corner
     - +0.038 ns
     - +0.042 ns, ``pg_wdone`` to ``u_pages/u_link/wdone_seen``
   * - Worst slew, slow corner
     - 0.442 ns
     - 0.446 ns at ``u_pages/u_pgbuf_in0/u_mem/A_DIN[57]`` (its own limit 0.595 ns)
   * - Port-register skew, slow corner
     - 0.147 ns
     - 0.139 ns
   * - Clock-pin slew, typical corner
     - 83.8 ps
     - 79.3 ps
   * - Workload power, typical corner
     - 70.2 mW
     - 70.3 mW (clock network 25.1 mW)
   * - Static IR drop, VDD and VSS
     - 0.052% and 0.064%
     - 0.058% and 0.066%
   * - Line and branch coverage
     - 98.0% and 97.1%
     - 98.1% and 97.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Cells, buffers and ties aside
     - 98,601
     - 97,953

The flow's final stage read setup at +0.048 ns, on its own extraction and capacitance, where
sign-off reads +0.122 ns.

``make own-checks`` ran on the same build at bb5f59b, beside the ECO revision's sign-off run, and
passed: scan shift on all 8 chains (1,725 and 1,726 flops, 256 bits each), the reset simulation
(control outputs known after both resets and after each alone), the clock tree at both corners in
both modes (2.617 ns and 0.524 ns at the slow corner, 1.186 ns and 0.237 ns at the fast one),
utilization (54.30% at the floorplan, 58.71% in the final database), TopMetal2 spacing and the
hold-buffer share (478 delay cells, 0.41%). ``make lanes`` in that tree, without the six new cases,
passed 125 of 125 runs.

Sign-off of the ECO revision
----------------------------

The ECO revision's sign-off run followed in the same ``make signoff``, beside the base's own checks
and ``make lanes``, and took 9,608 s, of which the same extra DRC deck took about 2 h 15 min:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 9608 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS jpegdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D, ECO revision
     - Run H, ECO revision
   * - Setup, slow corner
     - +0.304 ns
     - +0.119 ns
   * - Hold, fast corner, 60 ps uncertainty
     - +0.010 ns
     - +0.028 ns
   * - Worst slew, slow corner (limit 0.75 ns)
     - 0.692 ns
     - 0.676 ns
   * - Frozen logic, tree, ports, pins, pin order and outline
     - 0 changes
     - 0 changes
   * - Cells added and moved (sign-off's goals)
     - 0.262% and 0.117%
     - 0.305% and 0.097%
   * - Workload power
     - 70.2 mW
     - 70.3 mW
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage
     - not given
     - 97.9% and 97.0%

The ECO run's mutant check let one mutant of ``rtl/ed_stream_input.sv:111`` survive (the end-code
test for a byte held in an earlier lane, stuck at 0), which the base's run of the same check caught.
Both runs pass their bars (85% and 70%), and the difference between them was not looked into.

``make eco-checks`` passed on the same build: scan shift, reset simulation, clock tree (2.615 ns
and 0.524 ns at the slow corner, 1.184 ns and 0.235 ns at the fast one), utilization 58.84% in the
final database, TopMetal2 spacing, hold buffers (846 buffers and delay cells, 0.64%, under 8%),
every macro unchanged, and 389 cells added (0.32%), 117 moved (0.10%) and 329 resized against the
base's 120,645.

Hand-off views
--------------

``make views`` (on cores 12 to 14 beside the base's sign-off run) wrote the views of both revisions,
and ``scripts/check_views.py`` passed on each:

.. code-block:: text

    PASS build/jpegdec/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF, core_clk tree 2.355 / 1.593 / 1.160 ns, constraints stand alone
    PASS build/jpegdec_eco/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF, core_clk tree 2.353 / 1.591 / 1.158 ns, constraints stand alone

Not done
--------

- No image was made in which the old byte pick gives a legal but wrong refinement symbol, so that
  only the coefficients and pixels differ. Every failure of the six new images is a BAD_HUFFMAN stop.
- Sign-off's bench and mutant checks build the design at 4 lanes, so they do not run the six new
  images' fault. ``make lanes`` is the only test of it.
- The ECO revision's surviving mutant, caught in the base's run, was not looked into.
