Runs
====

Each row is one run of the flow on the whole design, named by the state of the RTL that it read.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty, hold at the
fast corner with 0.04 ns, both with ideal clocks and placement parasitics until the clock tree exists.
Cell area is the standard-cell area after placement, without the macros (639,800 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - `05:10 RTL <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -8.717
     - -7798.4
     - -0.250
     - not routed
     - not run
     - 2,013,600
   * - `05:30 RTL <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -5.695
     - -3816.9
     - -0.255
     - not routed
     - not run
     - 1,859,600
   * - `05:50 RTL, stock synthesis <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -6.550
     - -5052.8
     - -0.250
     - not routed
     - not run
     - 1,916,000
   * - `05:50 RTL, -noabc <2026-12-25-synthesis-runtime.rst>`_
     - detailed placement
     - -5.038
     - -2983.2
     - -0.259
     - not routed
     - not run
     - 1,971,100
   * - `05:50 RTL, -noabc, kit's cell views <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -6.097
     - -3716.3
     - -0.262
     - not routed
     - not run
     - 1,974,300
   * - `ae40276, 4 lanes <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -6.643
     - -3915.7
     - -0.249
     - not routed
     - not run
     - 1,869,300
   * - `07:17 placement, 4 lanes <2026-12-25-first-route.rst>`_
     - GDS
     - -4.452
     - -2900
     - -0.150
     - 0
     - 0 (router)
     - 1,979,500
   * - `9965f3b, 4 lanes <2026-12-25-first-synthesis.rst>`_
     - detailed placement
     - -6.671
     - -3540.1
     - -0.258
     - not routed
     - not run
     - 1,806,000
   * - `96f441b, 4 lanes, pipelined page manager <2026-12-25-placement-96f441b.rst>`_
     - detailed placement
     - -0.801
     - -133.7
     - -0.257
     - not routed
     - not run
     - 1,902,100
   * - `2afb619, 4 lanes, smaller record path <2026-12-25-record-path-size.rst>`_
     - detailed placement
     - -0.741
     - -26.5
     - -0.259
     - not routed
     - not run
     - 2,436,000
   * - `dfcd7cc, second route <2026-12-25-second-route.rst>`_
     - GDS
     - -0.635
     - -17.5
     - +0.036
     - 0
     - 0
     - 2,039,200
   * - `2a861e5, freeze placement <2026-12-25-rtl-freeze.rst>`_
     - detailed placement
     - -0.418
     - -0.978
     - -0.256
     - not routed
     - not run
     - 1,700,800
   * - `32ff855, entropy decoder after freeze <2026-12-25-rtl-freeze.rst>`_
     - detailed placement
     - +0.099
     - 0
     - -0.261
     - not routed
     - not run
     - 1,705,200
   * - `2a861e5, freeze route <2026-12-25-freeze-route.rst>`_
     - GDS
     - +0.065
     - 0
     - +0.014
     - 0
     - 0
     - 1,833,400
   * - `8052fc1, runA, flow of 5d67712 <2026-12-25-make-signoff.rst>`_
     - sign-off until DRC
     - -0.464
     - -0.746
     - pass
     - 0
     - not finished
     - 1,837,900
   * - `8052fc1, runB, skew balancing <2026-12-25-make-signoff.rst>`_
     - sign-off until DRC
     - -0.059
     - -0.062
     - pass
     - 0
     - not finished
     - 1,838,800
   * - `8052fc1, runC, margin pass <2026-12-25-make-signoff.rst>`_
     - sign-off until IR
     - -0.102
     - -0.162
     - pass
     - 0
     - not finished
     - 1,839,000
   * - `8052fc1, runE, post-route repair on the routed database <2026-12-25-make-signoff.rst>`_
     - sign-off and own checks
     - +0.232
     - 0
     - +0.034
     - 0
     - 0
     - 1,840,100
   * - `9f9aabf, runF, clean checkout, post-route repair rounds <2026-12-26-base-signoff.rst>`_
     - SIGNOFF PASS, own checks pass
     - +0.033
     - 0
     - +0.032
     - 0
     - 0
     - 1,841,150
   * - `runE base, hold and transition ECO, run 4 (hold at 0.06 ns) <2026-12-26-eco-trial.rst>`_
     - ECO, sign-off of timing and frozen
     - +0.229
     - 0
     - +0.026
     - not reported
     - 0 (router)
     - 1,842,700
   * - `7a46730, runG, clean checkout, both revisions <2026-12-26-both-revisions.rst>`_
     - sign-off with 27 checks passed, DRC unfinished; own checks pass
     - +0.033
     - 0
     - +0.032
     - 0
     - not finished
     - 1,841,150
   * - `runG base, hold and transition ECO of 7a46730 (hold at 0.06 ns) <2026-12-26-both-revisions.rst>`_
     - ECO, sign-off killed after 20 checks, own checks pass
     - +0.037
     - 0
     - +0.027
     - not reported
     - not run
     - 1,843,650
   * - `028c89c, runG base, release run <2026-12-26-release.rst>`_
     - SIGNOFF PASS under ``--release``, record held, and with ``--record`` (862 DRC rules)
     - +0.033
     - 0
     - +0.032
     - 0
     - 0
     - 1,841,150
   * - `runG ECO revision, record and release runs <2026-12-26-release.rst>`_
     - SIGNOFF PASS with ``--record`` and under ``--release``
     - +0.037
     - 0
     - +0.027
     - not reported
     - 0
     - 1,843,650
   * - `028c89c rebuilt for the power record <2026-12-27-power-recovery.rst>`_
     - GDS, sign-off's power check (150.36 mW)
     - +0.020 (flow)
     - 0
     - +0.025 (flow)
     - 0
     - not run
     - 1,841,166
   * - `Gated RTL (8c17e0c), first layout, tree of a776730 <2026-12-27-power-recovery.rst>`_
     - GDS, sign-off's power check (69.88 mW), ``make clock-tree`` (skew 0.800 ns)
     - +0.073 (flow)
     - 0
     - +0.031 (flow)
     - 0
     - router 0
     - 1,825,836
   * - `0485698 <2026-12-27-place-timing.rst>`_
     - detailed placement
     - -0.275
     - -1.2
     - -0.253
     - not routed
     - not run
     - 1,713,534
   * - `b399500, merged RTL of release 1.1 <2026-12-27-place-timing.rst>`_
     - detailed placement
     - -0.778
     - -76.8
     - -0.257
     - not routed
     - not run
     - 1,808,734
   * - `3176dce <2026-12-27-place-timing.rst>`_
     - detailed placement
     - -0.355
     - -1.5
     - -0.256
     - not routed
     - not run
     - 1,805,401
   * - `d1fa972 <2026-12-27-place-timing.rst>`_
     - detailed placement
     - -0.117
     - -0.1
     - -0.250
     - not routed
     - not run
     - 1,805,814
   * - `c8de522, DC ready from a flop, reverted <2026-12-27-place-timing.rst>`_
     - detailed placement
     - -0.591
     - -13.1
     - -0.248
     - not routed
     - not run
     - 1,805,894
   * - `2c1eabd <2026-12-27-unpacker-widths.rst>`_
     - detailed placement
     - -0.026
     - -0.03
     - -0.254
     - not routed
     - not run
     - 1,765,852
   * - `run A, 1f00517, flow's timing <2026-12-27-mended-rtl-layout.rst>`_
     - GDS
     - +0.191
     - 0.0
     - +0.031
     - 0
     - 0 (router)
     - 1,956,315
   * - `run B, f86f57d, flow's timing <2026-12-27-mended-rtl-layout.rst>`_
     - GDS
     - +0.127
     - 0.0
     - +0.032
     - 0
     - 0 (router)
     - 1,911,763
   * - `run B, f86f57d, sign-off <2026-12-27-release-1.1-signoff.rst>`_
     - sign-off, 2 checks fail
     - -0.092
     - -0.18
     - +0.038
     - 0
     - 0
     - 1,911,763
   * - `run C, run B's route, 79f263e, sign-off <2026-12-27-release-1.1-signoff.rst>`_
     - sign-off
     - +0.299
     - 0.0
     - +0.038
     - 0
     - 0
     - 1,913,602
   * - `run C, ECO revision, sign-off <2026-12-27-release-1.1-signoff.rst>`_
     - sign-off
     - +0.304
     - 0.0
     - +0.010
     - 0
     - 0
     - 1,918,706
   * - `run D, run C's route after the clock trim, sign-off <2026-12-28-release-1.1-run-D.rst>`_
     - sign-off
     - +0.299
     - 0.0
     - +0.038
     - 0
     - 0
     - 1,913,657
   * - `run D, ECO revision, sign-off <2026-12-28-release-1.1-run-D.rst>`_
     - sign-off
     - +0.304
     - 0.0
     - +0.010
     - 0
     - 0
     - 1,918,712
   * - `run D, sign-off again against the RTL of 9056190 <2026-12-28-refinement-lanes.rst>`_
     - sign-off
     - +0.299
     - 0.0
     - +0.038
     - 0
     - 0
     - 1,913,657
   * - `run D, ECO revision, sign-off again against the RTL of 9056190 <2026-12-28-refinement-lanes.rst>`_
     - sign-off
     - +0.304
     - 0.0
     - +0.010
     - 0
     - 0
     - 1,918,712
   * - `run E, aca92f4, base and ECO revision, sign-off cut off <2026-12-29-run-E.rst>`_
     - final, ECO revision
     - +0.080
     - 0.0
     - +0.011
     - 0
     - 0 (router)
     - 1,910,236
   * - `run F, 13872d1, base <2026-12-30-run-F.rst>`_
     - final, GDS
     - +0.045
     - 0.0
     - +0.020
     - 0
     - 0 (router)
     - 1,910,658
   * - `run H, 4dda3f7, base <2026-12-31-run-H.rst>`_
     - final, GDS
     - +0.048
     - 0.0
     - +0.015
     - 0
     - 0 (router)
     - 1,908,016
   * - `run H, sign-off against the RTL of bb5f59b <2026-12-31-run-H-signoff.rst>`_
     - sign-off
     - +0.122
     - 0.0
     - +0.042
     - 0
     - 0
     - 1,907,999
   * - `run H, ECO revision, sign-off against the RTL of bb5f59b <2026-12-31-run-H-signoff.rst>`_
     - sign-off
     - +0.119
     - 0.0
     - +0.028
     - 0
     - 0
     - 1,913,571

The ae40276 run took 11.5 minutes from RTL to the placement report and picture, with eight threads for
placement beside other jobs (synthesis 2 minutes, global placement 6, scan stitching and detailed
placement 3).

A clean clone of the repository at d1101d2 ran ``bash .ci/run`` in 15.2 minutes: the bench 17 s,
synthesis 1.7 minutes, placement with eight threads 11 minutes, the early sign-off run 1.5 minutes.
It failed on the bench and on the early run's sdc check, and it skipped the floorplan check, which
then ran only after a passing early run. A second clean clone at 9965f3b took 13.9 minutes and ran
both checks: design failed (design.json names eleven final-pass files that the new final pass removed),
and the floorplan check failed at 51.4%, because that RTL was smaller than the one the outline came
from. The outline was then derived from it, and the run in the last row passed all 25 items.

The routed rows' timing is sign-off's on its own extraction (``func``). Runs E and F have no sign-off
verdict, and their rows give the final stage's report. The first route's DRC count is
the router's, the later ones sign-off's. Cell area is that of the final database without fill.

Other records:

- `First clock tree and route <2026-12-25-first-route.rst>`_
- `Floorplan check on a flipped macro <2026-12-25-check-floorplan.rst>`_
- `Final netlist against the RTL <2026-12-25-rtl-proof.rst>`_
- `Runs of make signoff and the post-route repair on the routed database <2026-12-25-make-signoff.rst>`_
- `Base revision: make signoff from a clean checkout <2026-12-26-base-signoff.rst>`_
- `Mutant survivors: three new test cases <2026-12-26-mutant-survivors.rst>`_
- `Skew balancing at the clock tree <2026-12-25-skew-balancing.rst>`_
- `Record path and page manager: size, timing and refinement rate <2026-12-25-record-path-size.rst>`_
- `Second route, with the revised back end <2026-12-25-second-route.rst>`_
- `RTL freeze: size and placement <2026-12-25-rtl-freeze.rst>`_
- `Route of the frozen RTL <2026-12-25-freeze-route.rst>`_
- `Trial of the hold and transition ECO <2026-12-26-eco-trial.rst>`_
- `Both revisions from one clean checkout <2026-12-26-both-revisions.rst>`_
- `Release 1.0: sign-off of both revisions of runG <2026-12-26-release.rst>`_
- `Power recovery: clock gates and a lighter clock tree <2026-12-27-power-recovery.rst>`_
- `Faults found at the ports, and three rates <2026-12-27-port-faults.rst>`_
- `Layouts of the mended RTL <2026-12-27-mended-rtl-layout.rst>`_
- `Placement timing of the merged RTL <2026-12-27-place-timing.rst>`_
- `Clock tree of the gated RTL: balancing, small gates and slew <2026-12-27-clock-tree-balance.rst>`_
- `Unpacker widths by component tag <2026-12-27-unpacker-widths.rst>`_
- `Release 1.1: sign-off of run C <2026-12-27-release-1.1-signoff.rst>`_
- `Release 1.1: clock trim and sign-off of run D <2026-12-28-release-1.1-run-D.rst>`_
- `Refinement rate at 8 and 16 lanes <2026-12-28-refinement-lanes.rst>`_
- `Run E: final-pass read-ahead and the DC refinement hang <2026-12-29-run-E.rst>`_
- `Refinement cases of 7- and 8-word records <2026-12-30-refinement-cases.rst>`_
- `Run F: the DC read of the final pass, and the refinement rate at 8 lanes <2026-12-30-run-F.rst>`_
- `Logic of more than 4 lanes in CI <2026-12-31-lanes-in-ci.rst>`_
- `Run H: clock trim for insertion delay <2026-12-31-run-H.rst>`_
- `Run H: byte pick at 8 and 16 lanes, and sign-off of both revisions <2026-12-31-run-H-signoff.rst>`_
