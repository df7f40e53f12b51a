r20: release 1.1, scan_en timed in shift, one uninterrupted clean-checkout run at f70c6eb
=========================================================================================

Commit f70c6eb was cloned into an empty folder on a newly started machine
of the project's kind (15 cores), the locked limits were copied into the
clone (``rsync -rl --exclude pending``) and a copy of the locked-limit
folder was laid beside it, where ``signoff run`` looks for it. One shell
script then ran ``make place NUM_CORES=8``, ``make signoff NUM_CORES=14
ROUTE_THREADS=14 SIGNOFF_CORES=14`` and ``signoff run signoff/iex.toml
--release -j 10 --out build/signoff/release``, from 05:30 to 08:01 (UTC),
with no stage stopped, edited or run twice. ``make place`` ended at 05:47,
``make signoff`` at 07:43 with exit 0, and the release run at 08:01 with
exit 0.

f70c6eb is the flow of this change: the ``shift`` constraints with
``scan_en`` free (768016a, f2e9867), the ECO shift stage (368ae2d) and its
failing check (f70c6eb). The RTL is that of fac1136 (frozen) and the
testbench is unchanged. An earlier attempt at the same commit, on the
machine before this one (r19's), was cut off in the views when that machine
was shut down; its stage figures had matched r18's through the final stage
(ECO stage 153 cells and 326 swaps, final +12.9 / +9.8 ps, 69,016
instances), and nothing else of it is used here.

After the release run the clone was brought to d2b435c, which adds only
``make scan-en-paths`` (``scripts/scan_en_paths.tcl``), documents and run
records, and ``make -j 2 handoff check-views check-views-fail
check-liberty-corrections-fail check-eco-shift-fail check-unloaded-buffer
digests hold-paths scan-en-paths`` ran on r20's databases (08:09 to 08:23,
exit 0); no flow stage ran again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r18 (release 1.0.1)
   * - Placement, setup WNS / TNS at SS (ideal clocks), hold at FF
     - -36.3 ps / -2.93 ns, +2.3 ps, 65,287 instances
     - the same
   * - Clock tree, setup / hold at SS, hold at FF
     - +30.6 / +16.6 ps, +4.1 ps; 68,457 instances
     - the same
   * - Global route, before / after repair, setup at SS, hold at FF
     - -43.4 / +1.5 ps, -6.9 / +6.0 ps
     - the same
   * - Detailed route, flow extraction, setup at SS / hold at FF
     - -36.1 / -4.1 ps, 39 slew violations
     - the same
   * - ECO stage
     - 153 cells added, 326 Vt swaps, 300 nets routed again; 0 router
       violations
     - the same
   * - ECO clean-up stage
     - 0 markers to mend
     - the same
   * - ECO hold stage (func)
     - +12.9 ps setup at SS, +9.8 ps hold at FF on entry, above its 8 ps
       margin: nothing to do
     - the same
   * - ECO shift stage (shift, on fresh parasitics of the hold stage's
       database)
     - setup +649.2 ps at SS, +884.9 ps at FF; hold +21.2 ps at SS, +9.8 ps
       at FF (``rst_n`` through the bypass to
       ``u_ahb.u_config.error_count[32]``, which sign-off reads at +8.4 ps);
       0 endpoints under the 8 ps margin, 0 delay cells
     - not in the flow
   * - Final stage, flow extraction, setup at SS / hold at FF
     - +12.9 / +9.8 ps; 69,016 instances without fill, 14,826.5 um2, 56.0%
     - the same

The layout is r18's: the routed picture (``runs/r20_final.png``) is
byte-identical to ``runs/r18_final.png``, and ``make digests`` gives the
same placement hash for ``5_eco.odb``, ``5_eco_clean.odb``,
``5_eco_hold.odb`` and ``5_eco_shift.odb`` (002bdcd2a5d916df, 69,016
instances, 66,724 routed nets), so the ECO shift stage moved no cell. r18's
digests were not kept, so the two runs were compared by their stage
figures, sign-off figures and pictures only.

The run before this one at an equal flow up to the ECO hold stage, r19
(11db9a4, same thread counts, a machine of the same kind), parted from r18
and r20 at the repair after global routing (-0.1 ps against +1.5 ps of
setup at SS) and from there on: its ECO stage added 184 cells, and its
shift hold at FF read +1.7 ps before the ECO shift stage repaired it (run
record r19). The first attempt of r20 on r19's machine matched r18, so the
machine is not the cause; the cause of that difference was not found.

