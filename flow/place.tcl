set_thread_count $::env(NUM_CORES)
source flow/checks.tcl
source flow/pins.tcl

read_db $::env(INPUT_DB)
source flow/corners.tcl
source build/platform/asap7/setRC.tcl
source flow/dont_use.tcl
set_dont_use $dont_use
# Scan flops may be sized like the plain ones they replaced.
unset_dont_use [get_lib_cells SDFH*]

# CONSTRAINTS
read_flow_constraints $::env(SDC)
check_macros

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT WITHOUT PINS
set density 0.60
global_placement -skip_io -density $density

# PINS OVER THEIR LOGIC
# Each interface is centred on the mean position of the cells on its ports.
set centres {}
foreach {name edge patterns} $interfaces {
  set sum 0.0
  set count 0
  foreach port [get_ports $patterns] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      set sum [expr {$sum + [ord::dbu_to_microns [expr {$edge in {top bottom} ? $x : $y}]]}]
      incr count
    }
  }
  if {$count} {
    dict set centres $name [expr {$sum / $count}]
  }
}
place_interfaces $centres

# GLOBAL PLACEMENT
# The quick placement serves CI's floorplan, scan and constraint checks, and
# leaves timing and routability to the full one.
if {$::env(PLACE_MODE) eq "quick"} {
  global_placement -density $density
} else {
  global_placement -timing_driven -routability_driven -density $density
}

write_db $::env(OUTPUT_DB)
