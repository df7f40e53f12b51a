r04: first pass of the scan, clock-tree, routing and finish scripts
===================================================================

This run proved the stages after placement. It started from the placed
database of r02, whose RTL still had the unregistered decode port, so its setup
figures say nothing about the present RTL. The stages were run one by one by
hand, not by ``make``, with the scripts as committed after this record, except
for three later changes (clock-gate sizing, chain order by clock branch and the
feed-point list) that have not had a full run.

Scan swap and stitching replaced 7,353 flops by SDFH cells and left eight plain
(six synchronizer first stages and the two reset-synchronizer flops). Chains 0
to 6 on ``clk`` hold 1,043 or 1,044 flops and chain 7 on ``hclk`` 47. The
clock tree, routing and finish then gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS
     - Hold WNS
   * - After the clock tree
     - -323.5 ps / -166.5 ns
     - slow 0.0 ps, fast +1.3 ps
   * - After global routing, before repair
     - -362.5 ps / -238.1 ns
     - slow -15.3 ps, fast -6.3 ps
   * - After repair on global-route parasitics
     - -332.7 ps / -199.0 ns
     - slow -4.7 ps, fast +1.7 ps
   * - Final, extracted
     - -319.2 ps
     - fast -4.5 ps

Global routing had no overflow (M2 40%, M3 41%, M4 24% of capacity). Detailed
routing on eight threads took 86 minutes and 13.4 GB and ended with four
violations, all M4 spacing at y = 76.08 um, where the lowest pin of each
column's upper data macro meets the abutting lower macro. The clock tree put
``clk`` at 448 to 659 ps of insertion (210 ps of skew), with ICGx1 gates driving
up to 350 sinks, and needed 8,148 hold buffers, most of them on scan inputs
between flops of different gated branches.

Three findings decide the next runs:

- The failing setup paths start at ports (the old decode path and
  ``mem_tlb_refill_vpn`` into the micro-TLB entries). r03 removed the first.
- The static IR analysis links each macro to the centre of its M4 supply bars,
  and only 49 stacks from M4 to M9 reach the twelve macros, so VDD drops 420 mV
  at the tag macros with the specification's feed points. The macro grid needs
  rework. This is open.
- Abutted data macros leave the M4 spacing faults above. A gap between the two
  macros of a column would change the floorplan rule. This is open.

``signoff`` and the project's own checks were not run on this database.
