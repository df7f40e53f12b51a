r12: whole run with six-cut tag stacks and balanced clock-slew buffers
=====================================================================

Commit aeaa9b4 was cloned into an empty folder and ``make place
NUM_CORES=8`` built synthesis, floorplan, power grid, scan swap, placement
and stitching. The clone was then brought to commit 22ffa53, whose changes
against aeaa9b4 lie in the clock-tree stage only (``flow/cts.tcl``,
``flow/clock_slew.tcl``) and in the specification, and ``make signoff
NUM_CORES=14 ROUTE_THREADS=14 SIGNOFF_CORES=14`` ran in the same folder. The
content stamps of the stages through placement matched, so they were not run
again; every stage from the clock tree to the views ran at 22ffa53. The RTL
is that of fac1136. Against r11 (818d136) the run adds the six-cut supply
stacks on the tag macros (eca5ba1), which give a new placement, and clock-slew
buffers placed beside the clock buffer they split (22ffa53).

The sign-off run that ``make signoff`` started was stopped after its first
groups, so that the pending list could follow a ``signoff run --only clocks``
on the final database (below); ``signoff run signoff/iex.toml --record -j 14``
was then started by hand at commit 03fc54e, whose only change is that list,
and ``make -k own-checks`` beside it. No stage of the flow ran again.

Flow figures
------------

Slack figures in this table are the flow's own (OpenROAD with its own
extraction); the sign-off figures follow below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (818d136)
     - r12 (22ffa53)
   * - Placed setup WNS / TNS at SS (ideal clocks), hold at FF, instances
     - -26.1 ps / -1.15 ns, +2.3 ps, 65,283
     - -36.3 ps / -2.93 ns, +2.3 ps, 65,287 (54.3% utilization)
   * - Clock-slew split
     - 20 BUFx8 on 14 leaf nets, each behind the buffer it split; worst
       clock pin 43.0 ps at SS on the placement estimate
     - 22 BUFx8 on 14 leaf nets beside the clock buffer they split, 6 of
       them then moved behind it (groups 20 ps or more before the mean of
       496.0 ps); worst clock pin 40.8 ps at SS on the placement estimate
   * - Clock-tree stage: hold buffers; setup at SS / hold at FF after repair
     - not summarised; +33.4 / +4.9 ps
     - 2,404; +31.2 / +5.3 ps
   * - Global route before repair, setup at SS / hold at FF
     - -18.0 / -5.6 ps
     - -38.5 / +1.4 ps
   * - Global route after repair, setup at SS / hold at FF
     - +3.2 / +2.1 ps
     - +2.7 / +2.2 ps
   * - Global route usage M2 / M3 / M4 / M5, overflow
     - 44.5 / 43.2 / 31.3 / 18.3%, 0
     - 44.6 / 42.9 / 31.1 / 17.9%, 0
   * - Detailed route, violations and time
     - 0, 5,687 s (route stage, 8 threads), 14.6 GB
     - 0, 4,036 s (route stage, 14 threads), 15.6 GB
   * - Routed, flow extraction: setup at SS / hold at SS / hold at FF
     - -25.3 / -12.8 / -13.2 ps
     - -24.8 / +7.5 / -3.3 ps, 25 slew violations
   * - ECO stage
     - 192 cells swapped from RVT to LVT, 55 buffers added, 104 nets routed
       again, 0 router violations, 1,886 s
     - 218 cells swapped to another Vt, 31 buffers added, 58 nets routed
       again, 0 router violations, 1,558 s
   * - Final stage, flow extraction: setup at SS / hold at SS / hold at FF
     - +6.8 / +16.0 / +2.6 ps
     - +5.1 / +21.3 / +5.1 ps
   * - Instances without fill, cell area, utilization
     - 69,474, 14,862.3 um2, 56.1%
     - 69,102, 14,834.3 um2, 56.0%

Stage times (s): synthesis 439, floorplan 35, power grid 160, placement
1,844 + 5 + 353 (8 threads); clock tree 930, routing 4,036, extraction 358,
ECO 1,558, final 561, GDS 29, views 21 + 114 + 108 (14 threads).

Power grid
----------

The power-grid database of this run has the tag macros' stacks as
``via6_7_950_96_1_6_114_114`` and ``via7_8_950_96_1_6_114_114`` (320 each),
with M7 pads 0.602 um wide; every other M7 pad of the grid is 0.146 um wide.
This was read from ``build/iex/2_pdn.odb`` with an OpenROAD script that lists
the block's vias and their M7 boxes; the script is not part of the
repository.

