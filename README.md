# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

<img src="runs/r13_final.png" alt="routed layout, runs r13 and r14" width="650">

## Targets and results

Run r17, one uninterrupted `make place NUM_CORES=8` and `make signoff
NUM_CORES=14 ROUTE_THREADS=14 SIGNOFF_CORES=14` from a clean checkout of
commit 80187ab, gave **SIGNOFF PASS** (28 groups passed; lock, frozen,
antenna, levels, faults and record not applicable), every own check passed
(`make signoff` exited with 0), and `signoff run --release` on its databases
gave SIGNOFF PASS (29 groups). The locked limits were copied into the clone,
but no locked-limit folder lay beside it, so the `lock` group compared
nothing in either run: the resolution condition of a clean rebuild with the
lock compared is not yet met, and the slice is not declared signed off from a
clean checkout. In r17 the ECO hold stage closed at setup +12.9 ps at SS and
hold +9.8 ps at FF, equal to the final stage's figures. r17's sign-off
figures per group, hand-off figures, view read-back and Liberty corrections
have not yet been read into this README; the table below is still r14's
(`runs/r14_clean_signoff.rst`). Run names refer to `runs/index.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | met: WNS +6.0 ps at SS in func mode (sign-off, extracted), +644.9 ps in shift mode; +217.6 ps at TT, +294.7 ps at FF | r14 |
| Hold and removal | 0 ps at FF, 8 ps uncertainty | met: +1.5 ps at FF, +11.7 ps at TT, +17.1 ps at SS, in both modes | r14 |
| Port skew | 5% of the period (58.8 ps) | met: 45.1 ps at SS, 43.2 ps at TT, 42.4 ps at FF (latest `mem_tlb_inval_ack`, mean 473.0 ps at SS); r12 missed with 61.9 ps | r14 |
| Clock slew | 60 ps | met: 43.2 ps at TT | r14 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload`, r14 |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use`, r14 |
| Size | about 50,000 instances (estimate) | 56,666 logic cells after synthesis, 68,763 instances routed without fill | r14 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.7%, core 185.76 x 142.56 um (1.303:1), fixed in the floorplan stage; 55.9% after routing | r14 |
| Die area | 27,640 to 27,920 um2 | met: 27,919 um2 (190.08 x 146.88 um) | sign-off `goals`, r14 |
| Idle standard-cell power | at most 15% of full load | 7.5% in both idle windows (1.375 mW against 18.277 mW) | `make check-idle-power`, r14 |
| SLVT share | at most 25% of cells | 0% | `make check-slvt-share`, r14 |
| Power grid | M8 and M9 | M9 straps 0.95 um, a strap of each net every 2.9 um; M8 straps 0.288 um over the rails, a pair every 5.4 um | `flow/pdn.tcl`, r14 |
| Static IR drop | 2% per rail | met: 0.61% (4.27 mV) on VDD, 0.48% (3.37 mV) on VSS | sign-off `ir`, r14 |
| Power | measured | 45.4 mW in the workload, 36.5 mW of it in the SRAMs (Liberty and the specification's addition) | sign-off `power`, r14 |
| Routing | no router violation | met: 0 after the ECO clean-up stage (the ECO stage's router had left 155 markers) | r14 |
| Gate-level simulation | every run on both netlists | 24 of 24 | r14 |
| DRC | no class of error beyond a stock block's | met in the 60 of 300 windows drawn | r14 |
| LVS, equivalence | pass | pass | r14 |
| Coverage | 90% of lines and branches | 99.80% of lines, 98.98% of branches | r14 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; the five survivors are listed with their reasons in the specification | r14 |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state`, r14 |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7,449 flops in 8 chains, shift simulation passes | `make check-scan-shift`, r14 |
| Clock figures | measured | `clk` insertion 467.9 to 559.9 ps at SS (skew 92.0 ps; r12 116.2 ps), 245.8 to 311.0 ps at FF; `hclk` skew 3.5 ps; each level of the latest and earliest path in the run record | `make check-clock-figures`, r14 |
| Error counter saturation (mutant 14) | the counter stops at 0xFFFF | passes: 0xFFFF after 65,536 errors | `make check-error-saturation`, r14 |

## Release 1.0

