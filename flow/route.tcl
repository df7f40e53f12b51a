set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells SDFH*]

# CONSTRAINTS
# The port budgets take as reference the register nearest the mean clock
# arrival, chosen when the SDC is read. Chosen without parasitics, it moved
# every port's hold by about 19 ps after the tree, so the SDC is read on the
# clock-tree stage's placement estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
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
# The global routes took 63 ps from the clock-tree stage's worst setup path, so
# setup is repaired at every failing endpoint, with 10 ps of margin and bounded
# passes. Hold buffers keep 10 ps of setup slack. Legalizing the repaired cells
# and routing their nets again moved fast-corner hold by up to 15 ps, which
# the 10 ps hold margin covers only in part.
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

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -max_iterations 200 -skip_last_gasp
repair_timing -hold -setup_margin 10 -hold_margin 10 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary $reports/route_repaired_summary.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/route_global_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/route_global_hold.txt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(OUTPUT_DB)
