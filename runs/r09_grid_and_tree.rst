r09: reworked supply grid, macro gap, and clock-tree and routing repair
=======================================================================

Commit ca72b3b was cloned into an empty folder and built with ``make gds views
NUM_CORES=4 ROUTE_THREADS=8``, and sign-off ran some groups on its final
database (below). It changes three things against r08: the M9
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

Detailed routing ended with no violation, so the gap clears the four M4
faults of r08. Its first pass left 35,669 violations (r08: 28,675), and it
took 6,702 s at 8 threads (14.7 GB, r08: 5,732 s), on a machine shared with
other runs. The final stage then read, on its own extraction::

  slow: setup WNS -47.6 ps, TNS -262.5 ps; hold WNS -17.0 ps
  fast: hold WNS -13.4 ps
  instances 69300 without fill, area 14847.7 um2, utilization 56.1 %

The worst setup paths run from the second pipe's write-through register to the
operand registers of both pipes (-47.6 ps) and to the store data register
(-43.0 ps), so detailed routing took about 50 ps from the global-route figure
on the bypass network, where r08 gained about 3 ps. The commit of this run has
no ECO stage, which came later (b02f49e, run r10).

Sign-off on the final database
------------------------------

``signoff run --only routing,grid,power,ir,slack,clocks`` on this run's final
database, with the configuration of ca72b3b (384 feed points a net):

.. list-table::
   :header-rows: 1

   * - Group
     - r08
     - r09
   * - routing
     - fail, 4 M4 spacing faults
     - pass
   * - ir, VDD / VSS
     - 11.70% / 14.59% (fed over the M9 pins)
     - 0.59% (4.11 mV) / 0.46% (3.20 mV), pass
   * - grid, power
     - pass
     - pass
   * - slack, setup at SS
     - -13.9 ps, 3 endpoints
     - -47.6 ps, 17 endpoints
   * - slack, hold at SS / FF
     - -6.1 / -10.3 ps
     - -15.1 / -13.7 ps (``scan_in[0]`` paths)
   * - slack, removal in shift mode at SS
     - -38.0 ps
     - -53.7 ps
   * - clocks, port skew at SS
     - 67.6 ps against 58.8 ps, 79 registers
     - pass
   * - clocks, clock slew at TT
     - 242.8 ps, 23 pins
     - 87.8 ps against 60 ps, 34 pins (``mem_miss_addr[3]``, miss unit's
       gated branch)

Other groups were not run on this database.
