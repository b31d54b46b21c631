Skew balancing at the clock tree
================================

The route of the frozen RTL missed the core clock skew (1.015 ns at the slow corner against 0.6 ns),
and sign-off's port skew with it. We read the arrival at every clock pin of that layout with the
flow's extraction and traced each pin up to its tap or clock gate. The three large final-pass gates
(row stage 694 registers, column transform 548, column write 140) were the latest group, the 64
small gates of the coefficient buffer hung at the taps' leaves and came next, and the taps' own trees
differed by 0.4 ns among themselves, since the builder balances each net it is given on its own.

Fix
---

``flow/cts.tcl`` now pads the tree after it is built and split. Every clock input of the core clock
(a buffer, a gate or a sink) gets the latest arrival below it. An input whose latest sink leads the
latest sink of its parent's branch by one pad delay or more gets a chain of ``sg13g2_buf_2`` cells in
front of it, as many as the lead holds whole pad delays. The arrivals are read again, the pad delay is
measured on the chains already placed, and the rounds stop when nothing is padded. Memory clock pins
count 0.3 ns later than they arrive, so that they stay that much ahead of the registers.

The first version aimed the memories at the registers' latest arrival too and assumed 0.08 ns a pad.
On the placement of the frozen RTL (``build/ctsexp``) it placed 203 pads in three rounds, overshot the
old latest arrival by 0.65 ns, and the Huffman table's read into the symbol register missed setup by
0.37 ns after the tree's repair. The measured pad delay is 0.12 to 0.14 ns.

Results at the tree stage
-------------------------

Both rows are HEAD's RTL (8052fc1) on the same placement, from the clean-clone runs of ``make signoff``
in ``/var/cache/jpegdec/runA`` (flow of 5d67712) and ``/var/cache/jpegdec/runB`` (flow of 5ec5d6b).
Figures are from ``reports/4_cts_clock.txt`` (placement parasitics, both corners loaded) and the
tree stage's log.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers, slow (ns)
     - Memories, slow (ns)
     - All sinks, slow (ns)
     - All sinks, fast (ns)
     - Pads
     - Setup after repair (ns)
   * - before
     - 1.778 to 2.664
     - 1.566 to 1.738
     - 1.098
     - 0.471
     - 0
     - -0.05, TNS -0.05
   * - after
     - 2.468 to 2.640
     - 2.168 to 2.271
     - 0.472
     - 0.230
     - 62
     - -0.09, TNS -0.97

The insertion delay did not grow. The failing endpoints after the tree's repair are page-channel input
ports into ``u_pages/u_link``, whose budget counts from the registers' mean arrival, which the pads
raised. Routing and its repair closed them, and the flow's extraction of the final database read
+0.076 ns of setup slack.

On the routed layout of dd351a5 (``/var/cache/jpegdec/runC``), ``make clock-tree`` reads the
following, where the route of the frozen RTL read 1.015 ns of skew at the slow corner. Sign-off's port
skew passes there too.

.. list-table::
   :header-rows: 1

   * - Corner (both modes)
     - Insertion (ns)
     - Skew, all sinks (ns)
     - Skew among flops and latches (ns)
     - Earliest sink
   * - slow
     - 1.832
     - 0.411
     - 0.250
     - ``u_final.u_transpose/u_mem/A_CLK``
   * - fast
     - 0.801
     - 0.184
     - 0.108
     - ``u_final.u_transpose/u_mem/A_CLK``

The flow's own clock report on the same final database (``reports/6_final_clock.txt``) reads 2.475 ns
of insertion and 0.461 ns of skew at the slow corner. It loads both corners in one session, while the
check reads one corner at a time, as sign-off does.
