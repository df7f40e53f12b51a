set reports $::env(REPORTS)

set_thread_count $::env(ROUTE_THREADS)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells SDFH*]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7, the clock tree from M4 up. Without -allow_congestion
# any overflow stops the flow here.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Wire parasitics from the global routes lose some of the hold margin that the
# placement estimate gave; the repaired cells are legalized and their nets
# routed again incrementally.
estimate_parasitics -global_routing
proc timing_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $channel
}
timing_summary $reports/route_global_summary.txt

repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 3 -skip_last_gasp
repair_timing -hold -hold_margin 6 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary $reports/route_repaired_summary.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/route_global_setup.txt

# ANTENNAS
# The kit's technology file has no antenna rules, so this finds nothing today;
# it stays for a kit release that adds them.
repair_antennas -iterations 5

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(OUTPUT_DB)