Stage times (s): synthesis 174, floorplan 11, power grid 70, scan swap 4,
global placement 634, stitching 3, detailed placement 134 (8 threads);
clock tree 671, routing 1,915, extraction 110, ECO 668, clean-up 3,
extraction 148, hold 110, extraction of the hold stage's database 128, ECO
shift 100, final 287, GDS 16, pictures 11, views 682 (14 threads). This
machine ran the stages about 1.3 times slower than r18's.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 14`` inside ``make signoff``
gave::

  SIGNOFF PASS iex: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

``lock`` compared the 31 locked files with the copy beside the clone (0
missing or changed, 0 pending rows off the locked list). The recorded
``runs/signoff.csv`` (committed with this record) differs from r18's in
four figures, all from the ``shift`` constraints: ``timed_endpoints``
39,797 (32,245), ``exceptions`` 13 (11), ``excepted_endpoints`` 23,080
(424) and ``max_delays_ns`` 11.176 (1.176). The other 23 equal r18's.

.. list-table::
   :header-rows: 1

   * - Group
     - r20
   * - slack
     - 48 of 48: setup +12.9 ps at SS (``gen_pipe[1].u_pipe.ex_op[198]`` to
       ``u_redirect.mispredict_target[26]``), +209.5 ps at TT, +282.3 ps at
       FF (func), +649.2 ps at SS in shift (``u_ahb.register_address[1]``
       to ``u_ahb.u_config.error_count[44]``, the crossing bound); hold
       +19.1 ps at SS, +16.7 ps at TT, +8.5 ps at FF in func (``dec_op[252]``
       to ``u_queue.incoming[252]``) and +8.4 ps at FF in shift (``rst_n``
       through the reset synchronizer's bypass to
       ``u_ahb.u_config.error_count[32]``); removal +12.5 ps at FF, recovery
       +536.9 ps at SS
   * - clocks
     - 16 of 16: func port skew 43.2 ps at SS (latest
       ``mem_tlb_inval_ack``, mean 477.3 ps), 40.6 ps at TT, 40.1 ps at FF,
       against 58.8 ps; shift port skew over 7,404 ``clk`` port registers
       50.8 ps at SS (latest
       ``u_lsu.u_miss.parity_error_way[1]``), 47.6 ps at TT, 47.0 ps at FF,
       against 500 ps; clock slew 43.5 ps at TT
   * - ir, power, grid, rebuilt
     - drop 0.61% (4.27 mV) on VDD; 45.36 mW in the workload; the committed
       power sources equal the grid stage's
   * - routing, drc, lvs
     - pass: 0 router violations, 0 opens and shorts, no marker outside the
       21 rules that stock blocks break
   * - goals
     - ipc 2.507, load-to-use 4, die area 27,919 um2 within 27,640 to
       27,920 um2
   * - coverage, mutants
     - 99.80% of lines, 98.98% of branches; 27 of 30 mutants, 18 of 20 in
       control logic
   * - constrained, exceptions, sdc
     - pass in both modes, with the ``scan_en`` cross pairings bounded
   * - every other group
     - pass

scan_en, before and after
-------------------------

``make scan-en-paths`` times ``scan_en`` to the SE pin of every scan flop
(7,449) and clock gate (103) on r20's final database and parasitics, one
corner a fresh session. Before, with release 1.0.1's ``shift`` constraints
(``git show 11db9a4:constraints/iex_shift.sdc``, ``SCAN_EN_TAG=release_1.0.1
REQUIRE_PATHS=0``)::

  scan flops  setup no timed path from scan_en (7449 SE pins)
  scan flops  hold  no timed path from scan_en (7449 SE pins)
  clock gates setup no timed path from scan_en (103 SE pins)
  clock gates hold  no timed path from scan_en (103 SE pins)

at both SS and FF. With ``REQUIRE_PATHS`` left at 1 the same run stopped,
as it should::

  Error: scan_en_paths.tcl, 105 scan_en_paths: no setup path from scan_en
  to the SE pin of any of the 7449 scan flops at slow

