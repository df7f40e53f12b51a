=================
Integration notes
=================

``iex`` is the integer issue-and-execute slice of one core, delivered as a
hardened flat block on ASAP7 at 850 MHz. The application processor places six
of them, one in each core. These notes give what the chip provides at the
slice's boundary and what it gets there. Port behaviour is specified in the
Interface document.

Measured figures come from run r20, a whole ``make place`` and
``make signoff`` from a clean checkout at commit f70c6eb that gave SIGNOFF
PASS. ``make handoff`` prints them again from any routed run, with the
sign-off run's results beside it (excerpt in ``runs/r20_handoff.txt``).

Outline and pins
================

The die is 190.08 x 146.88 um with the core 2.16 um inside each edge. The LEF
obstructs M1 to M9 over the whole outline, so the chip routes nothing over the
slice below the Pad layer. Every pin is 0.024 x 0.084 um, at least 0.192 um
from the next and 5 um or more from a corner. Positions are along the edge from
the die's lower-left corner, as read in r20's LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Run (r20)
   * - North
     - ``rdr_``, then ``dec_``
     - 357
     - M5
     - x = 23.68 to 92.03 um
   * - East
     - ``mem_``
     - 388
     - M4
     - y = 5.05 to 79.36 um
   * - West
     - ``cpx_``
     - 213
     - M4
     - y = 74.56 to 115.26 um
   * - South
     - ``scan_``, the clocks and resets, ``ahb_``
     - 104
     - M5
     - x = 84.54 to 87.80 um (scan), 124.09 to 124.67 um (clocks and
       resets), 146.36 to 161.92 um (AHB)

Each run is centred over the cells on its ports after a first placement, so a
new placement can move it. The edges and layers are fixed by the floorplan.

Clocks
======

- ``clk`` is the core clock at 850 MHz and ``hclk`` the AHB fabric clock at
  400 MHz, asynchronous to ``clk``. Every crossing between them is inside the
  slice.
- In scan shift both clocks run at 100 MHz under the same names.
- No clock is divided or generated inside the slice.
- In r20 the four pins of the south run are ``clk`` at x = 124.09 um,
  ``rst_n`` at 124.28 um, ``hclk`` at 124.48 um and ``hresetn`` at
  124.67 um, all on M5. ``clk`` loads its driver with 17.1, 17.3 and 17.5 fF
  in the slow, typical and fast Liberty views, ``hclk`` with 3.8, 3.9 and
  4.0 fF.

The port budgets count from the mean arrival of the clock at the slice's
registers. The chip's tree must therefore bring the ``clk`` pin early enough
that the pin's arrival plus the mean from the pin below equals the arrival at
the neighbouring units' port registers. The mean is taken midway between the
early and late arrival over the register clock pins, SRAMs left out, and from
the pin it counts from the port's nearest load, so that the driving cell
which sign-off puts on the port (``BUFx4_ASAP7_75t_R``, 28.7 ps at SS) is
left out. Sign-off's own mean counts from the clock source through that
driver. The Liberty views give the earliest and latest register from the pin,
without a driver and without the 5% derate.

.. list-table:: Clock insertion, run r20
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Clock
     - Corner
     - Mean from the pin
     - Sign-off mean (from the source)
     - Liberty, earliest to latest
   * - ``clk``
     - SS
     - 450.3 ps
     - 477.3 ps
     - 417.5 to 512.7 ps
   * - ``clk``
     - TT
     - 339.0 ps
     - 355.0 ps
     - 312.8 to 396.8 ps
   * - ``clk``
     - FF
     - 275.7 ps
     - 286.8 ps
     - 253.5 to 331.8 ps
   * - ``hclk``
     - SS
     - 56.8 ps
     - 65.6 ps
     - 56.1 to 61.7 ps
   * - ``hclk``
     - TT
     - 41.8 ps
     - 47.9 ps
     - 41.7 to 45.9 ps
   * - ``hclk``
     - FF
     - 33.3 ps
     - 38.1 ps
     - 33.6 to 37.0 ps

The twelve SRAM clock pins are clocked 494.3 to 523.8 ps after the source at
SS (late edge), inside the registers' spread.

