r03: decode input register and shorter DC and write paths
=========================================================

Run r02 missed setup by 195 ps on paths from ``dec_valid``, which met its
530 ps budget and then drove about 250 loads through a chain of slew buffers
into the queue shift. The RTL of bc14a8e registers ``dec_valid`` and ``dec_op``
at the port and writes the queue one cycle later, with ``dec_ready`` counting
the input register. The same commit sets ``QUEUE_DEPTH`` to 6, the depth
nearest the 50,000-instance estimate, and shortens two more paths. The DC hit
and way select compare the stored parity and valid bits with the page's own
parity, formed while the tag macros are read, which gives the same result
without the 26-input parity tree on the select path. Each register's write
data now selects on the stored valid bits of the write ports, so the cancel
compare reaches only the register's clock-gate enable.

The placement used the flow of e613df2 on four threads, without scan flops::

   setup WNS, slow corner: 10.6 ps
   setup TNS, slow corner: 0.0 ps
   hold WNS, fast corner: -3.2 ps
   instances 63310, area 13542.0 um2, utilization 51.7 %
   cells by threshold flavour: L 11644 R 51654 SL 0

.. list-table::
   :header-rows: 1

   * - Path class
     - r02 slack (ps)
     - r03 slack (ps)
   * - ``dec_valid`` to the queue and ``head_op``
     - -195.3
     - above +80
   * - tag SRAM to ``u_lsu.la_data``
     - -58.4
     - +10.6
   * - tag SRAM to the tracker's entry data
     - -27.4
     - +26.6
   * - ``mem_tlb_refill_fault`` to ``rdr_target``
     - not listed
     - +34.5

The tag SRAM class moves by about 60 ps from one placement to the next on the
same RTL, so its margin is thin. Applying the flow's scan swap to an earlier
placement of this RTL (before the write-data change), as an analysis without
new repair, gave +5.8 ps. The bench passes all twelve runs with ipc 2.507 and a
load-to-use of 4. Throughput fell from 2.567, since the workload takes 42 more
cycles with the input register.