Release 1.0 is run r14 at commit 939123d: the RTL of fac1136, the flow and
constraints of that commit, the views of `make views`, and the notes in
`doc/` on r14's figures (`make handoff`, `runs/r14_handoff.txt`).
`signoff run signoff/iex.toml --record` gave SIGNOFF PASS on r14's
databases, and `signoff run signoff/iex.toml --release` on the same
databases, after the recorded run, gave **SIGNOFF PASS** (30 groups passed,
`record` included with 29 figures within 2%; frozen, antenna, levels and
faults not applicable; 1,496 s). Later commits add `make handoff` and
change the notes, the README and the run records only. Release 1.0 does not
rebuild to SIGNOFF PASS everywhere: the rebuild described above failed hold
at FF by 2.3 ps.

To rebuild it from a clean checkout:

    git clone <this repository> iex && cd iex
    rsync -rl --exclude pending <locked limits>/ .
    make place NUM_CORES=8
    make signoff NUM_CORES=14 ROUTE_THREADS=14 SIGNOFF_CORES=14
    signoff run signoff/iex.toml --release
    make handoff

Runs do not repeat exactly. Placement at 8 threads gave the same cells and
places in r12, r13 and r14, but r13 and r14, with the same clock-tree stage
inputs and 14 threads on one machine, differ in the orientation of one cell
(`_080924_`, MY against R0) after the clock-tree stage, and their wires differ
from the routing stage on (`make digests` prints a hash of each stage
database's cells and wires). Their timing summaries agreed to 0.1 ps, while
the rebuild on another machine parted from r14 by 4 ps of hold at the fast
corner. The flow must therefore close with margin rather than on one build's
wires.

## RTL freeze

The RTL is frozen at commit fac1136. The core and die outline that 50%
starting utilization and 1.3:1 give for it, 185.76 x 142.56 um and
190.08 x 146.88 um, are derived in the specification (Floorplan, Outline) and
written into the floorplan stage as fixed figures. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. CI runs coverage with the bench and the mutants.

## What is closed and what is open

Closed:

- one uninterrupted `make signoff` from a clean checkout at one commit
  (r14) with SIGNOFF PASS, every own check passing, and the release run's
  SIGNOFF PASS
- the specification, the interface (every port and register in tables, and
  the outcome wherever requests meet), the rebank note and the integration
  notes on r14's measured figures (`make handoff`), and the review table in
  `doc/`
- the full-size RTL (frozen), the reference model and the twelve-run
  testbench; all runs pass on the RTL and on both netlists, and coverage and
  mutants meet their bars
- the constraints for `func` and `shift`, and the flow from RTL to GDS and
  hand-off views, with a content stamp for each stage, an ECO stage on the
  routed database, an ECO clean-up stage for the router's markers and an ECO
  hold stage on fresh parasitics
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

- Clock insertion is 468 to 560 ps at SS (r14), about 45% of the period;
  most of it is the tree builder's delay-buffer padding of the free branches
  to the depth of the gated ones (specification, Clock tree). Fewer gate
  levels would shorten it at some cost in idle power (7.5% against 15%), an
  RTL change after the freeze that has not been made.
- The M8 straps meet the limit but change the drop by 0.01 mV: the SoC feeds
  every M9 strap at the same rows, so little current flows between them.
- Hold at FF rests on too small a margin: r14 met it by 1.5 ps, and a
  rebuild elsewhere missed by 2.3 ps on the same scan path, whose capture
  clock comes 85 ps after its launch. The ECO stage now repairs hold and
  setup to 10 ps, and the ECO hold stage aims at 8 ps for both, swapping Vt
  and then adding delay cells with an ECO route where no swap is left; the
  run that shows it on a clean checkout has not been made yet.
- The ECO hold stage's closing lines read setup -636.4 ps at SS in r14 and
  -633.3 ps on the rebuild, where the final stage read +6.0 and +8.2 ps.
  The stage now reads its figures after a full timing update and stops if
  the timer's worst slack differs from its worst enumerated path.
- The SDC views source the sign-off command's helper and compute the port
  delays inside the session; the Liberty views read up to 110 ps more setup
  and 44 ps more hold margin than the slice's own timing; the netlist and
  SPEF views have not been read back (see Views).
- The ECO stage's own router stops with 155 markers after a DRT-1231
  restart (r13 and r14); the clean-up stage that follows it removes them.

Weaknesses found and not removed:

- The mutant check counts mutant 14 (error counter saturation) as a survivor,
  since its run takes about 34 CPU seconds against the check's 12;
  `make check-error-saturation` shows the case.
- The bench answers a redirect only four cycles after it leaves.
- The Liberty views carry no on-chip-variation derate: an arc reads up to
  110 ps more setup margin and 44 ps more hold margin against its port
  budget than the slice's own timing finds at the same port (r14, integration
  notes). A chip analysis must add the slice's 5% derate itself. Each output
  has one clock-to-output arc, so the fast view gives no separate early
  figure for hold.
