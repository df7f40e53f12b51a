set floorplan_db $::env(FLOORPLAN_DB)
set placed_db $::env(PLACED_DB)
set scan_chains $::env(SCAN_CHAINS)

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $placed_db

# STARTING UTILIZATION
# Cells and macros of the floorplan over its core: 50% of a 1.3:1 core.
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set block [[$start getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "utilization at the start %.1f %%, core %.2f x %.2f um (%.3f:1)" $utilization [um [$core dx]] [um [$core dy]] $aspect]
if {abs($utilization - 50) > 1.0} {
  fault [format "starting utilization %.1f %% is not 50 %%" $utilization]
}
if {abs($aspect - 1.3) > 0.02} {
  fault [format "core aspect %.3f is not 1.3" $aspect]
}

# PLACED DESIGN
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
# Orientation keeps the M4 pins on their tracks; each pin edge faces a channel
# of at least 14 um; every other side abuts a macro or the core edge, or
# leaves at least 14 um of rows.
set macro_halo 2.16
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fault "[llength $macros] macros, not 12"
}

proc clearance {inst side} {
  global macros core
  set box [$inst getBBox]
  switch $side {
    west  { set free [expr {[$box xMin] - [$core xMin]}] }
    east  { set free [expr {[$core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$core yMin]}] }
    north { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set beside_x [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    set beside_y [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    if {$side eq "west" && $beside_x && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    } elseif {$side eq "east" && $beside_x && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    } elseif {$side eq "south" && $beside_y && [$other_box yMax] <= [$box yMin]} {
      set free [expr {min($free, [$box yMin] - [$other_box yMax])}]
    } elseif {$side eq "north" && $beside_y && [$other_box yMin] >= [$box yMax]} {
      set free [expr {min($free, [$other_box yMin] - [$box yMax])}]
    }
  }
  return [um $free]
}

foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fault "macro $name is $orientation, not R0 or MY"
    continue
  }
  set pin_side [expr {$orientation eq "R0" ? "west" : "east"}]
  foreach side {west east south north} {
    set free [clearance $inst $side]
    if {$side eq $pin_side && $free < 14} {
      fault [format "macro %s: its pin edge faces only %.2f um" $name $free]
    } elseif {$free > 0 && $free < 14} {
      fault [format "macro %s: %.2f um on its %s side, neither flush nor 14 um" $name $free $side]
    }
  }
}
puts "macros: [llength $macros] checked for orientation, pin edge and spacing"

# KEEP-OUTS
# No row and no cell inside a macro's halo.
set halo [ord::microns_to_dbu $macro_halo]
set margin [ord::microns_to_dbu 0.01]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + $margin}]
  set y0 [expr {[$box yMin] - $halo + $margin}]
  set x1 [expr {[$box xMax] + $halo - $margin}]
  set y1 [expr {[$box yMax] + $halo - $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fault "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo - $margin && [$box xMin] - $halo + $margin < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo - $margin && [$box yMin] - $halo + $margin < [$cell_box yMax]} {
      incr intruders
      if {$intruders <= 10} {
        fault "cell [$cell getName] inside the halo of [$inst getName]"
      }
    }
  }
}
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14} {
    fault "row [$row getName] is [um [[$row getBBox] dx]] um long, under 14 um"
  }
}
puts "keep-outs: halos of $macro_halo um and rows of 14 um or more checked"

# PIN SIDES
set sides {
  dec_ top rdr_ top mem_ right cpx_ left ahb_ bottom scan_ bottom
  clk bottom rst_n bottom hclk bottom hresetn bottom
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fault "port $name belongs to no interface"
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      switch $expected {
        top    { set on [expr {[$box yMax] == [$die yMax]}] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}] }
        left   { set on [expr {[$box xMin] == [$die xMin]}] }
        right  { set on [expr {[$box xMax] == [$die xMax]}] }
      }
      set layer [[$box getTechLayer] getName]
      if {!$on} {
        fault "port $name is not on the $expected edge"
      }
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fault "port $name is on $layer"
      }
    }
  }
  if {!$placed} {
    fault "port $name has no pin"
  }
  incr pins
}
puts "pin sides: $pins ports checked"

# ROUTING LAYERS
# Signals between M1 and M7; supply straps only on M8 and M9 beside the M1 and
# M2 rails, with via stacks and their fill patches between them.
set min_layer [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$max_layer ne "M7"} {
  fault "signal routing reaches $max_layer, not M7"
}
if {$min_layer ni {M1 M2}} {
  fault "signal routing starts at $min_layer"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M8 M9}} {
      fault "$net has straps on $layer"
    }
  }
  puts "routing layers: $net straps on [lsort [dict keys $layers]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fault "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "routing layers: signals $min_layer to $max_layer"

# SCAN CHAINS
# Every flop but the first synchronizer stages and the reset synchronizer is a
# scan flop, and each chain runs from its scan input to its scan output within
# one clock. The seven core chains differ by one flop at most.
source flow/scan_netlist.tcl
set domains [register_domains {clk hclk}]
set first_stages [synchronizer_first_stages $domains]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register [$inst getMaster]] && ![string match SDFH* $master] && ![string match DFFASRHQN* $master] &&
      [$inst getName] ni $first_stages} {
    fault "register [$inst getName] ($master) is no scan flop"
  }
}
if {[catch {trace_scan_chains $domains $::env(REPORTS)/check_floorplan_chains.txt} chains]} {
  fault "scan chain: $chains"
} else {
  set lengths {}
  dict for {index chain} $chains {
    lassign $chain clock length
    if {$clock ne [expr {$index == 7 ? "hclk" : "clk"}]} {
      fault "scan chain $index is on $clock"
    }
    if {$index < 7} {
      lappend lengths $length
    }
  }
  if {[dict size $chains] != $scan_chains} {
    fault "scan chains: [dict size $chains], not $scan_chains"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "scan chain lengths $lengths differ by more than one flop"
  }
  puts "scan chains: [dict size $chains] chains of $lengths and [lindex [dict get $chains 7] 1] flops"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: passed"
