========================
Sheepshead-IEX interface
========================

This document gives what is seen at the ports and registers of ``iex``. The
design behind them, the operation format and the cycle-by-cycle pipeline are in
the Specification.

Conventions
===========

- Every port other than the clocks, the resets, the ``ahb_`` ports and scan
  chain 7 belongs to the ``clk`` domain and is sampled or changed at the rising
  edge of ``clk``. ``rst_n`` is asynchronous.
- Signals are active high except ``rst_n`` and ``hresetn``.
- A pulse is high for exactly one cycle per event. Consecutive events give
  consecutive pulses.
- Every functional output comes from a register, except ``dec_ready``, which
  is the AND of two registers.
- An output that goes with a valid (an address, data or a target) is defined
  only while that valid is high.
- The decode, memory and complex units of the same core share ``rst_n`` with
  the slice. An answer to a request sent before a core reset never arrives after
  it.

Ports
=====

The Clock column gives the clock on whose rising edge a port is sampled or
changed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, asynchronous assertion, released inside by the reset
       synchronizer on ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, synchronous to ``hclk``

Decode (north)
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dec_valid``
     - in
     - 3
     - ``clk``
     - Slot valid bits, slot 0 the oldest
   * - ``dec_op``
     - in
     - 288
     - ``clk``
     - Slot *i* in bits 96\ *i*\ +95 to 96\ *i*, in the operation format of the
       Specification
   * - ``dec_ready``
     - out
     - 1
     - ``clk``
     - The slice accepts every valid slot in this cycle

Slot *i* is transferred in a cycle in which ``dec_ready`` and ``dec_valid[i]``
are both high. Any non-empty ``dec_valid`` pattern is allowed. The set slots
hold consecutive operations in program order. ``dec_ready`` is high only in the cycles that the Specification's
queue rule allows (the queue and its input register together hold at most
``QUEUE_DEPTH`` operations, 6 in this design, no cancel, no redirect, no TLB
request outstanding, out of reset). Accepted operations pass through the input
register, so they can issue two cycles after they are accepted at the earliest.

Redirect (north)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rdr_valid``
     - out
     - 1
     - ``clk``
     - Pulse when fetch must restart at ``rdr_target``
   * - ``rdr_target``
     - out
     - 64
     - ``clk``
     - 39-bit byte address sign-extended, bits 1:0 zero

A redirect follows a branch misprediction, with the branch's next address, or
a micro-TLB refill without fault, with the address of the memory operation that
missed. The first operation accepted after ``rdr_valid`` must be the one at
``rdr_target``. The decode unit may offer it from the cycle after ``rdr_valid``.
After every branch the decode unit goes on to offer the operation that it
predicts: the slice holds the branch's next address until that operation is
accepted and reaches the queue head, and sends no redirect before then.

Complex unit (west)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cpx_disp_valid``
     - out
     - 1
     - ``clk``
     - Pulse for each complex operation dispatched
   * - ``cpx_disp_func``
     - out
     - 7
     - ``clk``
     - The operation's ``func`` field
   * - ``cpx_disp_rd``
     - out
     - 5
     - ``clk``
     - Destination register
   * - ``cpx_disp_src1``
     - out
     - 64
     - ``clk``
     - Operand *a* (``x[rs1]``, or 0 when ``rs1_valid`` is clear)
   * - ``cpx_disp_src2``
     - out
     - 64
     - ``clk``
     - Operand *b* (``x[rs2]``, or the sign-extended immediate when
       ``rs2_valid`` is clear)
   * - ``cpx_disp_credit``
     - in
     - 1
     - ``clk``
     - Pulse returning one dispatch credit
   * - ``cpx_ret_valid``
     - in
     - 1
     - ``clk``
     - A result returns, always accepted, at most one a cycle
   * - ``cpx_ret_rd``
     - in
     - 5
     - ``clk``
     - Its destination
   * - ``cpx_ret_data``
     - in
     - 64
     - ``clk``
     - Its value
   * - ``cpx_ret_credit``
     - out
     - 1
     - ``clk``
     - Pulse, one cycle after ``cpx_ret_valid``, when XR writes the register
       file

