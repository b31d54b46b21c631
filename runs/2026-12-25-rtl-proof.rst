Final netlist against the RTL
=============================

Sign-off's ``rtl`` check pairs each register of the final netlist with the RTL register of the same
name, and then proves that the next states agree. A register that finds no partner leaves the logic
behind it unproved, and a wrong pair shows as a difference. On the layout of the frozen RTL the check
was open with 3073 of 13,440 registers and 183 memory inputs not proved. The same check on a placed
database of the RTL of 5d67712, with the synthesis unchanged, gives the baseline below (3043 of 13,461).

Causes
------

The differences did not come from the RTL. Stock synthesis renames or recodes registers in three
ways that the check cannot undo:

- Arrays. The memory passes run before the arrays become flip-flops. ``opt_mem`` drops constant bit
  lanes and renumbers the rest (``map_queue`` loses bit 0, so each of its 126 other bits pairs with
  its neighbour), ``opt_mem_widen`` folds words together (``fill_sign``, ``prefix_length``,
  ``prefix_segment``), and ``memory_dff`` folds address registers into the read ports (``comp_slot``,
  ``way_low``, ``way_high``). In the baseline, 1282 open points are array registers (427 differ,
  839 unmatched, 16 undecided), and 15 RTL and 39 netlist array registers have no partner.
- State machines. Nine state registers were extracted and recoded to one-hot (``u_dc.state`` grows
  from 4 to 14 bits, for example). The new bits 0 to 3 pair with the old binary bits of the same name,
  so what reads them differs (the way registers of the DC store, the page buffer commands and the 172
  memory inputs behind them). 4 state bits differ, and 4 RTL and 17 netlist state bits have no partner.
- Merged registers. ``opt_merge`` merges registers that load the same value, for example ``abort``
  into ``err_valid`` in the sequencer and ``odd_index[4]`` into ``even_index[4]`` in the column pass
  (and ``pg_flush_req`` into ``flush_state[0]`` once that state machine keeps its encoding). The RTL
  register then has no partner, the registers that read it cannot be paired by behaviour either, and
  whole groups behind them are left unmatched (the bit window, the final pass's index counters, the
  writer's buffers).

The rest of the open points (1496 unmatched and 275 differing registers outside arrays and state
machines) read these registers and follow from them.

Fix
---

``flow/synth_canonicalize.tcl`` runs at the end of the canonicalize step, before any optimization. It
maps arrays to flip-flops with ``memory_map`` (the names the check gives the RTL's arrays), ties reads
past the end of a three-entry array to zero (as the RTL is read in the check), marks no register as a
state machine (``fsm_encoding`` set to ``none``) and sets ``keep`` on the flip-flops, which stops
``opt_merge`` merging them. Constant and unread registers are still removed.

Results
-------

Each row is a synthesis of the RTL of 5d67712, placed with ``make place``, its placed database checked
as ``6_final.odb`` with ``--only lock,design,rtl``. The run of the second row was made before
``keep`` was added; its ``build/syn`` netlist was later rebuilt with the full fix, so that row was not
timed. The last row ran from a copy of the tree with the state machine lines left out.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers not proved
     - Differ
     - Unmatched
     - Undecided
     - Memory inputs not proved
     - Outputs not proved
     - Registers without partner (RTL, netlist)
   * - Stock (``build/syn_base``)
     - 3043 of 13,461
     - 706
     - 2337
     - 69
     - 183 of 2086
     - 0
     - 103, 87
   * - Arrays mapped early, no state machines (``build/syn`` at 17:46)
     - 1555 of 13,487
     - 7
     - 1548
     - 71
     - 11
     - 1 (``pg_flush_req``)
     - 84, 26
   * - Also no merged registers (``build/syn_keep``)
     - 33 of 13,555
     - 0
     - 33
     - 115
     - 0
     - 0
     - 5, 0
   * - The same, but state machines recoded (``syn_fsm``)
     - 1469 of 13,537
     - 517
     - 952
     - 110
     - 172
     - 0
     - 19, 27

Undecided registers (the row pass multipliers, ``next_map`` and ``record_end`` of the reader) rest on
the check's random runs and do not fail it.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Sequential area (um2)
     - Placed WNS, slow (ns)
   * - Stock
     - 102,580
     - 2,086,316
     - 662,133
     - +0.099
   * - Arrays mapped early, no state machines
     - 102,660
     - 2,085,026
     - 659,536
     - not run
   * - Also no merged registers
     - 102,650
     - 2,085,816
     - 662,035
     - -0.090
   * - The same, but state machines recoded
     - 102,854
     - 2,089,653
     - 663,063
     - -0.034

The last row shows that the state machines need their part of the fix: recoded, they alone leave
1469 registers and the 172 page buffer inputs unproved.

Without recoding, the placed timing has one failing group, ``u_entropy -> u_entropy`` (7 endpoints,
-0.409 ns TNS), from ``position[4]`` to ``position[3]`` in the scan decoder. That endpoint has +0.525 ns
in the stock netlist and +0.575 ns when the state machines are recoded, so the binary ``walk_after``
in the next position costs about 0.6 ns there. The block target of -0.375 ns is met.

Still open
----------

Five RTL registers have no partner: ``home_buffer[1]``, ``overflow_buffer[1]`` and
``fin_overflow[1]`` of the writer, ``header_buffer[1]`` of the page manager and ``band_high[0]`` of
the scan decoder. They have no reset and always load 1, so synthesis ties them to 1, while the RTL's copy is
unset until its first load. The 33 unmatched registers all read them. Naming the five in a ``[[retimed]]`` entry would leave what they
feed to the random runs.

On ``build/syn_keep`` the testbench passes on both netlists (``gatesim``, 24 of 24), the placed
database is equal to the synthesis (``equiv``), and ``size`` and ``structure`` pass. The clock tree,
routing and the later checks were not run on it.
