=================
Integration notes
=================

``iex`` is the integer issue-and-execute slice of one core, delivered as a
hardened flat block on ASAP7. Each of the six cores of the application
processor has one. These notes list what the chip needs to provide and what it
gets. Port behaviour is in the Interface document and figures are in the
Specification.

Clocks
======

- ``clk`` is the core clock at 850 MHz. The slice's port budgets count from the
  mean clock arrival at its registers, so the chip's clock tree should deliver
  ``clk`` to the slice with the insertion delay that the delivered Liberty view
  states, balanced against the neighbouring units' registers.
- ``hclk`` is the AHB fabric clock at 400 MHz, asynchronous to ``clk``. Every
  crossing between the two is inside the slice.
- In scan shift both clocks run at 100 MHz.
- No clock is divided or generated inside the slice.

Resets
======

- ``rst_n`` is the core reset, active low. It can be asserted at any time, and
  the slice releases it synchronously through its own synchronizer. The decode,
  memory and complex units of the same core must share it, so that no answer
  to a request sent before a reset arrives after it.
- ``hresetn`` is the AHB reset, active low and synchronous to ``hclk``, as
  AHB-Lite requires. It can be asserted without ``rst_n``.
- Either reset alone is safe in mid-traffic. Register accesses get ERROR while
  the core domain is in reset, and the configuration registers keep their
  values through an AHB reset.

Port timing
===========

Every interface is registered on both sides. The port budgets of the
Specification are the delays outside the slice for ``func`` and ``shift``,
counted from the mean clock arrival at the slice's registers, with minimum
delays of 0 ps. Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver
and outputs with a 10 fF load, which suits a neighbouring unit that registers
the signal within about 50 um of the boundary. A neighbour whose register is
further away needs a repeater on its side.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Edge
     - Ports
     - Layer and placement
   * - North
     - ``dec_``, ``rdr_``
     - M5, over the queue in the west half of the edge
   * - East
     - ``mem_``
     - M4, spread over the middle of the edge
   * - West
     - ``cpx_``
     - M4, over the complex dispatch and return registers
   * - South
     - ``ahb_``, ``scan_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - M5, ``clk`` at the middle of the edge

Pin coordinates are those of the delivered LEF.

Power
=====

- The slice has one supply pair, VDD and VSS, on M8 and M9 straps. M8 and M9
  carry no signals, so the chip may route its own grid above M9 freely.
- The chip's grid must land on the slice's M9 straps at the feed points of the
  Specification, given relative to the core's lower-left corner. The slice
  meets its static drop limit of 2% per rail only when fed there.
- The slice's 2% is its own share. The chip's grid above M9 has a separate
  share, since the drops add.

Views delivered
===============

``make`` builds every view from the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The routed slice, with the macros' and cells' layouts merged
   * - LEF
     - Abstract with pins, obstructions up to M7 and the M8 and M9 supply
       straps
   * - Liberty
     - Slow, typical and fast views, each written in a session with only its
       own corner loaded, and without a driving cell on the clock ports
   * - Netlist
     - The final scan-stitched netlist
   * - SPEF
     - Parasitics of the routed slice at each corner
   * - SDC
     - Constraints for ``func`` and ``shift``

The SRAMs have only a typical view, so every timing and power figure that
passes through them is an estimate.

Scan
====

- There are eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``hclk``,
  from ``scan_in[i]`` to ``scan_out[i]``. No chain crosses a clock domain.
- ``scan_mode`` must be static 1 throughout test and 0 in functional operation.
  It bypasses the reset synchronizer and holds every clock gate open.
- ``scan_en`` selects shift. Both clocks shift at 100 MHz.
- Every scan flop has only an inverted output, so data inverts at each flop of
  a chain. The chain lengths and polarities are written with the netlist.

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
  four dispatch credits after reset, and must accept at most one result a cycle
  on the return port.
