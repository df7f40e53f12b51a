# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

![routed layout, run r12](runs/r12_final.png)

## Targets and results

The design is not signed off: `signoff` gives SIGNOFF OPEN, with one open
item, port skew. The figures come from run r12, a whole `make signoff` from a
clean checkout: the flow from the clock tree to the views ran at commit
22ffa53 (RTL of fac1136; synthesis and placement were built at aeaa9b4, whose
inputs to those stages are the same), and the sign-off run at 03fc54e, whose
only change is the pending list. `signoff` passed 26 groups; `clocks` is
open on its pending row. Run names refer to `runs/index.rst`, where each run
has its record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | met: WNS +5.1 ps at SS in func mode (sign-off, extracted), +645.3 ps in shift mode | r12 |
| Hold and removal | 0 ps at FF, 8 ps uncertainty | met: +4.5 ps at FF, +12.0 ps at TT, +19.0 ps at SS, in both modes | r12 |
| Port skew | 5% of the period (58.8 ps) | 61.9 ps at SS on 23 of 1,727 port registers (latest `u_lsu.u_utlb.entry_vpn[167]`); met at TT (45.1 ps) and FF (43.1 ps) | r12 |
| Clock slew | 60 ps | met: 40.9 ps at TT | r12 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload`, r12 |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use`, r12 |
| Size | about 50,000 instances (estimate) | 56,666 logic cells after synthesis, 69,102 instances routed without fill | r12 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.7%, core 185.76 x 142.56 um (1.303:1), die 190.08 x 146.88 um; 56.0% after routing | r12 |
| Idle standard-cell power | at most 15% of full load | 7.8% in both idle windows (1.44 mW against 18.33 mW) on the routed database | `make check-idle-power`, r12 |
| SLVT share | at most 25% of cells | 0% | `make check-slvt-share`, r12 |
| Static IR drop | 2% per rail | met: 0.61% (4.28 mV), worst rail | sign-off `ir`, r12 |
| Power | measured | 45.4 mW in the workload, 36.5 mW of it in the SRAMs (Liberty and the specification's addition) | sign-off `power`, r12 |
| Routing | no router violation | met: 0 after routing and after the ECO stage | r12 |
| Gate-level simulation | every run on both netlists | 24 of 24 | r12 |
| DRC | no class of error beyond a stock block's | met in the 60 of 300 windows drawn (r11's M7.W.2 markers gone with six-cut tag stacks) | r12 |
| LVS, equivalence | pass | pass | r12 |
| Coverage | 90% of lines and branches | 99.80% of lines, 98.98% of branches | r12 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; the five survivors are listed with their reasons in the specification | r12 |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state`, r12 |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7,449 flops in 8 chains, shift simulation passes | `make check-scan-shift`, r12 |
| Clock figures | measured | `clk` insertion 469.4 to 585.7 ps at SS (skew 116.2 ps), 245.5 to 321.0 ps at FF; `hclk` skew 3.4 ps | `make check-clock-figures`, r12 |
| Error counter saturation (mutant 14) | the counter stops at 0xFFFF | passes: 0xFFFF after 65,536 errors, 33.7 CPU s | `make check-error-saturation`, r12 |

## RTL freeze

The RTL is frozen at commit fac1136. The core and die outline that 50%
starting utilization and 1.3:1 give for it, 185.76 x 142.56 um and
190.08 x 146.88 um, are derived in the specification (Floorplan, Outline).
From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. CI runs coverage with the bench and the
mutants.

## What is closed and what is open

Closed:

- the specification, the interface, the rebank note, the integration notes
  and the review table in `doc/`
- the full-size RTL (frozen), the reference model and the twelve-run
  testbench; all runs pass on the RTL and on both netlists, and coverage and
  mutants meet their bars
- the constraints for `func` and `shift`, and the flow from RTL to GDS and
  hand-off views, with a content stamp for each stage and an ECO stage on the
  routed database
- whole `make signoff` runs from a clean checkout (r08, r11, r12), with every
  group of `signoff` and every own check run to a verdict
- setup, hold and removal in both modes at every corner, clock slew, DRC,
  static drop, routing, gate-level simulation, LVS and equivalence (r12)
- the own checks (four-state run, SLVT share, idle power, clock figures, scan
  shift, error counter saturation), each shown to fail on a broken input

Open (each sign-off miss stands on `signoff/pending` with its figure):

- port skew at SS, 61.9 ps against 58.8 ps on 23 of 1,727 port registers in
  r12, the latest a micro-TLB entry register. These registers come late out
  of the tree builder itself: the placement estimate read them 67 to 68 ps
  after the mean before any clock-slew split. The clock-slew buffers now
  stand beside the buffer they split (r11's miss lay behind one placed in
  series); which of the 23 registers, if any, lie behind a clock-slew buffer
  was not read. The fix for the micro-TLB branch (its leaf buffers in
  the clock-tree stage, or a scripted ECO on the routed database) has not
  been made or run.
- the mutant check still counts mutant 14 (error counter saturation) as a
  survivor, since its run takes about 34 CPU seconds against the check's 12;
  the own check `make check-error-saturation` shows the case. The bench
  answers a redirect only four cycles after it leaves.
- CI takes 40 to 50 minutes, most of it global placement.

## Use

Tools needed on the machine: the sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, GNU make and
Python 3, with ASAP7 and the OpenROAD-flow-scripts platform files under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci NUM_CORES=8` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through placement, then the floorplan check and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching into `build/iex/` |
| `make gds` | the flow on to the clock tree, routing, extraction and ECO, finish and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS and the views, every group of `signoff` (with `--record` into `runs/signoff.csv`), then the project's own checks whatever the verdict |
| `make checks own-checks-fail` | runs each own check on a broken input and expects it to fail |
| `make check-error-saturation` | the bench's long error-counter saturation run (about 2 minutes with its build) |

`build/` holds every generated file and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`; the
committed copy comes from run r12.
