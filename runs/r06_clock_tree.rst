r06: clock tree of the present RTL
==================================

The clock-tree stage of commit fd37ce5 ran on the placed database of r05 on six
threads (449 s, 2.4 GB): gate sizing by load, the tree, the SDC read again with
the tree built so that port budgets count from the mean register arrival, and
setup and hold repair with both corners loaded. Parasitics are still estimated
from placement::

   slow: setup WNS -35.1 ps, TNS -97.5 ps; hold WNS 2.9 ps, TNS 0.0 ps
   fast: setup WNS 235.9 ps, TNS 0.0 ps; hold WNS 0.9 ps, TNS 0.0 ps

Hold repair inserted 3,597 buffers, against 8,148 in r04, where the scan
chains crossed gated branches freely. The tree gives ``clk`` 381.0 to 563.8 ps
of insertion at the slow corner on rising edges (182.8 ps of skew, 210 ps in
r04) and ``hclk`` 66.0 to 77.9 ps.

Every failing endpoint is the enable of a queue entry's clock gate::

   -35.1 head_op[172]        -> u_queue.gen_entry[4].entry_gate.u_cell
   -29.3 head_op[172]        -> u_queue.gen_entry[2].entry_gate.u_cell
   -21.5 m_ld_ready_rd[2]    -> u_queue.gen_entry[1].entry_gate.u_cell
   -11.2 head_op[172]        -> u_queue.gen_entry[0].entry_gate.u_cell
    -0.4 m_ld_ready_rd[2]    -> u_queue.gen_entry[3].entry_gate.u_cell

A gate sits at the head of its branch, so it is clocked about 150 ps before
the registers it feeds and its enable has that much less time than a register
input. The entry write enables depend on the issue decision of the same cycle.
The fix belongs in the RTL or in the gate's place in the tree (an earlier
enable, or the gate moved down its branch), and comes with the next run.
Routing was not started, since setup is not yet met.
