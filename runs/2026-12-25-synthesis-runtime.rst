Synthesis run time
==================

Synthesis of the 05:30 RTL took 2.3 minutes. Twenty minutes later the same flow took 19.5 minutes on
the 05:50 RTL, almost all of it in ABC::

    End of script. Logfile hash: 31ba5a0308, time: 1173.15s, user: 91.78s, system: 2.08s, MEM: 517.55 MB peak
    Time spent: 92% 2x abc (1091 sec), 2% 73x opt_clean (28 sec), ...

Yosys's ``synth`` runs a generic ``abc -fast`` in its fine stage, before the flow's own ABC maps to the
kit's cells. On ``ed_scan_decoder`` and ``pm_record_reader`` that generic pass ran for about nine
minutes each. CI has 20 to 30 minutes for everything, so we left it out with ``SYNTH_ARGS = -noabc``.
The liberty mapping with the area script (which maps for delay here) still does all of the mapping.

.. list-table::
   :header-rows: 1

   * - 05:50 RTL
     - Stock script
     - ``-noabc``
   * - Synthesis time
     - 19.5 min
     - 2.1 min
   * - Cells without ABC's buffers
     - 104,956
     - 112,733
   * - Flops
     - 13,677
     - 13,698
   * - Standard-cell area before scan (um2)
     - 1,469,000
     - 1,531,900
   * - WNS after placement (ns)
     - -6.550
     - -5.038
   * - TNS after placement (ns)
     - -5052.8
     - -2983.2

The netlist is 7% larger in cells and 4% in area, so the outline was derived again (2642.4 x 1761.5 um
core, 52.9% at the floorplan). Both times were measured on this machine while other jobs ran beside
the flow, so they are only indicative. The slow pass depends on the RTL, since the 05:30 RTL did not
show it. Timing after placement came out better without the generic pass, though the runs differ in
placement too, so we do not credit the pass with that.
