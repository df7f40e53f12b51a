set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells SDFH*]

# PARASITICS
# Extracted from the routed database in a session of their own, since
# extraction drops the router's patches from the database in memory.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets take the reference
# register that the final stage and sign-off take.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set summary $reports/eco_summary.txt
file delete $summary
proc timing_summary {step} {
  set channel [open $::summary a]
  foreach corner {slow fast} {
    puts $channel [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $channel [format "%s: %d slew and %d capacitance violations" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $channel
}
timing_summary "routed"

# STATE BEFORE THE REPAIR
# Each cell's layout, and the pins of each routed net with their cells'
# layouts and places, so that only what the repair touched moves and is routed
# again. The Vt flavours of a cell share one layout.
proc layout_name {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [layout_name $inst] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
set unrouted_before [unrouted_nets]

# SETUP
# repair_timing -setup stops on an assertion in commitEco with these
# parasitics, so the cells of the paths at the slow corner with less than the
# margin move from RVT to LVT here. A swap moves no pin and keeps the
# extracted parasitics.
proc swap_slow_paths {margin} {
  set cells {}
  foreach end [find_timing_paths -scenes slow -path_delay max -slack_max $margin -sort_by_slack \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
    }
  }
  set swapped 0
  foreach cell [lsort -unique $cells] {
    if {![regexp {^(.*_ASAP7_75t_)R$} [get_property $cell ref_name] -> base]} continue
    # Clock gates stay as they are, since they sit in the clock tree
    if {[string match ICG* $base]} continue
    replace_cell $cell ${base}L
    incr swapped
  }
  return $swapped
}

# REPAIR
# On the extracted parasitics. The swaps come ahead of the incremental global
# route, which would otherwise take their nets' wires at its end. A net that
# the repair adds has no parasitics until the next extraction (EST-0027), which
# the margins of the hold repair allow for. A rebuild on another machine
# routed differently and left 104 paths under 10 ps of hold at the fast
# corner after a 5 ps margin here, one of them at -2.3 ps at sign-off, so both
# margins are 10 ps.
set setup_margin 10
while {[sta::worst_slack -corner slow -max] < $setup_margin && [swap_slow_paths $setup_margin]} {}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design
repair_timing -hold -setup_margin $setup_margin -hold_margin 10 -max_buffer_percent 2
timing_summary "repaired, before routing"

# LEGALIZE WHAT CHANGED
# Unchanged cells are locked, so that only new and resized cells move.
set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    incr added
    continue
  }
  if {[regsub {_ASAP7_75t_[A-Z]+$} $master_before($name) ""] ne [layout_name $inst]} {
    incr resized
    continue
  }
  if {$master_before($name) ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[array size master_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# WIRES OF CHANGED NETS
# A buffer at a port takes the port's net name, so a routed net under a new
# name has changed too. The incremental global route also takes the wires of
# the nets that it routes again.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set channel [open $summary a]
puts $channel "cells: $added added, $resized resized, $swapped swapped to another Vt, $removed removed;\
  [expr {[unrouted_nets] - $unrouted_before}] nets to route"
close $channel

# DETAILED ROUTE
# An untouched net can stop the router with DRT-1231 (a pin without access
# point) where its wire ends on its own pin at the edge of a routing tile.
# That net then loses its wires too, and the router starts again. Fewer
# iterations than in the routing stage are allowed, since a small ECO is
# clean within a few, and a marker that the routing stage could not clear
# would hold the router for all of them.
set_thread_count $::env(ROUTE_THREADS)
set route_log $reports/eco_route.log
array set cleared {}
# tee passes its command on without substitution, hence the list.
while {[catch {tee -file $route_log [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 10 -verbose 1]} message]} {
  set channel [open $route_log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin]
  close $channel
  if {!$found || [info exists cleared($pin)]} {
    error "detailed route: $message"
  }
  set cleared($pin) 1
  set net [[$block findITerm $pin] getNet]
  odb::dbWire_destroy [$net getWire]
  set channel [open $summary a]
  puts $channel "DRT-1231 at $pin: wires of [$net getName] removed, routed again"
  close $channel
}
set channel [open $route_log]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} [read $channel]] end]
close $channel
set channel [open $summary a]
puts $channel "router violations: $violations"
close $channel

write_db $::env(OUTPUT_DB)
