=============
Design review
=============

The architecture was reviewed before any design work by working concrete cases
through it, and again later for a second set of cases. Each row below is a
fault that held for the architecture as it then stood, with its fix and the
test or run that covers it. Rows DR-1 to DR-16 come from the first review and
R2-1 to R2-6 from the second. Every fix is part of the Specification.

Bench runs are named by their plusargs (``test=miss``). The bench runs, the
four-state Icarus run, the gate-level runs and the other sign-off checks named
here all ran and passed in run r20, the clean-checkout run of release 1.1
(``runs/r20_scan_enable_signoff.rst``), as they had in r18 and r14, those of
releases 1.0.1 and 1.0;
the placed timing at the slow corner was
first read in runs r02 and r03. The run table in ``runs/`` records each run.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a three-cycle load-to-use, a dependent issues before its load's
       miss is known and takes a wrong value from the load's bypass.
     - Serious
     - Readiness of a load's destination comes from the registered hit at the
       end of DC. Load-to-use is four cycles.
     - ``test=miss`` (dependents at distances 1 to 6), ``test=load_to_use``
       (``FIGURE load_to_use_cycles`` is 4)
   * - DR-2
     - Memory operations issued behind a missing load lose their bypassed
       operands, and a new issue overwrites an occupied RR register.
     - Serious
     - The load moves to a miss register and a registered hold freezes the
       stages behind it with their operands after the bypass. Nothing issues
       during the hold.
     - ``test=miss`` (store, load, load in consecutive cycles with bypassed
       operands)
   * - DR-3
     - Drains done as a read and a write ahead of loads need more than one SRAM
       access a cycle at the planned mix, which caps throughput near 2.27.
     - Serious
     - A store reads its tags and old data in its own DC pass. A drain is one
       write to one macro, behind loads unless the tracker is full or a load
       waits on it.
     - ``test=workload`` (``FIGURE ipc`` at least 2.4, lost slots by cause),
       ``test=drain``
   * - DR-4
     - A drain hits the victim way's old tag during a fill and writes its bytes
       into the new line.
     - Serious
     - The victim's tag is written invalid before the first beat, tracker hits
       on that set and way become misses, and a miss request waits until no
       tracked store lies in its line.
     - ``test=drain`` (tracked store to the evicted line, drain during the
       fill)
   * - DR-5
     - Tags are not initialized, so false hits, false parity errors and an
       unknown miss request follow power-up.
     - Serious
     - A 64-cycle walk after every core reset writes every tag invalid with
       good parity. No memory operation issues during it.
     - Four-state Icarus run, gate-level runs from random starts,
       ``test=resets``
   * - DR-6
     - A tag with bad parity leaves its line valid while refills copy it into
       other ways, and a level-sensitive injection bit makes every refill fail.
     - Serious
     - The errored way is written invalid, counted once and becomes the
       victim. Injection corrupts exactly one tag write and clears itself, and
       every job that writes tags reads its set again.
     - ``test=parity`` (one count, one copy, correct data after a later store
       and eviction)
   * - DR-7
     - An indirect jump predicted in the right direction but to the wrong
       target is never redirected.
     - Serious
     - Every branch compares its next address with the next operation's
       address, or with the first operation accepted if none has arrived.
     - ``test=branch`` (wrong indirect target, wrong direct target, correct
       prediction, each with and without the next operation present)
   * - DR-8
     - A complex operation cancelled after issue keeps its credit and its
       pending destination, so the queue head stalls for ever.
     - Serious
     - A cancel returns the credits of cancelled complex operations and clears
       their scoreboard entries.
     - ``test=credits`` (misprediction with a younger complex operation and
       load at one credit). Every run ends with five complex operations against
       withheld credits, of which exactly four dispatch.
   * - DR-9
     - The first AHB transfer after ``hresetn`` is dropped, and a short core
       reset lets the bridge repeat the last access.
     - Serious
     - ``hresetn`` resets the AHB-facing flops directly with
       ``ahb_hreadyout`` high. Each bridge half leaves reset only after seeing
       the other enter it. The slave answers ERROR while the core is in reset.
     - ``test=resets`` (each reset alone in mid-traffic, a transfer in the
       first cycle after each, a one-cycle core reset)
   * - DR-10
     - Younger operations write back past a micro-TLB miss, and a faulting walk
       leaves the slice waiting for ever.
     - Serious
     - A TLB miss cancels every younger operation. A refill redirects to the
       memory operation, and a fault drops it. No effect passes an untranslated
       older memory operation.
     - ``test=tlb`` (younger integer, complex and branch operations in the same
       and next bundle, refill and fault answers)
   * - DR-11
     - The planned mix in random order cannot reach 2.4 operations a cycle
       because of port, bank and redirect losses.
     - Serious
     - The workload is scheduled as a compiler for this core emits it, and the
       run prints lost slots by cause.
     - ``test=workload`` (``FIGURE ipc``)
   * - DR-12
     - Bypass, address add, TLB compare and page select in AG come to 1,160 to
       1,210 ps with derate and uncertainty.
     - Minor
     - The TLB compares each page with base and offset through a carry-free
       sum compare that runs beside the adder, and AG registers the selected
       page.
     - Placed timing at SS, worst AG path in the run record
   * - DR-13
     - The sign-off SRAM power adds to the power that the macros' Liberty
       already gives.
     - Minor
     - None to the figures. The drop analysis stays conservative, and macro
       clocks are gated when not enabled.
     - Sign-off power and drop checks, with the macro power quoted
   * - DR-14
     - EX bypass legs for load and complex results can never be used, so they
       would be dead logic.
     - Minor
     - Those results forward into RR by write-through. The EX mux is 3:1.
     - Coverage and mutant runs
   * - DR-15
     - Queue depth moves the size by only -1.6% to +3.2% over its allowed range.
     - Minor
     - None to the architecture. Cells are counted at the first synthesis and
       the depth set nearest the estimate.
     - First synthesis count in the run table
   * - DR-16
     - A clock gate closed at power-up keeps its flops from seeing the
       synchronous reset.
     - Minor
     - Every clock gate is forced open while its domain is in reset.
     - Four-state Icarus run, gate-level runs from random starts
   * - R2-1
     - During a miss hold, an integer operation beside an untranslated load in
       RR writes its register, then runs again after the load's TLB miss
       refetches both.
     - Serious
     - The hold freezes the whole pipeline behind the missing load, so no
       younger effect passes the untranslated load.
     - ``test=miss`` (miss followed by an untranslated load with an add in the
       same bundle), ``test=tlb``
   * - R2-2
     - After a TLB miss the queue accepts old-path operations, and after a
       fault they execute, or the slice waits for a redirect that never comes.
     - Serious
     - ``dec_ready`` stays low from the miss until the answer. The trap logic
       purges decode before it answers with a fault, and ``dec_ready`` rises
       after the answer.
     - ``test=tlb`` (fault answer with operations offered during the wait)
   * - R2-3
     - A store held in DC during a fill to its line keeps its earlier tag
       result, so its drain writes nothing or writes into the replaced way.
     - Serious
     - Before the hold falls, the operation held in DC repeats its tag and data
       read and uses only that result.
     - ``test=drain`` and ``test=miss`` (load miss followed by a store to the
       same line, and to the line in the victim way)
   * - R2-4
     - Micro-TLB entries cannot be invalidated, so a changed mapping keeps
       translating to the old page.
     - Serious
     - An invalidate-all request on the memory-unit port, acknowledged once
       every entry is invalid and no older translation is in use.
     - ``test=tlb`` (mapping changed between two accesses, invalidate with
       memory operations in flight)
   * - R2-5
     - The root clock gate stays open for the whole of a miss, the very state
       for which the idle limit was set.
     - Serious
     - The root gate closes while the pipeline is frozen and nothing else can
       advance, and wakes from ungated port registers. Idle power is measured
       with a miss outstanding as well.
     - ``test=workload`` idle phases (queue empty, and a miss outstanding),
       with the idle-power script
   * - R2-6
     - After the cache is disabled and enabled again, a load returns data
       older than a store made while it was off, and a load with the cache off
       has no defined end.
     - Serious
     - A disabled cache is neither read nor written, and a load takes its data
       from the fill beat. Enabling it again runs the tag-clear walk before
       memory operations resume.
     - ``test=cache_off``
