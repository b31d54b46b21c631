Mutant survivors: three new test cases
======================================

The mutant check at 9f9aabf (``signoff run signoff/jpegdec.toml --only mutants -j 1``) caught 28 of
30 mutants over all modules and 18 of 20 in control logic. We added a test case for each survivor
that a legal input can reach, without a change to the RTL, and ran the check again at 280bc7c on the
same draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Caught by
   * - 10 (all)
     - ``ed_scan_decoder.sv:653``
     - ``state[1]`` inverted in the compare that selects ``S_EXTRA`` for ``symbol_fail``, so an AC
       symbol that runs past the band, or is too large, no longer stops the decode
     - case ``err_band`` in run ``bad_streams``: the mutant finishes the image and puts out pixels
   * - 29 (all)
     - ``entropy_decoder.sv:299``
     - bit 7 of the scan decoder's Huffman RAM address stuck at 0
     - case ``high_tables`` in run ``features``: the mutant stops with BAD_HUFFMAN
   * - 98 (control)
     - ``ed_scan_decoder.sv:603``
     - ``scatter_wide ? bits_32 : bits_16`` stuck at 1, so a correction-bit scatter does not wait
       for its bits
     - case ``dense_refine`` in run ``features``: pixel mismatch in block 0
   * - 105 (control)
     - ``fp_coefficient_buffer.sv:342``
     - ``stage4_valid`` loses its reset
     - not caught, see below

The new cases are written by ``model/gen_cases.py`` (``make cases``) and checked against the model
like the others.

- ``high_tables`` is a 4:4:4 image of 32 x 16 whose components use DC tables 3, 2 and 1 and AC
  tables 2, 3 and 3. AC table 2 keeps its symbols from RAM word 126 and table 3 from word 167, so
  these are the only lookups with address bit 7 set. Every earlier case used tables 0 and 1.
- ``dense_refine`` is a grey image of 64 x 16 whose AC coefficients are all 2 to 7 in magnitude.
  Its Al 0 refinement scan is a series of EOB runs with 63 correction bits a block, which the
  decoder takes faster than the byte-wide window fill, so the scatter waits for its bits.
- ``err_band`` codes an AC scan for the band 1 to 7 and then sets the SOS band to 1 to 5. Only
  block 0 has a coefficient past 5, so the stream stays in step when the band check is lost, and
  the decode ends with DONE instead of BAD_HUFFMAN.

Each case failed the mutant that it was written for in a bench built from the check's mutated
netlist (``+signoff_mutant=10``, ``29`` and ``98``) and passed with no mutant on.

Mutant 105
----------

``stage4_valid`` is the last valid flag of the coefficient buffer's write pipeline, and each
``core_clk`` edge loads it from ``stage3_valid``, which keeps its reset. Without its own reset it
therefore clears at the first ``core_clk`` edge while the internal reset is low. The core reset
synchronizer holds that reset for at least two edges after ``core_rst_n`` rises, and the
specification asks for a reset of at least 8 clock periods with the clocks running, so the flag is
0 before any flag of the buffer can be set. The one extra effect is a write of an entry's data
register at the first edge of the reset. The entries are not reset, their full flags are, and a
block writes each entry before it is read or fixed up. No output can change under a reset that
the specification allows. The check's proof did not decide it within its limit, so it remains a
survivor. Only a core reset that no ``core_clk`` edge falls inside, with ``test_mode`` bypassing the
synchronizer, would show it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 9f9aabf
     - 280bc7c
   * - Mutants, all
     - 28 of 30
     - 30 of 30
   * - Mutants, control
     - 18 of 20
     - 19 of 20 (105 survives)
   * - Testbench runs
     - not run
     - 12 of 12
   * - Line and branch coverage
     - not run
     - 97.9% and 96.9%

Both mutant runs made the same draw, set aside mutants 22 and 95 by rule (RAM idle pins, unused
reads or scan mode) and took 2886 s and 2300 s with ``-j 1``. At 280bc7c the bench (``--only
lock,design,bench``) passed 16 of 16 items and coverage 3 of 3 (3303 of 3375 lines, 1556 of 1606
branches). The twelve runs took 19.9 s together, the longest being ``wide420`` at 5.8 s. Bench and
coverage were not run again at 9f9aabf, and gate-level simulation was not run.

Part-selects in the mutated netlist
-----------------------------------

An earlier configuration kept the bit window and the header parser out of the mutant check, since
Verilator misread the mutated netlist of their byte-lane stores. Both have since been written with
constant lanes and carry mutants in both runs above: 6 in the header parser (3 caught, 3 proved
equivalent) and 1 in the bit window (caught). The tool fault is real.
``tests/cases/verilator_part_select/run.sh`` shows it with a four-lane store, where Verilator 5.046
reads 0 in lanes 1 to 3 of the netlist that Yosys 0.69 writes, and Icarus reads all four
correctly. Every indexed part-select in the mutated netlist of the current RTL reads at an offset
of 0 or more, so the check is not affected.
