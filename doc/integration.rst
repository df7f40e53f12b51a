=================
Integration notes
=================

``iex`` is the integer issue-and-execute slice of one core, delivered as a
hardened flat block on ASAP7 at 850 MHz. The application processor places six
of them, one in each core. These notes give what the chip provides at the
slice's boundary and what it gets there. Port behaviour is specified in the
Interface document.

Measured figures come from run r14, a whole ``make signoff`` from a clean
checkout. ``make handoff`` prints them again from any routed run, with the
sign-off run's results beside it (excerpt in ``runs/r14_handoff.txt``).

Outline and pins
================

The die is 190.08 x 146.88 um with the core 2.16 um inside each edge. The LEF
obstructs M1 to M9 over the whole outline, so the chip routes nothing over the
slice below the Pad layer. Every pin is 0.024 x 0.084 um, at least 0.192 um
from the next and 5 um or more from a corner. Positions are along the edge from
the die's lower-left corner, as read in r14's LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Run (r14)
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
- In r14 the four pins of the south run are ``clk`` at x = 124.09 um,
  ``rst_n`` at 124.28 um, ``hclk`` at 124.48 um and ``hresetn`` at
  124.67 um, all on M5. ``clk`` loads its driver with 15.3, 15.5 and 15.8 fF
  in the slow, typical and fast Liberty views, ``hclk`` with 3.8, 3.9 and
  4.0 fF.

The port budgets count from the mean arrival of the clock at the slice's
registers. The chip's tree must therefore bring the ``clk`` pin early enough
that the pin's arrival plus the mean from the pin below equals the arrival at
the neighbouring units' port registers. The mean is taken midway between the
early and late arrival over the register clock pins, SRAMs left out, and from
the pin it counts from the port's nearest load, so that the driving cell
which sign-off puts on the port (``BUFx4_ASAP7_75t_R``, 26.6 ps at SS) is
left out. Sign-off's own mean counts from the clock source through that
driver. The Liberty views give the earliest and latest register from the pin,
without a driver and without the 5% derate.

.. list-table:: Clock insertion, run r14
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Clock
     - Corner
     - Mean from the pin
     - Sign-off mean (from the source)
     - Liberty, earliest to latest
   * - ``clk``
     - SS
     - 448.1 ps
     - 473.0 ps
     - 401.7 to 494.3 ps
   * - ``clk``
     - TT
     - 336.3 ps
     - 351.2 ps
     - 303.8 to 386.0 ps
   * - ``clk``
     - FF
     - 273.1 ps
     - 283.5 ps
     - 247.6 to 324.8 ps
   * - ``hclk``
     - SS
     - 56.9 ps
     - 65.6 ps
     - 49.1 to 54.4 ps
   * - ``hclk``
     - TT
     - 41.8 ps
     - 47.9 ps
     - 37.4 to 41.4 ps
   * - ``hclk``
     - FF
     - 33.3 ps
     - 38.1 ps
     - 30.8 to 34.1 ps

The twelve SRAM clock pins are clocked 491.6 to 519.5 ps after the source at
SS (late edge), inside the registers' spread.

The port registers must lie within 5% of the period (58.8 ps) of the mean. In
r14 every ``clk`` port register does so, at most 45.1 ps from the mean at SS
(``mem_tlb_inval_ack``), 43.2 ps at TT and 42.4 ps at FF. Run r12 missed this
at SS (61.9 ps, micro-TLB entry registers behind eleven delay buffers); since
r13 the clock-tree stage moves such late branches ahead of their delay
buffers.

Port timing
===========

