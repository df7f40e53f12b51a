r07: queue-entry gates on early signals
=======================================

Run r06 missed setup after the clock tree by 35.1 ps, all of it at the enables
of the queue entries' clock gates, which waited for the issue count of the same
cycle while each gate is clocked about 150 ps ahead of its registers. Commit
fac1136 opens each entry's gate whenever any shift could load the entry and
selects load or hold at the entry flops by the issue count. The flow of
``make cts`` at fac1136 then ran from a clean build folder on six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 / r06 (c2d21fc, fd37ce5)
     - r07 (fac1136)
   * - Placed setup WNS / TNS, slow
     - +0.2 ps / 0
     - -29.1 ps / -0.81 ns
   * - Placed hold WNS, fast
     - +2.3 ps
     - +2.4 ps
   * - Setup WNS / TNS after the tree, slow
     - -35.1 ps / -0.10 ns
     - -21.1 ps / -0.17 ns
   * - Hold WNS after the tree, slow / fast
     - +2.9 / +0.9 ps
     - +11.5 / +3.1 ps
   * - Hold buffers
     - 3,597
     - 3,258
   * - ``clk`` insertion at the slow corner, rising
     - 381.0 to 563.8 ps
     - 362.1 to 571.1 ps

At placement the issue decision now reaches the entry flops' hold mux instead
of the gate, and the worst placed path runs from ``m_ld_ready_valid`` through
the scoreboard and issue count to ``head_op`` and the entries (-29.1 ps, ideal
clocks). After the tree those paths pass, and the worst are::

   -21.1 u_lsu.dc_page[7]                 -> u_lsu.la_data[1]
   -16.9 u_lsu.dc_page[7]                 -> u_lsu.la_data[7]
   -14.8 gen_pipe[0].u_pipe.hold          -> u_cluster_gate.u_cell
   -12.4 u_lsu.dc_page[7]                 -> u_lsu.la_data[9]

The DC path from the registered page through the tag compare and way select
into the load data register, and the root gate's enable, are the next work.
Routing was not started on this database.