.. list-table:: Credits
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Count after reset
     - ``CPX_CREDITS`` = 4, held by the slice, matching the complex unit's
       four-entry dispatch buffer
   * - Taken
     - At issue of a complex operation, so a dispatch never waits for a credit
   * - Returned
     - One on each ``cpx_disp_credit`` pulse, and one when a complex operation
       is cancelled before dispatch
   * - Latency
     - A credit returned by a pulse in cycle *k* can be taken by an issue in
       cycle *k*\ +2
   * - Same cycle
     - An issue and a ``cpx_disp_credit`` pulse in one cycle both count
   * - Limit
     - The complex unit never returns more credits than dispatches it has
       received
   * - Results
     - Need no credit. ``cpx_ret_credit`` tells the complex unit that a result
       has been consumed

A dispatched operation is never cancelled. Its result returns with its
``cpx_disp_rd``, and results may return in any order.

Memory unit (east)
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mem_miss_valid``
     - out
     - 1
     - ``clk``
     - Miss request, held until accepted
   * - ``mem_miss_ready``
     - in
     - 1
     - ``clk``
     - The request is accepted in a cycle with valid and ready high
   * - ``mem_miss_addr``
     - out
     - 30
     - ``clk``
     - Physical line address bits 35:6, stable while valid
   * - ``mem_fill_valid``
     - in
     - 1
     - ``clk``
     - One fill beat
   * - ``mem_fill_data``
     - in
     - 128
     - ``clk``
     - The beat, byte *k* in bits 8\ *k*\ +7 to 8\ *k*
   * - ``mem_st_valid``
     - out
     - 1
     - ``clk``
     - Pulse for each store request to the store buffer
   * - ``mem_st_addr``
     - out
     - 33
     - ``clk``
     - Physical doubleword address bits 35:3
   * - ``mem_st_mask``
     - out
     - 8
     - ``clk``
     - Byte enables within the doubleword
   * - ``mem_st_data``
     - out
     - 64
     - ``clk``
     - Store data in its byte lanes, zero outside ``mem_st_mask``
   * - ``mem_drain_valid``
     - in
     - 1
     - ``clk``
     - Pulse when the oldest store sent has been written to memory
   * - ``mem_tlb_req_valid``
     - out
     - 1
     - ``clk``
     - Pulse for a micro-TLB miss
   * - ``mem_tlb_req_vpn``
     - out
     - 27
     - ``clk``
     - Virtual page, address bits 38:12
   * - ``mem_tlb_req_pc``
     - out
     - 37
     - ``clk``
     - Address of the memory operation, bits 38:2
   * - ``mem_tlb_refill_valid``
     - in
     - 1
     - ``clk``
     - Pulse answering the outstanding TLB request
   * - ``mem_tlb_refill_fault``
     - in
     - 1
     - ``clk``
     - Set with the answer when the walk faulted, and nothing is installed
   * - ``mem_tlb_refill_vpn``
     - in
     - 27
     - ``clk``
     - The entry's virtual page, equal to the request's
   * - ``mem_tlb_refill_ppn``
     - in
     - 24
     - ``clk``
     - The entry's physical page, address bits 35:12
   * - ``mem_tlb_inval_valid``
     - in
     - 1
     - ``clk``
     - Invalidate-all request, held high until acknowledged
   * - ``mem_tlb_inval_ack``
     - out
     - 1
     - ``clk``
     - Pulse once all 16 entries are invalid and no older translation is in use

.. list-table:: Memory-unit rules
   :header-rows: 1
   :widths: 22 78

   * - Transfer
     - Rule
   * - Miss
     - At most one miss is outstanding. Exactly four beats answer it, in order
       (beat *k* holds bytes 16\ *k* to 16\ *k*\ +15 of the line), from the
       cycle after the request is accepted, with gaps allowed. The next miss
       request can leave after the fourth beat.
   * - Store
     - A store request has no ready. The memory unit accepts every request,
       and the slice never has more than eight stores sent and not drained.
   * - Drain
     - Drains report stores in the order sent, at most one a cycle, from the
       cycle after the store's request at the earliest. There are never more
       drains than stores sent.
   * - TLB request
     - At most one is outstanding. The answer can come from the cycle after the
       request and carries the requested virtual page.
   * - Invalidate
     - ``mem_tlb_inval_valid`` is high from the request up to and including
       the acknowledge cycle, and low in the next cycle. The slice ignores it
       in the acknowledge cycle.

AHB (south)
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - ``hclk``
     - Byte address within the slave's 256-byte window
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer has completed on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, valid in the cycle that ends a read's data phase with OKAY.
       Bits 31:16 are 0
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - The slave's data phase ends, high in reset
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR

