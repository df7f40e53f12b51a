set build $::env(BUILD)
set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)

read_db $build/3_place.odb
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# RESISTANCE
# The kit gives M8 and M9 no resistance. Sign-off takes M7's 0.401 ohm a square
# for both, more than the extraction rules' figure, and so does this analysis.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# POWER
# Inputs toggle at 20% against the clock. The analysis adds each macro's
# Liberty power to the figure set here, so the figure is the specification's
# addition alone, as sign-off counts it. The slow corner stands in for the
# typical one that sign-off uses, and its lower supply makes a given drop a
# larger share.
set_power_activity -input -activity 0.2
set macro_power {fakeram_256x64 3.0e-3 fakeram7_64x28 0.8e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
report_power -corner slow > $reports/ir_power.txt

# FEED POINTS
# The analysis feeds a net over its pins. Each net's pins give way to the
# SoC's landings that the power grid step listed for sign-off, each a square
# of its strap's width.
set block [ord::get_db_block]
set channel [open $reports/power_sources.toml]
set sources [read $channel]
close $channel
foreach net {VDD VSS} {
  regexp "sources.$net = (\[^\n\]*)" $sources -> points
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set port [lindex [[$block findNet $net] getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach strap $straps {
      if {$x > [$strap xMin] && $x < [$strap xMax] && $y > [$strap yMin] && $y < [$strap yMax]} {
        set half [expr {[$strap getDX] / 2}]
        odb::dbBox_create $pin [$tech findLayer $layer] [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}]
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir: $net fed at [llength [$pin getBoxes]] points"
}

# STATIC DROP
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -voltage_file $reports/ir_$net.csv
}
