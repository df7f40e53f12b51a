=============================
Sheepshead-IEX specification
=============================

The design
==========

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core. The phone application processor has six of these cores, and
each has one slice. Fetch, decode, multiply, divide, floating point, miss
handling and the store buffer sit in neighbouring units.

Each cycle the slice accepts up to three decoded operations into a queue,
groups a dependency-free bundle of up to three of them, reads their operands
from a banked register file and executes them in two single-cycle integer pipes
(A0 and A1, of which A1 resolves branches) and one load/store pipe (M). Multiply,
divide and floating point leave through the complex-unit port and come back as
results. The load/store pipe owns a 16-entry micro-TLB and a 16 KB four-way data
cache built from twelve SRAM macros.

We build the slice as one flat block, the module ``iex``, on ASAP7 at 850 MHz.
It was planned at about 50,000 instances with twelve macros. The first
synthesis at ``QUEUE_DEPTH`` 6 gives 55,785 cells without ABC's buffers, so the
planned size is corrected to about 56,000 cells. A partition would
add views and budgets without removing any critical path, since the three hard
loops all run through the middle of the block.

The ports and registers are specified in the Interface document. This document
gives the design behind them, its floorplan and its timing.

.. list-table:: Names and parameters
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Top module and sign-off level
     - ``iex``
   * - Core clock and reset
     - ``clk`` (SDC clock ``clk``), ``rst_n`` active low
   * - AHB clock and reset
     - ``hclk`` (SDC clock ``hclk``), ``hresetn`` active low
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 100 MHz, clock
       names unchanged)
   * - Port prefixes
     - ``dec_`` and ``rdr_`` north, ``mem_`` east, ``cpx_`` west, ``ahb_``
       and ``scan_`` south
   * - ``QUEUE_DEPTH``
     - 6, the depth of the allowed 6 to 12 nearest the size estimate
   * - ``CPX_CREDITS``
     - 4 dispatch credits after reset

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Queue
     - An input register for one decode transfer, and ``QUEUE_DEPTH`` entries
       of 96 bits, written from the input register and shifted so that the
       three oldest entries sit in fixed registers
   * - Grouper and scoreboard
     - Picks the bundle, assigns pipes, registers the crossbar select and keeps
       the pending state of every register
   * - Register file and crossbar
     - 32 x 64 bits in flip-flops, four banks of two read ports, four write
       ports, eight bank ports to six operand slots
   * - Integer pipes A0 and A1
     - Bypass mux, ALU and result select in EX, result register in W. A1 also
       resolves branches
   * - Complex dispatch and return
     - Dispatch register, dispatch credits and the return register XR
   * - Load/store pipe
     - Address add, micro-TLB, tag and data lookup, alignment, miss and fill
       control, tag-clear walk, parity check
   * - Store tracker
     - Eight entries for stores sent and not yet drained
   * - AHB slave and bridge
     - AHB-Lite slave on ``hclk`` and a handshake bridge into the core domain
   * - Configuration registers
     - Control, status and the four tag parity error counters, in the core
       domain
   * - Reset, clock gates, synchronizers
     - Reset synchronizer, clock gate and synchronizer wrappers

Pipeline
========

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 35 25

   * - Stage
     - Integer pipes A0, A1
     - Load/store pipe M
     - Complex operations
   * - IS
     - Grouper picks the bundle, scoreboard updated
     - Same
     - Same
   * - RR
     - Bank read, crossbar to the six operand slots
     - Same
     - Same
   * - EX / AG
     - Bypass mux, ALU, result select. A1 resolves branches
     - AG. Bypass mux, address add, SRAM index driven, micro-TLB compare
       and page select, translated flag and physical page registered
     - Bypass mux on the slot pair of an integer pipe
   * - W / DC
     - Result register. The register file is written at the end of W
     - DC. Tag compare against the registered page, way select, tracker
       match, hit or miss registered
     - X1. Waits for older translations
   * - LA
     -
     - Alignment and sign extension into the load result register
     - Dispatch register visible at the port

Timing of each operation class
------------------------------

An operation issued in cycle *t* moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Cycles
   * - Integer
     - RR *t+1*, EX *t+2*, W *t+3*. The register file is written at the end of
       *t+3*. The W register feeds the EX and AG bypass mux in *t+3* and RR
       reads by write-through in *t+3*. A dependent can issue in *t+1*.
   * - Load
     - RR *t+1*, AG *t+2*, DC *t+3* (hit or miss registered at its end), LA
       *t+4*. The load result register writes the register file at the end of
       *t+5*, with write-through to RR reads in *t+5*. The scoreboard marks the
       destination ready in *t+4* from the registered hit, so a dependent issues
       in *t+4*.
   * - Store
     - RR *t+1*, AG *t+2*, DC *t+3*. The store request leaves from a register
       in *t+4*.
   * - Branch
     - Resolved in EX of A1 in *t+2*. A misprediction is registered for
       *t+3*, where its cancel acts, and ``rdr_valid`` is high in *t+4*.
   * - Complex
     - RR *t+1*, EX *t+2*, X1 *t+3*. ``cpx_disp_valid`` is high in *t+4*.
   * - Complex return
     - A result on ``cpx_ret_*`` in cycle *r* is registered in XR in *r+1*,
       which writes the register file at the end of *r+1* with write-through.
       A consumer can issue in *r+1*.

The planned load-to-use is four cycles from the load's issue to its
dependent's issue, one inside the bound of five. A dependent never issues
before the hit is known, because its readiness comes from a register.

Bypass
------

The W registers of A0 and A1 feed a 3:1 mux in EX and AG together with the
value read in RR. Every result stage (A0 W, A1 W, the load result register and
XR) writes the register file at the end of its cycle and forwards the value to
RR reads in the same cycle. Load and complex results have no EX leg, because the
scoreboard never issues their consumers early enough to use one.

The register file has four write ports (A0, A1, M and the complex return), so
a complex return never waits. Two ports never write one register in the same
cycle, because the grouper's rules below order every pair of writers.

Translation before effect
-------------------------

No effect of an operation becomes visible before the translation of every
older memory operation is known. The effects are a register write, a store
request, a miss request, a TLB request, a dispatch and a redirect.

The TLB outcome of a memory operation issued in *t* is known in DC in *t+3*,
from its registered translated flag. Every younger effect that would happen
at the end of *t+3* is gated by that signal. These are the register writes of
younger slots of the same bundle in W, the move from X1 to the dispatch register
and the registered misprediction that would become ``rdr_valid``. From *t+4* the
registered cancel removes them. An untranslated operation held in DC by a miss
hold keeps gating the same effects in every cycle of the hold, and its TLB miss
takes effect in the first cycle after the hold.

Cancels
-------

Each operation in flight carries an age tag of a 4-bit bundle sequence number,
which wraps, and its 2-bit slot in the bundle (slot 0 is the oldest). At most
seven bundles are in flight, so the sequence numbers compare correctly modulo
16. A cancel is registered and names a tag. It removes every operation younger
than the tag in RR, EX, AG, DC, X1 and W, removes the dispatch register's
operation before it is visible, and empties the queue. A cancel for a TLB miss
is inclusive and removes the memory operation itself as well. The miss register,
LA and XR hold only operations older than any cancel, so a cancel never reaches
them.