The slave is AHB-Lite. A transfer is taken in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers, and
cycles without ``ahb_hsel``, get a zero-wait OKAY. A legal register access
crosses into the core domain, and ``ahb_hreadyout`` is low in its data phase
until the core domain has acknowledged it. An ERROR response is two cycles,
the first with ``ahb_hreadyout`` low and both with ``ahb_hresp`` high. The
slave holds one access at a time, so two register accesses never overlap in
the core domain.

.. list-table:: Responses
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - Word access to a mapped register, core domain out of reset
     - OKAY, after the crossing
   * - Write to STATUS
     - OKAY, no effect
   * - Unmapped offset, size other than word, or address not word-aligned
     - ERROR, no effect
   * - Any transfer that the core domain has not acknowledged before it
       enters reset, and any transfer while it is in reset
     - ERROR, no effect

Scan (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - Shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the reset synchronizer and holds every clock
       gate open. 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``hclk``
     - Chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``hclk``
     - Chain outputs. Tied to 0 in the RTL until the flow stitches the chains

Registers
=========

The registers live in the core domain and take word accesses only. Offsets are
within the slave's window, and every offset not listed answers ERROR. Only a
core reset resets them.

.. list-table::
   :header-rows: 1
   :widths: 12 13 8 8 9 50

   * - Offset
     - Name
     - Width
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - 3
     - RW
     - 0x3
     - Bit 0 cache enable, bit 1 parity check enable, bit 2 parity
       injection. Other bits read 0 and are ignored on write.
   * - 0x04
     - STATUS
     - 3
     - RO
     - 0x1
     - Bit 0 tag-clear walk running, bit 1 miss or other job of the miss
       register in progress, bit 2 TLB request outstanding (from the cycle of
       ``mem_tlb_req_valid`` to the cycle of the answer). Other bits read 0.
   * - 0x10 + 4\ *w*
     - PERR_WAY\ *w*
     - 16
     - RW
     - 0
     - Bits 15:0 count tag parity errors of way *w* (0 to 3), saturating at
       0xFFFF. Any write clears the count, whatever its data. Other bits
       read 0.

- A register write takes effect in the core domain before the acknowledge, and
  a read after it returns the new value. A read returns the value in the core
  cycle in which the bridge performs it.
- Writing 1 to CTRL bit 2 arms the injection. It reads 1 while armed and clears
  itself once exactly one tag write has been written with its parity bit
  inverted. When the walk writes the four ways of a set in one cycle, only way
  0 is corrupted. Writing 0 disarms it. A write in the cycle in which the
  corrupted tag write happens does not arm it again.
- A tag parity error is found only by a tag read made while CTRL bit 1 is set.
  An error once found is counted and its way repaired even if the bit is
  cleared before that. Errors in several ways found by one read count once in
  each way's counter. An error is counted in the cycle after its job writes
  that way's tag invalid, and a read returns the new count from the next
  cycle; the counter rows under Where requests meet mean that counting
  cycle.
- The walk runs from the first cycle after a core reset, and after cache
  enable is set again as soon as no memory operation is in flight. STATUS bit 0
  reads 1 from its first cycle to its last.

Resets
======

The core domain leaves reset at the second rising edge of ``clk`` at which
``rst_n`` is high, through the two-flop synchronizer. We call the cycle that
begins at that edge the first cycle after the core reset. With ``scan_mode``
set, the synchronizer is bypassed. The AHB domain leaves reset at the first
rising edge of ``hclk`` at which ``hresetn`` is high, and the cycle that begins
there is the first cycle after the AHB reset.

.. list-table:: Core reset alone (``rst_n`` low, ``hresetn`` high)
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Outcome
   * - Outputs
     - ``dec_ready``, ``rdr_valid``, ``cpx_disp_valid``, ``cpx_ret_credit``,
       ``mem_miss_valid``, ``mem_st_valid``, ``mem_tlb_req_valid`` and
       ``mem_tlb_inval_ack`` are low from the first rising edge of ``clk``
       after ``rst_n`` falls until the first cycle after the reset ends,
       inclusive.
   * - Inputs
     - Every ``dec_``, ``cpx_`` and ``mem_`` input is ignored while the domain
       is in reset.
   * - State after reset
     - Queue, pipeline, scoreboard and store tracker empty, no miss or TLB
       request outstanding, every micro-TLB entry invalid, round-robin pointer
       and victim counter at 0, 4 dispatch credits, CTRL 0x3, counters 0.
   * - Register file
     - Its contents after a core reset are not specified, whether or not a
       result was being written when ``rst_n`` fell. A
       register must be written before it is read after a core reset.
   * - Requests in flight
     - The slice forgets every miss, TLB request, invalidate, undrained store
       and dispatch outstanding when ``rst_n`` falls. The neighbouring units
       share the reset and send no answer to them after it. A line that was
       being filled is not valid after the reset, since the walk writes every
       tag invalid.
   * - Decode
     - ``dec_ready`` is low in the first cycle after the reset and can be high
       from the next, so an operation offered in the first cycle is accepted
       one cycle later.
   * - Memory operations
     - The tag-clear walk writes set *s* in cycle *s*\ +1 after the reset, so
       it lasts 64 cycles. Integer operations issue during it. Memory
       operations issue from the 65th cycle at the earliest.
   * - AHB
     - ``ahb_hreadyout`` and the AHB handshake keep working. Transfers get
       ERROR as listed under Responses, and complete normally again within 10
       ``hclk`` cycles after the core reset ends.

.. list-table:: AHB reset alone (``hresetn`` low, ``rst_n`` high)
   :header-rows: 1
   :widths: 30 70

   * - Port or state
     - Outcome
   * - AHB outputs
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY. No transfer is taken.
   * - Bridge
     - Returns to idle. An access in flight either completed wholly in the core
       domain or was not performed.
   * - Core domain
     - Unaffected. Registers keep their values, and the pipeline and every
       ``dec_``, ``rdr_``, ``cpx_`` and ``mem_`` port go on.
   * - First transfer after the reset
     - Taken. If the bridge has not yet finished its reset handshake,
       ``ahb_hreadyout`` stays low in the data phase until it has, and the
       transfer then completes normally.

No port accepts a transfer while the logic behind it is in reset. The decode,
memory-unit and complex inputs are ignored during a core reset, register
accesses during a core reset get ERROR, and the AHB slave takes no transfer
during its own reset.

Where requests meet
===================

These tables give the outcome wherever two requests can meet on one address or
resource. A case marked "cannot meet" is excluded by the rules that its row
gives.

Loads, stores and the data cache
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load and store to one doubleword in one bundle
     - Cannot meet. A bundle holds at most one memory operation.
   * - Store, then a load to its doubleword in a later bundle
     - The store's request leaves first. A load that hits finds the store
       tracked and waits until no tracked store lies in its doubleword, that is
       until the drain of the newest one. It then returns the newest tracked
       copy, which holds every older store to the doubleword. A load that
       misses waits as a miss below. A load that hits another doubleword of
       the line does not wait.
   * - Load, then a store to its doubleword
     - In program order. The load returns the value before the store.
   * - Miss request for a line with a tracked store
     - The request waits until every tracked store in the line, hit or miss,
       has drained, so the fill carries them.
   * - Drain and a fill on one line
     - Cannot meet. The miss request waited for every tracked store in the
       line, and no store request leaves while the miss is in progress.
   * - Drain pulse during any fill
     - Taken. Its write into the cache waits until the last beat has been
       written.
   * - Drain against a fill to the victim way
     - A tracked store that hit the victim's set and way is marked as a miss
       when the victim is chosen, before the first beat, so its drain writes
       nothing and the store reaches memory through the store buffer only.
   * - Fill beat and a load to the same line
     - Cannot meet. Issue stops and the M pipe is frozen from the cycle after
       the miss is found until the miss ends. The missing load takes its
       doubleword from the beat that holds it, and the operation frozen in DC
       repeats its tag and data read after the tag write and uses only that
       result.
   * - Drain against a load lookup
     - The lookup goes first, unless the tracker is full or a load waits on a
       tracked store.
   * - Store request and drain in one cycle
     - Order is free. The drain frees the oldest entry and the request takes a
       new one.
   * - Tag-clear walk against issue
     - No memory operation issues during the walk. Integer, branch and complex
       operations issue. Drains during the walk write nothing.

Translation and redirects
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - TLB invalidate against memory operations in flight
     - A memory operation can issue in the cycle in which
       ``mem_tlb_inval_valid`` rises, and none from the next cycle until the
       cycle after the acknowledge. Operations already issued complete with
       the old entries, including their own misses and TLB misses. The entries
       clear at the end of the first cycle with no memory operation in RR, AG,
       DC or the miss register, and ``mem_tlb_inval_ack`` pulses in the next
       cycle.
   * - TLB invalidate against a TLB request outstanding
     - Order is free. No memory operation is in flight while a request is
       outstanding, so if ``mem_tlb_inval_valid`` rises in cycle 0 the entries
       clear at the end of cycle 1 and the acknowledge pulses in cycle 2. A
       refill before the clear cycle is installed and then cleared, and a
       refill in the clear cycle is not installed. In both cases its
       redirect still leaves and the operation misses again. A refill in the
       acknowledge cycle or later is installed, so the memory unit must answer
       with a translation valid at the time of its answer.
   * - TLB refill or fault against a branch redirect
     - Cannot meet. A misprediction of an older branch cancels the memory
       operation before its TLB request leaves, and while a request is
       outstanding no operation younger than it exists. A refill without fault
       gives its own redirect in the next cycle. A fault gives none.
   * - Branch misprediction and TLB miss found in one cycle
     - The older operation's cancel holds. An older branch removes the memory
       operation, so no TLB request leaves. An older memory operation removes
       the branch, so no branch redirect leaves.
   * - Redirect and a memory answer in one cycle
     - Order is free. A cancel never reaches the miss register or the store
       tracker, so a fill beat, a drain pulse or a miss acceptance in the cycle
       of a cancel or of ``rdr_valid`` is taken as usual. A redirect can leave
       while a miss is in progress, and the operations accepted after it issue
       once the miss has ended.
   * - Redirect against enqueue in one cycle
     - ``dec_ready`` is low in the cancel cycle and in the ``rdr_valid`` cycle.
       Operations accepted before the cancel cycle are removed by the cancel.
       The first operation accepted after ``rdr_valid`` starts the new path.

Registers and issue
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one register in one bundle
     - Cannot meet. An operation whose destination or source matches the
       destination of an older operation in the bundle is left to a later
       bundle, so its write lands after the older one's.
   * - Two register-file writes to one register in one cycle
     - Cannot meet. A register whose load or complex result is pending is not
       written by a younger operation until that result is back.
   * - Complex return against issue to the same register
     - An operation that writes the register does not issue while the result
       is pending. An operation that reads it issues from the cycle after
       ``cpx_ret_valid``.
   * - Register-file write and a core reset
     - Order is free, and the register's value after the reset is not
       specified (see Register file under Resets).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Counter write and a parity error of its way in one cycle
     - The count after the write is 1.
   * - Counter read and a parity error of its way in one cycle
     - The read returns the count before the error.
   * - Cache enable cleared
     - Once the write has taken effect, no lookup hits and fills and drains
       write nothing. A missing load takes its doubleword from the fill beat
       that holds it. Each memory operation keeps the setting that it saw in
       DC, so a miss that started with the cache enabled still writes its fill
       and tags.
   * - Cache enable set again
     - One memory operation can issue in the first core cycle after the CTRL
       write. It runs uncached, so it is not allocated. Memory issue then
       stops, and the 64-cycle tag-clear walk runs once no memory operation
       is in RR, AG, DC or the miss register. Memory operations issue again
       after it, so no line written before the cache was disabled can hit.
   * - CTRL write while the walk runs
     - The walk always runs to its end. The cache is enabled at its end if bit
       0 is set then, and otherwise memory operations then issue with the
       cache disabled. Injection armed during the walk corrupts way 0 of the
       next set that the walk writes.
   * - CTRL write while a miss is in progress
     - The miss keeps the cache setting that its operation saw in DC, and a
       change of bit 1 acts only on tag reads after it. Injection armed during
       the miss corrupts the miss's next tag write. If that is the victim's
       valid write and checking is enabled, the miss reads its set again,
       counts the error and fills the line again with a second miss request.
       If it is the victim's invalid write (injection armed before the miss
       writes it, at rest for example), the fill's valid write then replaces
       it with good parity, the read after the fill finds nothing, nothing is
       counted, and the injection has cleared itself.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset during an AHB transfer
     - The transfer gets OKAY or ERROR. A write that gets OKAY was performed
       before the reset, and every register reads its reset value after the
       reset in either case.
   * - AHB reset during an AHB transfer
     - The access either completed wholly in the core domain or was not
       performed. The slave returns to idle with ``ahb_hreadyout`` high.
   * - Core reset during a miss, TLB request or dispatch
     - As under Requests in flight in the core reset table.
