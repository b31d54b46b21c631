Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` holds ``2_floorplan.odb`` and ``3_place.odb`` to the floorplan and scan
targets: utilization of cells and macros over the core at the floorplan (53% within one and a half
points), the 3:2 core, the orientation of each memory, the 10 um keep-out around each memory, the edge
of every pin, the routing layers (Metal2 to TopMetal1, nothing on TopMetal2), and the eight chains
traced from ``scan_in`` to ``scan_out`` (lengths within one flop, every scan flop on a chain).

To see it fail, we took the placed database of the first placement and turned ``u_pgbuf_in0`` from R0 to
MX in place, which a careless edit of the macro script would do, and wrote it to a scratch folder beside
the unchanged floorplan database. The check then said::

    FAIL u_pgbuf_in0 orientation MX (R0)
      u_pages/u_pgbuf_in0/u_mem_10541 lies within the keep-out of u_pages/u_pgbuf_in0/u_mem
      ...
    FAIL 1489 cells inside a memory keep-out of 10 um
    check_floorplan: 23 passed, 2 failed

and exited with 1. The second failure is real too: odb mirrors an instance about its origin, so the
flipped buffer hangs 118.8 um lower, over the page channel's cells. On the database as built, the same
script passes all 25 items.