.. list-table:: Cancel sources
   :header-rows: 1
   :widths: 30 20 50

   * - Source
     - Acts in
     - Removes
   * - Branch misprediction
     - *t+3*
     - Every operation younger than the branch
   * - Micro-TLB miss
     - *t+4*
     - The memory operation and every younger operation

When both sources act in one cycle, the older operation's cancel holds, since it
removes the other source. A cancel clears the scoreboard entries of every
cancelled operation and gives back the credit of a cancelled complex operation.

Miss hold
---------

A load that misses in DC, a load that hits a doubleword held in the store
tracker, and a memory operation that finds a tag parity error each start a job
in the load/store pipe. The operation moves to the miss register at the end of
DC, and a registered hold rises in the next cycle.

While the hold is up the whole pipeline behind the load is frozen. The grouper
issues nothing. RR, EX, X1 and W of both integer pipes and RR, AG and DC of the
M pipe keep their contents. W keeps its value and its forwarding, and its
repeated register write is of the same value. LA, XR, the store drain path and
the miss and fill control keep running, and a cancel still acts on frozen
stages. Everything frozen is younger than the operation in the miss register,
so no effect of an operation younger than an untranslated memory operation can
appear.

Before the hold falls, the operation held in DC, if any, repeats its tag and
data read. Its hit, way and old data come only from that repeated read, because
the job may have filled its line or replaced its way. The hold then falls and
the pipeline moves on.

Operation format
================

Each decoded operation is 96 bits. Slot *i* of the decode port carries
``dec_op[96*i+95 : 96*i]``.

.. list-table:: Fields
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 95:94
     - ``unit``
     - 0 integer, 1 branch, 2 memory, 3 complex
   * - 93:87
     - ``func``
     - Function code, by unit
   * - 86
     - ``rd_valid``
     - The operation writes ``rd``
   * - 85:81
     - ``rd``
     - Destination register
   * - 80
     - ``rs1_valid``
     - ``rs1`` is read
   * - 79:75
     - ``rs1``
     - First source register
   * - 74
     - ``rs2_valid``
     - ``rs2`` is read
   * - 73:69
     - ``rs2``
     - Second source register
   * - 68:37
     - ``imm``
     - Immediate, sign-extended to 64 bits where used
   * - 36:0
     - ``pc``
     - The operation's own byte address, bits 38:2

All 32 registers are real registers, with no register hardwired to zero. Their
contents after a core reset are not specified. For every operation, operand *a*
is ``x[rs1]`` when ``rs1_valid`` is set and 0 otherwise. For integer, memory
and complex operations, operand *b* is ``x[rs2]`` when ``rs2_valid`` is set and
the sign-extended immediate otherwise.
Addresses are 39 bits and wrap modulo 2\ :sup:`39`.

Integer functions
-----------------

Only ``func[3:0]`` is decoded. The result is written to ``rd`` when
``rd_valid`` is set.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Name
     - Result
   * - 0
     - ADD
     - *a* + *b*
   * - 1
     - SUB
     - *a* - *b*
   * - 2
     - AND
     - *a* & *b*
   * - 3
     - OR
     - *a* | *b*
   * - 4
     - XOR
     - *a* ^ *b*
   * - 5
     - SLL
     - *a* shifted left by ``b[5:0]``
   * - 6
     - SRL
     - *a* shifted right logically by ``b[5:0]``
   * - 7
     - SRA
     - *a* shifted right arithmetically by ``b[5:0]``
   * - 8
     - SLT
     - 1 when *a* < *b* signed, else 0
   * - 9
     - SLTU
     - 1 when *a* < *b* unsigned, else 0
   * - 10 to 15
     -
     - 0

Branch functions
----------------

A conditional branch compares *a* with *c*, where *c* is ``x[rs2]`` when
``rs2_valid`` is set and 0 otherwise. The immediate is always the offset. The
next address is the target when the branch is taken and ``pc + 4`` when it is
not. Every target, ``pc + imm`` included, has bits 1:0 cleared. Every branch
writes its link value ``pc + 4``, zero-extended from 39 bits, to ``rd`` when
``rd_valid`` is set. As for integer operations, only ``func[3:0]`` is decoded
(0x18 acts as JAL), and codes 2, 3 and 10 to 15 of ``func[3:0]`` are never
taken.

.. list-table::
   :header-rows: 1
   :widths: 10 15 45 30

   * - Code
     - Name
     - Taken when
     - Target
   * - 0
     - BEQ
     - *a* = *c*
     - ``pc + imm``
   * - 1
     - BNE
     - *a* != *c*
     - ``pc + imm``
   * - 4
     - BLT
     - *a* < *c* signed
     - ``pc + imm``
   * - 5
     - BGE
     - *a* >= *c* signed
     - ``pc + imm``
   * - 6
     - BLTU
     - *a* < *c* unsigned
     - ``pc + imm``
   * - 7
     - BGEU
     - *a* >= *c* unsigned
     - ``pc + imm``
   * - 8
     - JAL
     - Always
     - ``pc + imm``
   * - 9
     - JALR
     - Always
     - ``a + imm`` with bits 1:0 cleared
   * - 2, 3, 10 to 15
     -
     - Never
     -

Memory functions
----------------

``func[3]`` selects a store (1) or a load (0), ``func[1:0]`` the size (byte,
half, word, double) and ``func[2]`` zero extension for loads. The virtual address
is *a* + ``imm`` (using ``x[rs1]`` or 0, never ``x[rs2]``). The access uses the
address aligned down to its size. Store data is the low 1, 2, 4 or 8 bytes of
``x[rs2]``, or 0 when ``rs2_valid`` is clear, placed in their byte lanes. A load writes ``rd``
when ``rd_valid`` is set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Operation
   * - 0, 1, 2, 3
     - LB, LH, LW, LD (sign-extended)
   * - 4, 5, 6
     - LBU, LHU, LWU (zero-extended)
   * - 7
     - Behaves as LD
   * - 8, 9, 10, 11
     - SB, SH, SW, SD
   * - 12, 13, 14, 15
     - Behave as SB, SH, SW, SD

Complex functions
-----------------

Every code is passed through on ``cpx_disp_func``. The operands are *a* and *b*
as for an integer operation. A complex operation always has ``rd_valid`` set.

Queue and grouper
=================

Queue
-----

The decode port is registered as it enters. The input register holds the
three slots and their valid bits of one transfer, and its operations enter the
queue together in the next cycle, behind the entries left after that cycle's
issue. When they do not fit, they stay in the input register until they do, so
an operation accepted in cycle *c* can issue in *c+2* at the earliest.

The queue holds ``QUEUE_DEPTH`` entries. ``dec_ready`` comes from a register
and is high in a cycle only when all of the following hold in that cycle:

- the queue and the input register together hold at most ``QUEUE_DEPTH``
  operations, so the input register empties at the end of the cycle whatever
  issues
- no cancel empties the queue
- ``rdr_valid`` is low
- no TLB request is outstanding
- the core domain is out of reset.

While ``dec_ready`` is high, every slot whose ``dec_valid`` bit is set is
accepted into the input register, and it enters the queue in slot order. A
slot with its bit clear between set slots is skipped. A cancel empties the
input register with the queue.

