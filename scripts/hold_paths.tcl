# The worst hold paths at one corner with the sign-off constraints, each with
# its launch and capture clock paths from the clock port and the clock
# reconvergence pessimism removed, and the data nets' load (cap field) and the spread of their
# cells in the routed database.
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

# The spread of the net's cells; the report's cap field gives its load.
# dbWire's length reads no micrometres from Tcl (a pointer, or a count far
# below the router's length), so the cells' places stand in for it.
proc wire_figures {pin_name} {
  set term [sta::sta_to_db_pin [sta_object $pin_name]]
  if {$term eq "NULL" || $term eq ""} {
    # A port: its net has the port's name.
    set term [$::block findBTerm $pin_name]
    if {$term eq "NULL"} {
      error "hold_paths: no pin or port $pin_name in the database"
    }
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "hold_paths: no net on $pin_name in the database"
  }
  set name [$net getName]
  set xs {}
  set ys {}
  foreach net_term [$net getITerms] {
    set box [[$net_term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach port_term [$net getBTerms] {
    set box [$port_term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set unit [expr {double([$::block getDbUnitsPerMicron])}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
  format "%s: %d pins, cells and ports spread over %.2f um (x plus y)" $name [llength $xs] $span
}

set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count $count -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold_paths: no hold path"
}
put "# Written by scripts/hold_paths.tcl from $::env(DB), $::env(SPEF), $::env(SDC), corner $corner"
# A pin of a cell, or a port (no hierarchy separator: the netlist is flat),
# by its exact name: get_pins would read the brackets in the names as
# patterns.
proc sta_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "hold_paths: no pin $name in the timing graph"
  }
  return $pin
}

# The path objects are read out before any report, since report_checks
# frees the path ends that find_timing_paths returned.
set paths {}
foreach end $ends {
  set points [get_property $end points]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  lappend paths [list $pins [get_property $end slack]]
}
# Endpoints named in ENDPOINTS are reported besides, worst path each.
if {[info exists ::env(ENDPOINTS)]} {
  foreach name $::env(ENDPOINTS) {
    set named [find_timing_paths -to [sta_object $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $named]} {
      error "hold_paths: no hold path ends at $name"
    }
    set end [lindex $named 0]
    lappend paths [list [lmap point [get_property $end points] {get_full_name [get_property $point pin]}] \
      [get_property $end slack]]
  }
}
# How many endpoints lie under 5 and 10 ps of hold slack (the SDC is in ps).
# Each search frees the path ends of the one before, so it comes last.
foreach limit {5 10} {
  set under [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
  put "endpoints with hold slack under $limit ps: [llength $under]"
}
set index 0
foreach path $paths {
  incr index
  lassign $path pins slack
  set start [lindex $pins 0]
  set finish [lindex $pins end]
  put ""
  put [format "path %d: %s to %s, hold slack %+.1f ps" $index $start $finish $slack]
  # The path with both clock paths expanded from the clock port, and the
  # clock reconvergence pessimism that their common part removes.
  sta::redirect_string_begin
  report_checks -from [sta_object $start] -to [sta_object $finish] -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "hold_paths: path $index: report_checks gave no slack line"
  }
  foreach line [split [string trimright $text] \n] {
    put "  $line"
  }
  foreach pin [lrange $pins 0 end-1] {
    set object [sta_object $pin]
    if {[get_property $object direction] eq ([string first / $pin] >= 0 ? "output" : "input")} {
      put "  wire from $pin: [wire_figures $pin]"
    }
  }
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "hold_paths: wrote $output"
