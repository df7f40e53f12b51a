r09: reworked supply grid, macro gap, and clock-tree and routing repair
=======================================================================

Commit ca72b3b was cloned into an empty folder and built with ``make gds views
NUM_CORES=4 ROUTE_THREADS=8``. It changes three things against r08: the M9
grid (0.95 um straps every 1.45 um, stacks on the SRAM bars, no M8), a
15.12 um gap between the two data macros of each way, and the clock-tree and
routing stages (root gate beside its enable driver, bounded setup repair with
a 30 ps margin after the tree and 10 ps on global routes, the SDC read on a
placement estimate). The outline is that of r08, 185.76 x 142.56 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (4b883e2)
     - r09 (ca72b3b)
   * - Placed setup WNS / TNS at SS (ideal clocks)
     - not summarised
     - -26.1 ps / -1.15 ns
   * - After the tree, setup WNS at SS / hold WNS at FF
     - -21.1 / +3.1 ps
     - +36.8 / +5.0 ps
   * - Global route before repair, setup at SS / hold at FF
     - -49.4 / -10.2 ps
     - -19.2 / -6.9 ps
   * - Global route after repair, setup at SS / hold at FF
     - -16.6 / -6.6 ps
     - +3.4 / +4.1 ps
   * - Global route usage M2 / M3 / M5 / M7, overflow
     - not summarised
     - 44.6 / 43.3 / 17.9 / 2.1%, 0
   * - Static drop, flow analysis of the placed database (SS, 0.63 V, 69.7 mW)
     - not run (sign-off on the routed r08: 11.70% VDD, 14.59% VSS)
     - 7.62 mV (1.21%) VDD, 5.94 mV (0.94%) VSS, at the tag macros
   * - Clock-tree stage time (4 threads, machine shared)
     - 525 s
     - 1,377 s

The drop figures come from ``flow/ir.tcl`` on this run's placed database with
the 384 feed points a net that the power grid stage wrote (the same points as
in the sign-off configuration), each macro with its Liberty power plus the
specification's addition. Sign-off's ``ir`` needs a routed database and has
not run on this grid.

Detailed routing of this run had not finished when these figures were taken:
its first pass ended with 35,669 violations (r08: 28,675), and whether the gap
clears the four M4 faults of r08 is not yet known. The ECO stage, the final
stage and sign-off have not run on it.
