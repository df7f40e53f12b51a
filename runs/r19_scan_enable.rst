r19: scan_en timed in shift, and the ECO shift stage
====================================================

Why
---

The shift constraints held ``scan_en`` at 1 by case analysis, and the func
constraints at 0. A port held by case analysis starts no path, so no setup or
hold check ran from ``scan_en`` to the SE pin of any scan flop or clock gate,
in either mode, although the specification (Timing, Port budgets) gives it
5,000 ps in ``shift`` and the integration notes quote that budget. The flow
itself frees ``scan_en`` and repairs its hold against the ``clk`` period, but
false-paths its setup.

What ran
--------

Commit 11db9a4 (release 1.0.1's flow and constraints) was cloned into an
empty folder on a newly started machine of the project's kind (15 cores),
with the locked limits copied into the clone and a copy beside it. ``make
place NUM_CORES=8`` and ``make gds views NUM_CORES=14 ROUTE_THREADS=14`` ran
from 01:19 to 02:23 (UTC). The clone was then moved to later commits and
``make signoff NUM_CORES=14 ROUTE_THREADS=14 SIGNOFF_CORES=14`` run twice;
each time ``make`` restarted only the stages whose inputs' content had
changed:

1. at f2e9867 (``scan_en`` free in ``constraints/iex_shift.sdc``): the three
   ``shift`` SDC views and the sign-off run;
2. at 368ae2d (the ECO shift stage): the extraction of the ECO hold stage's
   database, the ECO shift stage, the final stage, GDS, pictures, every view
   and the sign-off run.

Both sign-off runs wrote ``runs/signoff.csv`` in the clone; neither copy was
committed (run r20 made the committed one).

The layout stages repeat r18 up to the clock tree and part from it at the
repair after global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - Placement, setup WNS / TNS at SS, hold at FF
     - -36.3 ps / -2.93 ns, +2.3 ps, 65,287 instances
     - the same
   * - Clock tree, setup / hold at SS, hold at FF
     - +30.6 / +16.6 ps, +4.1 ps
     - the same
   * - Global route after repair, setup at SS, hold at FF
     - +1.5 ps, +6.0 ps
     - -0.1 ps, +6.0 ps
   * - ECO stage
     - 153 cells added, 326 Vt swaps, 300 nets routed again
     - 184 cells added, 331 Vt swaps, 361 nets routed again; 0 router
       violations
   * - ECO hold stage, setup at SS / hold at FF (func)
     - +12.9 / +9.8 ps, nothing to do
     - +10.4 / +9.8 ps, nothing to do
   * - Final stage, func, setup at SS / hold at FF
     - +12.9 / +9.8 ps, 69,016 instances
     - +10.4 / +9.8 ps, 69,049 instances (two delay cells of the ECO shift
       stage among them), 14,829.1 um2, 56.0%

Stage times (s): synthesis 128, global placement 529, detailed placement
114 (8 threads); clock tree 480, routing 1,370, ECO 482, hold 65, extraction
of the hold stage's database 131, ECO shift 749 (of it 273 in detailed
routing), final 205 (14 threads).

Finding 1: the shift constraints as first freed
-----------------------------------------------

With the case analysis on ``scan_en`` removed, its two input delays (one
counted from ``clk``, one from ``hclk``, as before) make two more pairings:
the ``clk``-counted delay reaches the ``hclk`` registers and the
``hclk``-counted one the ``clk`` registers. The crossing bound of 1,176 ps
counts from the launching edge and includes the port's 5,000 ps, so these
pairings fail by about 3.9 ns (shown first with OpenSTA on two scan flops).
False paths on them failed sign-off's ``constrained`` group on an early run
on r19's placement::

  fail crossings/shift: clk to hclk: no bound on the paths to _115090_/SE,
  _115091_/SE and 45 more; hclk to clk: no bound on the paths to
  _115094_/SE, _115095_/SE and 7503 more

f2e9867 bounds the two pairings to one shift period (10,000 ps, which
leaves the path inside the slice the 5,000 ps left after the budget, as at
the registers of its own clock), with no hold check. The early run then
passed ``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc``.

Finding 2: hold at FF in shift under the closure margin
-------------------------------------------------------

