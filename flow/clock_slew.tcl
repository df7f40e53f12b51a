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
  set siblings 0
  set ::clock_slew_siblings {}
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
    # A net driven by a clock buffer gets its new buffers beside that buffer,
    # on the net that feeds it, so that the sinks moved keep their depth in
    # the tree. A gate's net gets them in series, behind the gate.
    set parent ""
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    set net_db [[sta::sta_to_db_pin $driver] getNet]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set parent [[$driver_inst findITerm A] getNet]
    }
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
      if {$parent ne ""} {
        set new_net [[sta::sta_to_db_pin [lindex $group 0 0]] getNet]
        set input ""
        foreach term [$new_net getITerms] {
          if {[$term isOutputSignal]} {
            set input [[$term getInst] findITerm A]
          }
        }
        if {$input eq "" || $input eq "NULL"} {
          error "clock slew: no buffer found on [$new_net getName]"
        }
        $input disconnect
        $input connect $parent
        incr siblings
        lappend ::clock_slew_siblings [list [lmap point $group {lindex $point 0}] [$new_net getName] [$net_db getName]]
      }
      incr buffers
    }
  }
  puts $channel "clock slew: $pins clock pins, [dict size $far] nets with sinks over $limit ps, $buffers buffers added\
    ($siblings beside a clock buffer)"
  return $buffers
}

# A buffer beside a clock buffer drives fewer sinks than that buffer, and its
# sinks can come out early. Each such group whose mean clock arrival at the
# slow corner lies more than the given margin (ps) before the mean of all
# registers moves behind the buffer it was split from, as a series buffer.
# The constraints must have been read again and parasitics estimated.
proc balance_clock_siblings {margin channel} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock slew: no register latency at the slow corner"
  }
  set mean [expr {$sum / $count * 1e12}]
  set arrival [dict create]
  dict for {pin corners} $latencies {
    if {[dict exists $corners slow]} {
      dict set arrival [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set block [ord::get_db_block]
  set moved 0
  foreach sibling $::clock_slew_siblings {
    lassign $sibling sinks new_name old_name
    set times {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {[dict exists $arrival $name]} {
        lappend times [dict get $arrival $name]
      }
    }
    if {![llength $times]} continue
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$group_mean < $mean - $margin} {
      foreach term [[$block findNet $new_name] getITerms] {
        if {[$term isOutputSignal]} {
          set input [[$term getInst] findITerm A]
        }
      }
      $input disconnect
      $input connect [$block findNet $old_name]
      incr moved
      puts $channel [format "clock slew: %s, %d sinks at %.1f ps against the mean %.1f ps, moved behind its clock buffer" \
        $new_name [llength $times] $group_mean $mean]
    }
  }
  puts $channel "clock slew: [llength $::clock_slew_siblings] buffers beside a clock buffer, $moved moved behind it"
  return $moved
}

# A clock buffer whose every sink went to new buffers beside it, and a delay
# buffer that fed only such a buffer, are left driving nothing. They go, until
# none is left.
proc remove_unloaded_buffers {channel} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
      puts $channel "clock slew: [$inst getName] drives nothing, removed"
      # Through the timer's own network edits, as the resizer removes a
      # buffer, so that the timer's graph loses the buffer's pins with it.
      set output_name [expr {$output ne "NULL" ? [$output getName] : ""}]
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "clock slew: [$inst getName] is not in the timer's network"
      }
      delete_instance $sta_inst
      if {$output_name ne ""} {
        set sta_net [sta::find_net $output_name]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
          error "clock slew: net $output_name is not in the timer's network"
        }
        delete_net $sta_net
      }
      incr removed
      set found 1
    }
  }
  puts $channel "clock slew: $removed buffers without loads removed"
  return $removed
}
