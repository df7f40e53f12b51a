set database $::env(DB)
set windows_file $::env(WINDOWS)
set limit 0.15
set least_annotated 0.95

proc fail {message} {
  puts "idle_power: FAIL: $message"
  exit 1
}

foreach file [list $database $windows_file $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# WINDOWS
# One line a window: name, start and end in ns, and its VCD.
set windows {}
set channel [open $windows_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(load|idle_miss|idle) ([\d.]+) ([\d.]+) (\S+)$} $line -> name start end vcd]} {
    fail "unparsed line in $windows_file: $line"
  }
  if {![file readable $vcd] || [file size $vcd] == 0} {
    fail "no activity file $vcd for window $name"
  }
  dict set windows $name [list $start $end $vcd]
}
close $channel
foreach name {load idle_miss idle} {
  if {![dict exists $windows $name]} {
    fail "no $name window in $windows_file"
  }
}

# LIBRARIES AT THE TYPICAL CORNER
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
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
foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x28} {
  read_liberty $libraries/$macro.lib
}

# CONSTRAINTS AND PARASITICS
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
puts "idle_power: $database, typical corner, parasitics $parasitics"

# POWER OF EACH WINDOW
# Standard cells are everything but the SRAM macros.
set scene [sta::cmd_scene]
set macros {}
foreach inst [get_cells *] {
  if {[get_property $inst is_memory]} {
    lappend macros $inst
  }
}
set output [file dirname $windows_file]
set cells_mw {}
dict for {name window} $windows {
  lassign $window start end vcd
  read_vcd -scope $::env(SCOPE) $vcd
  report_activity_annotation > $output/$name.annotation
  set counts {}
  set channel [open $output/$name.annotation]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
      dict set counts $source $count
    } elseif {$line ne ""} {
      close $channel
      fail "unparsed line in $output/$name.annotation: $line"
    }
  }
  close $channel
  if {![dict exists $counts vcd]} {
    fail "no pin took its activity from $vcd"
  }
  set annotated [expr {double([dict get $counts vcd]) / [tcl::mathop::+ {*}[dict values $counts]]}]
  if {$annotated < $least_annotated} {
    fail "$vcd gives the activity of only [format %.1f [expr {100 * $annotated}]]% of the pins"
  }

  set total [lindex [sta::design_power $scene] 3]
  set macro 0.0
  foreach inst $macros {
    set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  set cells [expr {1000.0 * ($total - $macro)}]
  dict set cells_mw $name $cells
  puts "idle_power: $name window $start to $end ns: standard cells [format %.3f $cells] mW,\
    macros [format %.3f [expr {1000.0 * $macro}]] mW, [format %.1f [expr {100 * $annotated}]]% of pins annotated"
  puts "FIGURE idle_power_${name}_mw [format %.4f $cells]"
}

# RATIOS
set load [dict get $cells_mw load]
if {$load <= 0.0} {
  fail "no standard-cell power in the load window"
}
set failed 0
foreach name {idle_miss idle} {
  set ratio [expr {[dict get $cells_mw $name] / $load}]
  puts "FIGURE idle_power_${name}_ratio [format %.4f $ratio]"
  if {$ratio > $limit} {
    puts "idle_power: $name window is [format %.1f [expr {100 * $ratio}]]% of the load, above [expr {100 * $limit}]%"
    set failed 1
  }
}
if {$failed} {
  fail "idle standard-cell power above the limit"
}
puts "idle_power: PASS, both idle windows at most [expr {100 * $limit}]% of the load"
