set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl

# PARASITICS AND CONSTRAINTS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD AFTER THE CLEAN-UP
# The clean-up stage routes again nets that the ECO stage had timed with their
# old wires. In run r13 that took 17 ps of hold from one scan path at the fast
# corner (-12.2 ps at sign-off). The cells of each path that misses hold move
# from LVT to RVT where the setup slack through them is over the margin. A
# swap moves no pin, so the wires stay as they are. Paths under the hold
# margin are taken too: r13 left this stage at +1.5 ps, and sign-off's own
# extraction of the final database can move hold by a few picoseconds.
set hold_margin 5.0
proc swap_fast_paths {setup_margin hold_margin} {
  set cells {}
  foreach end [find_timing_paths -scenes fast -path_delay min -slack_max $hold_margin -sort_by_slack \
                 -group_path_count 100 -endpoint_path_count 1] {
    set points [get_property $end points]
    foreach point [lrange $points 0 end-1] {
      lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
    }
  }
  set swapped 0
  foreach cell [lsort -unique $cells] {
    if {![regexp {^(.*_ASAP7_75t_)L$} [get_property $cell ref_name] -> base]} continue
    if {[string match ICG* $base]} continue
    set slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$slack eq "" || $slack < $setup_margin} continue
    replace_cell $cell ${base}R
    incr swapped
  }
  return $swapped
}

set channel [open $reports/eco_hold_summary.txt w]
foreach corner {slow fast} {
  puts $channel [format "before, %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}
set total 0
for {set round 1} {$round <= 5 && [sta::worst_slack -corner fast -min] < $hold_margin} {incr round} {
  set swapped [swap_fast_paths 30.0 $hold_margin]
  puts $channel "round $round: $swapped cells from LVT to RVT"
  incr total $swapped
  if {!$swapped} break
}
foreach corner {slow fast} {
  puts $channel [format "after, %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}
puts $channel "cells swapped: $total (hold margin $hold_margin ps, setup margin 30 ps)"
close $channel

write_db $::env(OUTPUT_DB)
