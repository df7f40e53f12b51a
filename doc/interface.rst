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
- Every functional output comes from a register.
- The decode, memory and complex units of the same core share ``rst_n`` with
  the slice. An answer to a request sent before a core reset never arrives after
  it.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous assertion, released inside by the reset
       synchronizer
   * - ``hclk``
     - in
     - 1
     - AHB clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, synchronous to ``hclk``

Decode (north)
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dec_valid``
     - in
     - 3
     - Slot valid bits, slot 0 the oldest
   * - ``dec_op``
     - in
     - 288
     - Slot *i* in bits 96\ *i*\ +95 to 96\ *i*, in the operation format of the
       Specification
   * - ``dec_ready``
     - out
     - 1
     - The slice accepts every valid slot in this cycle

Slot *i* is transferred in a cycle in which ``dec_ready`` and ``dec_valid[i]``
are both high. The slots of one cycle are in program order and the decode unit
sends no gaps. ``dec_ready`` is high only in the cycles that the Specification's
queue rule allows (the queue and its input register together hold at most
``QUEUE_DEPTH`` operations, no cancel, no redirect, no TLB request outstanding,
out of reset). Accepted operations pass through the input register, so they
can issue two cycles after they are accepted at the earliest.

Redirect (north)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rdr_valid``
     - out
     - 1
     - Pulse when fetch must restart at ``rdr_target``
   * - ``rdr_target``
     - out
     - 64
     - 39-bit byte address sign-extended, bits 1:0 zero

A redirect follows a branch misprediction, with the branch's next address, or
a micro-TLB refill without fault, with the address of the memory operation that
missed. The first operation accepted after ``rdr_valid`` must be the one at
``rdr_target``.

Complex unit (west)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpx_disp_valid``
     - out
     - 1
     - Pulse for each complex operation dispatched
   * - ``cpx_disp_func``
     - out
     - 7
     - The operation's ``func`` field
   * - ``cpx_disp_rd``
     - out
     - 5
     - Destination register
   * - ``cpx_disp_src1``
     - out
     - 64
     - Operand *a* (``x[rs1]``, or 0 when ``rs1_valid`` is clear)
   * - ``cpx_disp_src2``
     - out
     - 64
     - Operand *b* (``x[rs2]``, or the sign-extended immediate when
       ``rs2_valid`` is clear)
   * - ``cpx_disp_credit``
     - in
     - 1
     - Pulse returning one dispatch credit
   * - ``cpx_ret_valid``
     - in
     - 1
     - A result returns, always accepted, at most one a cycle
   * - ``cpx_ret_rd``
     - in
     - 5
     - Its destination
   * - ``cpx_ret_data``
     - in
     - 64
     - Its value
   * - ``cpx_ret_credit``
     - out
     - 1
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
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_miss_valid``
     - out
     - 1
     - Miss request, held until accepted
   * - ``mem_miss_ready``
     - in
     - 1
     - The request is accepted in a cycle with valid and ready high
   * - ``mem_miss_addr``
     - out
     - 30
     - Physical line address bits 35:6, stable while valid
   * - ``mem_fill_valid``
     - in
     - 1
     - One fill beat
   * - ``mem_fill_data``
     - in
     - 128
     - The beat, byte *k* in bits 8\ *k*\ +7 to 8\ *k*
   * - ``mem_st_valid``
     - out
     - 1
     - Pulse for each store request to the store buffer
   * - ``mem_st_addr``
     - out
     - 33
     - Physical doubleword address bits 35:3
   * - ``mem_st_mask``
     - out
     - 8
     - Byte enables within the doubleword
   * - ``mem_st_data``
     - out
     - 64
     - Store data in its byte lanes, zero outside ``mem_st_mask``
   * - ``mem_drain_valid``
     - in
     - 1
     - Pulse when the oldest store sent has been written to memory
   * - ``mem_tlb_req_valid``
     - out
     - 1
     - Pulse for a micro-TLB miss
   * - ``mem_tlb_req_vpn``
     - out
     - 27
     - Virtual page, address bits 38:12
   * - ``mem_tlb_req_pc``
     - out
     - 37
     - Address of the memory operation, bits 38:2
   * - ``mem_tlb_refill_valid``
     - in
     - 1
     - Pulse answering the outstanding TLB request
   * - ``mem_tlb_refill_fault``
     - in
     - 1
     - Set with the answer when the walk faulted, and nothing is installed
   * - ``mem_tlb_refill_vpn``
     - in
     - 27
     - The entry's virtual page, equal to the request's
   * - ``mem_tlb_refill_ppn``
     - in
     - 24
     - The entry's physical page, address bits 35:12
   * - ``mem_tlb_inval_valid``
     - in
     - 1
     - Invalidate-all request, held high until acknowledged
   * - ``mem_tlb_inval_ack``
     - out
     - 1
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
     - ``mem_tlb_inval_valid`` stays high until the acknowledge and is dropped
       in the cycle after it. The slice ignores it in that cycle.

AHB (south)
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - Byte address within the slave's 256-byte window
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - Only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer has completed on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - The slave's data phase ends, high in reset
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

