set libraries build/platform/asap7/lib/NLDM
source build/platform/asap7/liberty_suppressions.tcl

# CORNERS
# Slow for setup, fast for hold, typical for the views only. The SRAMs have one
# view, read at each. A view of the block is written with one corner alone
# (TIMING_CORNERS).
set processes {slow SS typical TT fast FF}
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : "slow fast"}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get $processes $corner]
  foreach flavour $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The fast SIMPLE RVT view is there twice, under its old and new date.
      read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $libraries/$macro.lib
  }
}