Grouper
-------

The grouper looks at the three oldest entries and issues the longest prefix, in
program order, that passes every rule below.

- No source or destination of an operation matches the destination of an older
  operation in the bundle. Every pair of register fields is compared, and a
  field whose valid bit is clear takes no part.
- Each source is ready by the scoreboard in the cycle its operation reaches EX
  or AG.
- A destination whose load or complex result is still pending is not written
  again until that result is back.
- Pipe ports. At most two operations of the integer, branch and complex units,
  of which at most one branch and at most one complex operation with a credit
  free. At most one memory operation, and only while the load/store pipe allows
  issue (no hold, no walk, no TLB request outstanding, no invalidate pending,
  and for a store, a tracker entry free after counting stores already in RR,
  AG and DC).
- Banks. At most two distinct registers read from each bank, where the bank is
  ``reg[1:0]``. Every source read in RR counts, one that the register file
  gives by write-through included. Only a source that EX or AG takes from the
  W register of A0 or A1 does not.

The port check compares the unit tags of the three slots, in the way that the
dispatch scheduler of the graphic coprocessor compares the unit tags of its four
instruction sources (Ko, Hhan and Sunwoo, *Design of a Graphic Processor for
Multimedia Data Processing*, section III).

The first integer-class operation of a bundle goes to A0 unless it is a branch,
which always goes to A1. A complex operation uses the slot pair of whichever
integer pipe is free.

Scoreboard
----------

The scoreboard keeps, for each register, whether a write is pending and from
which pipe and stage. Readiness and the bank count therefore both come from
flip-flops. A load's destination is set pending at issue and cleared by the
registered hit. A complex destination is set pending at issue and cleared when
its result reaches XR. Credits are taken at issue.

Register file and crossbar
==========================

The 32 registers of 64 bits are flip-flops in four banks by the register
number's two low bits, eight registers a bank, with two 8:1 read ports per bank.
The crossbar takes the eight bank ports to the six operand slots (A0 *a* and
*b*, A1 *a* and *b*, M base and store data) under the select that the grouper
registers in IS. Each register has its own clock gate on its write enable.

Branch resolution and redirect
==============================

A1 resolves a branch in EX by comparing its computed next address with the
address of the next operation in program order. That operation may be a
younger slot of the same bundle, the oldest operation in RR, or the queue head.
If it has not reached the queue head, because it is still in the input
register or has not been accepted, the next address is held and compared with
the queue head once the operation gets there. A mismatch is a misprediction,
so a wrong direction and a wrong target (indirect jumps included) are both
caught.

On a misprediction the younger slots of the same bundle, every younger
operation in the pipes and the whole queue are cancelled. ``rdr_valid`` with
``rdr_target`` (the 39-bit next address, sign-extended) leaves from a register
one cycle after the cancel. ``dec_ready`` is low in the cancel cycle and in the
redirect cycle, and the first operation accepted after the redirect is on the
new path. A memory operation is always cancelled before its store, miss or TLB
request leaves, and a complex operation before it is dispatched.

Load/store pipe
===============

Addresses and pages
-------------------

Pages are 4 KB. Virtual addresses are 39 bits and physical addresses 36 bits.
The physical address is the physical page number (24 bits) above the virtual
address's bits 11:0.

Micro-TLB
---------

The micro-TLB has 16 fully associative entries of a valid bit, a 27-bit virtual
page and a 24-bit physical page. It has no address-space tag. AG compares every
entry's page with the sum of base and offset without waiting for the add. For
each bit, the carry that the sum would need to equal the page is checked against
the carry that the bits below would give, so the compare runs beside the adder.
AG then selects the physical page and registers it with a translated flag, and
DC starts from them.

A miss cancels the memory operation and every younger operation, sends a TLB
request with the virtual page and the operation's own address, and keeps
``dec_ready`` low until the answer. No memory operation issues while the request
is outstanding, and at most one request is outstanding.

- A refill installs its entry at the round-robin pointer, which then advances.
  ``rdr_valid`` leaves in the next cycle with the memory operation's own address,
  which refetches it.
- A refill marked as a fault installs nothing, and no redirect leaves. The
  operation is dropped with no effect. The core's trap logic must have purged
  decode of the old path before it answers with a fault, and ``dec_ready`` can
  rise in the cycle after the answer.

An invalidate-all request stops memory issue. Once no memory operation is in
RR, AG, DC or the miss register, all 16 valid bits clear at the end of one cycle
and the acknowledge pulses in the next. A refill in the cycle of the clear is not
installed (its redirect still leaves and the operation misses again), and a
refill in the acknowledge cycle or later is. The round-robin pointer is not
changed by the invalidate, but a refill in the cycle of the clear advances it
although it installs nothing.

Data cache
----------

The cache has 64 sets of four ways with 64-byte lines, 16 KB in all. It is
virtually indexed by address bits 11:6 and physically tagged, with no aliasing
since index and offset lie within the page offset. It is write-through with no
write allocate. Its data change only by fills and by store drains, and its
tags only by fills, the tag-clear walk and parity repair.

.. list-table:: Arrays
   :header-rows: 1
   :widths: 20 25 55

   * - Array
     - Macros
     - Organization
   * - Data
     - Eight ``fakeram_256x64``
     - Each way is a pair of macros. The low macro holds bytes 0 to 7 and the
       high macro bytes 8 to 15 of each 16-byte row. The row address is address
       bits 11:4, so one fill beat writes both macros of a way at one row.
   * - Tags
     - Four ``fakeram7_64x28``
     - One per way, addressed by the set. An entry holds the 24-bit tag
       (physical address bits 35:12) in bits 23:0, the valid bit in bit 24 and
       the parity bit in bit 25. Bits 27:26 are written zero.

The parity bit makes the 26 bits of tag, valid and parity even. A load or store
in DC reads all four tags and, in each way, only the data macro that address bit
3 selects. The tags are compared with the physical page, and the hit way selects
its doubleword.

Tag-clear walk
--------------

After every core reset, and whenever cache enable is set again after being
cleared, the slice writes all four tags of each set invalid with good parity,
one set a cycle, in a 64-cycle walk. No memory operation issues during the walk,
while integer operations go on. Cache disabled tells when the walk of a
re-enable starts.

Miss and fill
-------------

A load that misses goes through these steps while the hold is up.

1. It chooses a victim way. The victim is the lowest-numbered way in which this
   lookup found a parity error, else the lowest-numbered invalid way, else the
   way named by a two-bit round-robin counter, which then advances.
2. It writes invalid, one a cycle, the tag of every way with a parity error and
   the victim's tag. Tracker entries that hit the victim's set and way are
   marked as misses.
3. It waits until no tracked store lies in its line, so that memory holds every
   older store.
4. It sends the miss request with the physical line address, held until the
   memory unit accepts it.
5. It writes the four fill beats (beat *k* holds bytes 16\ *k* to
   16\ *k*\ +15 of the line) into both macros of the victim way, and keeps
   its own doubleword from the beat that holds it.
6. It writes the victim's tag valid.
7. It reads the four tags of its set once more. An error found there, which
   only an injected write can cause, is counted and repaired as in steps 1 and
   2, and if it lies on the victim the line is filled again in place, with a
   second miss request.
