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

Effects in run r12
==================

Timing is that of run r12 at SS (5% OCV, 10% on the SRAMs). Slacks are the
sign-off's. The stages of each path were read in an OpenSTA session on r12's
final database with the sign-off parasitics and constraints, which is not part
of the repository. Every figure that passes through an SRAM rests on its
typical-only view and is an estimate. The eight-macro arrangement was never
built, so no difference against it was measured.

.. list-table::
   :header-rows: 1
   :widths: 17 83

   * - Item
     - Run r12
   * - Read cycle (estimate)
     - The worst lookup runs from the way 0 tag macro to the load result
       register (``u_lsu.la_data[1]``) with +36.5 ps. From the macro's clock
       pin it takes 1,058.5 ps, of which 239.8 ps is the access (218 ps and
       the derate), 320.0 ps the tag compare, 360.3 ps the way select and
       138.4 ps the source select at the register. The SRAM is 23% of the
       path. The data macros reach that register with +390.4 ps, so the tags
       set the read cycle.
   * - Way select (estimate)
     - The eight-source AND-OR is mapped to AO22, OR3, BUFx3 and AO222. It
       takes 320.2 ps from a data macro and 360.3 ps from the way hit, whose
       OA21x2 drives 14 loads at a 155 ps slew, so the first AO22 takes
       152.3 ps.
   * - Index (estimate)
     - The AG sum leaves the adder 609.6 ps after its W register is clocked.
       The address mux and a buffer for every three macros take it on to the
       data macros in 295.0 ps (+125.0 ps) and to the tags in 348.3 ps
       (+91.2 ps). The nets after the muxes carry 110 to 115 fF for a bit that
       reaches twelve pins and 74 fF for one that reaches eight. The tightest
       paths into the data macros are the drain's, from the store tracker,
       +52.6 ps to ``wd_in`` and +55.3 ps to ``addr_in``.
   * - Clock
     - Each macro has its own ICGx1 on the register tree. The late edge
       reaches the twelve clock pins 472.4 to 533.7 ps after the source (own
       clock-figures check), at a 232 to 238 ps slew into the 25 fF pin. That
       is beyond the 227 ps where the SRAM tables end, and the sign-off
       clock-slew check covers only the 7,457 register clock pins. TT was not
       read.
   * - Area
     - The macros take 5,969.0 um\ :sup:`2`, the data 5,617.9 um\ :sup:`2`,
       as much as four 16.72 x 84.0 um macros. A way's column is 105.12 um tall
       in place of 90.0 um, since 15.12 um of rows part its data macros
       (abutted, they gave four M4 faults in run r04). The twelve macro gates
       and 38 index buffers take 7.4 um\ :sup:`2`.
   * - Pins
     - 139 signal pins a macro, 278 a way against 267, on two 42 um pin edges
       in place of one 84 um edge. All 1,372 SRAM signal pins are connected.
   * - Load-to-use
     - Four cycles in the bench, against the bound of five.
   * - IR drop (estimate)
     - The block's worst drop is on the tag macros, 4.28 mV (0.61%) on VDD at
       way 1 and 3.37 mV (0.48%) on VSS at way 0. The data macros read at most
       2.56 and 2.73 mV, the cells 1.39 and 1.69 mV. The analysis takes the
       workload's TT power at 0.7 V, 36.5 mW of it in the macros (9.3 mW from
       their views, 27.2 mW the specification's addition). Each macro leaks
       0.129 mW in its view, so the four extra macros add 0.52 mW.
