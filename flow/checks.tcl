# Checks that stop the flow. Each fails with an error naming what it found.

# Every macro inside the core, on the manufacturing grid, clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin on its net, and each supply net one connected grid.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "unconnected supplies ([llength $faults]):\n  [join [lrange $faults 0 19] "\n  "]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check_supplies: every supply pin connected, VDD and VSS grids whole"
}

# Reads an SDC in which every object query must match something.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set ::unmatched {}
  set status [catch {source $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$status} {
    error "reading $file: $message"
  }
  if {[llength $::unmatched]} {
    error "constraints in $file match nothing:\n  [join $::unmatched "\n  "]"
  }
  puts "read_constraints: $file, every query matched"
}

# Every endpoint constrained, every register clocked, no loop left open.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found the faults above"
  }
  puts "check_constraints: check_setup clean"
}

# The flow leaves scan_en free, so that shift paths are timed with the
# functional ones and hold repair covers the chains; sign-off holds each mode
# by case analysis. scan_en itself is static in func and has half of the
# 10 ns shift period, so its setup is left to the shift mode: timed against
# the func period its tree of several thousand loads would drive setup repair.
proc read_flow_constraints {file} {
  read_constraints $file
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  check_constraints
}

# Every buffer and inverter drives a pin or a port.
proc check_loads {} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || (![llength [$output getBTerms]] && [llength [$output getITerms]] < 2)} {
      lappend unloaded [$inst getName]
    }
  }
  if {[llength $unloaded]} {
    error "buffers that drive nothing: [join $unloaded {, }]"
  }
  puts "check_loads: every buffer and inverter drives a load"
}
