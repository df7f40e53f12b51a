set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl
source flow/clock_gate_liberty.tcl

# ECO FOR THE SHIFT MODE
# The flow's other stages time func, with scan_en free. Two kinds of path live
# only in shift: scan_en counted from hclk at the hclk registers, and the
# tester's rst_n through the reset synchronizer's bypass, which scan_mode
# opens, into the registers' reset logic (timed in the capture cycle now that
# the shift constraints leave scan_en free). This stage times the routed
# slice with the shift constraints and adds delay where such a path has less
# hold margin than the other stages keep. It adds it only where func cannot
# see it: on a branch of scan_en, which func holds at 0, or on the input of a
# gate that scan_mode also drives, which func holds at 0. Any other path
# under the margin stops the stage.

read_db $::env(INPUT_DB)
clock_gate_liberty_begin
source flow/corners.tcl
clock_gate_liberty_end
source build/platform/asap7/setRC.tcl
set block [ord::get_db_block]

proc read_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1
}
read_timing $::env(SPEF)
check_constraints

# MARGINS
# As the ECO hold stage: sign-off must read 5 ps, and the stage aims 3 ps
# higher.
set hold_margin 8.0
set setup_margin 8.0
set delay_cell BUFx2_ASAP7_75t_R
set scan_enable scan_en
set test_mode scan_mode

set summary $reports/eco_shift_summary.txt
file delete $summary
proc note {line} {
  set channel [open $::summary a]
  puts $channel $line
  close $channel
  puts "eco_shift: $line"
}
proc timing_summary {step} {
  foreach corner {slow fast} {
    note [format "%s, shift %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
  }
}
timing_summary "before"

proc is_buffer {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

# The pin that takes the delay on a path: the first input of a cell that is
# not a buffer or an inverter, after the start port. It must be func-silent.
proc repair_pin {end} {
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set start_name [get_full_name $start]
  set end_name [get_full_name [get_property $end endpoint]]
  if {![$start is_top_level_port]} {
    error "eco_shift: hold path to $end_name starts at $start_name, not at a port; its repair would move func"
  }
  set found ""
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    if {[is_buffer [get_cells -of_objects $pin]]} continue
    set found $pin
    break
  }
  if {$found eq ""} {
    error "eco_shift: hold path from $start_name to $end_name meets no logic input"
  }
  if {$start_name eq $::scan_enable} {
    return $found
  }
  set cell [get_cells -of_objects $found]
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {$other eq $found} continue
    foreach source [get_fanin -to $other -startpoints_only -flat -trace_arcs all] {
      if {[get_full_name $source] eq $::test_mode} {
        return $found
      }
    }
  }
  error "eco_shift: hold path from $start_name to $end_name under the margin, and [get_full_name $found] is on no\
    gate of $::test_mode, so a delay there would move func"
}

proc short_paths {} {
  find_timing_paths -scenes fast -path_delay min -slack_max $::hold_margin -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1
}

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
proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
proc marker_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# ROUNDS
# A round adds one delay cell on each repair pin, beside the pin's cell, while
# the unrouted new nets read no wire (so the cell's delay is counted low),
# until no path is under the margin or a pin holds four; then it legalizes the
# new cells with every other cell locked, routes the changed nets again, and
# reads fresh parasitics. Up to three rounds.
set added_total 0
set spef $::env(SPEF)
for {set round 1} {$round <= 3 && [llength [short_paths]]} {incr round} {
  array unset master_before
  array set master_before {}
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [layout_name $inst]
  }
  array unset pins_before
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental

  array unset on_pin
  array set on_pin {}
  set added 0
  while {[llength [set ends [short_paths]]]} {
    set pins {}
    foreach end $ends {
      set pin [repair_pin $end]
      dict set pins [get_full_name $pin] $pin
    }
    set full 0
    dict for {name pin} $pins {
      if {[incr on_pin($name) 0] >= 4} {
        set full 1
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set micron [$block getDbUnitsPerMicron]
      incr ::eco_shift_count
      set new_name eco_shift_$::eco_shift_count
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $new_name \
        -net_name ${new_name}_net -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      incr on_pin($name)
      incr added
      note "round $round: $delay_cell $new_name before $name"
    }
    sta::find_timing_cmd 1
    if {$full} break
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  global_route -end_incremental
  incr added_total $added
  note "round $round: $added delay cells added, wires of $changed nets removed"

  # As in the ECO hold stage: a DRT-1231 stop on an untouched net removes
  # that net's wires and routes again, and nets named in markers are routed
  # again up to three times.
  set_thread_count $::env(ROUTE_THREADS)
  set route_log $reports/eco_shift_route_$round.log
  set report $reports/eco_shift_drc_$round.rpt
  array unset cleared
  array set cleared {}
  while {[catch {tee -file $route_log [list detailed_route -output_drc $report -droute_end_iter 10 -verbose 1]} message]} {
    set channel [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin]
    close $channel
    if {!$found || [info exists cleared($pin)]} {
      error "detailed route: $message"
    }
    set cleared($pin) 1
    set net [[$block findITerm $pin] getNet]
    odb::dbWire_destroy [$net getWire]
    note "DRT-1231 at $pin: wires of [$net getName] removed, routed again"
  }
  set markers [marker_count $report]
  for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
    global_route -start_incremental
    foreach name [marker_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report $reports/eco_shift_drc_${round}_$pass.rpt
    detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
    set markers [marker_count $report]
  }
  note "round $round: router violations $markers"
  if {$markers} {
    error "eco_shift: $markers router violations left after round $round"
  }
  set_thread_count $::env(NUM_CORES)

  # Extraction drops the router's patches from the database in memory, so the
  # routed database is written and extracted in a session of its own.
  write_db $::env(OUTPUT_DB)
  set spef [file rootname $::env(OUTPUT_DB)].spef
  exec env INPUT_DB=$::env(OUTPUT_DB) OUTPUT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
    > $reports/eco_shift_extract_$round.log 2>@1
  read_timing $spef
  timing_summary "after round $round"
}
if {!$added_total} {
  write_db $::env(OUTPUT_DB)
}

# CLOSING FIGURES
# After a full update; the timer's worst slack must equal its worst
# enumerated path, and no path may be left under the margin.
sta::find_timing_cmd 1
timing_summary "after"
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set tracked [sta::worst_slack -corner $corner -$delay]
    if {$worst eq "" || abs($worst - $tracked) > 0.05} {
      error "eco_shift: worst $delay slack at the $corner corner reads $tracked ps, its worst path $worst ps"
    }
  }
}
set left [llength [short_paths]]
note "margins: hold $hold_margin ps, setup $setup_margin ps; $added_total delay cells in all; $left endpoints under the hold margin"
if {$left} {
  error "eco_shift: $left endpoints under the $hold_margin ps hold margin in shift at the fast corner"
}
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  error "eco_shift: setup in shift at the slow corner is under the $setup_margin ps margin"
}
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/eco_shift_hold.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/eco_shift_setup.txt
