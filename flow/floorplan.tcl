set platform build/platform/asap7
set build $::env(BUILD)
set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $flavour ""]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source flow/corners.tcl

# NETLIST
read_verilog $build/1_synth.v
link_design $::env(TOP)

# ABC's fanout buffers are dropped here; placement repairs what needs buffering.
set abc_buffers [llength [get_cells -filter "ref_name =~ BUFx*"]]
remove_buffers

# CORE SIZE
# The outline is frozen with the RTL. The specification derives it from the
# synthesized area at 50% starting utilization and a 1.3:1 ratio, on a 2.16 um
# step that rows, M4 tracks and macro pins share.
set core_width 185.76
set core_height 142.56
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Signals on M2 to M7 over the cells' M1 pins; M8 and M9 carry the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
source flow/macros.tcl

# TAPS
# Rows end 2.16 um from each macro; the channels beside the macros stay wider
# than 14 um, so every row segment gets its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl
place_interfaces

# REPORT
set channel [open $reports/floorplan.txt w]
puts $channel [format "standard cells  %10.1f um2 (%d ABC buffers removed)" $cell_area $abc_buffers]
puts $channel [format "macros          %10.1f um2" $macro_area]
puts $channel [format "core            %10.1f um2, %.2f x %.2f um" [expr {$core_width * $core_height}] $core_width $core_height]
puts $channel [format "die             %.2f x %.2f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $channel [format "utilization     %10.1f %% at the start" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

write_db $build/2_floorplan.odb
