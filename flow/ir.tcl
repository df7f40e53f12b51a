set build $::env(BUILD)
set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)

read_db $build/3_place.odb
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# POWER
# Inputs toggle at 20% against the clock. Each macro draws the
# specification's figure on top of its Liberty's 2.4 mW when clocked every
# cycle, as sign-off counts it. The slow corner's Liberty stands in for the
# typical corner that sign-off uses.
set_power_activity -input -activity 0.2
set macro_power {fakeram_256x64 5.4e-3 fakeram7_64x28 3.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
report_power -scene slow > $reports/ir_power.txt

# STATIC DROP
# Bumps 50 um apart on M9 stand in for the SoC's feed points until the
# specification gives them.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type BUMPS -voltage_file $reports/ir_$net.csv
}
