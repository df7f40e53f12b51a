# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

![placed layout, run r07](runs/r07_place.png)

## Targets and results

The figures come from commit fac1136 (runs r07 and the `signoff` groups
below) and from c2d21fc where the row names r05. Run names refer to
`runs/index.rst`, where each run has its record. The design is not signed off:
no routed database of this RTL exists yet and `signoff` has run only the groups
named below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 850 MHz (1176 ps) at SS, 5% OCV, 35 ps | WNS -21.1 ps, TNS -0.17 ns after the clock tree (placement parasitics); -29.1 ps after placement with scan flops (r05 at c2d21fc: +0.2 ps) | r07 |
| Hold | 0 ps at FF, 8 ps uncertainty | +3.1 ps at FF, +11.5 ps at SS after the clock tree | r07 |
| Setup and hold after routing | as above | not measured on this RTL (r04, earlier RTL: -319.2 ps, hold -4.5 ps) | r04 |
| Sustained throughput | at least 2.4 operations per cycle | 2.507 | bench `test=workload` |
| Load-to-use | at most 5 cycles | 4 | bench `test=load_to_use` |
| Size | about 50,000 instances (estimate) | 55,785 cells after synthesis without ABC buffers, 64,835 instances placed; planned size corrected to about 56,000 | r07 |
| Starting utilization, aspect | 50%, 1.3:1 | 49.9%, core 183.60 x 142.56 um | r07 |
| Idle standard-cell power | at most 15% of full load | 3.1% in both idle windows, an estimate on the r02 placement without a clock tree | `make check-idle-power` at dc15a08 |
| SLVT share | at most 25% of cells | 0% | r07 |
| Static IR drop | 2% per rail | not met: 420 mV on VDD at the tag macros with the specification's feed points | r04 |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff --only mutants` |
| Four-state run | no control output unknown after reset | passes (903 samples) | `make check-four-state` |
| Scan | full scan, 8 chains (7 clk, 1 hclk) | 7 chains of 1,043 or 1,044 flops on clk, 47 flops on hclk; shift simulation passed on the r04 database | r04 |

## What is closed and what is open

Closed:

- the specification, the interface, the rebank note, the integration notes
  and the review table in `doc/`
- the full-size RTL, the reference model and the twelve-run testbench; all
  runs pass, and coverage and mutants meet their bars
- the constraints for `func` and `shift`, and the flow through placement
  and the clock tree, within 30 ps of setup closure at SS with scan flops in
- a clean-clone run of `.ci/run` (about 40 minutes) at c2d21fc
- the project's own checks (four-state run, SLVT share, idle power, clock
  figures, scan shift), each shown to fail on a broken input

Open:

- setup after the clock tree (r07: -21.1 ps on the DC path into the load
  data register and on the root gate's enable)
- routing and finish of the present RTL; the scripts ran once on an earlier
  RTL (r04) and left four M4 spacing faults where data macros abut
- the SRAM supply grid, whose static drop is far over 2% (r04)
- a whole `make signoff` run from a clean checkout, and with it gate-level
  simulation, equivalence, timing, power, IR, DRC and LVS sign-off
- RTL freeze, which is not declared yet

## Use

Tools needed on the machine: the sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, GNU make and
Python 3, with ASAP7 and the OpenROAD-flow-scripts platform files under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci NUM_CORES=8` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through placement, then the floorplan check and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching into `build/iex/` |
| `make gds` | the flow on to the clock tree, routing, finish and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS, every group of `signoff`, then the project's own checks |
| `make checks own-checks-fail` | runs each own check on a broken input and expects it to fail |

`build/` holds every generated file and may be a link to a cache folder.
