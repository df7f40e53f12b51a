set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells SDFH*]
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
proc read_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1
}
read_timing $::env(SPEF)

# MARGINS
# Sign-off must read at least 5 ps of hold at the fast corner and of setup at
# the slow one on every rebuild. Sign-off's own extraction of the final
# database has read within 1 ps of these parasitics, and new buffers add a wire
# of their own, so the stage aims 3 ps higher.
set hold_margin 8.0
set setup_margin 8.0
set swap_setup_margin 30.0

set summary $reports/eco_hold_summary.txt
file delete $summary
proc timing_summary {step} {
  set channel [open $::summary a]
  foreach corner {slow fast} {
    puts $channel [format "%s, %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
  }
  close $channel
}
proc note {line} {
  set channel [open $::summary a]
  puts $channel $line
  close $channel
}
timing_summary "before"

# Cells of the paths under a margin at one corner, less each path's endpoint
proc path_cells {corner delay margin} {
  set cells {}
  foreach end [find_timing_paths -scenes $corner -path_delay $delay -slack_max $margin -sort_by_slack \
                 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [lrange [get_property $end points] 0 end-1] {
      lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
    }
  }
  return [lsort -unique $cells]
}

# Worst slack through a cell's outputs, or "" where none is timed
proc output_slack {cell property} {
  set slack ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin $property]
    if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Vt swaps keep every pin in place, so the wires and their parasitics stay.
# Clock gates sit in the clock tree and keep their flavour, and a cell once
# swapped back stays. A pin's slack read after a replace_cell left the timer's
# worst slack at -636.4 ps in run r14 until a full update, so a round reads
# every slack before its first swap and ends on a full update.
set kept {}
proc swap_cells {cells from to property margin} {
  set chosen {}
  foreach cell $cells {
    if {![regexp "^(.*_ASAP7_75t_)$from\$" [get_property $cell ref_name] -> base]} continue
    if {[string match ICG* $base] || [get_full_name $cell] in $::kept} continue
    set slack [output_slack $cell $property]
    if {$slack eq "" || $slack < $margin} continue
    lappend chosen [list $cell ${base}$to]
  }
  foreach entry $chosen {
    replace_cell {*}$entry
  }
  sta::find_timing_cmd 1
  return [lmap entry $chosen {lindex $entry 0}]
}

# Cells of one round that now lie on a path under the other margin go back.
proc swap_back {swapped corner delay margin from to} {
  set names [lmap cell $swapped {get_full_name $cell}]
  set back 0
  foreach cell [path_cells $corner $delay $margin] {
    if {[get_full_name $cell] ni $names} continue
    regexp "^(.*_ASAP7_75t_)$to\$" [get_property $cell ref_name] -> base
    replace_cell $cell ${base}$from
    lappend ::kept [get_full_name $cell]
    incr back
  }
  sta::find_timing_cmd 1
  return $back
}

# SETUP SWAPS
# RVT to LVT on paths under the setup margin, where the hold slack through the
# cell keeps the hold margin and 10 ps besides.
for {set round 1} {$round <= 5 && [sta::worst_slack -corner slow -max] < $setup_margin} {incr round} {
  set swapped [swap_cells [path_cells slow max $setup_margin] R L slack_min [expr {$hold_margin + 10.0}]]
  set back [swap_back $swapped fast min $hold_margin R L]
  note "setup round $round: [llength $swapped] cells from RVT to LVT, $back of them back"
  if {[llength $swapped] == $back} break
}

# HOLD SWAPS
# LVT to RVT on paths under the hold margin, where the setup slack through the
# cell is over 30 ps. Several swapped cells on one path can still take more
# than that, so the cells of setup paths pushed under the margin go back.
for {set round 1} {$round <= 5 && [sta::worst_slack -corner fast -min] < $hold_margin} {incr round} {
  set swapped [swap_cells [path_cells fast min $hold_margin] L R slack_max $swap_setup_margin]
  set back [swap_back $swapped slow max $setup_margin L R]
  note "hold round $round: [llength $swapped] cells from LVT to RVT, $back of them back"
  if {[llength $swapped] == $back} break
}
timing_summary "after the swaps"

# HOLD BUFFERS
# Where no LVT cell is left to swap (in run r14 a scan path from m_issue_ok to
# gen_pipe[0].u_pipe.hold held only a wire buffer in RVT, and its capture
# clock came 85 ps after its launch), the resizer adds delay cells. They and
# the cells they push are legalized with every other cell locked, and only the
# nets whose pins changed are routed again.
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

if {[sta::worst_slack -corner fast -min] < $hold_margin} {
  array set master_before {}
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [layout_name $inst]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 1

  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
      incr added
    } elseif {$master_before($name) eq [layout_name $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
  note "hold buffers: $added cells added, wires of $changed nets removed"

  # The router can stop with DRT-1231 on an untouched net whose wire ends on
  # its own pin at a tile edge; that net loses its wires and the router runs
  # again. Nets named in markers left at the end are routed again, up to three
  # times.
  set_thread_count $::env(ROUTE_THREADS)
  set route_log $reports/eco_hold_route.log
  set report $reports/eco_hold_drc.rpt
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
    set report $reports/eco_hold_drc_$pass.rpt
    detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
    set markers [marker_count $report]
  }
  note "router violations: $markers"
  set_thread_count $::env(NUM_CORES)

  # Extraction drops the router's patches from the database in memory, so the
  # routed database is written and extracted in a session of its own, and the
  # closing figures come from its parasitics.
  write_db $::env(OUTPUT_DB)
  set spef [file rootname $::env(OUTPUT_DB)].spef
  exec env INPUT_DB=$::env(OUTPUT_DB) OUTPUT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
    > $reports/eco_hold_extract.log 2>@1
  read_timing $spef
} else {
  write_db $::env(OUTPUT_DB)
}

# CLOSING FIGURES
# The figures follow a full update, and the timer's worst slack must equal
# its worst enumerated path.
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
      error "eco hold: worst $delay slack at the $corner corner reads $tracked ps, its worst path $worst ps"
    }
  }
}
note "margins: hold $hold_margin ps, setup $setup_margin ps"
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_hold.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $reports/eco_hold_setup.txt
