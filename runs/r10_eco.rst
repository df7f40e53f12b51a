r10: ECO stage on the routed database of r08
============================================

``flow/eco.tcl`` and ``flow/extract.tcl`` of commit b02f49e ran on a copy of
r08's ``5_route.odb`` (4b883e2), from a script with the Makefile's environment
(4 threads, 8 for the detailed route), not through ``make``. The final stage's
``flow/finish.tcl`` then wrote the final database, and ``signoff run`` judged it
with the groups below, each from a configuration whose ``[files]`` pointed at
these databases and r08's synthesized netlist.

The stage extracts the routed database in a session of its own, swaps the
cells of slow-corner paths under 5 ps of slack from RVT to LVT (the two
flavours share one layout, so no pin moves), then repairs hold with 5 ps of
margin, legalizes only the new cells and routes only the changed nets.
``repair_timing -setup`` stopped on an assertion in ``commitEco`` with these
parasitics, hence the swaps. A swap made inside the incremental global route
lost its nets' wires at its end, which had given 5,801 router violations in a
first pass on an older database; the swaps now come before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 routed
     - r10 after the ECO
   * - Setup WNS at SS, flow extraction
     - -13.9 ps, TNS -25.4 ps
     - +6.5 ps, TNS 0
   * - Hold WNS at FF / SS, flow extraction
     - -9.7 / -6.5 ps
     - +5.0 / +21.7 ps
   * - Sign-off setup, worst mode and corner
     - -13.9 ps
     - +6.5 ps
   * - Sign-off hold in func mode, FF
     - -10.3 ps (14 endpoints)
     - met
   * - Sign-off removal in shift mode, SS
     - -38.0 ps
     - -37.8 ps
   * - Router violations
     - 4
     - 4 (the same M4 faults)
   * - Sign-off gatesim with the bench of eb22e6d (hresetn off the edge)
     - 23 of 24
     - 24 of 24

The ECO added 44 hold buffers and swapped 51 cells, moved no existing cell and
routed 85 nets again. It took 31 minutes (14.3 GB), of which pin access and
the first two router passes took 22. The router went from 106 violations to
the 4 that the routing stage had left, which lie at the abutting data macros.

Still failing in this run: ``slack`` (removal on ``rst_n`` in shift mode,
which the stage does not see, since it repairs with the func constraints
alone), ``clocks`` (port skew 67.6 ps against 58.8 ps, clock slew 242.8 ps at
23 pins, unchanged by the ECO) and ``routing`` (the four M4 faults). Other
groups were not run on this database.
