r05: placement with scan flops on the registered decode port
=============================================================

This run is the flow of ``make ci-flow`` at commit c2d21fc (RTL of bc14a8e) on
four threads, from a clean build folder: synthesis, floorplan, power grid, scan
swap, global placement, chain stitching, repair and detailed placement, and the
floorplan check. It is the first placement of the present RTL with the scan
flops in, so it is the one that the timing target after placement is judged
by::

   setup WNS, slow corner: 0.2 ps
   setup TNS, slow corner: 0.0 ps
   hold WNS, fast corner: 2.3 ps
   instances 63602, area 14120.0 um2, utilization 53.9 %
   cells by threshold flavour: L 11598 R 51992 SL 0

The first global placement stopped at ``check_setup``, because the swapped
flops' SI pins floated until stitching and showed as unconstrained endpoints.
The scan swap now ties each SI to its own flop's output until the chains are
stitched, and check_setup is clean.

Worst endpoints, slow corner:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - +0.2
     - ``complex_pending[19]``
     - ``head_op[171]``
   * - +3.3 to +5.4
     - ``u_lsu.ag_base_select[2]``
     - ``u_lsu.dc_page[*]``
   * - +6.7
     - tag macro of way 1
     - ``u_lsu.u_tracker.entry_data[41]``

Global placement with timing-driven repair took 1,225 s of the run's time, so
the CI flow takes about 30 minutes. Clock tree and routing were not run on this
RTL.

.. image:: r05_place.png
   :width: 60%
