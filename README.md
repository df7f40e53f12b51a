# Sheepshead-IEX

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. Each cycle it groups up to three decoded operations into a
dependency-free bundle, reads their operands from a banked 32 x 64-bit register
file through a crossbar with full bypass, and executes them in two integer pipes
and a load/store pipe with a 16-entry micro-TLB and a 16 KB four-way data cache
in twelve SRAM macros. It is one flat block, `iex`, on ASAP7 at 850 MHz.

![placed layout, run r02](runs/r02_place.png)

## Targets and results

Figures come from commit e613df2 (RTL and flow) unless the row says otherwise.
The run names refer to `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1176 ps) at SS, 5% OCV | setup WNS -195.3 ps after placement | r02 |
| Hold | at FF, 8 ps uncertainty | -2.3 ps after placement | r02 |
| Sustained throughput | at least 2.4 operations per cycle | 2.567 | bench, test=workload |
| Load-to-use | at most 5 cycles | 4 | bench, test=load_to_use |
| Instances | about 50,000 (estimate) | 56,515 cells after synthesis without ABC buffers | r02 |
| Starting utilization, aspect | 50%, 1.3:1 | 50.1%, 183.60 x 142.56 um | r02 |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| SLVT share | at most 25% of cells | 0% | r02 |
| Static IR drop | 2% per rail | not signed off; placement estimate 2.1% on VSS for cells, SRAM grid open | r02 |
| Coverage | 90% of lines and branches | passes (signoff coverage) | |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | |

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the
full-size RTL, the reference model and the twelve-run testbench (all runs pass,
coverage passes), the constraints for both modes, and the flow through
placement.

Open: setup timing after placement (r02 misses by 195 ps at the decode port),
one mutant short of the bar, scan insertion, clock tree, routing, GDS, the
hand-off views and every sign-off group beyond `lock`, `design`, `bench` and
`coverage`. Each miss stands in `signoff/pending`. The design is not signed off.

## Use

Tools needed on the machine: the sign-off command `signoff`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, with ASAP7 and OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, the early sign-off run on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/iex/` |
| `make checks` | runs each own check on a broken input and expects it to fail |

`build/` holds every generated file and may be a link to a cache folder.