8. The load goes to LA with its doubleword, and the operation held in DC
   repeats its read.

A load that hits a doubleword held in the tracker waits until no tracked store
lies in that doubleword, then takes the newest tracked copy. When a lookup finds
a parity error and needs no fill, the operation itself goes on. A store still
leaves and is tracked, and a load that hit another way still goes to LA. The
errored tags are written invalid and checked again as in step 7, and then the
operation held in DC repeats its read. There is no hit under a miss.

Cache disabled
--------------

Control register bit 0 enables the cache and is set after reset. While it is
clear, no lookup hits, no fill, tag write or drain writes the arrays, and every
tracker entry counts as a miss. A missing load completes from its fill beat as
usual. Setting the bit again starts the tag-clear walk, so no line written
before the cache was disabled can hit. One memory operation can issue in the
first core cycle after the write, before issue stops. It runs uncached, so it
is not allocated.

A change of the bit takes effect in the core domain one cycle after the bridge
writes it. Each memory operation uses the setting that it sees in DC for the
rest of its life, including its miss, and the walk of a re-enable starts once no
memory operation is in RR, AG, DC or the miss register.

Stores and the store tracker
----------------------------

A store translates in AG. In DC it reads the tags and its addressed half like a
load, and it leaves as a store request to the store buffer. The tracker keeps up
to eight stores that have been sent and not yet drained. Each entry holds the
doubleword address, whether the store hit and in which way, and the store's
bytes merged over the old doubleword and over any older tracked store to the
same doubleword.

The memory unit reports each drain of the oldest store, in the order sent. A
drain then writes the entry's merged doubleword into the one macro of its hit
way, and frees the entry. A drain whose store missed, or whose entry was marked
as a miss because its way became a victim, writes nothing, since the store
buffer also updates memory.

.. list-table:: SRAM priority in one cycle
   :header-rows: 1
   :widths: 15 85

   * - Order
     - Access
   * - 1
     - Fill beat or tag write of the miss control, and the tag-clear walk
   * - 2
     - Load or store lookup in DC, including a repeated read
   * - 3
     - Drain write

A drain goes ahead of the lookup only when the tracker is full or a load waits
on a tracked store.

Tag parity
----------

When parity checking is enabled, each tag read, of a valid or an invalid entry,
is checked. An error counts once in that way's counter, and the entry is
written invalid before any other tag write while the pipeline is held. Every
job that writes tags reads its set once more before the hold falls. A line is
therefore never valid in two ways. Error
injection inverts the parity bit of exactly the first tag write after it is
armed, then clears itself. When several tags are written in one cycle, only the
lowest-numbered way is corrupted.

Complex unit and credits
========================

A complex operation uses the slot pair of an integer pipe and leaves from the
dispatch register, one per cycle at most, once every older memory operation has
its translation. The slice holds ``CPX_CREDITS`` = 4 dispatch credits after
reset. It takes one at issue and gets one back on each ``cpx_disp_credit``
pulse and for each cancelled complex operation.

Results return on ``cpx_ret_*`` and are always accepted. The slice pulses
``cpx_ret_credit`` in the cycle that XR writes the register file.

AHB slave and clock crossings
=============================

A 32-bit AHB-Lite slave runs on ``hclk``. The configuration and counter
registers live in the core domain next to what they control, and every
register access crosses by a request and acknowledge handshake, a toggle each
way through two-flop synchronizers. Address, write data and read data are held
stable while the other side uses them. A register write takes effect in the
core domain before the acknowledge returns.

``hresetn`` is synchronous to ``hclk`` and resets the AHB-facing flops
directly, with ``ahb_hreadyout`` high in reset so that the first transfer after
the reset is taken. While the core domain is in reset, the slave answers every
transfer with an ERROR response.

Reset
=====

The core domain has a reset synchronizer with asynchronous assertion and
synchronous release. Every other flop resets synchronously, because ASAP7's
scan flops have no asynchronous reset. Every clock gate is forced open while
its domain is in reset, so that gated flops see the reset. Every ready, credit
and valid output other than ``ahb_hreadyout`` is low while its domain is in
reset.

Each half of the bridge leaves reset only after it has seen, through a
synchronizer, that the other half has entered reset. A reset of either domain
alone therefore returns the handshake to idle, and an access in flight either
completes wholly or is not performed. What each reset alone does at the ports is
listed in the Interface document.

Clock gating and idle power
===========================

Idle standard-cell power, with the clock running and the queue empty, must stay
within 15% of full-load power. The limit comes from the SoC's standby budget
for cores stalled on misses, so it applies with a miss outstanding as well.

The workload run measures two idle states, an empty queue with nothing in
flight and a load miss outstanding with the pipeline frozen behind it, and each
must meet the limit against the run's full-load power.

The execute cluster has a root clock gate. It is enabled only while something
can advance:

- operations in the input register that fit in the queue, or the queue not
  empty and not frozen
- any pipeline stage valid and not frozen
- a cancel, misprediction or redirect pending
- ``cpx_ret_valid``, XR valid or a returned credit
- the load/store pipe's load completion outputs.

The gate is closed while the pipeline is frozen by a miss and nothing else can
advance. The load/store pipe, the miss, fill and drain state, the decode input
register and the other port registers that wake the cluster, the configuration
registers and the bridge stay on the ungated clock. The load/store pipe gates
its own register groups, and each macro has its own clock gate enabled by its
chip enable, so an idle macro sees no clock edge.

Register groups also have their own gates, on the write enable of each
register-file register and of each queue entry, on each TLB entry, and on the
load enable of each pipeline stage register group, and on the data of the
decode input register, which loads only on an accepted transfer. A queue
entry's gate opens whenever any shift of that cycle could load the entry, and
the issue count then selects load or hold at the entry's flops, because a gate
is clocked ahead of its registers and the issue count comes late. Clock gates
are ICG cells behind a wrapper, with SE on ``scan_en``, and are forced open by
reset and by ``scan_mode``. Gating changes no port behaviour and no cycle
count.

Scan
====

Both domains have full scan. There are eight chains, seven on ``clk`` and one on
``hclk`` (``scan_in[7]`` to ``scan_out[7]``). No chain crosses a domain, and no
chain ends on the first stage of a synchronizer. Chains are stitched by
placement and the seven core chains are balanced within one flop of each other.

``scan_en`` is the shift enable. ``scan_mode`` is static in test. It bypasses
the reset synchronizer and holds every clock gate open. The scan ports stand in
the RTL, with ``scan_out`` tied low until the flow stitches the chains.

Flops are mapped to non-scan cells that have an SDFH twin and are swapped by an
odb script. ASAP7's SDFH cells have only an inverted output, so a chain inverts
at each such flop, and the shift test accounts for it.

Floorplan
=========

Outline
-------