Every interface is registered on both sides. The budgets are the delays
outside the slice, counted from the mean clock arrival at its registers, and
every minimum delay is 0 ps. The table adds the worst slack of any path from
or to the ports in r14, setup at SS and hold at FF, in ``func``, as
``make handoff`` reads it with the sign-off parasitics and constraints.
Sign-off's own listing keeps the worst path of each endpoint only, so it can
show more margin at a port (``dec_valid`` +193.8 ps at SS, where a path from
it to the queue's ready register has +120.7 ps).

.. list-table::
   :header-rows: 1
   :widths: 27 10 13 12 19 19

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Setup at SS (r14)
     - Hold at FF (r14)
   * - ``dec_valid``, ``dec_op`` in
     - ``clk``
     - 530 ps
     - 4,510 ps
     - +120.7 ps
     - +8.3 ps
   * - ``dec_ready`` out
     - ``clk``
     - 530 ps
     - 4,510 ps
     - +234.3 ps
     - +85.8 ps
   * - ``rdr_*`` out
     - ``clk``
     - 640 ps
     - 5,440 ps
     - +279.3 ps
     - +55.4 ps
   * - ``mem_*`` in
     - ``clk``
     - 470 ps
     - 4,000 ps
     - +49.5 ps
     - +4.6 ps
   * - ``mem_*`` out
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +140.7 ps
     - +58.0 ps
   * - ``cpx_*`` in
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +80.0 ps
     - +7.0 ps
   * - ``cpx_*`` out
     - ``clk``
     - 590 ps
     - 5,020 ps
     - +143.1 ps
     - +60.4 ps
   * - ``ahb_*`` in, ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 4,000 ps
     - +959.1 ps
     - +11.0 ps
   * - ``ahb_*`` out
     - ``hclk``
     - 1,000 ps
     - 4,000 ps
     - +1,288.5 ps
     - +53.8 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 7 ``hclk``
     - 590 ps, chain 7 1,000 ps
     - 5,000 ps
     - +289.9 ps
     - +5.1 ps
   * - ``scan_en``, ``scan_mode``
     - ``clk`` (``scan_en`` also ``hclk``)
     - held at 0
     - 5,000 ps
     -
     -
   * - ``rst_n``
     - ``clk``
     - 1,176 ps bound
     - 5,000 ps
     - recovery +543.1 ps
     - removal +10.9 ps

Input hold at FF has 4.6 to 11.0 ps of margin in r14. A neighbour's clock may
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
  Input pins load their driver with 0.69 to 6.99 fF at SS in r14 (the
  largest on ``mem_fill_data[117]``), and ``scan_mode`` with 22 fF.
- Every output other than the constant ones leaves the slice from a BUFx2,
  and every input that is read meets a BUFx2 first, except ``scan_mode``,
  which goes to logic gates, and the clocks, which meet a BUFx12 (r14).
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
landings down. Run r14 uses 0.61% of it on VDD (4.27 mV, at the way 1 tag
macro) and 0.48% on VSS (3.37 mV, at the way 0 tag macro), with the
workload's power at TT and 0.7 V. The data macros read at most 2.56 and
2.73 mV and the standard cells 1.51 and 1.50 mV. The drop in the chip's grid, its vias to M9 included, has a separate share,
since the two add. The drop rests on the SRAMs' stated power and is an
estimate.

.. list-table:: Power, run r14
   :header-rows: 1
   :widths: 40 60

   * - State
     - Power
   * - Workload (``test=workload``, TT)
     - 45.4 mW (sign-off), of which 36.5 mW in the SRAMs (9.3 mW from their
       views and the specification's 27.2 mW addition, an estimate) and
       8.9 mW in the standard cells, averaged over the whole run
   * - Load window of the workload
     - 18.28 mW of standard cells (own idle-power check)
   * - Idle, queue empty
     - 1.375 mW of standard cells, 7.5% of the load window
   * - Idle, load miss outstanding
     - 1.375 mW of standard cells, 7.5% of the load window
   * - SRAMs in either idle state
     - 1.55 mW, twelve macros at 0.129 mW of leakage in their views
       (estimate)

The limit for both idle states is 15% of the load, and r14 meets it. The idle
check measures standard cells only, at the typical corner with the extracted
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

.. list-table:: Chains, run r14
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
     - Both clocks 100 MHz
   * - Capture
     - 1
     - 0
     - None. No constraint set times capture.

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
       ``func`` only. The arcs carry no 5% derate and no clock uncertainty,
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

The read-back of the views (`make check-views`) has not been run on run r17's views yet.

Liberty corrections
-------------------

The per-group corrections (`make handoff`, `build/iex/reports/liberty_corrections.tsv`) have not been generated from run r17 yet; r14's decomposition gave uncertainty 35 ps setup and 8 ps hold, a derate term of up to 66 ps of input setup at SS that the model writer sets aside, and a late-arc term of up to 145 ps on output hold (`dec_ready`, SS).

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
- The store buffer must accept every store request, since the request has no
  ready. The slice never has more than eight stores sent and not drained.
- The complex unit must hold four dispatched operations, matching the slice's
  four dispatch credits after reset, and sends at most one result a cycle on
  the return port.
