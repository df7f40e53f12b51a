set build $::env(BUILD)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the cell rails, and M9 straps reach them by via stacks. The
# M9 pitch is below the tag macro's 14.6 um width, so every macro has straps of
# both nets above it. M8 runs parallel to the rails, so an M8 strap over the
# rows would cut the rails beneath it off from every stack (pdngen left 60 rail
# bands unconnected): M8 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.0

# A single cut pitch for the stacks suits every via layer: V6 wants 0.078 um
# and V8 0.114 um, or the default arrays break the deck's cut spacing. Two cuts
# across each rail stack keep its pads off most of the tracks under the strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# MACRO GRID
# The SRAMs' supply pins are M4 bars across their width, joined to the M9
# straps above them. M8 straps over the SRAMs close the mesh where the most
# current is drawn.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x28} -orient {R0 MY} \
  -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# FEED POINTS
# The SoC's straps above M9 land on the block's M9 straps of their own net:
# VDD rows every 24 um from 6 um, VSS rows every 24 um from 18 um, on every
# strap of the net, counted from the core's lower-left corner. The list is the
# sign-off configuration's power sources for this core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set channel [open $::env(REPORTS)/power_sources.toml w]
puts $channel {[power]}
foreach {net strap_start row_start} {VDD 7.4 6.0 VSS 2.0 18.0} {
  set points {}
  for {set y $row_start} {$y <= $core_height} {set y [expr {$y + 24.0}]} {
    for {set x $strap_start} {$x <= $core_width} {set x [expr {$x + 10.8}]} {
      lappend points [format {["M9", %.2f, %.2f]} [expr {$core_left + $x}] [expr {$core_bottom + $y}]]
    }
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] $net feed points"
}
close $channel

# CHECKS
check_supplies

write_db $build/2_pdn.odb
