r11: whole run with the clock-slew split and the ECO stage
==========================================================

Commit 7264c04 was cloned into an empty folder and ``make signoff
NUM_CORES=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` started. It was stopped a few
minutes into the routing stage, after its clock-tree stage, and the clone was brought to commit 818d136 (the
clock-slew split in the clock-tree stage and its content stamp), and the same
command started again in the same folder. The content stamps of synthesis,
floorplan, power grid, scan swap and placement matched, so those stages were
not run again; every stage from the clock tree on ran at 818d136. The RTL is
that of fac1136. Against r09 (ca72b3b) the run adds the ECO stage, the
``rst_n`` minimum in the func constraints and the clock-slew split. The
outline is that of r08 and r09, 185.76 x 142.56 um.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (ca72b3b)
     - r11 (818d136)
   * - Placed setup WNS / TNS at SS (ideal clocks), instances
     - -26.1 ps / -1.15 ns, 65,283
     - the same (same placement)
   * - Clock-slew split
     - not in the flow
     - 20 BUFx8 on 14 leaf nets; worst clock pin 43.0 ps at SS on the
       placement estimate
   * - After the tree, setup at SS / hold at FF
     - +36.8 / +5.0 ps
     - +33.4 / +4.9 ps
   * - Global route before repair, setup at SS / hold at FF
     - -19.2 / -6.9 ps
     - -18.0 / -5.6 ps
   * - Global route after repair, setup at SS / hold at FF
     - +3.4 / +4.1 ps
     - +3.2 / +2.1 ps
   * - Global route usage M2 / M3 / M4 / M5, overflow
     - 44.6 / 43.3 / not summarised / 17.9%, 0
     - 44.5 / 43.2 / 31.3 / 18.3%, 0
   * - Detailed route, violations and time (8 threads)
     - 0, 6,702 s
     - 0, 5,687 s (route stage), 14.6 GB
   * - Routed, flow extraction: setup at SS / hold at SS / hold at FF
     - -47.6 / -17.0 / -13.4 ps
     - -25.3 / -12.8 / -13.2 ps
   * - ECO stage
     - not in the flow
     - 192 cells swapped from RVT to LVT, 55 buffers added (hold and
       slew), 104 nets routed again, 0 router violations, 1,886 s
   * - Final stage, flow extraction: setup at SS / hold at SS / hold at FF
     - -47.6 / -17.0 / -13.4 ps
     - +6.8 / +16.0 / +2.6 ps
   * - Instances without fill, cell area, utilization
     - 69,300, 14,847.7 um2, 56.1%
     - 69,474, 14,862.3 um2, 56.1%

Stage times (s, 8 threads, machine shared with a CI dry run during
placement and the clock tree): synthesis 246, placement 1,171 + 258, clock
tree 970, routing 5,687, extraction 324, ECO 1,886, final 491.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 8`` from ``make signoff`` gave::

  SIGNOFF FAIL iex (not signed off): 24 passed; failed: drc, slack, clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no locked limits beside it;
the lock group runs from the working copy and in CI.

.. list-table::
   :header-rows: 1

   * - Group
     - r11
   * - slack
     - every mode and corner met: setup +6.8 ps at SS (func), +647.3 ps
       (shift); hold +16.4 ps at SS, +12.1 ps at TT, +2.6 ps at FF in both
       modes, with ``rst_n`` removal. The group failed on its three pending
       rows (setup, hold, removal), under which nothing failed any more.
   * - clocks
     - clock slew 46.1 ps at TT (limit 60 ps); clock skew 109.6 ps; port
       skew 59.8 ps at SS against 58.8 ps, 5 of 1,727 port registers over
       (``u_complex.xr_rd[3]`` at 532.9 ps, mean 473.1 ps); the pending slew
       row failed, since slew is met
   * - drc
     - rule M7.W.2 (maximum M7 width 640 nm): 32 markers in the 60 of 300
       windows that the deck drew, each 0.83 x 0.054 um, at x of the M9
       straps and y of the tag macros' M4 bars (x 118.69 to 145.62 um,
       y 19.46 to 25.28 um, over tag macros 1 and 2); the other 66,526
       markers lie in rules that stock blocks break too
   * - routing
     - pass, 0 router violations
   * - ir, power, grid
     - pass; drop 0.59% (4.11 mV) on the worst rail; 45.4 mW in the
       workload, 36.5 mW of it in the SRAMs
   * - gatesim
     - 24 of 24
   * - bench, coverage, mutants
     - pass; ipc 2.507, load-to-use 4; 99.80% lines, 98.98% branches;
       27 of 30 and 18 of 20, survivors 14, 23, 29, 95, 97
   * - design, size, structure, placement, macros, crossings, equiv, rtl,
       lvs, corners, parasitics, electrical, constrained, exceptions, sdc,
       goals
     - pass

The port registers over the skew limit sit behind the clock-slew buffers.
On this run's final database, with its own parasitics at SS, the capture
clock of ``u_complex.xr_rd[3]`` runs through ``clock_slew_buf_13`` (BUFx8,
41.3 ps), added after the tree builder balanced the tree. The slew fix
therefore moved a miss from slew to port skew; the buffers' delay is not
balanced against the rest of the tree.

The M7 markers come from the supply grid of r09. In this run's power-grid
database the tag macros' stacks (``via6_7_950_96_1_8_114_114``, 160 a net)
have eight V6 and V7 cuts at 0.114 um, and their M7 pads are 0.83 um wide;
the data macros' two-cut stacks have 0.146 um pads. r08, on the earlier grid,
passed the DRC group, and r09 did not run it.

Pending list after the run
--------------------------

The rows for setup, hold, removal and clock slew were removed and rows for
port skew and M7.W.2 added. ``signoff run --only slack,clocks,drc -j 8`` on
this run's databases with that list gave ``slack`` PASS (48 of 48), ``drc``
OPEN and ``clocks`` OPEN (15 of 16), each open item under its pending row, and
``SIGNOFF PARTIAL``, since the other groups were not run.

Own checks
----------

``make -k own-checks`` ran after the sign-off run, as ``make signoff`` does,
with the checks of 818d136; all passed:

- four-state run: 903 samples of 10 control outputs, none unknown
- SLVT share: 0.00% (R 52,922, L 13,065, SL 0 of 65,987 cells)
- idle power, typical corner, extracted parasitics: standard cells 18.33 mW
  in the load window, 1.42 mW in both idle windows (7.8%)
- clock figures: ``clk`` at SS, 7,407 registers, insertion 450.0 to 565.8 ps
  (mean 504.1 ps, skew 115.8 ps), macros 459.8 to 517.2 ps; at FF 236.8 to
  306.8 ps (skew 69.9 ps); ``hclk`` skew 3.1 ps at SS
- scan shift: 7,449 flops in 8 chains shift as described

The error-counter saturation run (``make check-error-saturation``) came
later (28293ec) and is not part of this run.

Layout picture
--------------

``runs/r11_final.png`` is this run's ``build/iex/6_final.png``, drawn by
``scripts/layout_image.py`` from the final DEF.