The core is a rectangle of width 1.3 times its height, sized so that standard
cells and macros fill 50% of it at the start. Height and width are rounded to a
2.16 um step (8 rows, 40 sites and 45 M4 tracks), so that rows, M4 tracks and
macro pins share one grid. The rounding keeps the area and puts the ratio within
about 2% of 1.3. The cell area is the synthesized area without ABC's buffers,
from the synthesis of the frozen RTL (commit fac1136, runs r07 and r08), and
every size below follows from the table's first two rows. The outline is a
hand-off figure from the freeze on: the floorplan stage holds the core and die
below as fixed figures and reports the starting utilization that they give
for each synthesis. The first synthesis at
``QUEUE_DEPTH`` 6 (run r03) gave 7,089 um\ :sup:`2` and a core 2.16 um
narrower.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Value
     - Rule
   * - Standard-cell area *C*
     - 7,202 um\ :sup:`2`
     - Synthesis of the frozen RTL, without ABC's buffers
   * - Macro area *M*
     - 5,969 um\ :sup:`2`
     - 8 x 16.72 x 42.0 plus 4 x 14.63 x 6.0
   * - Core height
     - 142.56 um (528 rows)
     - sqrt(2 (*C* + *M*) / 1.3), rounded to 2.16 um
   * - Core width
     - 185.76 um
     - 2 (*C* + *M*) / height, rounded to 2.16 um
   * - Core area
     - 26,482 um\ :sup:`2`
     - Width x height
   * - Die
     - 190.08 x 146.88 um
     - Core with 2.16 um on each side
   * - Macro share of the core
     - 22.5%
     - *M* / core area
   * - Cell share of the core
     - 27.2%
     - *C* / core area
   * - Cell density outside the macros
     - 35.1%
     - *C* / (core area - *M*)

The height is sqrt(2 x 13,171 / 1.3) = 142.35 um, rounded to 142.56 um, and the
width 26,342 / 142.56 = 184.78 um, rounded to 185.76 um, so the ratio is 1.303
and the starting utilization 49.7%.

The low starting density leaves room for scan, which adds 11 to 13% of cell
area, and for buffering and the clock tree.

Pins
----

Each interface's pins form one run, centred over the logic that registers it.
Pins lie on M4 on the east and west edges and on M5 on the north and south
edges, at least four tracks (0.192 um) apart, and 5 um or more from a corner.

.. list-table:: Pins per edge at the estimated size
   :header-rows: 1
   :widths: 12 30 10 14 17 17

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Run at 0.192 um
     - Share of edge
   * - North
     - ``dec_``, ``rdr_``
     - 357
     - 175.0 um
     - 68.5 um
     - 39%
   * - East
     - ``mem_``
     - 388
     - 131.8 um
     - 74.5 um
     - 57%
   * - West
     - ``cpx_``
     - 213
     - 131.8 um
     - 40.9 um
     - 31%
   * - South
     - ``ahb_``, ``scan_``, clocks, resets
     - 104
     - 175.0 um
     - 20.0 um
     - 11%

The east edge is the densest. Its run faces the way 3 column, so the pins rise
to M5 and above inside the 2.16 um die margin and cross the column to channel
2, where the memory-unit port registers sit. ``clk``, the resets and ``hclk``
form one run on the south edge between the scan and AHB runs (``clk`` at
x = 124.09 um in run r12).

Macros
------

All macro pins are on the left edge on M4. The twelve macros form one array
against the east core edge, centred in height, in four columns, one per way. A
column holds the way's tag macro at its south end, then the low data macro and,
15.12 um above it, the high data macro (105.12 um tall). Columns face each other in pairs across a 21.6 um
channel that holds the tag compare, the way select and the write-data muxes of
its two ways, so every pin edge faces a logic channel.

.. list-table:: Macro array of the frozen RTL (core coordinates)
   :header-rows: 1
   :widths: 30 18 17 35

   * - Item
     - Left edge x (um)
     - Orientation
     - Note
   * - Way 0 column
     - 75.68
     - MY
     - Pins east into channel 1
   * - Channel 1
     - 92.40
     -
     - Ways 0 and 1
   * - Way 1 column
     - 114.00
     - R0
     - Pins west into channel 1
   * - Way 2 column
     - 130.72
     - MY
     - Back to back with way 1, pins east
   * - Channel 2
     - 147.44
     -
     - Ways 2 and 3, memory-unit port registers
   * - Way 3 column
     - 169.04
     - R0
     - Pins west, flush with the east core edge

The array's south edge lies at y = 17.28 um, the centred position floored to
the 2.16 um step, so the strips south and north of it are 17.28 and 20.16 um.
The array spans 110.08 um of the width and leaves 75.68 um west of it. Placement rules
for the flow script:

- A macro is flush with a core edge or another macro, or has at least 14 um of
  rows beside it, so that every row segment holds a tap.
- Macros lie on the 2.16 um grid and keep a 2.16 um halo where they face rows.
- The two data macros of a way are 15.12 um apart, with rows between them, and
  the way's tag macro abuts the lower one. Abutted, the upper macro's
  ``rd_out[0]`` pin lies 0.048 um from its edge, against 0.072 um of M4 spacing
  to the lower macro's obstruction (four router faults in r04). 15.12 um is the
  first 2.16 um step above the 14 um rule.
- A tag macro is aligned with its column's back edge, so that its 2.09 um step
  opens onto the channel and no closed sliver forms.
- Only R0 and MY are used. A flip in y would take the M4 pins off their tracks.
- A channel is 21.6 um wide, which holds about five hold buffers for each of
  the 368 macro inputs that it serves, and pin access for both facing edges.

If the first synthesis changes the core, the array stays against the east edge
and centred in height. The strips must hold rows beyond the halo, which holds
for any core at least 139.6 um high, and the floorplan script stops otherwise.

Logic regions
-------------

- The register file, crossbar, bypass network, both integer pipes and the
  address adder form one cluster in the middle of the region west of the array.
- The queue and grouper sit north of it under the decode pins.
- The complex dispatch and return registers sit along the west edge.
- The AHB slave and configuration registers sit along the south edge.
- The micro-TLB sits between the address adder and the south end of the array.
- The tag compare sits at the south end of each channel. The load alignment and
  the load result register sit along the west side of the array, towards the
  bypass network.
- The memory-unit port registers sit in channel 2, and the store tracker and
  the miss and fill control in the strips north and south of the array.

Routing layers
--------------

Signals route on M2 to M7 over the cells' M1 pins, and over the macros on M5 to
M7. M8 and M9 carry the power grid.

Power grid
----------

The standard-cell rails run on M1 and M2 along the rows. Vertical M9 straps of
0.95 um, VSS and VDD alternating every 1.45 um, run across the whole core, so
each net has a strap every 2.9 um and about a third of the layer, the most that
M9's 0.5 um spacing allows at this width.

Horizontal M8 straps tie the M9 straps of each net together, a VDD and a VSS
strap every 5.4 um. M8 runs parallel to the rails, so a wide strap would cut
off the other net's stacks on every rail beneath it for the whole row. Each
M8 strap therefore lies exactly over a rail of its own net and is 0.288 um
wide. The rail's own stacks join it under every M9 strap of the net, and the
other net's stack pads on the rails 0.27 um to either side keep 0.106 um from
it. pdngen leaves every rail within half a micron of an M8 strap without
stacks (PDN-0178), so the flow draws the M8 straps over the finished grid.
They stop 0.5 um short of the SRAMs, whose bars of the two nets alternate
every 0.384 um.

