set build $::env(BUILD)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP OFFSET
# The middles of the four tag macros lie within 0.25 um of one phase of the
# 2.9 um strap pitch. The straps are offset so that each middle falls in the
# 0.5 um between a VSS and a VDD strap, nearest to the stacks of both nets
# (see MACRO GRIDS).
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pitch 2.9
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    set middle [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_left}]
    set phase [expr {fmod($middle, $pitch)}]
    if {[llength $phases]} {
      set phase [expr {$phase - $pitch * round(($phase - [lindex $phases 0]) / $pitch)}]
    }
    lappend phases $phase
  }
}
set gap_middle [expr {[tcl::mathop::+ {*}$phases] / [llength $phases]}]
set offset [expr {fmod($gap_middle - $pitch / 4 + $pitch, $pitch)}]
if {$offset < 0.5} {
  set offset [expr {$offset + $pitch}]
}
puts [format "pdn: M9 straps from %.3f um, tag middles at phases %s" $offset [lmap phase $phases {format %.3f $phase}]]

# CORE GRID
# M1 and M2 follow the cell rails. Vertical M9 straps of 0.95 um, VSS and VDD
# alternating every 1.45 um, reach the rails and the SRAMs by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.95 -spacing 0.5 -pitch $pitch -offset $offset

# A single cut pitch for the stacks suits every via layer: V6 wants 0.078 um
# and V8 0.114 um, or the default arrays break the deck's cut spacing. Two cuts
# across each rail stack keep its pads off most of the tracks under the strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars across their width, one of each net every
# 0.768 um, and each bar gets a stack to every M9 strap of its net above it.
# The drop analysis hangs a macro's current on the middle of its bars, from
# where it runs along the 0.096 um bar (5 ohm/um) to the stacks. A tag macro's
# bar carries 0.6 mA and takes cuts across most of the strap. A data macro's
# current is spread over 56 bars a net, so two cuts a stack do, and leave
# most of the tracks under the strap to signals on M5 and M7. With a halo,
# pdngen left the bars next to another macro without stacks. A tag stack takes
# six cuts, since eight made M7 pads 0.83 um wide, over the 640 nm maximum of
# rule M7.W.2 (run r11); six make them 0.602 um.
define_pdn_grid -name data -macro -cells fakeram_256x64 -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid data -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

define_pdn_grid -name tags -macro -cells fakeram7_64x28 -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid tags -layers {M4 M9} -cut_pitch 0.114 -max_columns 6

pdngen

# A stack on every bar would leave signals on M6 only a third of the tracks
# across a data macro, and the memory unit's pins cross way 3 on M6. Only the
# stacks on every other bar of each net are kept there, which leaves two
# thirds. pdngen has no setting for this, so the shapes of the other stacks
# are removed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set macro [$inst getBBox]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
        } elseif {[[$shape getTechLayer] getName] ne "M9"} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          continue
        }
        if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] || $y > [$macro yMax]} continue

        # Bars of both nets every 0.384 um, VSS first at 0.048 um
        set bar [expr {round(([ord::dbu_to_microns [expr {$y - [$macro yMin]}]] - 0.048) / 0.384)}]
        if {$bar % 4 >= 2} {
          odb::dbSBox_destroy $shape
        }
      }
    }
  }
}

# M8 STRAPS
# Horizontal M8 straps tie each net's M9 straps together between the SoC's
# feed rows, a pair every 5.4 um. Each lies over a rail of its own net, where
# that rail's stacks join it under every M9 strap of the net, and at 0.288 um
# it clears the other net's stacks on the rails 0.27 um to either side. pdngen
# leaves every rail within half a micron of an M8 strap without stacks
# (PDN-0178), so the straps are drawn over the finished grid. They stop 0.5 um
# short of the SRAMs, whose bar stacks lie too close together to pass.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half_width [expr {round(0.144 * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set strap_count 0
foreach {net first} {VDD 0.27 VSS 1.08} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {[$core yMin] + round($first * $dbu)}]} {$y + $half_width < [$core yMax]} {incr y [expr {round(5.4 * $dbu)}]} {
    set gaps {}
    foreach box $macro_boxes {
      if {$y + $half_width + $clearance > [$box yMin] && $y - $half_width - $clearance < [$box yMax]} {
        lappend gaps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
    set start [$core xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_start gap_end
      if {$gap_start > $start} {
        odb::dbSBox_create $swire $m8 $start [expr {$y - $half_width}] $gap_start [expr {$y + $half_width}] STRIPE
        incr strap_count
      }
      set start [expr {max($start, $gap_end)}]
    }
    if {$start < [$core xMax]} {
      odb::dbSBox_create $swire $m8 $start [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
      incr strap_count
    }
  }
}
puts "pdn: $strap_count M8 strap segments"

# FEED POINTS
# The SoC's straps on Pad, the layer above M9, land on the block's M9 straps
# of their own net: VDD rows every 24 um from 6 um, VSS rows every 24 um from
# 18 um, on every strap of the net, counted from the core's lower-left corner.
# The list is the sign-off configuration's power sources for this core, and
# signoff/iex.power.toml is its committed copy.
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel [open $::env(REPORTS)/power_sources.toml w]
puts $channel "# Generated by flow/pdn.tcl: the SoC's feed points on the M9 straps"
puts $channel {[power]}
foreach {net row_start} {VDD 6.0 VSS 18.0} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $straps] {
    for {set y [expr {$core_bottom + $row_start}]} {$y < $core_top} {set y [expr {$y + 24.0}]} {
      lappend points [format {["M9", %.3f, %.2f]} $x $y]
    }
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] $net feed points on [llength [lsort -unique $straps]] straps"
}
close $channel

# CHECKS
check_supplies

write_db $build/2_pdn.odb
