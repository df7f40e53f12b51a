set libraries build/platform/asap7/lib/NLDM
source build/platform/asap7/liberty_suppressions.tcl

# CORNERS
# Slow for setup, fast for hold. The SRAMs have one view, read at both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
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
