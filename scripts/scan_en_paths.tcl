# The worst setup and hold paths from the scan_en port to the SE pins of the
# scan flops and of the clock gates, at one corner, with one mode's
# constraints (the shift constraints time scan_en; the func ones hold it at
# 0). Each group gives the number of SE pins that have a path from scan_en
# and the worst path's slack and end, or says plainly that no path from
# scan_en is timed to that group.
#
# With REQUIRE_PATHS=1 (the default) a group without a timed path is an
# error, since the shift constraints must time every SE pin; REQUIRE_PATHS=0
# lets the script report constraints that time none (held by case analysis).

# INPUTS
foreach name {DB SPEF CORNER SDC OUTPUT VT_LIST MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_en_paths: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "scan_en_paths: $name $::env($name) is not a readable file"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "scan_en_paths: CORNER $corner is not slow, typical or fast"
}
set require [expr {[info exists ::env(REQUIRE_PATHS)] ? $::env(REQUIRE_PATHS) : 1}]
if {$require ni {0 1}} {
  error "scan_en_paths: REQUIRE_PATHS must be 0 or 1"
}
set output $::env(OUTPUT)
file delete -force $output

# DESIGN AND ONE CORNER
# The clock-gate libraries are read without the CLK to GCLK arc condition,
# as the ECO shift stage and the SDC views read them, so that scan_mode at 1
# leaves the gated registers timed.
set ::env(TIMING_CORNERS) $corner
source flow/clock_gate_liberty.tcl
read_db $::env(DB)
clock_gate_liberty_begin
source flow/corners.tcl
clock_gate_liberty_end
read_spef $::env(SPEF)
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints

set port [get_ports scan_en]
if {[llength $port] != 1} {
  error "scan_en_paths: no port scan_en"
}

# SE PINS BY KIND
set flop_pins {}
set gate_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set name [get_name $cell]
  if {[string match ICG* $name]} {
    lappend gate_pins $pin
  } elseif {[string match SDF* $name]} {
    lappend flop_pins $pin
  } else {
    error "scan_en_paths: SE pin [get_full_name $pin] on $name, neither a scan flop nor a clock gate"
  }
}
if {![llength $flop_pins] || ![llength $gate_pins]} {
  error "scan_en_paths: [llength $flop_pins] scan-flop SE pins and [llength $gate_pins] clock-gate SE pins; both must exist"
}

set lines {}
lappend lines "scan_en paths, corner $corner, constraints $::env(SDC)"
lappend lines "SE pins: [llength $flop_pins] on scan flops, [llength $gate_pins] on clock gates"
foreach {kind pins} [list "scan flops" $flop_pins "clock gates" $gate_pins] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $port -to $pins -path_delay $delay \
      -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [dict create]
    foreach end $ends {
      dict set timed [get_full_name [get_property $end endpoint]] 1
    }
    set count [dict size $timed]
    if {!$count} {
      if {$require} {
        error "scan_en_paths: no $check path from scan_en to the SE pin of any of the [llength $pins] $kind at $corner"
      }
      lappend lines [format "%-11s %-5s no timed path from scan_en (%d SE pins)" $kind $check [llength $pins]]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set launch [get_name [get_property $worst startpoint_clock]]
    set capture [get_name [get_property $worst endpoint_clock]]
    lappend lines [format "%-11s %-5s %d of %d SE pins timed; worst %+.1f ps at %s (input delay counted from %s, captured by %s)" \
      $kind $check $count [llength $pins] [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]] $launch $capture]
  }
}

set channel [open $output w]
foreach line $lines {
  puts $channel $line
}
close $channel
foreach line $lines {
  puts $line
}
