# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

![routed layout, run r08](runs/r08_final.png)

## Targets and results

The design is not signed off. The figures come from run r08, the first whole
`make signoff` from a clean checkout, at commit 4b883e2 (RTL of fac1136), where
`signoff` gave SIGNOFF FAIL with 22 groups passed. Later commits change the
supply grid, the macro gap, the clock-tree and routing repair and the bench's
reset drive, and add the ECO stage. Run r09 takes commit ca72b3b to global
routing, and run r10 is the ECO stage (b02f49e) on r08's routed database; where
a row gives their figures it names them. No whole run of the present commit has
been made. Run names refer to `runs/index.rst`, where each run has its record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | WNS -13.9 ps on 3 of 15,738 endpoints (sign-off, extracted); +6.5 ps after the ECO stage (sign-off, r10); r09 reads +36.8 ps after the tree, +3.4 ps after global-route repair and -47.6 ps on 17 endpoints in sign-off without an ECO stage | r08, r10, r09 |
| Hold | 0 ps at FF, 8 ps uncertainty | -10.3 ps at FF on 14 endpoints (`scan_in[1]` paths), met after the ECO stage (r10); removal -37.8 ps on `rst_n` in shift mode in both | r08, r10 |
| Port skew | 5% of the period (58.8 ps) | met (r09); 67.6 ps at SS for 79 of 1,727 port registers in r08 | r09, r08 |
| Clock slew | 60 ps | 87.8 ps at TT on 34 clock pins (r09); 242.8 ps on 23 in r08 | r09, r08 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload`, r08 |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use`, r08 |
| Size | about 50,000 instances (estimate) | 56,666 cells after synthesis without ABC buffers, 69,453 instances routed without fill | r08 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.7%, core 185.76 x 142.56 um (1.303:1), die 190.08 x 146.88 um | r08 |
| Idle standard-cell power | at most 15% of full load | 7.7% in both idle windows (1.40 mW against 18.15 mW) on the routed database | `make check-idle-power`, r08 |
| SLVT share | at most 25% of cells | 0% | `make check-slvt-share`, r08 |
| Static IR drop | 2% per rail | 0.59% on VDD and 0.46% on VSS on the reworked grid (sign-off, r09); 14.59% and 11.70% on the earlier grid (r08) | r09, r08 |
| Routing | no router violation | none (sign-off routing passes, r09); 4 M4 spacing faults in r08, where the data macros abutted | r09, r08 |
| Gate-level simulation | every run on both netlists | 23 of 24 in r08, where `test=resets` on the final netlist failed from a bench race; 24 of 24 with the corrected bench on r10's netlists | r08, r10 |
| DRC, LVS, equivalence | pass | pass | r08 |
| Coverage | 90% of lines and branches | 99.80% of lines, 98.98% of branches | `signoff --only coverage` at 4b883e2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; the five survivors are listed with their reasons in the specification | r08 |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state`, r08 |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7,449 flops in 8 chains, shift simulation passes | `make check-scan-shift`, r08 |
| Clock figures | measured | `clk` insertion 419.9 to 567.8 ps at SS (skew 147.9 ps), `hclk` skew 2.9 ps | `make check-clock-figures`, r08 |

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
  testbench; all runs pass on the RTL, and coverage and mutants meet their bars
- the constraints for `func` and `shift`, and the flow from RTL to GDS and
  hand-off views, with a content stamp for each stage
- one whole `make signoff` from a clean checkout (r08), with every group of
  `signoff` and every own check run to a verdict
- routing without violation and static drop within 2% (0.59% and 0.46%) on
  the reworked grid with the 15.12 um macro gap (r09)
- the own checks (four-state run, SLVT share, idle power, clock figures, scan
  shift), each shown to fail on a broken input, all passing on r08

Open (each sign-off miss stands on `signoff/pending` with its figure):

- setup (-13.9 ps) and hold (-10.3 ps) after routing in r08; the ECO stage
  meets both on that database (r10) but has not run in a whole run
- removal on `rst_n` in shift mode (-37.8 ps), which the flow did not repair,
  since it repairs with the func constraints alone; these now carry the same
  minimum for `rst_n`, which a hold repair met with two buffers on r10's
  database, but no run of the flow has used them yet
- clock slew at TT (87.8 ps against 60 ps on 34 pins in r09), at registers on
  the miss unit's gated branch that hang on the tree's upper nets
- setup in r09 (-47.6 ps on the bypass paths after detailed routing, without
  an ECO stage), and hold on `scan_in` paths (-15.1 ps)
- the mutant 14 case (error counter saturation) needs a run too long for the
  mutant check, and the bench answers a redirect only four cycles after it
  leaves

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

`build/` holds every generated file and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`; the
committed copy comes from run r08.
