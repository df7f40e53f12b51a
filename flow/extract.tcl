set reports $::env(REPORTS)
set spef $::env(OUTPUT_SPEF)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl

# PARASITICS
# Extraction drops the router's patches from the database in memory, so it has
# a session of its own, which writes nothing but the parasitics. The kit has
# one set of rules, which serves both corners, as in the final stage.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file build/platform/asap7/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
set name [file rootname [file tail $spef]]
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/${name}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt

set channel [open $reports/${name}_summary.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $channel [format "%d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $channel