The port registers must lie within 5% of the period (58.8 ps) of the mean. In
r20 every ``clk`` port register does so, at most 43.2 ps from the mean at SS
(``mem_tlb_inval_ack``, against a mean of 477.3 ps), 40.6 ps at TT and
40.1 ps at FF. Run r12 missed this at SS (61.9 ps, micro-TLB entry registers
behind eleven delay buffers); since r13 the clock-tree stage moves such late
branches ahead of their delay buffers.

Port timing
===========

Every interface is registered on both sides. The budgets are the delays
outside the slice, counted from the mean clock arrival at its registers, and
every minimum delay is 0 ps. The table adds the worst slack of any path from
or to the ports in r20, setup at SS and hold at FF, in ``func``, as
``make handoff`` reads it with the sign-off parasitics and constraints.
Sign-off's own listing keeps the worst path of each endpoint only, so it can
show more margin at a port (``dec_valid`` +194.4 ps at SS, where the worst
path from it has +116.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 27 10 13 12 19 19

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Setup at SS (r20)
     - Hold at FF (r20)
   * - ``dec_valid``, ``dec_op`` in
     - ``clk``
     - 530 ps
     - 4,510 ps
     - +116.5 ps
     - +8.5 ps
   * - ``dec_ready`` out
     - ``clk``
     - 530 ps
     - 4,510 ps
     - +249.3 ps
     - +82.1 ps
   * - ``rdr_*`` out
     - ``clk``
     - 640 ps
     - 5,440 ps
     - +284.4 ps
     - +50.8 ps
   * - ``mem_*`` in
     - ``clk``
     - 470 ps
     - 4,000 ps
     - +55.6 ps
     - +8.8 ps
   * - ``mem_*`` out
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +167.8 ps
     - +55.5 ps
   * - ``cpx_*`` in
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +77.8 ps
     - +9.7 ps
   * - ``cpx_*`` out
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +165.9 ps
     - +68.0 ps
   * - ``ahb_*`` in, ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 4,000 ps
     - +964.2 ps
     - +11.3 ps
   * - ``ahb_*`` out
     - ``hclk``
     - 1,000 ps
     - 4,000 ps
     - +1,288.3 ps
     - +53.8 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 7 ``hclk``
     - 590 ps, chain 7 1,000 ps
     - 5,000 ps
     - +275.5 ps
     - +9.5 ps
   * - ``scan_en``
     - ``clk`` and ``hclk``
     - held at 0
     - 5,000 ps from each clock
     - shift: +2,999.8 ps
     - shift: +16.6 ps
   * - ``scan_mode``
     - ``clk``
     - held at 0
     - held at 1
     -
     -
   * - ``rst_n``
     - ``clk``
     - 1,176 ps bound
     - 5,000 ps
     - recovery +536.9 ps
     - removal +12.5 ps

``scan_en`` is held at 0 in ``func`` and timed in ``shift`` only, so its
row gives ``shift`` figures, from sign-off's listing: setup at SS from its
pin to the SE pin of every scan flop and clock gate, and hold at FF. The
worst clock gate has +3,172.1 ps of setup and +43.7 ps of hold (``make
scan-en-paths``). Its distribution is a chain of buffers that the flow's
slew repair built, 24 BUFx16f and a BUFx2 on the latest path (1,820.2 ps
from the pin to ``u_queue.incoming[204]``'s SE pin at SS in r20), well
inside the budget but slower than a tree would be. ``scan_mode`` is static in test and held by case
analysis in both modes, so no path from it is timed.

Input hold at FF has 8.5 to 11.3 ps of margin in r20. A neighbour's clock may
therefore lead the slice's mean arrival by no more than the neighbour's own
clock-to-output and wire delay.

Drivers and loads
-----------------

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` at the pin and loads
every output with 10 fF. The load is 50 um of M4 or M5 wire at 0.17 fF/um
(8.7 fF) and one register or buffer input (about 0.5 fF), rounded up.

- A neighbour whose port register lies more than about 50 um of wire from the
  pin needs a repeater on its side, within that distance of the pin.
- An input must be driven at the pin at least as strongly as by a BUFx4.
  Input pins load their driver with 0.68 to 6.65 fF at SS in r20 (the
  largest on ``mem_drain_valid``), and ``scan_mode`` with 20.6 fF.
- Every output other than the constant ones leaves the slice from a BUFx2,
  and every input that is read meets a BUFx2 first, except ``scan_mode``,
  which goes to logic gates, and the clocks, which meet a BUFx12 (r20).
- ``ahb_hrdata[31:16]`` and ``rdr_target[1:0]`` are constant 0 and share one
  tie cell. ``ahb_htrans[0]`` and ``ahb_hwdata[31:3]`` are not read.

Power
=====

The slice has one supply pair, VDD and VSS. Its pins are the M9 straps.

.. list-table:: Straps of the slice (core coordinates)
   :header-rows: 1
   :widths: 10 16 34 40

   * - Layer
     - Width
     - Place
     - Note
   * - M1, M2
     - 0.018 um
     - Cell rails along the rows
     -
   * - M8
     - 0.288 um
     - Horizontal over a cell rail of their own net, VDD at
       y = 0.27 + 5.4 *k* and VSS at y = 1.08 + 5.4 *k*, stopping 0.5 um
       short of the SRAMs
     - Not pins. They tie each M9 strap's current to the rails between the
       chip's rows.
   * - M9
     - 0.95 um
     - Vertical over the whole core, VSS at x = 0.945 + 2.9 *k* and VDD at
       x = 2.395 + 2.9 *k*, 64 of each net
     - The pins. Each net has a strap every 2.9 um, and the nets alternate
       every 1.45 um.

The chip feeds the slice from horizontal straps on the Pad layer, above M9.
The slice's drop figure assumes these straps, with an ideal supply at each
landing.

- Rows at y = 6 + 24 *j* um carry VDD and rows at y = 18 + 24 *j* um carry
  VSS (*j* = 0 to 5), from the core's lower edge (y = 2.16 um on the die). The
  nets alternate every 12 um, and each net repeats every 24 um.
- Each strap is at least 0.95 um wide, centred on its row, and runs across
  the whole core width.
- Each strap lands by V9 vias on every M9 strap of its own net that it
  crosses, 64 landings a row and 384 a net. The analysis takes each landing
  as the 0.95 x 0.95 um square where the two straps cross.

The static drop limit of 2% per rail is the slice's own share, from the
landings down. Run r20 uses 0.61% of it on VDD (4.27 mV, at the way 1 tag
macro) and 0.48% on VSS (3.37 mV, at the way 0 tag macro), with the
workload's power at TT and 0.7 V. The data macros read at most 2.56 and
2.73 mV and the standard cells 1.50 mV on either rail. The drop in the chip's
grid, its vias to M9 included, has a separate share, since the two add. The
drop rests on the SRAMs' stated power and is an estimate.

.. list-table:: Power
   :header-rows: 1
   :widths: 40 60

   * - State
     - Power
   * - Workload (``test=workload``, TT)
     - 45.36 mW (sign-off, r20), of which 36.5 mW in the SRAMs (9.3 mW from
       their views and the specification's 27.2 mW addition, an estimate)
       and 8.9 mW in the standard cells, averaged over the whole run
   * - Load window of the workload
     - 18.277 mW of standard cells (own idle-power check, r20)
   * - Idle, queue empty
     - 1.369 mW of standard cells, 7.5% of the load window
   * - Idle, load miss outstanding
     - 1.369 mW of standard cells, 7.5% of the load window
   * - SRAMs in either idle state
     - 1.547 mW, twelve macros at 0.129 mW of leakage in their views
       (estimate)

The limit for both idle states is 15% of the load, and r20 meets it. The idle
check (``make check-idle-power``, one of the own checks of ``make signoff``)
measures standard cells only, at the typical corner with the extracted
parasitics.

Resets
======

- ``rst_n`` is the core reset, active low. It can be asserted at any time. The
  slice releases it through its own two-flop synchronizer, so the core domain
  leaves reset at the second rising edge of ``clk`` with ``rst_n`` high. In
  ``func`` its path is bounded by one ``clk`` period, and in ``shift`` the
  tester drives it like a scan input. The decode, memory and complex units of
  the same core must share it, so that no answer to a request sent before a
  reset arrives after it.
- ``hresetn`` is the AHB reset, active low and synchronous to ``hclk``, as
  AHB-Lite requires. It must come from a register on ``hclk``, and it is
  timed against the 1,000 ps budget of the AHB inputs.

.. list-table:: Ports while their side is in reset
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - Core reset (``rst_n`` low)
     - AHB reset (``hresetn`` low)
   * - ``dec_``, ``cpx_``, ``mem_`` inputs
     - Ignored
     - Taken as usual
   * - ``dec_ready``, ``rdr_valid``, ``cpx_disp_valid``, ``cpx_ret_credit``,
       ``mem_miss_valid``, ``mem_st_valid``, ``mem_tlb_req_valid``,
       ``mem_tlb_inval_ack``
     - Low from the first ``clk`` edge after ``rst_n`` falls until the first
       cycle after the reset, inclusive
     - As usual
   * - Other ``rdr_``, ``cpx_``, ``mem_`` outputs
     - No meaning while their valid is low
     - As usual
   * - ``ahb_`` inputs
     - Transfers taken and answered with ERROR
     - No transfer taken
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - Working, ERROR responses
     - High and OKAY
   * - Configuration registers
     - Back to their reset values
     - Keep their values

Each reset alone is safe in mid-traffic. Each half of the register bridge
leaves reset only after it has seen the other half enter reset, so a reset of
either domain alone returns the bridge to idle, and an access in flight either
completes wholly or is not performed.

Both resets together, at power-up or later, need no order. If ``hresetn`` is
released first, AHB transfers get ERROR until the core domain is out of reset.
If ``rst_n`` is released first, the core runs and the AHB side takes no
transfer. After both, the first transfer may see ``ahb_hreadyout`` low until
the bridge has finished its reset handshake, and then completes normally.
After a core reset alone, transfers complete normally again within 10 ``hclk``
cycles. The bench's ``resets`` run covers each reset alone in mid-traffic, a
register read in the first cycle after an AHB reset, and both resets
overlapping and released in either order.

Scan
====

.. list-table:: Chains, run r20
   :header-rows: 1
   :widths: 14 14 14 58

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5
     - ``clk``
     - 1,057
     - Inverted
   * - 2, 4, 6
     - ``clk``
     - 1,058
     - True
   * - 7
     - ``hclk``
     - 47
     - Inverted

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The 7,449 scan flops
have only an inverted output, so data inverts at each flop, and no chain
crosses a clock domain. Eight registers stay out of the chains, the first
stages of six synchronizers and the two stages of the reset synchronizer.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Constraints
   * - Functional (``func``)
     - 0
     - 0
     - ``clk`` 850 MHz, ``hclk`` 400 MHz
   * - Shift (``shift``)
     - 1
     - 1
     - Both clocks 100 MHz, ``scan_en`` left free and timed
   * - Capture
     - 1
     - 0
     - The ``shift`` constraints, at 100 MHz: with ``scan_en`` free they time
       the capture cycle too. No constraint set times capture at 850 MHz.

``scan_mode`` is static throughout test. It bypasses the reset synchronizer and
holds every clock gate open. ``scan_en`` also enables every clock gate, so the
gates pass the shift clock.

Views delivered
===============

``make views`` builds the hand-off views from the repository into
``build/iex/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The routed slice with the cells' layouts. The SRAMs are empty cells,
       since the kit has no layout for them.
   * - LEF
     - Outline, signal pins on M4 and M5, supply pins on the M9 straps, and
       obstructions on M1 to M9 over the whole outline
   * - Liberty
     - One view for each of SS, TT and FF, each written in a session with
       only its own corner loaded, without a driver on the ports, in
       ``func`` only, so ``scan_en`` (held at 0 there) has no arc; its
       ``shift`` budget is in the ``shift`` SDC views. The arcs carry no 5% derate and no clock uncertainty,
       the inputs no driver, and each output has one clock-to-output arc
       from its late paths. The corrections below give what the slice's own
       timing counts and an arc does not.
   * - Netlist
     - The final scan-stitched netlist without taps and fill
   * - SPEF
     - One extraction of the routed slice, the same file under each corner's
       name
   * - SDC
     - One view for each mode (``func``, ``shift``) and corner, written from
       the constraints and the final database. Each stands alone: the port
       delays are numbers counted from the clock edge at the clock port, so
       they include the slice's insertion at that corner (Clocks above), and
       the file's comments name the reference register and its arrival.

Read-back of the views
----------------------

``make check-views`` ran on r20's views. It reads each SDC view back in a
new OpenROAD process with the netlist view, that corner's SPEF view and the
kit's LEF and Liberty, one process for each mode and corner
(``scripts/check_views.tcl``). The six read-backs agree in everything but the
timing, and each ended with a pass.

- The netlist links with 65,541 instances of 131 cells, 66,762 nets and
  1,062 ports, and every cell has both LEF and Liberty.
- The SPEF annotates 66,724 of the 66,762 drivers. No driver with a load is
  left unannotated or partly annotated. The remaining 38 drivers have no
  load. The log names the first ten (``ahb_htrans[0]`` and
  ``ahb_hwdata[18:10]``), all among the 30 AHB inputs that are not read
  (Drivers and loads above). The log does not name the other 28, so the
  eight beyond those 30 inputs were not identified.
- The ``func`` views make 5,321 object queries and the ``shift`` views
  5,329, and every one of them matches an object. ``check_setup`` is clean.
- 1,060 ports have an input or output delay and none is without one. The
  other two ports are the clocks ``clk`` and ``hclk``.
- The kit's two Liberty libraries with clock gates are read without the
  ``(ENA) + (!ENA * SE)`` condition on the gate's CLK to GCLK arc. OpenSTA
  disables the unconditional arc while that condition holds, so the
  registers behind a gate held open by case analysis would go untimed.

.. list-table:: Worst slack on the views, run r20 (ps)
   :header-rows: 1
   :widths: 10 10 13 13 13 13 14 14

   * - Mode
     - Corner
     - Setup
     - Hold
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``func``
     - SS
     - +12.9
     - +19.1
     - +55.6
     - +19.1
     - +165.9
     - +114.2
   * - ``func``
     - TT
     - +209.5
     - +16.7
     - +209.5
     - +16.7
     - +290.3
     - +73.4
   * - ``func``
     - FF
     - +282.3
     - +8.5
     - +282.3
     - +8.5
     - +358.0
     - +50.8
   * - ``shift``
     - SS
     - +649.2
     - +19.1
     - +2,999.8
     - +19.1
     - +4,308.4
     - +114.2
   * - ``shift``
     - TT
     - +801.9
     - +16.7
     - +3,443.9
     - +16.7
     - +4,381.4
     - +73.4
   * - ``shift``
     - FF
     - +884.9
     - +8.4
     - +3,697.3
     - +8.4
     - +4,421.4
     - +50.8

The Setup and Hold columns equal sign-off's worst slacks for r20 in the
same mode and corner, among them +12.9 ps of setup at SS and +8.5 ps of hold
at FF in ``func`` and +8.4 ps of hold at FF in ``shift``. The views alone
therefore reproduce sign-off's worst slacks.

``make check-views-fail`` renames a port in a copy of the ``func`` slow view.
The check was seen to fail on it, as it should, with three queries that
match nothing (``get_ports rdr_withdrawn``).

Liberty corrections
-------------------

A Liberty arc's margin against its port budget is larger than the slice's own
slack, because the arc leaves out parts of the timing that sign-off counts.
``make handoff`` writes the difference for each port group, direction, check
and corner into ``build/iex/reports/liberty_corrections.tsv``
(``scripts/liberty_decompose.tcl`` for each corner, merged by
``scripts/liberty_corrections.py``). It takes one term at a time out of the
sign-off timing, in the order below, and each term is the change in the
group's worst slack that this makes.

- Uncertainty is the clock uncertainty of the constraints, which the arcs do
  not carry.
- Derate is the slice's 5% OCV derate, which the Liberty arcs do not carry.
- Driver is the sign-off driving cell on the inputs, which the views leave
  out.
- Max delay is the maximum-delay bound on ``rst_n``, which ignores clock
  latency and which no arc can carry.
- Reference is the move of the port delays from the reference register's
  arrival, which the constraints count from, to the mean arrival, which the
  arcs count from.
- Late arc is the hold difference of the outputs, since
  ``write_timing_model`` gives each output one arc from its late paths and
  the arc's hold therefore reads the late arrival.

The table gives r20's total, the Liberty arc's margin minus the slice's
slack, in ps, with its terms. Terms that are zero at every corner are left
out.

.. list-table:: Liberty corrections, run r20 (ps)
   :header-rows: 1
   :widths: 10 14 8 8 8 52

   * - Group
     - Check
     - SS
     - TT
     - FF
     - Terms (SS / TT / FF where they differ)
   * - ``dec_``
     - input setup
     - 116.7
     - 94.3
     - 82.1
     - uncertainty 35.0, derate 66.4 / 47.7 / 37.4, driver 3.8 / 3.4 / 2.9,
       reference 11.5 / 8.2 / 6.8
   * - ``dec_``
     - input hold
     - 61.8
     - 47.8
     - 39.6
     - uncertainty 8.0, derate 51.8 / 38.3 / 30.9, driver -2.1 / -1.3 / -0.9,
       reference 4.1 / 2.8 / 1.6
   * - ``dec_``
     - output setup
     - 40.7
     - 38.4
     - 36.7
     - uncertainty 35.0, derate 17.2 / 11.6 / 8.5, reference -11.5 / -8.2 /
       -6.8
   * - ``dec_``
     - output hold
     - 155.4
     - 116.5
     - 93.5
     - uncertainty 8.0, derate 10.3 / 6.8 / 4.7, driver 0.4 / 1.2 / 1.3,
       reference -4.1 / -2.8 / -1.6, late arc 140.8 / 103.3 / 81.1
   * - ``rdr_``
     - output setup
     - 33.6
     - 32.2
     - 31.7
     - uncertainty 35.0, derate 10.3 / 6.8 / 4.9, driver -0.2 / -1.4 / -1.4,
       reference -11.5 / -8.2 / -6.8
   * - ``rdr_``
     - output hold
     - 26.7
     - 22.0
     - 19.6
     - uncertainty 8.0, derate 6.4 / 4.3 / 3.1, driver 0.4 / 1.2 / 1.3,
       reference -4.1 / -2.8 / -1.6, late arc 16.0 / 11.3 / 8.8
   * - ``mem_``
     - input setup
     - 119.2
     - 102.8
     - 89.0
     - uncertainty 35.0, derate 63.4 / 53.1 / 42.1, driver 9.3 / 6.5 / 5.1,
       reference 11.5 / 8.2 / 6.8
   * - ``mem_``
     - input hold
     - 64.9
     - 50.0
     - 38.0
     - uncertainty 8.0, derate 53.4 / 39.7 / 30.9, driver -0.6 / -0.5 / -2.5,
       reference 4.1 / 2.8 / 1.6
   * - ``mem_``
     - output setup
     - 41.7
     - 39.2
     - 37.4
     - uncertainty 35.0, derate 18.2 / 12.4 / 9.2, reference -11.5 / -8.2 /
       -6.8
   * - ``mem_``
     - output hold
     - 27.4
     - 21.4
     - 18.1
     - uncertainty 8.0, derate 7.0 / 4.6 / 3.3, reference -4.1 / -2.8 / -1.6,
       late arc 16.5 / 11.6 / 8.4
   * - ``cpx_``
     - input setup
     - 104.5
     - 85.3
     - 75.0
     - uncertainty 35.0, derate 52.8 / 38.9 / 31.1, driver 5.2 / 3.2 / 2.1,
       reference 11.5 / 8.2 / 6.8
   * - ``cpx_``
     - input hold
     - 64.0
     - 49.1
     - 40.2
     - uncertainty 8.0, derate 52.8 / 38.8 / 31.0, driver -0.9 / -0.5 / -0.4,
       reference 4.1 / 2.8 / 1.6
   * - ``cpx_``
     - output setup
     - 41.6
     - 37.2
     - 34.9
     - uncertainty 35.0, derate 18.3 / 11.8 / 8.1, driver -0.2 / -1.4 / -1.4,
       reference -11.5 / -8.2 / -6.8
   * - ``cpx_``
     - output hold
     - 26.2
     - 20.9
     - 17.9
     - uncertainty 8.0, derate 6.9 / 5.1 / 4.0, reference -4.1 / -2.8 / -1.6,
       late arc 15.4 / 10.6 / 7.5
   * - ``ahb_``
     - input setup
     - 68.0
     - 58.0
     - 52.5
     - uncertainty 35.0, derate 27.3 / 18.6 / 13.8, driver 2.0 / 1.3 / 0.9,
       reference 3.7 / 3.1 / 2.8
   * - ``ahb_``
     - input hold
     - 15.8
     - 13.0
     - 11.3
     - uncertainty 8.0, derate 9.6 / 6.8 / 5.2, driver -0.9 / -0.6 / -0.5,
       reference -0.9 / -1.2 / -1.4
   * - ``ahb_``
     - output setup
     - 39.7
     - 37.5
     - 36.3
     - uncertainty 35.0, derate 8.4 / 5.6 / 4.1, reference -3.7 / -3.1 / -2.8
   * - ``ahb_``
     - output hold
     - 24.8
     - 19.7
     - 17.2
     - uncertainty 8.0, derate 6.5 / 4.4 / 3.3, reference 0.9 / 1.2 / 1.4, late
       arc 9.4 / 6.1 / 4.5
   * - ``hresetn``
     - input setup
     - 69.3
     - 58.9
     - 53.3
     - uncertainty 35.0, derate 28.8 / 19.7 / 14.7, driver 1.8 / 1.1 / 0.8,
       reference 3.7 / 3.1 / 2.8
   * - ``hresetn``
     - input hold
     - 18.6
     - 15.0
     - 13.0
     - uncertainty 8.0, derate 12.0 / 8.6 / 6.8, driver -0.5 / -0.4 / -0.4,
       reference -0.9 / -1.2 / -1.4
   * - ``scan_``
     - input setup
     - 104.9
     - 85.8
     - 75.4
     - uncertainty 35.0, derate 56.4 / 41.1 / 32.6, driver 2.0 / 1.5 / 1.0,
       reference 11.5 / 8.2 / 6.8
   * - ``scan_``
     - input hold
     - 27.8
     - 14.8
     - 13.9
     - uncertainty 8.0, derate 21.5 / 8.6 / 7.8, driver -0.8 / -0.6 / -0.5,
       reference -0.9 / -1.2 / -1.4
   * - ``scan_``
     - output setup
     - 36.6
     - 35.7
     - 34.7
     - uncertainty 35.0, derate 13.1 / 8.9 / 6.5, reference -11.5 / -8.2 / -6.8
   * - ``scan_``
     - output hold
     - 36.0
     - 28.2
     - 23.5
     - uncertainty 8.0, derate 9.2 / 6.3 / 4.5, reference -4.1 / -2.8 / -1.6,
       late arc 22.9 / 16.7 / 12.6
   * - ``rst_n``
     - input setup
     - 512.2
     - 376.2
     - 301.3
     - derate 31.5 / 22.8 / 18.0, driver 24.6 / 14.1 / 9.2, max delay 444.6 /
       331.1 / 267.3, reference 11.5 / 8.2 / 6.8
   * - ``rst_n``
     - input hold
     - 65.7
     - 48.8
     - 39.4
     - uncertainty 8.0, derate 54.2 / 39.5 / 31.4, driver -0.6 / -1.5 / -1.6,
       reference 4.1 / 2.8 / 1.6

Subtracting the total from a Liberty arc's margin brings every group within
2.0 ps of the slice's own timing in r20. The largest remainder is on the
``mem_`` outputs' setup at SS, where the Liberty view gives +211.5 ps, the
slice +167.8 ps and the total 41.7 ps. ``make handoff`` makes this comparison
too (``build/iex/reports/liberty_vs_sta.txt``), with a tolerance of 5.0 ps,
and it passed for r20. ``make check-liberty-corrections-fail``, which moves
the first slack of a copy of the table by 1 ps, was seen to fail, as it
should.

The SRAMs have only a typical view, so every timing and power figure that
passes through them is an estimate.

Obligations of the neighbouring units
=====================================

- The trap logic must purge the old path from decode before the memory unit
  answers a TLB request with a fault. The slice sends no redirect after a fault
  and raises ``dec_ready`` in the cycle after the answer, so every operation
  accepted after that must belong to the handler.
- The memory unit raises ``mem_tlb_inval_valid`` whenever a translation that the
  slice may hold has changed, on an address-space switch or an unmapping, and
  waits for ``mem_tlb_inval_ack``. The micro-TLB has no address-space tag, so
  nothing else removes a stale entry.
- The decode unit must go on to offer the operation that it predicts after
  every branch. The slice holds the branch's next address until that
  operation is accepted and sends no redirect before then, so a fetch unit
  that waits for a redirect after an indirect jump waits for ever.
- While an invalidate waits for its acknowledge, the memory unit keeps
  accepting miss requests and sending fill beats and drain pulses: the
  acknowledge waits until no memory operation is in RR, AG, DC or the miss
  register, and a miss ends only after ``mem_miss_ready``, its fill beats and
  the drains of its line's stores.
- The store buffer must accept every store request, since the request has no
  ready. The slice never has more than eight stores sent and not drained.
- The complex unit must hold four dispatched operations, matching the slice's
  four dispatch credits after reset, and sends at most one result a cycle on
  the return port.