.. list-table:: Straps (core coordinates, frozen RTL)
   :header-rows: 1
   :widths: 12 12 26 25 25

   * - Layer
     - Width
     - Extent
     - VSS centres
     - VDD centres
   * - M8
     - 0.288 um
     - Core, 0.5 um clear of the SRAMs
     - y = 1.08 + 5.4 *k*
     - y = 0.27 + 5.4 *k*
   * - M9
     - 0.95 um
     - Whole core
     - x = 0.945 + 2.9 *k*
     - x = 2.395 + 2.9 *k*

Via stacks with two cuts across join each M9 strap to the M2 rails of its net
at every crossing. Every via array uses a cut pitch of 0.114 um, which meets
the kit's cut spacing on every via layer up to V8.

The SRAMs set the grid. Their supply pins are M4 bars across the macro's width,
one of each net every 0.768 um, and the drop analysis hangs a macro's current on
the middle of each bar that has a stack. From there it runs along the 0.096 um
bar (about 5 ohm/um) to the nearest stack. With every macro clocked each cycle
and the added 3.0 or 0.8 mW, a data macro draws about 8.2 mA and a tag macro
5.1 mA at 0.63 V. A tag macro has eight bars a net, so each carries 0.64 mA,
and 1 um of bar costs 3.2 mV. We therefore:

- offset the straps so that the middle of every tag macro falls in the 0.5 um
  between a VSS and a VDD strap (the four middles lie within 0.25 um of one
  phase of the 2.9 um pitch; the flow computes the offset, 0.945 um at this
  size), which puts a stack of either net within 0.4 um of the middle,
- put a six-cut stack on every tag bar under a strap of its net. Run r11 had
  cuts across the whole strap (8 cuts, 5.8 ohm from M4 to M9), whose M7 pads
  are 0.83 um wide, over the kit's 640 nm maximum (rule M7.W.2); six cuts make
  0.602 um pads (read from run r12's power-grid database), and r12's DRC
  group found no marker outside the rules that stock blocks break, with a
  drop of 0.61% on the worst rail,
- put two-cut stacks (23 ohm) on every other bar of each net over the data
  macros, about 150 a net a macro. A stack on every bar would leave M6 a third
  of its tracks across a data macro, where the memory unit's pins cross way 3.

The flow's drop analysis of the placed database of commit ca72b3b (run r09,
Slow Liberty at 0.63 V, inputs at 20% activity, 69.7 mW) gives 7.62 mV
(1.21%) on VDD at the tag macros of ways 1 and 3, and 5.94 mV (0.94%) on VSS
at the tag macros of ways 0 and 2. The data macros read 4.0 and 4.2 mV and the
worst cell 4.0 and 5.5 mV. An earlier grid, with 0.8 um M9 straps every
10.8 um and M8 over the macros, left 49 stacks for all twelve macros, and
sign-off read 11.70% on VDD and 14.59% on VSS on it (run r08, fed over the M9
straps). Sign-off on the routed database of run r09, with the workload's
power and the 384 feed points a net, reads 4.11 mV (0.59%) on VDD and 3.20 mV
(0.46%) on VSS.

Feed points
-----------

The SoC feeds the block from its own grid above M9. That grid has horizontal
straps of alternating nets every 12 um, and each lands by a via on every M9
strap of its own net that it crosses. The landings are the block's source
points, given relative to the core's lower-left corner. The flow adds the core
origin (2.16, 2.16) for the sign-off configuration.

.. list-table:: Feed points
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - SoC strap rows
     - Source points on M9
   * - VDD
     - y = 6 + 24 *j*
     - (2.395 + 2.9 *k*, 6 + 24 *j*)
   * - VSS
     - y = 18 + 24 *j*
     - (0.945 + 2.9 *k*, 18 + 24 *j*)

Every point inside the core is used. At the frozen size this gives 384 points
a net (64 straps on 6 rows). The flow writes them from the straps in the
database, and the sign-off configuration lists them.

The static drop is at most 2% per rail. This is the block's share, and the SoC's
grid above M9 has its own. The sign-off analysis adds 3.0 mW for each
``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28`` on top of the power
that the macros' Liberty gives (about 2.4 mW each when clocked every cycle), so
it is conservative. For planning we assumed 70 mW at full load (27.2 mW of
macro additions, about 16 mW of macro Liberty power and about 25 mW of cells),
or 100 mA per rail at 0.7 V. The drop figures are in Power grid above.

Timing
======

Clocks and margins
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 1,176 ps
     - 10,000 ps
   * - ``hclk`` period
     - 2,500 ps, asynchronous to ``clk``
     - 10,000 ps
   * - Uncertainty
     - 35 ps setup, 8 ps hold
     - Same
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs
     - Same
   * - ``scan_mode``, ``scan_en``
     - Both 0
     - ``scan_mode`` 1; ``scan_en`` free, timed on each clock

Corners are SS (0.63 V, 100 C) for setup and hold, and FF for hold. The SRAMs
have only a typical view, so every figure that rests on them is an estimate.
Crossings between ``clk`` and ``hclk`` are bounded by a maximum delay of one
``clk`` period, with no hold check.

Closure margins
---------------

Sign-off must read at least 5 ps of setup at SS and 5 ps of hold at FF, in
both modes, on every rebuild and not only on one build's wires. Runs do not
repeat exactly. Runs r13 and r14, with the same clock-tree stage inputs and 14
threads on one machine, differ in the orientation of one cell after the
clock-tree stage, and their wires differ from routing on, although their
timing summaries agree to 0.1 ps. A rebuild of r14's commit on another
machine of the same kind agreed to the clock tree and then parted by 1 ps at
global routing, 1 ps at detailed routing and 4 ps of hold at FF at the end,
where r14 had met hold by 1.5 ps and the rebuild missed it by 2.3 ps. The
4 to 6 ps that a block can lose in flat timing at the top argue for the same
figure. Runs r17 and r18, with the same flow and thread counts on two
machines, gave the same 27 recorded sign-off figures; with the margins below,
r18 signed off with +8.5 ps of hold at FF (+8.4 ps in shift) and +12.9 ps of
setup at SS.

The routed database is therefore repaired to 10 ps of setup and hold in the
ECO stage. The ECO clean-up stage routes the nets under router markers again,
which moved one scan path's hold by 17 ps in r13, so the ECO hold stage then
takes both corners to 8 ps again on fresh parasitics, first by Vt swaps and,
where no swap is left, by delay cells with an ECO route. The 3 ps between 8
and 5 ps covers the new cells' wires and sign-off's own extraction, which has
read within 1 ps of the flow's.

These stages read the ``func`` constraints, with ``scan_en`` free. Two kinds
of path exist in ``shift`` only: the tester's ``rst_n`` through the reset
synchronizer's bypass, which ``scan_mode`` opens, and ``scan_en`` counted
from ``hclk``. The ECO shift stage (``flow/eco_shift.tcl``) times ``shift``
on fresh parasitics of the ECO hold stage's database and takes each path
under 8 ps of hold at FF to 8 ps with delay cells where ``func`` cannot see
them: on a ``scan_en`` branch, or on the input of a gate that ``scan_mode``
also drives. A path under the margin anywhere else stops the stage.

Clock tree
----------

The clock-tree stage (``flow/cts.tcl``) builds the tree in seven steps.