After, with the committed ``shift`` constraints, at SS::

  scan flops  setup 7449 of 7449 SE pins timed; worst +2999.8 ps at
    u_queue.incoming[204]$_DFF_P_/SE (input delay counted from clk,
    captured by clk)
  scan flops  hold  7449 of 7449 SE pins timed; worst +38.3 ps at
    u_regfile.gen_register[12].stored[31]$_DFF_P_/SE
  clock gates setup 103 of 103 SE pins timed; worst +3172.1 ps at
    u_lsu.u_dcache.g_way[1].g_half[1].u_data.u_gate.u_cell/SE
  clock gates hold  103 of 103 SE pins timed; worst +83.5 ps at
    u_lsu.u_dcache.g_tag[0].u_tag.u_gate.u_cell/SE

and at FF::

  scan flops  setup worst +3697.3 ps at u_queue.incoming[204]$_DFF_P_/SE
  scan flops  hold  worst +16.6 ps at
    u_regfile.gen_register[12].stored[31]$_DFF_P_/SE
  clock gates setup worst +3832.5 ps at
    u_lsu.u_dcache.g_way[1].g_half[1].u_data.u_gate.u_cell/SE
  clock gates hold  worst +43.7 ps at
    u_lsu.u_dcache.g_tag[0].u_tag.u_gate.u_cell/SE

Against the 5,000 ps budget on each clock and the specification's closure
margins (5 ps of setup at SS, 5 ps of hold at FF) ``scan_en`` is met: setup
+2,999.8 ps at SS and hold +16.6 ps at FF. Sign-off's own listing
(``make handoff``, shift-mode port slack) gives the same two figures for
``scan_en``. A one-off ``report_checks`` of the worst setup path at SS
(not a committed script) shows 24 BUFx16f and one BUFx2 from the pin to
``u_queue.incoming[204]``'s SE pin, 1,820.2 ps: the chain that the flow's
slew repair built.

Own checks
----------

``make -k own-checks`` inside ``make signoff`` on the final database:

- four-state run: 903 samples of 10 control outputs, none unknown
- SLVT share: 0.00% (R 52,414, L 13,115 of 65,529 cells)
- idle power, typical corner, extracted parasitics: standard cells
  18.277 mW in the load window, 1.369 mW in both idle windows (7.5%)
- clock figures: ``clk`` at SS, 7,407 registers, insertion 472.8 to
  562.5 ps (mean 508.5 ps, skew 89.8 ps), the twelve SRAMs 494.3 to
  523.8 ps; ``hclk`` skew 3.4 ps at SS
- scan shift: 7,449 flops in 8 chains shift as described
- error-counter saturation: BENCH PASS
- loads: every buffer and inverter of the final database drives a load

After the release run, at d2b435c on the same databases: ``check-views``
read the six SDC views back with the netlist and SPEF views, one mode and
corner a fresh session (func views 5,321 object queries, shift views
5,329, every one matching; 65,541 instances, 66,762 nets, 66,724 drivers
annotated, 38 without a load unannotated); on the ``shift`` views input
setup is +2,999.8 ps at SS, +3,443.9 ps at TT and +3,697.3 ps at FF, from
``scan_en``, and input hold +8.4 ps at FF, as in sign-off. The failing
checks failed as they should: ``check-views-fail`` (3 queries of
``rdr_withdrawn`` match nothing), ``check-liberty-corrections-fail``,
``check-unloaded-buffer`` and ``check-eco-shift-fail`` (300 ps of hold
uncertainty: ``hold path from dec_op[252] to u_queue.incoming[252]/D under
the margin, and ... is on no gate of scan_mode, so a delay there would move
func``). ``make handoff`` wrote the hand-off figures (excerpt in
``runs/r20_handoff.txt``); its ``func`` figures equal r18's line for line,
and it adds the ``shift`` port slack. ``make hold-paths`` gave the same
worst paths and counts as r18's excerpt.

Release
-------

``signoff run signoff/iex.toml --release -j 10 --out build/signoff/release``
on the same databases, started by the same script once ``make signoff``
had ended (1,066 s), gave::

  SIGNOFF PASS iex: 30 passed; not applicable: frozen, antenna, levels,
  faults

``lock`` again compared the 31 locked files, and ``record`` passed 29 of
29 items against the ``runs/signoff.csv`` that the recorded run had
written.

CI
--

``.ci/run`` on a clean clone of d2b435c with an empty HOME (``env -i``,
``nice 19``, beside the checks above) passed in 586 s.
