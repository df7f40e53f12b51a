r14: one uninterrupted make signoff from a clean checkout at 939123d
====================================================================

Commit 939123d was cloned into an empty folder with the locked limits copied
beside it. ``make place NUM_CORES=8`` and then ``make signoff NUM_CORES=14
ROUTE_THREADS=14 SIGNOFF_CORES=14`` ran in one shell, with no stage stopped,
edited or run twice, from 22:43 to 02:28 (UTC), and ``make signoff`` exited with 0. The RTL is that of fac1136,
the flow that of r13 with the ECO clean-up and ECO hold stages in place from
the start. The only flow change against r13's files is the ECO hold stage's
5 ps hold margin (939123d). ``make handoff`` (added in 0e6edef, after the
run, and pulled into the clone once the release run had ended) then wrote the
hand-off figures from the same databases.

Every stage gave r13's result. The placed database is r13's (a checksum of
the DEF without its date matched), and the clock-tree, route, ECO, clean-up,
hold and final summaries equal r13's line for line. Of the 130 figures in the
sign-off report only the RTL simulation time differs (1.23 s against 0.85 s).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - r14
   * - Placement, setup WNS / TNS at SS (ideal clocks), hold at FF
     - -36.3 ps / -2.93 ns, +2.3 ps, 65,287 instances (r13's)
   * - ECO stage
     - 294 Vt swaps, 15 buffers, 26 nets; the router restarted after
       DRT-1231 at ``u_lsu.la_data[1]/SE`` and stopped at 155 markers, as in
       r13
   * - ECO clean-up stage
     - wires of the 79 nets named in the markers removed, one pass,
       0 router markers
   * - ECO hold stage
     - 2 cells from LVT to RVT, hold at FF -12.2 to +1.5 ps; a second round
       under the 5 ps margin found no LVT cell with 30 ps of setup slack on
       the path
   * - Final stage, flow extraction: setup at SS / hold at SS / hold at FF
     - +6.0 / +16.9 / +1.5 ps; 68,763 instances without fill,
       14,808.7 um2, 55.9%

Stage times (s): synthesis 268, floorplan 18, power grid 113, scan swap 7,
global placement 1,057, stitching 3, detailed placement 318 (8 threads);
clock tree 1,226, routing 3,298, extraction 244, ECO 1,815, clean-up 721,
extraction 227, hold 151, final 405, GDS 22, pictures 15, views 278
(14 threads); sign-off 1,360 at ``-j 14``.

The ECO hold stage's own closing line reads setup -636.4 ps at SS and
-363.9 ps at FF after its second round, which swapped nothing. The final
stage, reading the stage's database in a new session, gives +6.0 ps, and so
does sign-off. The same script on r14's clean-up database, run again after
the release at 14 threads and at 6 threads, closed at +6.0 ps with the same
two swaps, so the misreading did not repeat. Its cause was not found, and
the stage's closing figures are not relied on; the final stage times the
database afresh.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 14`` inside ``make signoff``
gave::

  SIGNOFF PASS iex: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

``lock`` ran against a copy of the locked limits beside the clone, and the
recorded ``runs/signoff.csv`` equals r13's.

.. list-table::
   :header-rows: 1

   * - Group
     - r14
   * - slack
     - 48 of 48: setup +6.0 ps at SS, +217.6 ps at TT, +294.7 ps at FF
       (func), +644.9 ps at SS (shift); hold +17.1 ps at SS, +11.7 ps at
       TT, +1.5 ps at FF in both modes (``m_issue_ok`` to
       ``gen_pipe[0].u_pipe.hold/SI``)
   * - clocks
     - 16 of 16: port skew 45.1 ps at SS (latest ``mem_tlb_inval_ack``,
       mean 473.0 ps), 43.2 ps at TT, 42.4 ps at FF, against 58.8 ps; clock
       slew 43.2 ps at TT; clock skew 84.9 ps
   * - ir, power, grid, rebuilt
     - drop 0.61% (4.27 mV) on VDD, 0.48% (3.37 mV) on VSS, each from the
       384 feed points of its net; 45.4 mW, 36.5 mW of it in the SRAMs; the
       committed power sources equal the grid stage's
   * - routing, drc, lvs
     - pass: 0 router violations, no marker outside the 21 rules that stock
       blocks break in the 60 of 300 windows drawn
   * - goals
     - ipc 2.507, load-to-use 4, die area 27,919 um2 within 27,640 to
       27,920 um2
   * - every other group
     - pass

Own checks
----------

``make -k own-checks`` inside ``make signoff`` on the final database:

- four-state run: 903 samples of 10 control outputs, none unknown
- SLVT share: 0.00% (R 52,194, L 13,082 of 65,276 cells)
- idle power, typical corner, extracted parasitics: standard cells
  18.277 mW in the load window, 1.375 mW in both idle windows (7.5%)
- clock figures: ``clk`` at SS, 7,407 registers, insertion 467.9 to
  559.9 ps (mean 504.0 ps, skew 92.0 ps); at FF 245.8 to 311.0 ps (skew
  65.2 ps); ``hclk`` skew 3.5 ps at SS
- scan shift: 7,449 flops in 8 chains shift as described
- error-counter saturation: PERR_WAY2 reads 0000ffff after 65,536 errors,
  BENCH PASS

Release
-------

``signoff run signoff/iex.toml --release -j 10 --out build/signoff/release``
on the same databases, started once the recorded run had ended and beside
the own checks (1,496 s), gave::

  SIGNOFF PASS iex: 30 passed; not applicable: frozen, antenna, levels,
  faults

Its ``record`` group compared 29 figures with the ``runs/signoff.csv`` that
the recorded run had written, and all lay within 2%.

Hand-off figures
----------------

``make handoff`` on r14's databases wrote ``build/iex/reports/handoff.txt``
and one timing report a corner in 439 s at 4 threads, with no flow stage run
again; ``runs/r14_handoff.txt`` is the excerpt. Its figures equal those that
the same scripts gave on r13's databases. The integration notes, the rebank
note and the README's Views section quote them.

Layout pictures
---------------

This run's ``build/iex/3_place.png`` and ``6_final.png``, drawn by
``scripts/layout_image.py``, equal r13's byte for byte, so
``runs/r13_place.png`` and ``runs/r13_final.png`` stand for both runs.

Not checked
-----------

- The ECO hold stage holds no margin on this path: every cell on it that
  could move to RVT already has, so hold at FF stays at +1.5 ps, under the
  4 to 6 ps that a block can lose in flat timing at the top.
- The hold stage's closing figures, which misread setup once (above).
- The GDS view file, SPEF and netlist contents and the Liberty power tables
  were not read.

Later findings
--------------

These were found after the run, on its databases, and change what the
sections above say.

- The ECO hold stage's misreading repeats on r14's clean-up database in
  every session that runs the stage's own steps (two sessions at 7 threads
  read -636.4 ps again). A pin's slack read after a ``replace_cell`` leaves
  OpenSTA's tracked worst slack stale: swapping ``m_issue_ok`` alone, then
  reading the slack of ``wire13614/Y``, gives a worst setup slack of
  -636.4 ps at SS, while the worst enumerated path reads +6.0 ps; a full
  timing update restores +6.0 ps. Without the pin read, the same swaps leave
  the worst slack right. The second round's decision was not affected: the
  path's cells were then ``m_issue_ok`` and ``wire13614`` in RVT and the
  endpoint register, which the stage does not swap.
- r14 does not repeat r13 exactly. ``make digests`` (a hash of each stage
  database's cells, places and orientations, and of its wires) gives equal
  placements for the two runs' clock-tree databases except one cell,
  ``_080924_``, mirrored (MY) in r13 and not (R0) in r14, although the stage's
  input stamps are equal and both ran at 14 threads. From the routing stage
  on, the wires differ; the cells' places are equal again after the routing
  stage. The timing summaries agree to 0.1 ps.
- A rebuild of this commit on another machine of the same kind gave SIGNOFF
  FAIL, with hold at FF -2.3 ps on the ``m_issue_ok`` scan path; see the
  README.
