# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

![routed layout, run r11](runs/r11_final.png)

## Targets and results

The design is not signed off. The figures come from run r11, a whole
`make signoff` from a clean checkout: the flow ran at commit 818d136 (RTL of
fac1136; synthesis and placement were built at 7264c04, whose inputs to those
stages are the same), and `signoff` gave SIGNOFF FAIL with 24 groups passed.
Three groups failed: `slack` only because its three pending rows no longer
failed, `clocks` on port skew (59.8 ps against 58.8 ps) and on its stale
slew row, and `drc` on one rule, M7.W.2. The pending list has since been
brought to the two real misses, and a run of `signoff run --only
slack,clocks,drc` with it is described in the run's record. A later commit
gives the tag macros' supply stacks six cuts for the DRC miss; no run has
used it yet. Run names refer to
`runs/index.rst`, where each run has its record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | met: WNS +6.8 ps at SS in func mode (sign-off, extracted), +647.3 ps in shift mode | r11 |
| Hold and removal | 0 ps at FF, 8 ps uncertainty | met: +2.6 ps at FF, +16.4 ps at SS, in both modes (`rst_n` removal included) | r11 |
| Port skew | 5% of the period (58.8 ps) | 59.8 ps at SS on 5 of 1,727 port registers (`u_complex.xr_rd[3]`, behind a clock-slew buffer); met in r09 | r11, r09 |
| Clock slew | 60 ps | met: 46.1 ps at TT (87.8 ps in r09, before the leaf-net split) | r11 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload`, r11 |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use`, r11 |
| Size | about 50,000 instances (estimate) | 56,666 logic cells after synthesis, 69,474 instances routed without fill | r11 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.7%, core 185.76 x 142.56 um (1.303:1), die 190.08 x 146.88 um | r11 |
| Idle standard-cell power | at most 15% of full load | 7.8% in both idle windows (1.42 mW against 18.33 mW) on the routed database | `make check-idle-power`, r11 |
| SLVT share | at most 25% of cells | 0% | `make check-slvt-share`, r11 |
| Static IR drop | 2% per rail | met: 0.59% (4.11 mV), worst rail | sign-off `ir`, r11 |
| Power | measured | 45.4 mW in the workload, 36.5 mW of it in the SRAMs (Liberty and the specification's addition) | sign-off `power`, r11 |
| Routing | no router violation | met: 0 after routing and after the ECO stage | r11 |
| Gate-level simulation | every run on both netlists | 24 of 24 | r11 |
| DRC | no class of error beyond a stock block's | 32 markers of M7.W.2 (M7 wider than 640 nm) in the 60 of 300 windows drawn, at the eight-cut supply stacks on the tag macros | r11 |
| LVS, equivalence | pass | pass | r11 |
| Coverage | 90% of lines and branches | 99.80% of lines, 98.98% of branches | r11 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; the five survivors are listed with their reasons in the specification | r11 |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state`, r11 |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7,449 flops in 8 chains, shift simulation passes | `make check-scan-shift`, r11 |
| Clock figures | measured | `clk` insertion 450.0 to 565.8 ps at SS (skew 115.8 ps, 147.9 ps in r08), `hclk` skew 3.1 ps | `make check-clock-figures`, r11 |
| Error counter saturation (mutant 14) | the counter stops at 0xFFFF | passes: 0xFFFF after 65,535 to 65,538 errors, 20.3 CPU s | `make check-error-saturation` at 28293ec, not part of r11 |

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
- whole `make signoff` runs from a clean checkout (r08, r11), with every group
  of `signoff` and every own check run to a verdict
- setup, hold and removal in both modes at every corner, clock slew, static
  drop, routing, gate-level simulation, LVS and equivalence (r11)
- the own checks (four-state run, SLVT share, idle power, clock figures, scan
  shift, error counter saturation), each shown to fail on a broken input

Open (each sign-off miss stands on `signoff/pending` with its figure):

- DRC rule M7.W.2: the M4-to-M9 supply stacks on the tag macros' bars take
  eight cuts at 0.114 um across the 0.95 um M9 strap, which makes their M7
  pads 0.83 um wide against a 640 nm maximum (32 markers in the 60 windows
  drawn in r11, all over tag macros 1 and 2). The data macros' two-cut stacks
  make 0.146 um pads. Run r08, on the earlier grid, had none. The power-grid
  stage now puts six cuts in a tag stack (0.602 um pads, read from its
  database), but no run has yet taken that grid through routing and
  sign-off.
- port skew, 59.8 ps against 58.8 ps on 5 of 1,727 port registers in r11: the
  clock-slew split puts a BUFx8 ahead of registers such as
  `u_complex.xr_rd[3]` after the tree has been balanced, so they are clocked
  about 40 ps later than their neighbours. The split belongs in the tree
  builder's clustering, or its buffers' delay must be balanced.
- the mutant check still counts mutant 14 (error counter saturation) as a
  survivor, since its run takes 20 CPU seconds against the check's 12; the
  own check `make check-error-saturation` shows the case. The bench answers a
  redirect only four cycles after it leaves.
- CI takes about 43 minutes, most of it global placement.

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
committed copy comes from run r11.
