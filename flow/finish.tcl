set build $::env(BUILD)
set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl
source flow/scan_netlist.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
set fillers {}
foreach flavour $::env(VT_LIST) {
  set tag [regsub {VT$} $flavour ""]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# FINAL DATABASE
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# SCAN CHAINS
# Traced again on the final netlist, since repair may have buffered the chains.
trace_scan_chains [register_domains {clk hclk}] $reports/scan_chains.txt

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file build/platform/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read, so it is read on the extracted parasitics.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/final_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/final_skew.txt
report_clock_latency -scenes slow -digits 1 > $reports/final_latency.txt

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $reports/final_summary.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $channel [format "instances %d without fill, area %.1f um2, utilization %.1f %%" $cells $cell_area \
  [expr {100 * $cell_area / $core_area}]]
close $channel
