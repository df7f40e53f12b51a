# INTERFACES
# Edge and ports of each interface, four tracks apart on M5 (north and south)
# or M4 (east and west).
set interfaces {
  decode    top    {dec_*}
  redirect  top    {rdr_*}
  memory    right  {mem_*}
  complex   left   {cpx_*}
  ahb       bottom {ahb_*}
  clocks    bottom {clk rst_n hclk hresetn}
  scan      bottom {scan_*}
}
set pin_pitch 0.192
set corner_keepout 5.0

proc interface_ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Places each interface as one run of pins, centred where asked (a dict of
# interface and coordinate along its edge), else at the middle of the edge.
# Runs that would overlap on an edge are pushed apart in order of their centres.
proc place_interfaces {{centres {}}} {
  global interfaces pin_pitch corner_keepout
  set die [[ord::get_db_block] getDieArea]
  set length(top) [ord::dbu_to_microns [$die dx]]
  set length(bottom) $length(top)
  set length(left) [ord::dbu_to_microns [$die dy]]
  set length(right) $length(left)

  clear_io_pin_constraints
  set runs {}
  foreach {name edge patterns} $interfaces {
    set count [llength [interface_ports $patterns]]
    set span [expr {$count * $pin_pitch}]
    set centre [expr {[dict exists $centres $name] ? [dict get $centres $name] : $length($edge) / 2}]
    dict lappend runs $edge [list $centre $span $name $patterns]
  }

  dict for {edge list} $runs {
    set list [lsort -real -index 0 $list]
    set start $corner_keepout
    set placed {}
    foreach run $list {
      lassign $run centre span name patterns
      set low [expr {max($start, $centre - $span / 2)}]
      lappend placed [list $low $span $name $patterns]
      set start [expr {$low + $span}]
    }
    set shift [expr {max(0.0, $start - ($length($edge) - $corner_keepout))}]
    foreach run $placed {
      lassign $run low span name patterns
      set low [expr {$low - $shift}]
      if {$low < $corner_keepout} {
        error "interfaces on the $edge edge need more than its [format %.1f $length($edge)] um"
      }
      set_io_pin_constraint -pin_names [interface_ports $patterns] \
        -region $edge:[format %.3f $low]-[format %.3f [expr {$low + $span}]]
      puts [format "pins: %-9s %-6s %8.2f to %8.2f um" $name $edge $low [expr {$low + $span}]]
    }
  }

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -corner_avoidance $corner_keepout
}
