===================
Rebank of the cache
===================

The memory release withdrew the 256x128 single-port shape that we had planned
for the data arrays, one macro per way. The project's set-up script removes that
shape from the installed kit at build time, so no flow step can pick it up. The
data now sit in eight ``fakeram_256x64`` macros and the tags stay on four
``fakeram7_64x28`` macros, twelve macros in place of eight.

Way pairs
=========

Each way is a pair of 256x64 macros. The low macro holds bytes 0 to 7 and the
high macro bytes 8 to 15 of every 16-byte row, and both take the row address
from address bits 11:4.

- A fill beat writes both macros of the victim way at one row.
- A lookup enables, in each way, only the macro that address bit 3 selects, so
  it clocks four data macros and four tag macros, as before.
- A drain writes one macro, which suits a tracker that keeps whole merged
  doublewords, since the macro has no byte write mask.

Effects in run r20
==================

Timing is that of run r20 at SS, with the sign-off parasitics and
constraints (5% OCV, 10% on the SRAMs), as ``make handoff`` prints it
(``scripts/handoff_sta.tcl``, one session a corner; excerpt in
``runs/r20_handoff.txt``). Every figure that passes through an SRAM rests on
its typical-only view and is an estimate. The eight-macro arrangement was
never built, so no difference against it was measured.

.. list-table::
   :header-rows: 1
   :widths: 17 83

   * - Item
     - Run r20
   * - Read cycle (estimate)
     - The worst lookup runs from the way 2 tag macro to the load result
       register (``u_lsu.la_data[63]``) with +15.8 ps at SS (+289.8 ps at
       TT, +443.1 ps at FF). From the macro's clock pin it takes 1,046.6 ps,
       of which 239.8 ps is the access (218 ps and the derate), 302.4 ps the
       tag compare, 378.2 ps the way select and 126.1 ps the source select
       at the register. The SRAM is 23% of the path. The data macros reach
       the load result register with +390.8 ps, so the tags set the read
       cycle.
   * - Way select (estimate)
     - The way hit leaves an OA21x2 into a BUFx5 that drives 17 loads at a
       66 ps slew. Its AND2x2 then drives 27 loads at a 153 ps slew
       (106.0 ps), and a BUFx3, an AO32 and an AO221 finish the select.
   * - Index (estimate)
     - The AG sum reaches the data macros' address pins 230.4 ps after it
       leaves the adder (+107.0 ps) and the tags' 315.0 ps after
       (+126.5 ps). The slacks rest on the macros' setup times.
       Each of the 16 data index nets leaves an AO21x2 mux and reaches four
       pins through two buffers (32.9 to 48.2 fF with the buffers' nets),
       and each of the six tag index nets an OA21x2 and one buffer (35.5 to
       39.8 fF). The tightest path into a data macro is from the AG base
       select into ``addr_in`` (+44.4 ps). The drain's are +54.3 ps into
       ``wd_in`` and +81.2 ps into ``addr_in``, from the store tracker.
   * - Clock
     - Each macro has its own ICGx3 on the register tree, with no buffer
       after it. The late edge reaches the twelve clock pins 494.3 to
       523.8 ps after the source at SS, at an 81 to 85 ps slew (39 to 42 ps
       at FF), inside the SRAM tables' 227 ps.
   * - Area
     - The macros take 5,969.0 um\ :sup:`2`, the data 5,617.9 um\ :sup:`2`,
       as much as four 16.72 x 84.0 um macros. A way's column is 105.12 um tall
       in place of 90.0 um, since 15.12 um of rows part its data macros
       (abutted, they gave four M4 faults in run r04).
   * - Pins
     - 139 signal pins a data macro and 65 a tag macro, 278 a way's data
       against 267, on two 42 um pin edges in place of one 84 um edge. All
       1,372 SRAM signal pins are on a net. The tag macros' two top read bits
       (``rd_out[27:26]``) have no load, since a tag takes 26 bits.
   * - Load-to-use
     - Four cycles in the bench, against the bound of five.
   * - IR drop (estimate)
     - The block's worst drop is on the tag macros, 4.27 mV (0.61%) on VDD at
       way 1 and 3.37 mV (0.48%) on VSS at way 0. The data macros read at most
       2.56 and 2.73 mV, the cells 1.50 mV on either rail. The analysis takes
       the workload's TT power at 0.7 V, 36.5 mW of it in the macros (9.3 mW
       from their views, 27.2 mW the specification's addition). Each macro
       leaks 0.129 mW in its view, so the four extra macros add 0.52 mW.
