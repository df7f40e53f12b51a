r18: release 1.0.1, one uninterrupted clean-checkout run at 3b8e0a8
===================================================================

Commit 3b8e0a8 was cloned into an empty folder on a newly started machine
of the project's kind (15 cores), the locked limits were copied into the
clone (``rsync -rl --exclude pending``) and a copy of the locked-limit
folder was laid beside it, where ``signoff run`` looks for it. One shell
script then ran ``make place NUM_CORES=8``, ``make signoff NUM_CORES=14
ROUTE_THREADS=14 SIGNOFF_CORES=14`` and ``signoff run signoff/iex.toml
--release -j 10 --out build/signoff/release``, from 14:38 to 16:38
(UTC), with no stage stopped, edited or run twice. The flow is that of
80187ab (r17); the commits after it change only the README, the run
records, the integration notes and ``runs/signoff.csv`` (r17's record). ``make signoff`` exited with 0.

The own scripts that read the finished run without changing it (``make
check-views check-views-fail handoff check-liberty-corrections-fail
check-unloaded-buffer digests``) ran in the clone at the same commit,
beside the recorded sign-off run and its own checks. ``make hold-paths``
failed there (below) and was mended in 9d872ce, 6f71439 and ae8d33e, which
ran on r18's final database after the release run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
   * - Placement, setup WNS / TNS at SS (ideal clocks), hold at FF
     - -36.3 ps / -2.93 ns, +2.3 ps, 65,287 instances (as r13, r14 and r17)
   * - Clock tree, after timing repair, setup / hold at SS, hold at FF
     - +30.6 / +16.6 ps, +4.1 ps; the four buffers without loads removed
       (``clkbuf_2_0_0_u_lsu.u_miss.job_clk``,
       ``clkbuf_2_1_0_u_lsu.u_miss.job_clk``,
       ``clkbuf_4_15__f_u_lsu.ag_clk``, ``delaybuf_41_clk``) and
       ``check_loads`` passed; 68,457 instances
   * - Global route, before / after repair, setup at SS, hold at FF
     - -43.4 / +1.5 ps, -6.9 / +6.0 ps
   * - Detailed route, flow extraction, setup at SS / hold at FF
     - -36.1 / -4.1 ps, 39 slew violations
   * - ECO stage
     - 153 cells added, 326 Vt swaps, 300 nets routed again; before routing
       +12.9 ps setup at SS and +10.0 ps hold at FF; 0 router violations
   * - ECO clean-up stage
     - 0 markers to mend
   * - ECO hold stage
     - hold at FF +9.8 ps on entry, above its 8 ps margin: no swap and no
       buffer; closing lines setup +12.9 ps at SS, hold +9.8 ps at FF
   * - Final stage, flow extraction, setup at SS / hold at FF
     - +12.9 / +9.8 ps; 69,016 instances without fill, 14,826.5 um2, 56.0%

Stage times (s): synthesis 134, floorplan 10, power grid 55, scan swap 3,
global placement 541, stitching 2, detailed placement 113 (8 threads);
clock tree 511, routing 1,408, extraction 107, ECO 555, clean-up 2,
extraction 116, hold 84, final 203, GDS 13, pictures 9, views 561
(14 threads); sign-off 863 at ``-j 14``. This machine ran most stages in
about half of r14's time.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 14`` inside ``make signoff``
gave::

  SIGNOFF PASS iex: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

``lock`` compared the 31 locked files with the copy beside the clone
(0 missing or changed, 0 pending rows off the locked list). The recorded
``runs/signoff.csv`` equals the committed one, which r17 wrote on the
machine before this one: the 27 figures agree exactly.

.. list-table::
   :header-rows: 1

   * - Group
     - r18
   * - slack
     - 48 of 48: setup +12.9 ps at SS (``gen_pipe[1].u_pipe.ex_op[198]`` to
       ``u_redirect.mispredict_target[26]``), +209.5 ps at TT, +282.3 ps
       at FF (func), +649.2 ps at SS (shift); hold +19.1 ps at SS, +16.7 ps
       at TT, +8.5 ps at FF in func (``dec_op[252]`` to
       ``u_queue.incoming[252]``) and +8.4 ps at FF in shift (``rst_n`` to
       ``u_ahb.u_config.error_count[32]``)
   * - clocks
     - 16 of 16: port skew 43.2 ps at SS (latest ``mem_tlb_inval_ack``,
       mean 477.3 ps), 40.6 ps at TT, 40.1 ps at FF, against 58.8 ps; clock
       slew 43.5 ps at TT
   * - ir, power, grid, rebuilt
     - drop 0.61% (4.27 mV) on VDD, 0.48% (3.37 mV) on VSS; 45.36 mW in the
       workload; the committed power sources equal the grid stage's
   * - routing, drc, lvs
     - pass: 0 router violations, 0 opens and shorts, no marker outside the
       21 rules that stock blocks break
   * - goals
     - ipc 2.507, load-to-use 4, die area 27,919 um2 within 27,640 to
       27,920 um2
   * - coverage, mutants
     - 99.80% of lines, 98.98% of branches; 27 of 30 mutants, 18 of 20 in
       control logic
   * - every other group
     - pass

Own checks
----------

``make -k own-checks`` inside ``make signoff`` on the final database:

- four-state run: 903 samples of 10 control outputs, none unknown
- SLVT share: 0.00% (R 52,414, L 13,115 of 65,529 cells)
- idle power, typical corner, extracted parasitics: standard cells
  18.277 mW in the load window, 1.369 mW in both idle windows (7.5%)
- clock figures: ``clk`` at SS, 7,407 registers, insertion 472.8 to
  562.5 ps (mean 508.5 ps, skew 89.8 ps), the twelve SRAMs 494.3 to
  523.8 ps; at FF 248.6 to 311.8 ps (skew 63.2 ps); ``hclk`` skew 3.4 ps
  at SS
- scan shift: 7,449 flops in 8 chains (7 on ``clk`` of 1,057 or 1,058
  flops, 1 on ``hclk`` of 47) shift as described, 0 mismatches
- error-counter saturation: PERR_WAY2 reads 0000ffff after 65,536 errors,
  BENCH PASS
- loads: every buffer and inverter of the final database drives a load

Release
-------

``signoff run signoff/iex.toml --release -j 10 --out build/signoff/release``
on the same databases, started by the same script once ``make signoff``
had ended (919 s), gave::

  SIGNOFF PASS iex: 30 passed; not applicable: frozen, antenna, levels,
  faults

``lock`` again compared the 31 locked files, and ``record`` passed 29 of
29 items: every figure is listed, and the 27 figures lay within 2% of the
``runs/signoff.csv`` that the recorded run had written.

Findings of the release 1.0 rebuild, before and after
-----------------------------------------------------

A rebuild of release 1.0 (r14's commit) on another machine gave SIGNOFF
FAIL with hold at FF -2.3 ps. Its seven findings, with that rebuild's
figures and r18's:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Finding
     - Release 1.0 rebuild
     - r18
   * - 1. Hold margin
     - hold at FF -2.3 ps in both modes on ``m_issue_ok`` to
       ``gen_pipe[0].u_pipe.hold/SI``; 1 endpoint under 5 ps and 103 more
       under 10 ps; the last stage could only swap Vt
     - hold at FF +8.5 ps (func) and +8.4 ps (shift), setup at SS +12.9 ps;
       at FF in func 0 endpoints under 5 ps and 48 under 10 ps (``make
       hold-paths``). That scan path reads +21.7 ps: its capture clock
       arrives 88.1 ps after its launch clock (22.2 ps of it common and
       removed as reconvergence pessimism), because the capture branch's
       leaf buffer ``clkbuf_leaf_25_clk_regs`` with the wire ahead of it
       takes 95.2 ps against 29.6 ps for the launch branch's last buffer,
       and the ECO stage's hold repair at a 10 ps margin put a BUFx2
       (``hold13745``, 37.9 ps) on the SI net. The ECO stage repairs hold
       and setup to 10 ps on the routed database; the ECO hold stage aims
       at 8 ps and can add delay cells with an ECO route (not needed in
       r18).
   * - 2. ECO hold stage's figures
     - closing lines -633.3 ps setup at SS, -362.5 ps at FF, where the final
       stage read +8.2 ps
     - closing lines +12.9 ps setup at SS and +9.8 ps hold at FF, equal to
       the final stage's; the stage reads its figures after a full timing
       update and stops if the timer's worst slack differs from its worst
       path
   * - 3. Runs repeat on one machine only
     - wires differ from detailed routing on; r13 and r14 differ in one
       cell's orientation after the clock tree
     - r18 on a new machine repeats r17 (the machine before) in the
       placement, global-route and final-stage figures kept for r17 and in
       all 27 recorded sign-off figures; r17's other stage reports and its
       stage digests were not kept, so nothing more was compared. The cause of the
       r13/r14 difference was not found; a rerun of the clock-tree stage's
       last placement steps in three processes gave equal placements. The
       README and the specification say that runs are not relied on to
       repeat, and the flow closes with margin.
   * - 4. Dead clock cells
     - four clock buffers drive nothing
     - the same four removed in the clock-tree stage after its timing
       repair, where ``check_loads`` then passes; the own check ``make
       check-loads`` passes on the final database, and ``make
       check-unloaded-buffer`` fails as it should on a placed database with
       a buffer left without load
   * - 5. Stand-alone SDC views
     - one copy of the constraints, sourcing the sign-off command's helper
     - six views (func, shift at SS, TT, FF), port delays as numbers from
       the clock port; each read back in a fresh session (integration
       notes, Read-back of the views): every query matches, no port without
       a delay, check_setup clean
   * - 6. Liberty optimism
     - arcs up to 110 ps more setup and 44 ps more hold margin than the
       slice's own timing, without a stated correction
     - the model writer's arcs carry no derate, uncertainty or driver and
       give each output one late arc, so they cannot match by themselves;
       the generated corrections per port group, direction, check and
       corner bring every group within 2.0 ps of the slice's own timing
       (``make handoff``, integration notes, Liberty corrections)
   * - 7. Views not read back
     - netlist and SPEF never read
     - the netlist links with the kit's LEF and Liberty (65,541 instances of
       131 cells) and the SPEF annotates every net with a load (66,724 of
       66,762 drivers; the 38 left drive nothing inside the slice, unused
       inputs such as ``ahb_hwdata[10]``)

Hand-off figures and read-back
------------------------------

``make handoff`` wrote ``build/iex/reports/handoff.txt`` from r18's
databases (excerpt ``runs/r18_handoff.txt``); the integration notes and the
rebank note quote it. ``make check-views`` read each of the six SDC views
with the netlist and SPEF views in a fresh session, and ``make
check-views-fail`` failed as it should on a copy with one port renamed.
``make check-liberty-corrections-fail`` failed as it should on a table with
one slack moved by 1 ps.

``make hold-paths`` at 3b8e0a8 stopped with a Tcl error (dbWire's length
reads as a pointer in Tcl), and the first mended version crashed (signal
11) reading a path end that ``report_checks`` had freed. The clone was
brought to ae8d33e once the release run had ended, and ``make hold-paths``
there gave the figures of finding 1 (excerpt ``runs/r18_hold_paths.txt``).

Probe of the ECO hold stage's delay cells
-----------------------------------------

r18's ECO hold stage had nothing to do, so its delay-cell step did not run.
After the release run, a copy of ``flow/eco_hold.tcl`` with the hold aim
raised from 8 to 14 ps (the only change) ran on r18's clean-up database and
parasitics at 8 threads, into a scratch folder (996 s). Its summary:

- hold rounds 1 to 5 swapped 153, 115, 93, 87 and 77 cells from LVT to RVT,
  none back, and hold at FF read +9.0 ps after them, against +9.8 ps before:
  the swaps did not raise the worst hold path
- the resizer then added 194 delay cells, and the router ended with 0
  violations; the stage's note reads "wires of 0 nets removed", since the
  nets whose pins changed had no wires left when the script looked (every
  net with two or more pins had wires at the end)
- closing lines: setup +12.9 ps at SS, hold +13.7 ps at FF

The probe's database was not taken through the final stage or sign-off, so
its opens, DRC and sign-off timing were not checked.

Layout pictures
---------------

``runs/r18_final.png`` is this run's ``6_final.png`` (drawn by
``scripts/layout_image.py``); its placement picture equals r13's
(``runs/r13_place.png``) byte for byte.

Not checked
-----------

- The flow's final stage reads hold at FF +9.8 ps where sign-off reads
  +8.5 ps on an input port path; the flow loads both corners when the SDC
  picks the reference register for the port delays, and sign-off one. The
  difference was not traced further.
- Stage digests of r17 were not kept, so r17 and r18 were compared by
  their summaries and recorded figures only.
- The GDS view and the Liberty power tables were not read.