The first sign-off run (f2e9867) gave SIGNOFF PASS (29 groups), with hold at
FF in shift +1.7 ps, under the specification's 5 ps closure margin::

  rst_n -> hold11440 (BUFx2) -> input10785 (BUFx2) -> _066501_ (AOI21,
  the reset synchronizer's bypass gate, A2) -> place9567 (BUFx5) ->
  _112584_ (AOI21) -> u_ahb.u_config.error_count[32]/D
  data arrival 373.6 ps, required 371.9 ps (clock 358.1 ps, 8 ps
  uncertainty, 5.8 ps hold time)

``u_ahb.u_config.error_count[0]`` read +4.6 ps on the same kind of path.
The path does not come from freeing ``scan_en``: the SDFH cell's D pin has a
hold check without a condition, and timed with release 1.0.1's shift
constraints (``scan_en`` held at 1) r19's ECO hold database reads the same
+1.7 ps. r18 read +8.4 ps on this path. The tester's ``rst_n`` reaches the
registers through the bypass only while ``scan_mode`` is 1, so no flow stage
times it (the flow reads the func constraints, where ``scan_mode`` is 0),
and its margin is whatever the layout leaves.

``scan_en`` itself, now timed: setup at SS +3,007.3 ps at
``u_queue.incoming[204]/SE`` (the tree to it is a chain of 25 BUFx16f that
the flow's slew repair built, 1,813 ps from the port to the pin), hold at
FF +13.3 ps at ``u_regfile.gen_register[12].stored[31]/SE``; 7,552 SE pins
have a hold check, and 15,104 setup checks count the pin from each clock.

Fix: the ECO shift stage
------------------------

368ae2d adds ``flow/eco_shift.tcl`` after the ECO hold stage, on fresh
parasitics of its database (``5_eco_hold_extract.spef``). It reads the shift
constraints, with the kit's clock-gate libraries read without the arc
condition that would leave the gated registers untimed (as the SDC views
are written), and for each endpoint under its 8 ps hold margin at FF it puts
a BUFx2 before the first logic input after the start port, only where func
cannot see it: on a branch of ``scan_en``, or on an input of a gate that
``scan_mode`` also drives. Any other path under the margin stops the stage;
``make check-eco-shift-fail`` (300 ps of hold uncertainty in a copy of the
shift constraints) stopped it as it should, with ``would move func``. It
routes only the changed nets and reads its closing figures on a new
extraction.

In r19 it added two BUFx2 before ``_066501_/A2``, the bypass gate's
``rst_n`` input, and its router left 0 violations::

  before, shift fast: setup WNS 888.0 ps; hold WNS 1.3 ps, TNS 0.0 ps
  round 1: BUFx2_ASAP7_75t_R eco_shift_1 before _066501_/A2
  round 1: BUFx2_ASAP7_75t_R eco_shift_2 before _066501_/A2
  after, shift fast: setup WNS 888.0 ps; hold WNS 9.8 ps, TNS 0.0 ps

The stage's own timing read 1.3 ps where sign-off read 1.7 ps.

Sign-off after the stage
------------------------

The second sign-off run (368ae2d) gave::

  SIGNOFF PASS iex: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

.. list-table:: Worst slack in r19's second sign-off run (ps)
   :header-rows: 1

   * - Check
     - First run (f2e9867)
     - Second run (368ae2d)
   * - Setup at SS, func
     - +10.4
     - +10.4 (``gen_pipe[0].u_pipe.a1_w_data[12]`` to ``u_lsu.dc_page[22]``)
   * - Setup at SS, shift
     - +652.2
     - +652.3 (``u_ahb.register_address[1]`` to
       ``u_ahb.u_config.error_count[44]``, the crossing bound)
   * - Hold at FF, func
     - +10.0
     - +10.0 (``u_lsu.u_utlb.entry_ppn[346]`` to ``entry_ppn[377]/SI``)
   * - Hold at FF, shift
     - +1.7 (``rst_n`` to ``u_ahb.u_config.error_count[32]/D``)
     - +10.0 (the func path); from ``rst_n`` +31.0 ps to
       ``error_count[0]/D``, removal +12.5 ps at the synchronizer
   * - ``scan_en``, setup at SS / hold at FF (shift)
     - +3,007.3 / +13.3
     - +3,007.3 / +13.3

``make -k own-checks`` passed after each run. After the second,
``make check-views check-views-fail handoff check-liberty-corrections-fail
check-eco-shift-fail`` passed at f70c6eb: the six views read back (the
``shift`` views now make 5,329 object queries, every one matching), and on
the ``shift`` slow view the inputs' worst setup is ``scan_en``'s +3,007.3
ps, as in sign-off.

Run r20 then rebuilt the final flow in one clean-checkout run.
