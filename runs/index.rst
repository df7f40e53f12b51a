Run table
=========

Each row is one flow run of the full design. Setup figures are at the slow
corner (SS, 5% OCV, 35 ps uncertainty, ideal clocks before the clock tree),
hold at the fast corner (FF). Overflow is global routing's, or the placer's
estimate where routing has not run. The records beside this table give the
tool lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Instances
   * - r01
     - not recorded (flow scripts before e613df2)
     - placement
     - -313.7
     - -138.3
     - -1.3
     - not measured
     - not run
     - 13,648.1 with macros
     - 64,581
   * - r02
     - e613df2
     - placement
     - -195.3
     - -109.1
     - -2.3
     - 0 (estimate)
     - not run
     - 13,665.7 with macros
     - 64,921
   * - r03
     - bc14a8e (RTL), e613df2 (flow)
     - placement
     - +10.6
     - 0
     - -3.2
     - not measured
     - not run
     - 13,542.0 with macros
     - 63,310
   * - r04
     - earlier RTL of r02, scripts of the commit after bc14a8e
     - routed and finished (stages run by hand)
     - -319.2
     - not summarised
     - -4.5 (fast)
     - 0
     - 4 router violations
     - not summarised
     - not summarised
   * - r05
     - c2d21fc
     - placement with scan flops (make ci-flow)
     - +0.2
     - 0
     - +2.3
     - not measured
     - not run
     - 14,120.0 with macros
     - 63,602
   * - r06
     - fd37ce5
     - clock tree (placement parasitics)
     - -35.1
     - -0.1
     - +0.9 (fast)
     - not measured
     - not run
     - not summarised
     - not summarised
   * - r07
     - fac1136
     - clock tree (placement parasitics)
     - -21.1 (placed -29.1)
     - -0.17 (placed -0.81)
     - +3.1 (fast)
     - not measured
     - not run
     - 14,268.0 with macros (placed)
     - 64,835 (placed)
   * - r08
     - 4b883e2 (RTL of fac1136), clean checkout
     - whole ``make signoff``: GDS, views, every sign-off group, own checks
     - -13.9 (sign-off, extracted)
     - -0.03
     - -10.3 (FF), -38.0 removal in shift
     - 0
     - 4 router violations; DRC deck passes
     - 14,781.3 with macros
     - 69,453 without fill
   * - r09
     - ca72b3b, clean checkout
     - final database and views; sign-off routing, grid, power, ir, slack, clocks
     - -47.6 (sign-off, extracted; +3.4 at global route)
     - -0.26
     - -13.7 (FF), -53.7 removal in shift
     - 0
     - 0 router violations
     - 14,847.7 with macros
     - 69,300 without fill
   * - r10
     - ECO of b02f49e on r08's routed database
     - ECO and final stage; sign-off slack, clocks, routing, gatesim
     - +6.5 (sign-off, extracted)
     - 0
     - met in func; -37.8 removal in shift
     - 0
     - 4 router violations
     - not summarised
     - not summarised
   * - r11
     - 818d136 (RTL of fac1136), clean checkout; placement built at 7264c04
     - whole ``make signoff``: ECO stage, GDS, views, every sign-off group, own checks
     - +6.8 (sign-off, extracted)
     - 0
     - +2.6 (FF), removal met
     - 0
     - 0 router violations; DRC M7.W.2, 32 markers
     - 14,862.3 with macros
     - 69,474 without fill
   * - r12
     - 22ffa53 (RTL of fac1136), clean checkout; placement built at aeaa9b4
     - whole ``make signoff``; sign-off run at 03fc54e (pending list only):
       SIGNOFF OPEN, port skew the one open item
     - +5.1 (sign-off, extracted)
     - 0
     - +4.5 (FF)
     - 0
     - 0 router violations; DRC passes
     - 14,834.3 with macros
     - 69,102 without fill
   * - r13
     - 061f794 (RTL of fac1136), clean checkout; placement at 28616ab;
       ECO clean-up and hold stages of 4edfe9f and 5a9e174
     - whole ``make signoff``: SIGNOFF PASS, 29 groups
     - +6.0 (sign-off, extracted)
     - 0
     - +1.5 (FF)
     - 0
     - 0 router violations after the clean-up; DRC passes
     - 14,808.7 with macros
     - 68,763 without fill
   * - r14
     - 939123d (RTL of fac1136), clean checkout, one uninterrupted run
     - whole ``make place`` and ``make signoff``: SIGNOFF PASS, 29 groups;
       ``--release`` SIGNOFF PASS, 30 groups; every stage equals r13's
     - +6.0 (sign-off, extracted)
     - 0
     - +1.5 (FF)
     - 0
     - 0 router violations after the clean-up; DRC passes
     - 14,808.7 with macros
     - 68,763 without fill
   * - r15
     - a4470b9 (RTL of fac1136), clean checkout
     - placement as r13 and r14 (65,287 instances); the clock-tree stage
       crashed (signal 11 in ``repair_design``) after the new removal of
       buffers without loads
     - -36.3 (placement)
     - -2.93 (placement)
     - +2.3 (placement)
     - not reached
     - not run
     - 14,382.4 (placement)
     - 65,287 (placement)
   * - r16
     - e0b8f6f, clean checkout
     - placement; the clock-tree stage crashed the same way with the buffers
       removed through the timer's network edits (a trial of that change on
       r15's placement crashed too)
     - not summarised
     - not summarised
     - not summarised
     - not reached
     - not run
     - not summarised
     - not summarised
   * - r17
     - 80187ab, clean checkout, one uninterrupted run
     - whole ``make place`` and ``make signoff``: SIGNOFF PASS, 28 groups,
       own checks pass; ``--release`` SIGNOFF PASS, 29 groups; ``lock`` not
       applicable (no locked-limit folder beside the clone)
     - +12.9 (final stage, flow extraction)
     - 0
     - +9.8 (FF, final stage)
     - not read
     - not read
     - 14,826.5 with macros
     - 69,016 without fill
   * - r18
     - 3b8e0a8 (flow of 80187ab, RTL of fac1136), clean checkout on a new
       machine, locked limits beside the clone, one uninterrupted run;
       release 1.0.1
     - whole ``make place`` and ``make signoff``: SIGNOFF PASS, 29 groups
       with ``lock``, own checks pass; ``--release`` SIGNOFF PASS, 30 groups
     - +12.9 (sign-off, extracted)
     - 0
     - +8.5 func, +8.4 shift (FF, sign-off)
     - 0
     - 0 router violations; DRC passes
     - 14,826.5 with macros
     - 69,016 without fill
   * - r19
     - 11db9a4 (release 1.0.1's flow), clean checkout; then f2e9867 and
       368ae2d, with ``make`` restarting the stages whose inputs changed
       (run record r19)
     - whole ``make place`` and ``make signoff``: SIGNOFF PASS, 29 groups,
       twice; shift hold at FF +1.7 ps before the ECO shift stage, +10.0 ps
       after it
     - +10.4 (sign-off, extracted)
     - 0
     - +10.0 func, +10.0 shift (FF, sign-off)
     - 0
     - 0 router violations; DRC passes
     - 14,829.1 with macros
     - 69,049 without fill
   * - r20
     - f70c6eb (RTL of fac1136), clean checkout on a new machine, locked
       limits beside the clone, one uninterrupted run; release 1.1
     - whole ``make place`` and ``make signoff``: SIGNOFF PASS, 29 groups
       with ``lock``, own checks pass; ``--release`` SIGNOFF PASS, 30
       groups; ``scan_en`` timed in shift (+2,999.8 ps setup at SS,
       +16.6 ps hold at FF)
     - +12.9 (sign-off, extracted)
     - 0
     - +8.5 func, +8.4 shift (FF, sign-off)
     - 0
     - 0 router violations; DRC passes
     - 14,826.5 with macros
     - 69,016 without fill