- Each clock gate moves to the centre of what it drives and is sized for its
  load (ICGx1 to ICGx5); gates that drive other gates move last. A gate that
  drives an SRAM is at least ICGx3: in run r12 an ICGx1 drove the SRAM's
  25 fF clock pin at 233 to 238 ps of slew at SS, past the end of the SRAM's
  tables, and ICGx3 gives 82 to 85 ps.
- The tree builder buffers every clock net with BUFx4, BUFx8 and BUFx12 and
  clusters the sinks. Each SRAM keeps its clock pin on its own gate, which
  hangs on the register tree.
- The execute cluster's root gate goes back beside its enable driver, behind
  one BUFx4 that delays the cluster by about 30 ps.
- Late branches move ahead of their delay buffer (``flow/clock_balance.tcl``).
  The tree builder balances each gate's subtree against the free registers
  with chains of BUFx12 delay buffers ahead of the gate, and overshoots. In
  run r12 the micro-TLB's entry gates sat behind eleven of them, and their
  registers came 58 to 62 ps after the registers' mean at SS after routing,
  the 23 port registers over the 58.8 ps port skew limit. A branch below a
  delay buffer whose registers all come more than 15 ps after the mean on the
  placement estimate at SS moves to that buffer's input, which takes the
  buffer out of that branch's path only. Four rounds run, topmost branches
  first, with the latencies measured again after each. On r12's placement
  this moved 22 branches and took the entry registers from 69.4 to 38.7 ps
  after the mean, and the latest port register from 69.4 to 56.8 ps, on the
  estimate after the clock-slew split. A 25 ps margin left a clock pin with
  94.9 ps of slew. With the SRAM gates at ICGx3 as well, the tree builder
  balanced the SRAM branches with less delay, 10 branches moved, and the
  latest port register came 44.4 ps after a mean of 477.7 ps (the earliest
  20.2 ps before it), with the SRAMs clocked at 502 to 537 ps.
- Leaf nets whose sinks have a clock slew over 45 ps on the placement
  estimate at the slow corner are split by distance: each group of such sinks
  within a 24 um square gets a BUFx8 at its centre (``flow/clock_slew.tcl``).
  Run r09, without this step, read 87.8 ps at TT on 34 clock pins after
  routing, against the 60 ps limit. Run r11 put each new buffer behind the
  buffer it split, after the tree was balanced, and five port registers
  behind one of them missed the port skew limit by 1.0 ps. A new buffer on a
  net that a clock buffer drives therefore stands beside that buffer, fed
  from the net above it, so that its sinks keep their depth in the tree.
  Where its sinks then come 20 ps or more before the registers' mean arrival
  at the slow corner, it moves behind the clock buffer. Run r12 read 40.9 ps
  of clock slew at TT after routing.
- The split leaves a clock buffer whose every sink went to the new buffers
  beside it driving nothing, and a delay buffer that fed only such a buffer.
  Runs r13 and r14 kept four (``delaybuf_41_clk``,
  ``clkbuf_4_15__f_u_lsu.ag_clk`` and two on ``u_lsu.u_miss.job_clk``); a
  trace of the stage's steps found none after the tree builder, the root gate
  move and the late-branch step, and all four after the split. They are
  removed at the end of the stage, after the timing repair (removed right
  after the split, they made the repair crash in run r15), and the stage then
  stops if any buffer or inverter drives nothing.
- Setup is repaired with a 30 ps margin and hold with a 6 ps margin, keeping
  20 ps of setup slack.

Most of the insertion delay is the tree builder's balance, not distance. In
run r12 at SS (sign-off parasitics, ``make check-clock-figures``) the
registers' clock arrives 469 to 586 ps after the edge at the port, 44 to 50%
of the period. The clock port and the two root buffers take 121.5 ps. The
latest register, a micro-TLB entry register, then sat behind eleven BUFx12
delay buffers (333 ps), one leaf buffer, the entry gate and two levels of
its gated tree. The earliest, an address-generation register, sat behind six
of the same delay buffers (155 ps), a leaf buffer, the address gate and three
levels of its tree. The delay buffers pad the free branches to the depth of
the gated ones, so the insertion follows the deepest gate hierarchy. The
late-branch step removes only the padding that overshoots. In run r13, with
that step and the SRAM gates at ICGx3, the registers' arrival spans 467.9 to
559.9 ps (skew 92.0 ps, against 116.2 ps in r12), run r14 repeats it, and
run r18, with the buffers without loads removed, spans 472.8 to 562.5 ps
(skew 89.8 ps);
the latest register now hangs on the free register tree behind ten delay
buffers (231 ps), and the earliest behind six and the DC gate. Fewer gate
levels, for example no per-entry gates in the micro-TLB, would shorten the
tree at some cost in idle power, for which r14 measured 7.5% against the 15%
limit. That is an RTL change after the freeze and has not been made.

Hard paths
----------

These loops must close in one cycle of 1,141 ps after uncertainty.

- The ALU loop, from the W register through the 3:1 bypass mux and the 64-bit
  adder to the result select.
- The grouper, from the head entries through the register compares, scoreboard,
  port and bank rules and bundle size to the queue shift and crossbar select.
- AG, from the bypass through the 39-bit address add to the SRAM index of the
  twelve macros, with the carry-free TLB compare and 16:1 page select beside
  the add.
- DC, from the 218 ps SRAM access (240 ps with derate) through the tag compare
  to the way select.

Port budgets
------------

Every interface is registered on both sides. Budgets are the delay outside the
block, counted from the mean clock arrival at the registers. Minimum delays are
0 ps, so every port keeps its hold check.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 28

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Reason
   * - ``dec_valid``, ``dec_op`` in
     - ``clk``
     - 530 ps
     - 4,510 ps
     -
   * - ``dec_ready`` out
     - ``clk``
     - 530 ps
     - 4,510 ps
     - Chosen, see below
   * - ``rdr_*`` out
     - ``clk``
     - 640 ps
     - 5,440 ps
     -
   * - ``mem_*`` in
     - ``clk``
     - 470 ps
     - 4,000 ps
     -
   * - ``mem_*`` out
     - ``clk``
     - 590 ps
     - 5,020 ps
     -
   * - ``cpx_*`` in and out
     - ``clk``
     - 590 ps
     - 5,020 ps
     -
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 4,000 ps
     - ``hresetn`` is synchronous to ``hclk``
   * - ``scan_en`` in
     - ``clk`` and ``hclk``
     - Held at 0
     - 5,000 ps from each clock
     - Chosen, see below
   * - ``scan_in`` in
     - ``clk``, ``hclk`` for chain 7
     - 590 ps (no path while ``scan_en`` is 0)
     - 5,000 ps
     - Chosen, see below
   * - ``scan_out`` out
     - ``clk``, ``hclk`` for chain 7
     -
     - 5,000 ps
     - Chosen, see below
   * - ``rst_n`` in
     - ``clk``
     - 1,176 ps bound
     - 5,000 ps
     - Asynchronous in ``func``, bypassed synchronizer in ``shift``

We give ``dec_ready`` 530 ps, like the decode inputs. It leaves a flop and feeds
the decode unit's output-register enable, which is the mirror of the decode
inputs' path, and it leaves 611 ps inside the block for a clock-to-output and a
buffered wire to the pin.

