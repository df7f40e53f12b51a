r08: first whole sign-off run from a clean checkout
===================================================

Commit 4b883e2 (RTL of fac1136) was cloned into an empty folder and built with
``make signoff NUM_CORES=4 ROUTE_THREADS=8 SIGNOFF_CORES=8`` under an empty
environment. The flow ran to GDS and the hand-off views, ``signoff run`` ran
every group in both modes with ``--record``, and the own checks ran after it.
The run took 228 minutes. ``runs/signoff.csv`` is the file that ``--record``
wrote in this run, and ``r08_final.png`` was drawn from its final DEF with the
script of 196bc80 (wires over the cells' boxes).

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 343 s
     - 63,763 cells, 56,666 without ABC buffers
   * - Global placement (4 threads)
     - 1,358 s
     - timing-driven area +4.35%
   * - Clock tree and repair
     - 525 s
     - setup -21.1 ps at SS, hold +3.1 ps at FF (placement parasitics)
   * - Routing (8 threads)
     - 5,732 s, 13.6 GB
     - global route repaired to -16.6 ps; 4 router faults left
   * - Final database
     - 448 s
     - 69,453 instances without fill, 55.8% utilization

.. list-table:: Sign-off verdict (SIGNOFF FAIL, 22 passed)
   :header-rows: 1

   * - Group
     - Result
   * - design, bench, coverage, mutants, size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, power, drc, lvs
     - pass (power 45.3 mW; DRC on 60 of 300 windows)
   * - corners, parasitics, electrical, sdc, constrained, exceptions, goals
     - pass
   * - gatesim
     - fail: final netlist, ``test=resets`` from every start
   * - routing
     - fail: 4 M4 spacing faults where the data macros of a way abut
   * - ir
     - fail: 11.70% on VDD, 14.59% on VSS, at the tag macros
   * - slack
     - fail: setup -13.9 ps (3 endpoints), hold -10.3 ps at FF, removal
       -38.0 ps in shift mode
   * - clocks
     - fail: port skew 67.6 ps against 58.8 ps at SS, clock slew 242.8 ps
       against 60 ps at TT on 23 pins
   * - lock, frozen, antenna, rebuilt, levels, faults, record
     - not applicable (the clone had no locked limits beside it, so the
       lock comparison was not made in this run)

Own checks, all pass: four-state run (903 samples, none unknown), SLVT share
0.00% (52,496 RVT and 13,502 LVT cells), idle power 7.7% of the load in both
idle windows (18.15 mW load, 1.40 mW idle, standard cells, typical corner,
extracted parasitics), clock figures (``clk`` insertion 419.9 to 567.8 ps at
SS, skew 147.9 ps; ``hclk`` skew 2.9 ps), scan shift (7,449 flops in 8 chains,
no mismatch).

Causes and fixes
----------------

- gatesim: the bench changed ``hresetn`` at the hclk edge itself. Behind the
  hclk tree the AHB slave's flops took the new value one edge early and left
  reset a cycle early, with a request already on the bus::

    BENCH FAIL cycle 1583: AHB outputs not ready and OKAY during hresetn

  The bench now drives ``hresetn`` 0.1 ns after the edge. The final netlist of
  this run then passed ``test=resets`` from seed 1 and from all ones, rebuilt
  by hand from the gatesim build. A whole gatesim run with the change has not
  been made.
- routing: the upper data macro's ``read_data[0]`` lies 0.048 um from its edge,
  against 0.072 um of M4 spacing to the lower macro. The floorplan now leaves
  15.12 um between the two (ca72b3b).
- ir: the grid had 0.8 um M9 straps every 10.8 um and M8 over the macros, which
  left 49 stacks for all twelve macros, and this commit had no feed points in
  the configuration, so the drop analysis fed the M9 pins. The grid was
  reworked and the feed points added (ca72b3b, run r09).
- slack and clocks: the flow has no ECO stage on the routed database yet, and
  repairs hold only with the func constraints, where ``rst_n`` has no hold
  relation. The registers with slow clock edges were hung by the tree builder
  on trunk nets (``u_lsu.u_tracker.merge_mask[7]`` on a BUFx12 net 70 um
  away). The port registers over the skew limit are the latest of the tree
  (``mem_tlb_req_vpn[14]`` at 522 ps against a mean of 455 ps).

Every failed item is on the pending list with these figures.
