set database $::env(DB)
set corner $::env(CORNER)
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) eq "1"}]

proc fail {message} {
  puts "clock_figures: FAIL: $message"
  exit 1
}

if {![file readable $database]} {
  fail "no database after clock tree synthesis at $database"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}

# DESIGN
# The Liberty of each threshold flavour that the database uses, at this corner.
read_db $database
set flavours {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
      dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
  }
}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x28} {
  read_liberty $libraries/$macro.lib
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "missing parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# TREE PRESENT
# Without a tree the clock port drives the register clock pins itself.
set block [ord::get_db_block]
foreach clock {clk hclk} {
  set direct 0
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      incr direct
    }
  }
  if {$direct > 16 && !$dry_run} {
    fail "no clock tree in $database: port $clock drives $direct clock pins directly"
  }
}

# ARRIVALS AT REGISTERS
# The slow corner gives the late arrival, the fast corner the early one.
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
puts "clock_figures: $database, $corner corner, parasitics $parasitics[expr {$dry_run ? ", dry run without a tree" : ""}]"
foreach clock {clk hclk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set value [get_property $pin $arrival]
    if {![string is double -strict $value]} {
      fail "no arrival at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend macros $value
    } else {
      lappend registers $value
    }
  }
  if {![llength $registers]} {
    fail "no registers on clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set least [tcl::mathfunc::min {*}$registers]
  set most [tcl::mathfunc::max {*}$registers]
  puts "clock_figures: $clock at $corner, [llength $registers] registers: insertion mean [format %.1f $mean] ps,\
    min [format %.1f $least] ps, max [format %.1f $most] ps, skew [format %.1f [expr {$most - $least}]] ps"
  if {[llength $macros]} {
    puts "clock_figures: $clock at $corner, [llength $macros] macros: insertion [format %.1f [tcl::mathfunc::min {*}$macros]]\
      to [format %.1f [tcl::mathfunc::max {*}$macros]] ps"
  }
  if {!$dry_run} {
    puts "FIGURE ${clock}_insertion_mean_${corner}_ps [format %.1f $mean]"
    puts "FIGURE ${clock}_insertion_min_${corner}_ps [format %.1f $least]"
    puts "FIGURE ${clock}_insertion_max_${corner}_ps [format %.1f $most]"
    puts "FIGURE ${clock}_skew_${corner}_ps [format %.1f [expr {$most - $least}]]"
  }
}

# CLOCK PATHS
# Each level from the port to the latest and the earliest register of clk,
# with the arrival at its output.
proc clock_path {pin arrival} {
  set levels {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set levels [linsert $levels 0 [format "%s (%s) %.1f" [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $driver $arrival]]]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      fail "clock path stops at [get_full_name $cell]"
    }
  }
  return $levels
}
if {!$dry_run} {
  set ranked {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend ranked [list [get_property $pin $arrival] $pin]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach {label entry} [list latest [lindex $ranked end] earliest [lindex $ranked 0]] {
    lassign $entry value pin
    puts "clock_figures: clk path at $corner to the $label register, [get_full_name $pin] at [format %.1f $value] ps:"
    foreach level [clock_path $pin $arrival] {
      puts "  $level"
    }
  }
}