In ``shift`` the neighbouring units shift on the same 100 MHz clock, so each
functional port keeps the share of the period that it has in ``func`` (530 of
1,176 ps becomes 4,510 of 10,000 ps). The scan ports meet the SoC's test logic,
whose share is set nowhere else, so they get half the period on each side. In
``shift`` the reset synchronizer is bypassed and the tester drives ``rst_n``
like a scan input, so it takes the same budget. In ``func`` it is bounded to the
synchronizer by one ``clk`` period, and its minimum input delay of 0 ps gives
the synchronizer's removal check.

``scan_en`` switches at each step between shifting and capture, so ``shift``
leaves it free and holds only ``scan_mode`` at 1. Its setup and hold to the SE
pin of every scan flop and clock gate are timed against 5,000 ps counted from
``clk`` at the ``clk`` registers and from ``hclk`` at the ``hclk`` registers.
The two clocks are asynchronous, so a delay counted from ``clk`` reaches the
``hclk`` registers as a crossing, and one counted from ``hclk`` the ``clk``
registers. The crossing bound of one ``clk`` period counts from the launching
edge and would take the port's 5,000 ps as part of it, so these two pairings
are bounded to one shift period instead (10,000 ps, which leaves the path
inside the slice the same 5,000 ps as at the registers of its own clock), with
no hold check. With ``scan_en`` free, ``shift`` also times the capture cycle
(``scan_en`` at 0) at the 10 ns period. In ``func`` ``scan_en`` is held at 0.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``. Every output
drives 10 fF. The load is a short wire of about 50 um to the neighbouring unit's
port register (0.17 fF/um on M4 and M5, about 8.7 fF) plus one register or
buffer input (about 0.5 fF), rounded up.

Threshold voltages
------------------

RVT and LVT come first. SLVT is allowed on at most 25% of cells, counted by the
project's own script.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Plan
     - Measured by
   * - Core clock
     - 850 MHz (1,176 ps)
     - Met at SS with 5% OCV
     - Sign-off timing
   * - Sustained throughput
     - At least 2.4 operations a cycle
     - 2.51 (seed 1)
     - ``test=workload`` (``FIGURE ipc``)
   * - Load-to-use
     - At most 5 cycles
     - 4 cycles
     - ``test=load_to_use`` (``FIGURE load_to_use_cycles``)
   * - Idle standard-cell power
     - At most 15% of full load
     - Root and unit clock gates closed when idle
     - Power of the idle phases against the workload
   * - SLVT share
     - At most 25% of cells
     - No SLVT cells
     - Project script on the final netlist
   * - Static IR drop
     - 2% per rail
     - 0.59% (sign-off, run r09)
     - Sign-off power grid and drop
   * - Utilization at start
     - 50%
     - 49.7%
     - Floorplan check
   * - Aspect ratio
     - 1.3:1
     - 1.303:1 after rounding to 2.16 um
     - Floorplan check

The measured figures, each with the run that gave it, are in the README and
the run table.

The sustained mix is a stream scheduled as a compiler for this core emits it:
about 50% single-cycle integer operations, 12% branches (one in twenty
mispredicted), 22% loads that hit after warm-up, 11% stores and 5% complex
operations. The stream is cut into aligned groups of three, each a legal
bundle, with a branch only in the last slot of its group, so that every
redirect target starts a group. Each value is used no sooner than its
producer's latency allows, counted in groups, and no bundle reads three
distinct registers of one bank from the register file. The bench refills
the queue at three operations a cycle and answers a redirect four cycles after
it leaves.

Verification
============

A behavioural reference model at the level of operations (register file,
memory image and translations) runs beside the design in the self-checking
testbench, which is written from this specification and the Interface
document. It compares every register write, redirect, store request, miss
request, TLB request and dispatch. The runs are listed in the Design review
document against the cases they cover. Scan is checked by a shift simulation
through every chain, and the reset state by a short four-state Icarus run in
which no control output is unknown after reset.

Surviving mutants
-----------------

The sign-off mutant draw at its default seed leaves five survivors, with the
bars met (27 of 30 and 18 of 20). We list them here because no run of the
bench kills them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run catches it
   * - 14, ``iex_config_regs``: the error counter's saturation at 0xFFFF
       removed
     - A real difference, seen only after 65,535 counted parity errors, too
       long for the mutant check's 12 CPU seconds a run. The bench's
       ``error_saturation`` case, run by ``make check-error-saturation``
       outside the sign-off runs, shows it. One load to way 2 of set 3 has its
       fill repeated in place 65,538 times (Miss and fill, step 7): after each
       miss request the bench arms injection with one CTRL write and holds the
       last fill beat until the write completes, so the valid tag write is
       corrupted and the repeated read of the set counts the error. This takes
       25.3 clk an error, 1.66 million cycles and about 23 CPU seconds.
       PERR_WAY2 reads the exact count at every 8,192 errors and 0xFFFF after
       errors 65,535 to 65,538 and after the load completes, and the other
       three counters read 0. On a copy of the RTL without the saturation
       term, ``make check-error-saturation-fails`` sees the run fail with
       "PERR_WAY2 reads 00000000 after 65536 errors". The mutant check itself
       still counts the mutant as a survivor.
   * - 23, ``iex_data_sram``: the reset term of one data macro's gate enable
       removed
     - No effect at the ports. The macro then misses clock edges only in
       reset, with its chip enable low, so its contents stay. Its read data
       is used only after a lookup, whose strobe is reset to 0, and the
       64-entry tag walk runs before any memory operation.
   * - 29, ``iex_pkg``: bit 3 of the bundle-age difference in ``load_killed``
       stuck at 0
     - No effect at the ports. The scoreboard bit of a load 1 to 7 bundles
       older than a cancel is cleared early, but every cancel needs the hold
       low in the cycle before, so that load is in LA in the cancel's cycle
       (cleared anyway) or its miss or wait job holds issue until the cycle
       in which its data is ready.
   * - 95, ``iex_lsu``: ``!tracker_match`` stuck at 1 in the LA write from DC
     - No effect at the ports. A hit load on a tracked doubleword also writes
       the cache's older data, but its wait job holds issue and writes the
       right value before any reader can issue, and the write-after-write
       rule keeps other writers of that register out.
   * - 97, ``iex_utlb``: bit 0 of the replace pointer's reset value inverted
     - No effect at the ports. The pointer only selects the entry to
       install, and the outputs are an OR over matching entries, so the
       mutant's state is the design's rotated by one entry in every cycle.

For 23, 29, 95 and 97, 187 random and directed runs on each mutant's netlist
passed (seeds 1 to 40 under four settings, redirect answered in the next
cycle, 40% mispredicts, drains of 10 to 40 cycles, two pages), and monitors
on the unmodified RTL saw 2,312 cycles in which mutant 29's early clear would
apply and 2,145 loads that take mutant 95's early write, with no issue, read
or second write in the window. These runs are not part of the bench. The
bench's redirect answer always comes four cycles after ``rdr_valid``,
although the interface allows the next cycle, so that case has only the runs
above.

References
==========

- E. S. Ko, W. J. Hhan and M. H. Sunwoo, *Design of a Graphic Processor for
  Multimedia Data Processing*, section III (the GCP architecture and its
  scheduler).
