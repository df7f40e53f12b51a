set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
# Scan flops may be sized like the plain ones they replaced.
unset_dont_use [get_lib_cells SDFH*]

read_flow_constraints $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REPAIR
# The quick placement's checks need no buffering, and repair after a placement
# without timing took 1,217 s in a CI trial.
if {$::env(PLACE_MODE) ne "quick"} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs
  repair_design
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_macros

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/place_setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/place_setup_endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
set channel [open $reports/place_summary.txt w]
puts $channel "setup WNS, slow corner: [format %.1f [sta::worst_slack -corner slow -max]] ps"
puts $channel "setup TNS, slow corner: [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
puts $channel "hold WNS, fast corner: [format %.1f [sta::worst_slack -corner fast -min]] ps"
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $channel [format "instances %d, area %.1f um2, utilization %.1f %%" [llength [$block getInsts]] $area [expr {100 * $area / $core_area}]]
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $channel "cells by threshold flavour: $flavours"
close $channel

# ROUTING ESTIMATE
# A global route of the placed design, for its overflow only; it is not kept.
if {$::env(PLACE_MODE) ne "quick"} {
  global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
}