- Sign-off's timing listing keeps the worst path of each endpoint only, so
  it can show a port with more margin than its worst path has (`dec_valid`
  +193.8 ps against +120.7 ps at SS in r14); the integration notes quote
  `make handoff`'s worst path of any port.
- Four clock-tree buffers drive nothing in r13 and r14
  (`delaybuf_41_clk`, `clkbuf_4_15__f_u_lsu.ag_clk` and two on
  `u_miss.job_clk`). The clock-slew split leaves them, by moving every sink
  of a buffer to new buffers beside it; the clock-tree stage now removes
  them, and the final stage stops on any buffer that drives nothing.
- Re-enabling the cache: the RTL registers the permission to issue memory
  operations one cycle late, so one memory operation can issue in the first
  core cycle after the CTRL write and run uncached beside the walk, where the
  specification says the walk runs first. The result is correct, but a load
  issued there is not allocated. The RTL also waits for RR to be empty before
  the walk, where the specification names AG, DC and the miss register.
- The specification says the register file is not reset; the RTL clears all
  32 registers on every core reset. The interface leaves the contents after a
  core reset unspecified.
- A micro-TLB refill in the clear cycle advances the replacement pointer and
  writes an entry's page fields without setting it valid, where the
  specification says the pointer is unchanged. It is not visible at the ports.
- Parity injection armed while a miss writes the victim invalid corrupts only
  that write; the fill then overwrites it and no error is counted.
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
mode (`scan_en` held at 1) that left 9,250 endpoints unconstrained in the
first `shift` views. `scripts/write_sdc_view.tcl` and `scripts/check_views.tcl`
therefore read the clock-gate libraries from a temporary copy without that
condition; a chip analysis in the same tool must do the same (`signoff help
closing` documents the behaviour, and sign-off times these registers).

The views of run r17 have been written by `make signoff`; their read-back (`make check-views`) has not been run on them yet.

## Use
## Use

Tools needed on the machine: the sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, GNU make and
Python 3 with NumPy, with ASAP7 and the OpenROAD-flow-scripts platform files
under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci NUM_CORES=8` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through a quick placement (no timing-driven placement, no repair), then the floorplan and scan check and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching into `build/iex/` |
| `make gds` | the flow on to the clock tree, routing, extraction, the ECO, ECO clean-up and ECO hold stages, finish, GDS and the placement and routed pictures |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS and the views, every group of `signoff` (with `--record` into `runs/signoff.csv`), then the project's own checks whatever the verdict |
| `make handoff` | after `make signoff`: the figures of the integration and rebank notes into `build/iex/reports/handoff.txt` (one timing session a corner) |
| `make checks own-checks-fail` | runs each own check on a broken input and expects it to fail |
| `make check-error-saturation` | the bench's long error-counter saturation run (about 2 minutes with its build) |

CI takes 16 to 18 minutes: a clean-clone trial of `.ci/run` at commit 9802e5f
(`env -i`, empty HOME, `nice 19`, beside the clock-tree stage of run r13)
passed in 952 s, the CI run on main at fe6d7af passed in 1,044 s, and a
clean-clone trial at 3530437 (the same way, beside nothing heavier than a
timing session) passed in 992 s. Synthesis (349 s) and the early sign-off run (109 s) are
the longest steps; the quick placement took 130 + 170 s, where r12's CI spent
1,839 s in timing-driven global placement alone.

`build/` holds every generated file and may be a link to a cache folder.
`signoff/iex.power.toml`, the sign-off power sources, is generated by the
power-grid stage (`flow/pdn.tcl`) and held to it by the `rebuilt` group.
`runs/signoff.csv` is written by `signoff run --record`; the committed copy
comes from run r14 (equal to r13's). `runs/r13_drop.png` is drawn by `scripts/drop_map.py`
from the sign-off `ir` group's voltage lists.