The slave is AHB-Lite. A transfer is taken in a cycle with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers, and
cycles without ``ahb_hsel``, get a zero-wait OKAY. A legal register access
crosses into the core domain, and ``ahb_hreadyout`` is low in its data phase
until the core domain has acknowledged it. An ERROR response is two cycles,
the first with ``ahb_hreadyout`` low and both with ``ahb_hresp`` high.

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
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Static test mode. Bypasses the reset synchronizer and holds every clock
       gate open. 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

Registers
=========

The registers live in the core domain and take word accesses only. Offsets are
within the slave's window.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - RW
     - 0x3
     - Bit 0 cache enable, bit 1 parity check enable, bit 2 parity
       injection. Other bits read 0.
   * - 0x04
     - STATUS
     - RO
     -
     - Bit 0 tag-clear walk running, bit 1 miss or other job of the miss
       register in progress, bit 2 TLB request outstanding. Other bits read 0.
   * - 0x10 + 4\ *w*
     - PERR_WAY\ *w*
     - RW
     - 0
     - Bits 15:0 count tag parity errors of way *w* (0 to 3), saturating at
       0xFFFF. Any write clears the count. Other bits read 0.

- A register write takes effect in the core domain before the acknowledge, and
  a read after it returns the new value.
- Writing 1 to CTRL bit 2 arms the injection. It reads 1 while armed and clears
  itself once exactly one tag write has been written with its parity bit
  inverted. Writing 0 disarms it. A write in the cycle in which the corrupted
  tag write happens does not arm it again.
- A tag parity error is counted only while CTRL bit 1 is set.
- The walk starts as soon as no memory operation is in flight after a core
  reset or after cache enable is set again, so STATUS bit 0 reads 1 from then
  until the walk ends.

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
       and victim counter at 0, 4 dispatch credits, CTRL 0x3, counters 0. The
       register file is not reset.
   * - Decode
     - ``dec_ready`` is low in the first cycle after the reset and can be high
       from the next, so an operation offered in the first cycle is accepted
       one cycle later.
   * - Memory operations
     - The tag-clear walk starts in the first cycle after the reset and lasts
       64 cycles. Integer operations issue during it, memory operations after
       it.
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

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load to a doubleword held by a tracked store
     - The load holds the pipeline until no tracked store lies in its
       doubleword, then returns the newest tracked copy. A load to another
       doubleword of the same line does not wait.
   * - Miss request for a line with a tracked store
     - The request waits until every tracked store in the line has drained,
       so the fill carries them.
   * - Drain against a fill to its own line
     - Cannot meet. The miss request waited for every tracked store in the
       line, and no store issues during the fill.
   * - Drain against a fill to the victim way
     - A tracked store that hit the victim's set and way is marked as a miss
       when the victim is chosen, so its drain writes nothing and the store
       reaches memory through the store buffer only.
   * - Fill beats against loads
     - Cannot meet. The pipeline is held during the fill. The missing load
       takes its data from its fill beat, and the operation held in DC repeats
       its read after the tag write.
   * - Drain against a load lookup
     - The lookup goes first, unless the tracker is full or a load waits on a
       tracked store.
   * - Tag-clear walk against issue
     - No memory operation issues during the walk. Integer, branch and complex
       operations issue.
   * - Redirect against enqueue in one cycle
     - ``dec_ready`` is low in the cancel cycle and in the ``rdr_valid`` cycle.
       Operations accepted before the cancel cycle are removed by the cancel.
       The first operation accepted after ``rdr_valid`` starts the new path.
   * - TLB refill or fault against a branch redirect
     - Cannot meet. A misprediction of an older branch cancels the memory
       operation before its TLB request leaves, and while a request is
       outstanding no operation younger than it exists. A refill without fault
       gives its own redirect in the next cycle. A fault gives none.
   * - Branch misprediction and TLB miss found in one cycle
     - The older operation's cancel holds. An older branch removes the memory
       operation, so no TLB request leaves. An older memory operation removes
       the branch, so no branch redirect leaves.
   * - TLB invalidate against memory operations in flight
     - Memory issue stops. Operations in RR, AG, DC and the miss register
       complete with the old entries, then every entry is cleared and the
       acknowledge pulses.
   * - TLB invalidate against a TLB request outstanding
     - Order is free. A refill in the cycle of the clear, the cycle before the
       acknowledge, is not installed, though its redirect still leaves and the
       operation misses again. A refill in the acknowledge cycle or later is
       installed, so the memory unit must answer with a translation valid at
       the time of its answer.
   * - Complex return against issue to the same register
     - An operation that writes the register does not issue while the result
       is pending. An operation that reads it issues from the cycle after
       ``cpx_ret_valid``.
   * - Two register-file writes to one register
     - Cannot meet. The grouper's rules order every pair of writers.
   * - Store request and drain in one cycle
     - Order is free. The drain frees the oldest entry and the request takes a
       new one.
   * - Counter write and parity error in one cycle
     - The count after the write is 1.
   * - Cache enable cleared
     - No lookup hits and fills and drains write nothing. A missing load takes
       its doubleword from the fill beat that holds it. Each memory operation
       keeps the setting that it saw in DC.
   * - Cache enable set again
     - The 64-cycle tag-clear walk runs before any memory operation issues, so
       no line written before the cache was disabled can hit.
