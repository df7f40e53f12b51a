# CLOCK SLEW: LEAF NETS SPLIT BY DISTANCE
# The tree builder leaves some leaf nets running 50 to 135 um to a few
# registers that sit by their ports or at the far end of a unit. In run r09
# the worst clock pin, mem_miss_addr[3], read 87.8 ps at TT and 91.4 ps at SS
# after routing, behind a BUFx12 with nine sinks, so the wire, not the driver,
# set the slew. Each group of sinks over the limit, those within a square of
# twice the reach around the one farthest from the driver, gets a buffer of its
# own at its centre. Times are in the libraries' unit, ps; the reach is in
# database units.
proc clock_pin_xy {pin} {
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Returns the number of buffers added; writes one line to the channel.
proc split_clock_nets {limit reach buffer channel} {
  set far [dict create]
  set pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock slew: no slew at [get_full_name $pin]"
    }
    incr pins
    if {$slew > $limit} {
      dict lappend far [get_nets -of_objects $pin] $pin
    }
  }
  if {$pins == 0} {
    error "clock slew: no clock pins found"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  dict for {net sinks} $far {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock slew: [get_full_name $net] has no single driving pin"
    }
    lassign [clock_pin_xy $driver] driver_x driver_y
    set points {}
    foreach pin $sinks {
      lassign [clock_pin_xy $pin] x y
      lappend points [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set points [lsort -real -decreasing -index 3 $points]
    while {[llength $points]} {
      lassign [lindex $points 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach point $points {
        lassign $point pin x y
        if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
          lappend group $point
        } else {
          lappend rest $point
        }
      }
      set points $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $buffer -load_pins [lmap point $group {lindex $point 0}] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clock_slew_buf_$buffers -net_name clock_slew_net_$buffers
      incr buffers
    }
  }
  puts $channel "clock slew: $pins clock pins, [dict size $far] nets with sinks over $limit ps, $buffers buffers added"
  return $buffers
}
