# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

<img src="runs/r20_final.png" alt="routed layout, run r20" width="650">

## Targets and results

The figures below come from run r20 (`runs/r20_scan_enable_signoff.rst`),
release 1.1: commit f70c6eb cloned into an empty folder on a new machine,
the locked limits copied into it and a copy of them beside it, then one
uninterrupted `make place NUM_CORES=8`, `make signoff NUM_CORES=14
ROUTE_THREADS=14 SIGNOFF_CORES=14` and `signoff run signoff/iex.toml
--release`. The recorded run gave **SIGNOFF PASS** (29 groups passed,
`lock` among them; frozen, antenna, levels, faults and record not
applicable), every own check passed (`make signoff` exited with 0), and the
release run gave **SIGNOFF PASS** (30 groups, `record` included, its 27
figures within 2% of the recorded run's). `scan_en` is timed in `shift`
and meets its 5,000 ps budget with the closure margins. The layout is
r18's (release 1.0.1) cell for cell: the layout stages had the same inputs
and gave the same figures, and the new ECO shift stage found nothing to
repair. Run names refer to `runs/index.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | met: WNS +12.9 ps at SS in func mode (sign-off, extracted), +649.2 ps in shift mode; +209.5 ps at TT, +282.3 ps at FF | r20 |
| Hold and removal | 0 ps at FF, 8 ps uncertainty; the project closes with at least 5 ps (specification, Closure margins) | met: +8.5 ps at FF in func, +8.4 ps in shift; +16.7 ps at TT, +19.1 ps at SS in both modes; no endpoint under 5 ps at FF, 48 under 10 ps (`make hold-paths`) | r20 |
| `scan_en` in shift | 5,000 ps from each clock (specification, Port budgets), with the closure margins | met: setup +2,999.8 ps at SS (`u_queue.incoming[204]`/SE), hold +16.6 ps at FF (`u_regfile.gen_register[12].stored[31]`/SE); clock gates +3,172.1 ps and +43.7 ps; every one of the 7,449 scan-flop and 103 clock-gate SE pins timed | sign-off `slack` listing and `make scan-en-paths`, r20 |
| Port skew | 5% of the period (58.8 ps) | met: 43.2 ps at SS, 40.6 ps at TT, 40.1 ps at FF in func (latest `mem_tlb_inval_ack`, mean 477.3 ps at SS); in shift 50.8 ps at SS over 7,404 port registers, against the shift bar of 500 ps; r12 missed with 61.9 ps | r20 |
| Clock slew | 60 ps | met: 43.5 ps at TT | r20 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload`, r20 |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use`, r20 |
| Size | about 50,000 instances (estimate) | 56,680 logic cells after synthesis, 69,016 instances routed without fill | r20 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.7%, core 185.76 x 142.56 um (1.303:1), fixed in the floorplan stage; 56.0% after routing | r20 |
| Die area | 27,640 to 27,920 um2 | met: 27,919 um2 (190.08 x 146.88 um) | sign-off `goals`, r20 |
| Idle standard-cell power | at most 15% of full load | 7.5% in both idle windows (1.369 mW against 18.277 mW) | `make check-idle-power`, r20 |
| SLVT share | at most 25% of cells | 0% (R 52,414, L 13,115 of 65,529 cells) | `make check-slvt-share`, r20 |
| Power grid | M8 and M9 | M9 straps 0.95 um, a strap of each net every 2.9 um; M8 straps 0.288 um over the rails, a pair every 5.4 um | `flow/pdn.tcl`, r20 |
| Static IR drop | 2% per rail | met: 0.61% (4.27 mV) on VDD, 0.48% (3.37 mV) on VSS | sign-off `ir`, r20 |
| Power | measured | 45.36 mW in the workload, 36.5 mW of it in the SRAMs (9.27 mW from their views and the specification's 27.2 mW addition) | sign-off `power`, r20 |
| Routing | no router violation | met: 0 after the ECO stage | r20 |
| Gate-level simulation | every run on both netlists | 24 of 24 | r20 |
| DRC | no class of error beyond a stock block's | met | r20 |
| LVS, equivalence | pass | pass | r20 |
| Coverage | 90% of lines and branches | 99.80% of lines, 98.98% of branches | r20 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; the survivors are listed with their reasons in the specification | r20 |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state`, r20 |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7,449 flops in 8 chains, shift simulation passes | `make check-scan-shift`, r20 |
| Clock figures | measured | `clk` insertion 472.8 to 562.5 ps at SS (skew 89.8 ps), 248.6 to 311.8 ps at FF (skew 63.2 ps); `hclk` skew 3.4 ps at SS; each level of the latest and earliest path in the run's log | `make check-clock-figures`, r20 |
| Error counter saturation (mutant 14) | the counter stops at 0xFFFF | passes: 0xFFFF after 65,536 errors | `make check-error-saturation`, r20 |

## Release 1.1

Release 1.1 is run r20 at commit f70c6eb: the RTL of fac1136 (frozen), the
`shift` constraints with `scan_en` timed, the ECO shift stage, the views of
`make views` in that run, and the notes in `doc/` on r20's figures (`make
handoff`, `runs/r20_handoff.txt`). Later commits add `make scan-en-paths`
(a script that reads a finished run) and change the notes, the README and
the run records; none changes a flow stage, the constraints or the RTL.
Release 1.1 differs from release 1.0.1 (r18, 3b8e0a8) in the `shift`
constraints, the ECO shift stage and the views that these give; its layout
is r18's.

To rebuild it from a clean checkout, with the locked limits both copied in
and beside the clone (`signoff run` compares the copy beside it):

    git clone <this repository> iex && cd iex
    rsync -rl --exclude pending <locked limits>/ .
    make place NUM_CORES=8
    make signoff NUM_CORES=14 ROUTE_THREADS=14 SIGNOFF_CORES=14
    signoff run signoff/iex.toml --release
    make handoff check-views

Release 1.0 (run r14, commit
939123d) passed on one machine, and a rebuild
of it on another machine of the same kind failed hold at FF by 2.3 ps on a
scan path (`m_issue_ok` to `gen_pipe[0].u_pipe.hold/SI`), with the ECO hold
stage's closing lines misread and views that could not be used outside
this repository. Release 1.0.1 closes these (run record r18, Findings of
the release 1.0 rebuild): hold at FF holds 8.4 ps of margin, the same scan
path reads +21.7 ps, the hold stage's closing lines equal the final stage's,
and each view is read back.

Runs are not relied on to repeat exactly. r17, r18 and r20, with the same
layout flow and thread counts on three machines of the same kind, agree
through the final stage, and r20's layout equals r18's cell for cell; r19,
with the same layout flow and thread counts, parted from them at the repair
after global routing (-0.1 against +1.5 ps of setup at SS), and its ECO
shift stage repaired a shift hold path of +1.7 ps. A first attempt of r20,
cut off in the views, had matched r18 through the final stage on r19's
machine, so the machine is not the cause; the cause was not found. r17 and r18 agree in the placement,
global-route and final-stage figures kept for r17 and in all 27 figures
that `signoff run --record` writes; r17's other stage reports and digests
were not kept, so nothing more was compared. Earlier, r13 and r14 on one machine differed in one cell's
orientation after the clock-tree stage and in their wires from routing on,
and the release 1.0 rebuild parted from r14 by 4 ps of hold at FF; the cause
was not found. `make digests` prints a hash of each stage database's cells
and wires so that two builds can be compared stage by stage. The flow
therefore closes with margin (5 ps of hold at FF and of setup at SS at
sign-off) rather than on one build's wires.

## RTL freeze

The RTL is frozen at commit fac1136. The core and die outline that 50%
starting utilization and 1.3:1 give for it, 185.76 x 142.56 um and
190.08 x 146.88 um, are derived in the specification (Floorplan, Outline) and
written into the floorplan stage as fixed figures. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. CI runs coverage with the bench and the mutants.

## What is closed and what is open

Closed:

- one uninterrupted `make place` and `make signoff` from a clean checkout
  with the locked limits compared (r20, release 1.1) with SIGNOFF PASS,
  every own check passing, and the release run's SIGNOFF PASS; hold at FF
  +8.5 ps in func and +8.4 ps in shift, setup at SS +12.9 ps
- `scan_en` timed in `shift` against its 5,000 ps budget on each clock, to
  every SE pin of the 7,449 scan flops and 103 clock gates: setup +2,999.8 ps
  at SS and hold +16.6 ps at FF in r20; the cross pairings of its two input delays bounded to one shift
  period; the `shift` SDC views written from these constraints and read back
  (input setup from `scan_en` as in sign-off)
- the ECO shift stage on the routed database: `shift` hold paths under 8 ps
  at FF that `func` cannot see repaired with delay cells (two BUFx2 on the
  `rst_n` bypass input in r19, none needed in r20), any other path under the
  margin stopping the stage (`make check-eco-shift-fail`)
- the findings of the release 1.0 rebuild (run record r18): hold margin
  kept by the ECO stage's repair to 10 ps and the ECO hold stage's 8 ps aim
  with delay cells; the ECO hold stage's closing lines equal the final
  stage's (+12.9 ps setup at SS, +9.8 ps hold at FF in the flow's timing);
  the four clock buffers without loads removed in the clock-tree stage;
  stand-alone SDC views per mode and corner; Liberty corrections per port
  group and corner; the netlist, SPEF and SDC views read back in fresh
  sessions
- the specification, the interface (every port and register in tables, and
  the outcome wherever requests meet), the rebank note and the integration
  notes on r20's measured figures (`make handoff`), and the review table in
  `doc/`
- the full-size RTL (frozen), the reference model and the twelve-run
  testbench; all runs pass on the RTL and on both netlists, and coverage and
  mutants meet their bars
- the constraints for `func` and `shift`, and the flow from RTL to GDS and
  hand-off views, with a content stamp for each stage, an ECO stage on the
  routed database, an ECO clean-up stage for the router's markers, an ECO
  hold stage on fresh parasitics and an ECO shift stage
- the frozen outline as fixed figures in the floorplan stage, within the die
  area goal (27,919 um2)
- the supply grid on M8 and M9, with the sign-off power sources generated by
  the grid stage and held to it by the `rebuilt` group
- port skew (r12's open item): the clock-tree stage moves late branches ahead
  of their delay buffer, and the micro-TLB's entry registers are no longer
  the latest port registers
- SRAM clock pins within the SRAM's slew tables (ICGx3 gates)
- layout pictures by unit, a drop map, and CI in about 17 minutes
- the own checks (four-state run, SLVT share, idle power, clock figures with
  each level of the clock path, scan shift, error counter saturation), each
  shown to fail on a broken input

Open:

- Clock insertion is 473 to 563 ps at SS (r20), about 45% of the period;
  most of it is the tree builder's delay-buffer padding of the free branches
  to the depth of the gated ones (specification, Clock tree). Fewer gate
  levels would shorten it at some cost in idle power (7.5% against 15%), an
  RTL change after the freeze that has not been made.
- The M8 straps meet the limit but change the drop by 0.01 mV: the SoC feeds
  every M9 strap at the same rows, so little current flows between them.
- The ECO hold stage's delay-cell step with its ECO route has not run in a
  full build: in r18 and r20 hold at FF was already above its 8 ps aim when
  the stage began. A probe with the aim raised to 14 ps on r18's clean-up
  database added 194 delay cells, routed them with 0 violations and closed
  at +13.7 ps of hold at FF and +12.9 ps of setup at SS, but was not taken
  through sign-off; its five rounds of Vt swaps (525 cells) left hold at FF
  0.8 ps lower than before them (run record r18).
- The cause of the run-to-run differences of r13 and r14 (one cell's
  orientation after the clock-tree stage), and of r19 against r18 and r20
  (from the repair after global routing on), was not found.
- The flow's final stage reads hold at FF +9.8 ps where sign-off reads
  +8.5 ps on an input port path (r18, r20), and the ECO shift stage read
  +9.8 ps in `shift` on the `rst_n` bypass path to
  `u_ahb.u_config.error_count[32]` where sign-off reads +8.4 ps (r20); the
  flow picks the port delays'
  reference register with both corners loaded, sign-off with one. Not traced
  further.
- In r13 and r14 the ECO stage's own router stopped with 155 markers after
  a DRT-1231 restart, which the clean-up stage removed; r18's ECO stage
  routed with 0 violations (as r20's), so the clean-up stage had nothing to do.

Weaknesses found and not removed:

- The mutant check counts mutant 14 (error counter saturation) as a survivor,
  since its run takes about 34 CPU seconds against the check's 12;
  `make check-error-saturation` shows the case.
- The bench answers a redirect only four cycles after it leaves.
- The Liberty views carry no on-chip-variation derate, uncertainty or input
  driver, and each output has one clock-to-output arc from its late paths,
  since that is what the model writer gives: an arc reads up to 119.2 ps
  more setup margin (`mem_` inputs at SS; 512.3 ps on `rst_n`, whose
  maximum-delay bound no arc carries) and 154.7 ps more hold margin
  (`dec_` outputs at SS) than the slice's own timing at the same port (r20).
  The integration notes (Liberty corrections) give the correction per port
  group, direction, check and corner; with it every group lies within
  2.0 ps of the slice's own timing.
- Sign-off's timing listing keeps the worst path of each endpoint only, so
  it can show a port with more margin than its worst path has (`dec_valid`
  +194.4 ps against +116.5 ps at SS in r20); the integration notes quote
  `make handoff`'s worst path of any port.
- The clock-slew split leaves clock buffers that drive nothing, by moving
  every sink of a buffer to new buffers beside it (four in r13, r14 and
  r18). The clock-tree stage removes them after its timing repair and stops
  if `check_loads` then finds one, and the own check `make check-loads`
  runs it again on the final database.
- Re-enabling the cache lets one memory operation issue in the first core
  cycle after the CTRL write; it runs uncached beside the walk and is not
  allocated (specification, Cache disabled; interface, Cache enable set
  again). The result is correct.
- Parity injection armed before a miss writes its victim invalid corrupts
  only that write; the fill then overwrites it, no error is counted and the
  injection has cleared itself (interface, CTRL write while a miss is in
  progress).
- `scan_en` reaches its 7,552 SE pins through a chain of buffers that the
  flow's slew repair built (24 BUFx16f and a BUFx2 on the latest path,
  1,820.2 ps from the pin at SS in r20) rather than a balanced tree; it
  meets its budget with 2,999.8 ps to spare, but a faster test clock would
  meet the chain first.
- Capture is timed only at the 10 ns shift period (the `shift` constraints
  with `scan_en` free); no constraint set times an at-speed capture at
  850 MHz, and the Liberty views, written in `func` only, have no arc for
  `scan_en` (its budget is in the `shift` SDC views).
- The layout picture colours registers and gates by unit; synthesis renames
  the logic cells, so most cells are grey.

## Views

`make views`, part of `make signoff`, builds the hand-off views from the final
database into `build/iex/views/`. Each Liberty and SDC view is written in an
OpenROAD session of its own with only its corner loaded, so that no corner
borrows another's figures.

| View | File | Made by |
|---|---|---|
| GDS | `iex.gds` | copy of `build/iex/6_final.gds`, streamed by KLayout from the final DEF with each cell an instance of its library layout (the SRAMs are empty cells) |
| LEF | `iex.lef` | `write_abstract_lef -bloat_occupied_layers` in `flow/views.tcl` |
| Liberty | `iex_slow.lib`, `iex_typical.lib`, `iex_fast.lib` | `write_timing_model` in `flow/views.tcl`, from the `func` constraints without driving cells and with the driving cell's input slews |
| Netlist | `iex.v` | `write_verilog` in `flow/views.tcl`, without spacer, tap and endcap cells |
| SPEF | `iex_slow.spef`, `iex_typical.spef`, `iex_fast.spef` | copies of `build/iex/6_final.spef`, since the kit has one set of extraction rules |
| SDC | `iex_func_slow.sdc`, `iex_func_typical.sdc`, `iex_func_fast.sdc`, `iex_shift_slow.sdc`, `iex_shift_typical.sdc`, `iex_shift_fast.sdc` | `scripts/write_sdc_view.tcl`, from `constraints/iex_func.sdc` or `iex_shift.sdc` and the final database, one mode and corner a session |

Each SDC view stands alone: it sources nothing and defines no procedure. The
constraints count the port delays from one register's clock arrival (the
register at the mean arrival, `-reference_pin`); the view writes each delay as
a number counted from the clock edge at the clock port, that register's late
arrival added for `-max` and its early arrival for `-min`, so the numbers
carry the slice's insertion at that corner. Each file's comments name the
reference register and its arrival. The integration notes give the insertion
at each corner (Clocks).

The OpenROAD release here times the kit's clock gates wrongly when their
`ENA` or `SE` input is held at 1: the CLK to GCLK arc is conditional on
`(ENA) + (!ENA * SE)`, and the timer then disables the unconditional arc, so
GCLK never rises and every register behind a gate goes untimed. In `shift`
mode (`scan_mode` forces every gate's enable, and `scan_en` was then held at
1 too) that left 9,250 endpoints unconstrained in the first `shift` views.
`scripts/write_sdc_view.tcl`, `scripts/check_views.tcl` and the ECO shift
stage (`flow/clock_gate_liberty.tcl`) therefore read the clock-gate libraries
from a temporary copy without that condition; a chip analysis in the same
tool must do the same (`signoff help closing` documents the behaviour, and
sign-off times these registers).

`make check-views` reads the views back, one mode and corner a fresh
OpenROAD session: the netlist view with the kit's LEF and Liberty alone,
the SPEF view on it, and the SDC view, then times the slice. On r20's views
all six sessions passed: the netlist linked (65,541 instances of 131 cells,
every cell with LEF and Liberty), the SPEF annotated every driver with a
load (66,724 of 66,762; the 38 others drive nothing, such as unused
`ahb_hwdata` inputs), every object query of the SDC matched (5,321 in func,
5,329 in shift), `check_setup` was clean, and all 1,060 signal ports had a
delay. Timed on the views, setup at SS read +12.9 ps and hold at FF +8.5 ps
in func (+8.4 ps in shift), as sign-off, and input setup in shift at SS
+2,999.8 ps from `scan_en`. `make check-views-fail` fails as it
should on a copy with one port renamed. The integration notes give each
session's figures (Read-back of the views), and the Liberty corrections per
port group and corner (`make handoff`).

## Use

Tools needed on the machine: the sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, GNU make and
Python 3 with NumPy, with ASAP7 and the OpenROAD-flow-scripts platform files
under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci NUM_CORES=8` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through a quick placement (no timing-driven placement, no repair), then the floorplan and scan check and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching into `build/iex/` |
| `make gds` | the flow on to the clock tree, routing, extraction, the ECO, ECO clean-up, ECO hold and ECO shift stages, finish, GDS and the placement and routed pictures |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS and the views, every group of `signoff` (with `--record` into `runs/signoff.csv`), then the project's own checks whatever the verdict |
| `make handoff` | after `make signoff`: the figures of the integration and rebank notes into `build/iex/reports/handoff.txt` (one timing session a corner), the Liberty corrections into `liberty_corrections.tsv` and each Liberty arc against the slice's own timing into `liberty_vs_sta.txt` |
| `make check-views check-views-fail` | after `make views`: each SDC view read back with the netlist and SPEF views in a fresh session, one mode and corner a session; then a copy with one port renamed, which must fail |
| `make hold-paths` | after `make signoff`: the worst hold paths at FF with both clock paths, and the count of endpoints under 5 and 10 ps |
| `make scan-en-paths` | after `make signoff`: the worst setup at SS and hold at FF from `scan_en` to the SE pins of the scan flops and of the clock gates, with the `shift` constraints (`SCAN_EN_SDC`, `SCAN_EN_TAG` and `REQUIRE_PATHS=0` for constraints that time no such path), into `build/iex/reports/scan_en_paths_*.txt`; it fails where no path is timed unless told otherwise |
| `make digests` | a hash of each stage database's cells, places and wires, to compare two builds stage by stage |
| `make checks own-checks-fail` | runs each own check on a broken input and expects it to fail (`make checks` includes `check-eco-shift-fail`, the ECO shift stage on shift constraints with 300 ps of hold uncertainty, after `make eco`) |
| `make check-error-saturation` | the bench's long error-counter saturation run (about 2 minutes with its build) |

CI takes 8 to 18 minutes, by machine: a clean-clone trial of `.ci/run` at commit 9802e5f
(`env -i`, empty HOME, `nice 19`, beside the clock-tree stage of run r13)
passed in 952 s, the CI run on main at fe6d7af passed in 1,044 s, and a
clean-clone trial at 3530437 (the same way, beside nothing heavier than a
timing session) passed in 992 s; the CI run on main at 3b8e0a8 passed in
1,055 s, and a clean-clone trial at b2724d9 (`env -i`, empty HOME,
`nice 19`, on the machine of r18, beside a timing probe) in 455 s. The
CI run on main at 11db9a4 passed in 466 s, and clean-clone trials at
f70c6eb and d2b435c (the flow and test command of release 1.1; `env -i`,
empty HOME, `nice 19`) in 583 s on r19's machine and 586 s on r20's, the
second beside r20's read-back checks; a trial at 013e7f0 (`env -i`, empty
HOME, on r20's machine with nothing beside it) passed in 487 s. Synthesis (349 s) and the early
sign-off run (109 s) are
the longest steps; the quick placement took 130 + 170 s, where r12's CI spent
1,839 s in timing-driven global placement alone.

`build/` holds every generated file and may be a link to a cache folder.
`signoff/iex.power.toml`, the sign-off power sources, is generated by the
power-grid stage (`flow/pdn.tcl`) and held to it by the `rebuilt` group.
`runs/signoff.csv` is written by `signoff run --record`; the committed copy
comes from run r20. `runs/r13_drop.png` is drawn by `scripts/drop_map.py`
from the sign-off `ir` group's voltage lists.
