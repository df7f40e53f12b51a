# The worst hold paths at one corner with the sign-off constraints, each with
# its launch and capture clock paths from the clock port and the clock
# reconvergence pessimism removed, and the data wires' lengths from the routed
# database.
# Written for the scan paths that set hold at FF (SI pins fed straight from a
# neighbouring flop's QN).

# INPUTS
foreach name {DB SPEF CORNER SDC OUTPUT VT_LIST MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_paths: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "hold_paths: $name $::env($name) is not a readable file"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "hold_paths: CORNER $corner is not slow, typical or fast"
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
set output $::env(OUTPUT)
file delete -force $output

# DESIGN AND ONE CORNER
set ::env(TIMING_CORNERS) $corner
read_db $::env(DB)
source flow/corners.tcl
read_spef $::env(SPEF)
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints
set block [ord::get_db_block]

set lines {}
proc put {text} {
  lappend ::lines $text
}

proc wire_length {pin_name} {
  set term [$::block findITerm $pin_name]
  if {$term eq "NULL"} {
    return "no pin"
  }
  set net [$term getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "[$net getName]: no wire"
  }
  format "%s: %.2f um" [$net getName] [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]
}

set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count $count -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold_paths: no hold path"
}
put "# Written by scripts/hold_paths.tcl from $::env(DB), $::env(SPEF), $::env(SDC), corner $corner"
set index 0
foreach end $ends {
  incr index
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set finish [get_property [lindex $points end] pin]
  put ""
  put [format "path %d: %s to %s, hold slack %+.1f ps" $index [get_full_name $start] [get_full_name $finish] \
    [get_property $end slack]]
  # The path with both clock paths expanded from the clock port, and the
  # clock reconvergence pessimism that their common part removes.
  sta::redirect_string_begin
  report_checks -from $start -to $finish -path_delay min -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "hold_paths: path $index: report_checks gave no slack line"
  }
  foreach line [split [string trimright $text] \n] {
    put "  $line"
  }
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      put "  wire from [get_full_name $pin]: [wire_length [get_full_name $pin]]"
    }
  }
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "hold_paths: wrote $output"
