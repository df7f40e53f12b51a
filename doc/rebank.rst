=====================
Rebank of the cache
=====================

The memory release withdrew the 256x128 single-port shape that we had planned
for the data arrays, one macro per way. The project's set-up script removes that
shape from the installed kit at build time, so no flow step can pick it up. The
data now sit in eight ``fakeram_256x64`` macros and the tags stay on four
``fakeram7_64x28`` macros, twelve macros in place of eight.

Way pairs
=========

Each way is a pair of 256x64 macros. The low macro holds bytes 0 to 7 and the
high macro bytes 8 to 15 of every 16-byte row, and both take the same row
address (address bits 11:4).

- A fill beat writes both macros of the victim way at one row.
- A load or store lookup enables, in each way, only the macro that address
  bit 3 selects, so a lookup clocks four data macros and four tag macros, as
  before.
- A drain writes one macro, which suits a tracker that keeps whole merged
  doublewords, since the macro has no byte write mask.

Effects
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Effect
   * - Read cycle
     - Unchanged in length. Both shapes give a 218 ps access in their typical
       view, 240 ps with the 10% derate, and the lookup still fits in DC.
   * - Way select
     - Eight 64-bit sources in place of four 128-bit ones. The half select
       comes early from the registered address bit 3 and the way hit late from
       the tag compare, so the select is an AND-OR over eight sources with one
       gate level more than before, about 15 ps (estimate).
   * - Wire
     - The row address, enables and clock of a way now reach two macros. Each
       index bit from AG drives twelve macro pins instead of eight, about
       50 fF more per bit with its wire (estimate), on the AG path, which is
       already one of the hard paths.
   * - Clock
     - Twelve macro clock pins, each behind its own clock gate. The SRAM clock
       pins hang on the register tree rather than a separate macro tree.
   * - Area
     - Unchanged for the arrays. The two 42 um macros of a way stack in one
       column with the same 16.72 x 84 um footprint as the withdrawn macro,
       5,618 um\ :sup:`2` for the data in both cases. Four more clock gates and
       the extra address buffering add a few tens of um\ :sup:`2` of cells.
   * - Pins
     - 282 signal and supply pins per way in place of 269, all on the column's
       pin edge.
   * - Load-to-use
     - Unchanged. The hit is still registered at the end of DC, so the planned
       load-to-use stays four cycles against the bound of five.
   * - IR drop
     - The sign-off analysis adds 3.0 mW for each 256x64 and 0.8 mW for each
       64x28, 27.2 mW in all, on top of the Liberty power. Per lookup the same
       number of macros is clocked, and four more macros leak (about 0.5 mW).
       The array region has the highest current density, and the grid and
       feed points are sized for it.

All figures above rest on the macros' typical-only abstract views, so they are
estimates until the sign-off timing and drop checks have been run on the
routed design.