Clocks before the sign-off run
------------------------------

``signoff run signoff/iex.toml --only clocks --out build/signoff/r12_clocks
-j 4`` on the final database (2,052 s) gave ``clocks`` OPEN, 15 of 16 items:

- port skew at SS in func mode 61.9 ps against 58.8 ps: 23 of 1,727 port
  registers over, the latest ``u_lsu.u_utlb.entry_vpn[167]`` at 550.9 ps
  against a mean of 489.0 ps; met at TT (45.1 ps) and FF (43.1 ps), and in
  shift mode (limit 500 ps)
- clock slew 40.9 ps at TT (``u_lsu.ag_pc[0]``), limit 60 ps
- ``hclk`` port skew 1.8 ps at SS

The check names the latest of the 23, a micro-TLB entry register; the
others were not listed. On this placement's clock-tree database, before any
clock-slew split, the placement estimate at SS already read the micro-TLB's
entry registers as the latest port registers, 67 to 68 ps after the mean,
so the miss comes mainly from the tree builder's balance of their branch;
which of the 23 registers, if any, lie behind a clock-slew buffer was not
read. The pending list was set to this one miss
and the M7.W.2 row removed (commit 03fc54e) before the whole sign-off run.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 14`` gave::

  SIGNOFF OPEN iex (not signed off): 26 passed; open: clocks; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no locked limits beside it;
the lock group runs from the working copy and in CI.

.. list-table::
   :header-rows: 1

   * - Group
     - r12
   * - slack
     - 48 of 48: setup +5.1 ps at SS, +209.7 ps at TT, +286.5 ps at FF
       (func), +645.3 ps at SS (shift); hold +19.0 ps at SS, +12.0 ps at
       TT, +4.5 ps at FF in both modes
   * - clocks
     - OPEN, 15 of 16: port skew 61.9 ps at SS in func mode against
       58.8 ps, on its pending row (above); clock slew 40.9 ps at TT;
       clock skew 108.8 ps; mean latency 489.0 ps at SS
   * - drc
     - pass: no marker outside the rules that stock blocks break (66,548
       markers in 19 such rules) in the 60 of 300 windows drawn; M7.W.2,
       r11's miss, has none
   * - routing
     - pass, 0 router violations
   * - ir, power, grid
     - pass; drop 0.61% (4.28 mV) on the worst rail; 45.4 mW in the
       workload, 36.5 mW of it in the SRAMs (Liberty and the
       specification's addition)
   * - gatesim
     - 24 of 24
   * - bench, coverage, mutants
     - pass; ipc 2.507, load-to-use 4; 99.80% lines, 98.98% branches;
       27 of 30 and 18 of 20 mutants killed
   * - design, size, structure, placement, macros, crossings, equiv, rtl,
       lvs, corners, parasitics, electrical, constrained, exceptions, sdc,
       goals
     - pass

Own checks
----------

``make -k own-checks NUM_CORES=4`` ran beside the sign-off run at 22ffa53
(the own checks are the same at 03fc54e); all passed:

- four-state run: 903 samples of 10 control outputs, none unknown
- SLVT share: 0.00%
- idle power, typical corner, extracted parasitics: standard cells
  18.33 mW in the load window, 1.44 mW in both idle windows (7.8%)
- clock figures: ``clk`` at SS, 7,407 registers, insertion 469.4 to
  585.7 ps (mean 520.8 ps, skew 116.2 ps), macros 472.4 to 533.7 ps; at FF
  245.5 to 321.0 ps (skew 75.5 ps); ``hclk`` skew 3.4 ps at SS
- scan shift: 7,449 flops in 8 chains shift as described
- error-counter saturation: PERR_WAY2 reads 0000ffff after 65,536 errors,
  BENCH PASS, 33.7 CPU s

Layout picture
--------------

``runs/r12_final.png`` is this run's ``build/iex/6_final.png``, drawn by
``scripts/layout_image.py`` from the final DEF.

What is left
------------

Port skew at SS is the one open item. The micro-TLB entry registers come
late out of the tree builder; the fix belongs in the clock-tree stage (their
branch's buffers or clustering) or in a scripted ECO on the routed database
that speeds their leaf buffers, and needs another run.
