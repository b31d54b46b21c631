Release 1.0: sign-off of both revisions of runG
================================================

runG is the clean ``make signoff`` of 7a46730 (run record *Both revisions from one clean checkout*).
It built the base to GDS, ran the ECO stage on it and passed every own check on both revisions, but
its two sign-off runs stopped at once on ``--record --release`` given together, and the two record
runs started by hand after it ran side by side and did not finish. This run completes the sign-off of
that same build, one sign-off run at a time.

The runG checkout was fast-forwarded to 0a3299a and later to 028c89c. Between 7a46730 and 028c89c
only the ``release`` target, the documents and ``runs/signoff.csv`` changed, and every stage of
``make release`` reported ``inputs unchanged, kept``, so the layouts judged here are runG's.

ECO revision with ``--record``
------------------------------

Started at 10:50 on cores 0 to 7 with eight jobs, alone on the machine apart from ``make views``::

    signoff run signoff/jpegdec_eco.toml -D build=build/jpegdec_eco -D base=build/jpegdec \
      --out build/signoff/eco_rec2 -j 8 --record

It gave SIGNOFF PASS after 7118 s, bound by DRC. The kit's FEOL extra rule deck alone ran for about
90 minutes on one core. The memory in use on the machine, sampled every 20 s, stayed between 28
and 33 GB from the run's 20th minute into DRC, of which the run's main process held 16.5 GB, so
two such runs cannot share the 47 GB. From the commit that records this run, ``make signoff`` runs
the ECO's stages beside the base's own checks and then the two sign-off runs one after the other,
each alone.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 924 s
    PASS  power        4 of 4 items passed, 1156 s
    PASS  gatesim      24 of 24 items passed, 1250 s
    PASS  routing      6 of 6 items passed, 1405 s
    PASS  macros       23 of 23 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  rtl          7 of 7 items passed, 2190 s
    PASS  lvs          14 of 14 items passed, 2308 s
    PASS  drc          3 of 3 items passed, 7118 s
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures, with 0.06 ns hold uncertainty and the 0.75 ns transition limit, from the run's report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, slow
     - +0.037 ns (``pg_wcmd_ready`` to ``u_pages/u_link/drain_tag_word[3][4]``), TNS 0
   * - Hold, func and shift, fast
     - +0.027 ns (``u_pages/u_reader/dir_wdata[15]`` to the block directory's ``A_DIN[15]``)
   * - Hold, func and shift, slow
     - +0.108 ns
   * - Slew, slow
     - 0 pins over, worst 0.682 ns of 0.75 (``u_final.u_coefficient_buffer/place41623/A``)
   * - Capacitance, fanout
     - 0 pins over, worst 49.25 fF of 64 and 5 of 8
   * - Frozen logic, clock tree, ports, pins, pin order, outline
     - 0 changes each
   * - ``eco_added_pct``, ``eco_moved_pct``
     - 0.137% (158 cells) of at most 3, 0.071% (82 cells) of at most 2
   * - Static IR drop
     - 0.079% VDD, 0.092% VSS
   * - Power, workload, typical corner
     - 150.4 mW
   * - DRC, LVS
     - 0 violations of 862 rules; 307,494 instances, 116,319 nets and 420 ports compared, no fault
   * - Mutants
     - 30 of 30 and 19 of 20 caught

Sign-off counts 158 added cells where ``make eco-checks`` counts 169 (0.15%), because the own
check also counts the 11 antenna diodes that the ECO's routing placed.

Release bars
------------

``make release`` started at 12:46 with the record rows of both revisions committed (028c89c)::

    make release BUILD=build/jpegdec SIGNOFF_CPUS=0-9 ECO_SIGNOFF_CPUS=0-9 ECO_CPUS=0-9 \
      CPUS=0-3 BACKEND_CPUS=0-9

The base's release run gave SIGNOFF PASS in 2348 s, and its record check held every one of the 23
recorded figures, which runF wrote, against runG's layout:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2058 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          14 of 14 items passed, 2235 s
    PASS  mutants      2 of 2 items passed, 2328 s
    PASS  rtl          7 of 7 items passed, 2348 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS jpegdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.033 ns at the slow corner (``pg_rdata_valid`` to ``u_pages/u_link/input_data[1][22]``)
and hold +0.032 ns at the fast corner in both modes, at the block directory's ``A_DIN[14]``. No pin
is over its slew limit (worst 0.496 ns on a memory input against its own 0.595 ns). Static IR drop
is 0.079% on VDD and 0.092% on VSS.

A release run leaves out the kit's extra rule decks on a design of over 10,000 cells, so this run
ran 590 rules. The base's record run below and the ECO's record run above each ran all 862 rules on
their GDS with no violation.

The ECO's release run followed and gave SIGNOFF PASS in 2198 s, with the same figures as its record
run (setup +0.037 ns, hold +0.027 ns at the fast corner in both modes, worst slew 0.682 ns, frozen
6 of 6) and all 25 items of the record check held. Like the base's, it ran 590 DRC rules. ``make
release`` ended at 14:00 with status 0.

.. code-block:: text

    PASS  lvs          14 of 14 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 1918 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 2144 s
    PASS  rtl          7 of 7 items passed, 2176 s
    PASS  mutants      2 of 2 items passed, 2198 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS jpegdec_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 is therefore 028c89c, with both revisions built by runG.

Hand-off views
--------------

``make views`` ran on both revisions of runG with seven threads on cores 8 to 14, beside the ECO's
record run (10:45 to 11:11). Its check passed on both:

.. code-block:: text

    PASS build/jpegdec/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF,
      core_clk tree 2.381 / 1.598 / 1.144 ns, constraints stand alone
    PASS build/jpegdec_eco/views: 11 views present, 418 ports alike in netlist, LEF, Liberty and SPEF,
      core_clk tree 2.381 / 1.597 / 1.143 ns, constraints stand alone

The functional SDC of each revision was also read back by hand in a plain OpenSTA session with the
views' netlist, the kit's cell and memory Liberty of one corner, that corner's SPEF and a 5% derate.
Neither printed a warning. This read-back is not part of ``make views`` and is not sign-off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Base (0.04 ns hold uncertainty)
     - +0.008 ns
     - +0.041 ns
     - +0.025 ns
   * - ECO (0.06 ns hold uncertainty)
     - +0.009 ns
     - +0.045 ns
     - +0.031 ns

Base revision with ``--record``
-------------------------------

After the release, the base's record run on runG's layout was started again at 14:06, alone apart
from CI, on cores 0 to 9 with eight jobs (``--out build/signoff/base_rec3``). It gave SIGNOFF PASS
after 8161 s, with all 862 DRC rules, the kit's extra decks included. It rewrote the base's rows of
``runs/signoff.csv`` with values equal to runF's, so the file did not change.

.. code-block:: text

    PASS  lvs          14 of 14 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 8161 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jpegdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

CI
--

A clean clone of 028c89c passed ``.ci/run`` in 28.7 minutes with an empty ``HOME``, beside the base's
release run, and one of ff7a87a, which records this run, in 41.9 minutes beside the base's record
run above.

Not run or open
---------------

- A ``make signoff`` of a clean checkout with ``SIGNOFF_FLAGS=--record``, from start to end in one
  run, as the target now stands. runG's build and own checks came from ``make signoff``; its sign-off
  verdicts come from runs started by hand on that build.
