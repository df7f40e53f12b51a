set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells SDFH*]

read_flow_constraints $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CLOCK WIRES
# The platform's clock estimate is M1-like, 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Each gate stands at the centre of what it drives, so that the tree below it,
# which stops with the gate, holds as much of the clock wire as it can. Gates
# that drive other gates, the execute cluster's root gate first of all, move
# after them.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
proc drives_gate {gate} {
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$term getInst] getMaster] findMTerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set root_gates [lmap gate $gates {expr {[drives_gate $gate] ? $gate : [continue]}}]
set ordered [concat [lmap gate $gates {expr {[drives_gate $gate] ? [continue] : $gate}}] $root_gates]
foreach gate $ordered {
  set x 0.0
  set y 0.0
  set sinks 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} continue
    if {[$term getInst] eq $gate} continue
    lassign [$term getAvgXY] found term_x term_y
    if {!$found} {
      lassign [[$term getInst] getLocation] term_x term_y
    }
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
    incr sinks
  }
  if {$sinks} {
    $gate setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
  }
}
# GATE SIZES
# The clock gate wrapper holds ICGx1, which would drive up to 350 sinks. Each
# gate is sized for its load, in the flavour of the clock buffers; this cut the
# registers' spread of insertion delay from 238 to 193 ps and the latest
# register from 681 to 570 ps at the slow corner.
# An SRAM's clock pin takes 25 fF, which an ICGx1 drove at 233 to 238 ps of
# slew at SS in run r12, past the end of the SRAM's tables; an ICGx3 gave
# 82 to 85 ps on that run's clock-tree database.
foreach gate $gates {
  set sinks [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  set drive [expr {$sinks <= 8 ? 1 : $sinks <= 24 ? 2 : $sinks <= 64 ? 3 : $sinks <= 160 ? 4 : 5}]
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set drive [expr {max($drive, 3)}]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
}
detailed_placement
puts "cts: [llength $gates] clock gates moved to their sinks, [llength $ordered] in order"

# SRAM CLOCKS
# Each SRAM has a clock gate of its own, and the tree builder balances a gate
# against the registers with what it drives as its insertion delay. An SRAM
# whose pin left the tree would leave its gate with nothing below it, and the
# gate's branch would be delayed to the deepest gated register (over 600 ps,
# which put the SRAMs 360 ps after their registers at the fast corner). The
# SRAM pins therefore stay on their gates, which hang on the register tree.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set_propagated_clock [all_clocks]

# ROOT GATE
# The gate placement above and the tree builder leave the execute cluster's
# root gate in the middle of the cluster, 43 um from its enable driver, clocked
# about 350 ps ahead of the registers that start its enable. The gate goes back
# beside that driver, and one buffer ahead of its clock pin delays it, and the
# whole cluster with it, by about 30 ps, since the cluster's registers were
# also clocked early against the load/store pipe's. Before repair this took
# setup TNS from -26.7 to -6.3 ns and fast hold TNS from -38.7 to -20.3 ns.
foreach gate $root_gates {
  foreach term [[[$gate findITerm ENA] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      $gate setLocation {*}[[$term getInst] getLocation]
    }
  }
  insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name root_gate_delay -net_name root_gate_clk
  foreach term [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      [$term getInst] setLocation {*}[$gate getLocation]
    }
  }
}
detailed_placement

# LATE BRANCHES
# On run r12's placement, four rounds at a 15 ps margin moved 22 branches and
# took the micro-TLB's entry registers from 69.4 to 38.7 ps after the mean,
# and the latest port register to 56.8 ps (placement estimate, slow corner,
# after the clock-slew split). A 25 ps margin left a clock pin at 94.9 ps of
# slew.
source flow/clock_balance.tcl
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open $reports/cts_clock_balance.txt w]
trim_late_branches 15.0 4 $channel
close $channel

# CLOCK SLEW
# The placement estimate read within 10 ps of the routed slow corner on the
# clock pins over 50 ps in run r09, and the routed slow corner read 4 to 36%
# over the typical one there, so 45 ps here holds the 60 ps of the typical
# corner with margin after routing.
source flow/clock_slew.tcl
set channel [open $reports/cts_clock_slew.txt w]
split_clock_nets 45.0 12000 BUFx8_ASAP7_75t_L $channel
detailed_placement
# The timer takes the new buffers into the clock network only when the clocks
# are set again; before that a split pin keeps its old slew.
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Run r11 put every new buffer behind the one it split, which delayed its
# sinks by about 40 ps after the tree was balanced, and five port registers
# behind one of them missed the port skew limit by 1.0 ps. A new buffer now
# stands beside the clock buffer it splits, and goes behind it only where its
# sinks would come 20 ps or more before the registers' mean arrival: on the
# clock-tree database of the present placement this took the latest port
# register from 79.9 to 69.9 ps after the mean on the placement estimate at
# the slow corner (68.4 ps before any split), with the same worst clock pin.
balance_clock_siblings 20.0 $channel
detailed_placement
# The clocks are set again for the buffers that moved.
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts $channel [format "clock slew after the split: worst clock pin %.1f ps at the slow corner, placement estimate" $worst]
close $channel

report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts_skew.txt
report_clock_latency -scenes slow -digits 1 > $reports/cts_latency.txt

# PORT BUDGETS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, setup at the slow corner and hold at both. The global
# routes took 63 ps from this stage's worst setup path, and the 30 ps margin
# leaves their repair a short list. Passes and iterations are bounded, since an
# unbounded repair spent over six minutes on one gate's enable without a step.
# Hold buffers keep 20 ps of setup slack, and the hold margin is what a block
# loses in flat timing at the top.
proc timing_summary {step} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts "$step: [clock format [clock seconds] -format %T]"
}
timing_summary "after the tree"
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10 -max_iterations 400 -skip_last_gasp
timing_summary "after setup repair"
repair_timing -hold -setup_margin 20 -hold_margin 6 -max_buffer_percent 15
timing_summary "after hold repair"

# BUFFERS WITHOUT LOADS
# The split leaves buffers that drive nothing. Removed before the timing
# repair, by the database or by the timer's network edits alike, they made
# repair_design crash (signal 11 in dbNetwork::net, run r15 and a trial on its
# placement), so they go once the repair is done.
set channel [open $reports/cts_clock_slew.txt a]
remove_unloaded_buffers $channel
close $channel
check_loads

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUTPUT_DB)

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/cts_setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/cts_setup_endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
set channel [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $channel
