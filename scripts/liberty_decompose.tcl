# INPUTS
foreach name {DB SPEF SDC CORNER OUTPUT VT_LIST MACROS NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty_decompose: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "liberty_decompose: $name $::env($name) is not a readable file"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "liberty_decompose: CORNER $corner is not slow, typical or fast"
}
if {![file isfile flow/corners.tcl]} {
  error "liberty_decompose: run from the top of the repository, flow/corners.tcl is not here"
}
set output $::env(OUTPUT)
file delete -force $output

# DESIGN AND ONE CORNER
set_thread_count $::env(NUM_CORES)
set ::env(TIMING_CORNERS) $corner
read_db $::env(DB)
source flow/corners.tcl
read_spef $::env(SPEF)

source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints

# PORTS
# Each timed port with its group and the clock of its port delay. Ports
# without a path (the clocks, the test controls held by case analysis,
# inputs that nothing reads) are left out.
set groups {dec_ rdr_ mem_ cpx_ ahb_ scan_ rst_n hresetn}
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_names || $direction in {power ground}} continue
  set group ""
  foreach prefix $groups {
    if {[string match *_ $prefix] ? [string match $prefix* $name] : $name eq $prefix} {
      set group $prefix
      break
    }
  }
  if {$group eq ""} {
    error "liberty_decompose: port $name is in no group"
  }
  set through [dict get {input -from output -to} $direction]
  set ends [find_timing_paths $through $port -path_delay max]
  if {![llength $ends]} continue
  set role [dict get {input startpoint_clock output endpoint_clock} $direction]
  set clock [get_full_name [get_property [lindex $ends 0] $role]]
  dict set ports $name [list $port $group $direction $clock]
}
if {![dict size $ports]} {
  error "liberty_decompose: no timed ports"
}

# MEAN CLOCK ARRIVAL
# As the hand-off figures count it: the mean of early and late latency over
# the registers, SRAMs apart, less the port's driving cell read at its
# nearest load. A Liberty arc counts its port budget from here.
proc mean_from_pin {clock_name} {
  set clock [get_clocks $clock_name]
  set port_loads [get_pins -of_objects [[[sta::find_pin $clock_name] term] net] -filter "direction == input"]
  foreach side {max min} {
    set drive($side) [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_${side}_rise}]]
  }
  set midway {}
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_memory]} continue
      lappend midway [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2 - $edge_time}]
    }
  }
  expr {[tcl::mathop::+ {*}$midway] / [llength $midway] - ($drive(max) + $drive(min)) / 2}
}

# The constraints count the port delays from the register that at_mean_arrival
# picks. Called again on the same timing it picks the same register.
foreach clock_name $clock_names {
  set mean($clock_name) [mean_from_pin $clock_name]
  set reference($clock_name) [lindex [at_mean_arrival $clock_name] end]
}

# SLACKS
proc port_slacks {} {
  set found {}
  dict for {name entry} $::ports {
    set port [lindex $entry 0]
    dict set found $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

proc worst {slacks} {
  set found {}
  dict for {name entry} $::ports {
    lassign $entry port group direction
    foreach check {setup hold} slack [dict get $slacks $name] {
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      set key [list $group $direction $check]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

set steps {}
proc measure {term slacks} {
  lappend ::steps [list $term [worst $slacks]]
}

# TERMS
# One term is taken out of the sign-off timing at a time, in this order, and
# each term is the change of the group's worst slack that it makes.
measure slack [port_slacks]

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
measure uncertainty [port_slacks]

# The slews are read before the derates go, as the views' transitions are.
foreach port [all_inputs] {
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew($port,$edge,$side) [get_property $port slew_${side}_$edge]
    }
  }
}
unset_timing_derate
measure derate [port_slacks]

# The Liberty view is written without driving cells and with the slew that
# they give. set_driving_cell has no unset, so each input gets a driving
# cell of none, which leaves the slew of set_input_transition in force.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  foreach edge {rise fall} {
    foreach side {max min} {
      set_input_transition -$edge -$side $slew($port,$edge,$side) $port
    }
  }
}
measure driver [port_slacks]

# rst_n is bounded by a maximum delay that ignores clock latency, which no
# Liberty arc carries. Without it the port is timed from its input delay.
unset_path_exceptions -from [get_ports rst_n]
set slacks [port_slacks]
measure "max delay" $slacks

# The port delays move from the reference register's arrival to the mean,
# late for setup and early for hold.
foreach clock_name $clock_names {
  set late [expr {[get_property $reference($clock_name) arrival_max_rise] - $mean($clock_name)}]
  set early [expr {[get_property $reference($clock_name) arrival_min_rise] - $mean($clock_name)}]
  set shift($clock_name,input) [list $late [expr {-$early}]]
  set shift($clock_name,output) [list [expr {-$late}] $early]
}
dict for {name entry} $ports {
  lassign $entry port group direction clock
  dict set slacks $name [lmap slack [dict get $slacks $name] moved $shift($clock,$direction) {expr {$slack + $moved}}]
}
measure reference $slacks

# write_timing_model gives an output one arc, from its late paths, so the
# arc's hold reads the late arrival at the port.
dict for {name entry} $ports {
  lassign $entry port group direction
  if {$direction ne "output"} continue
  set pin [sta::find_pin $name]
  foreach side {max min} {
    set arrivals [lmap edge {rise fall} {get_property $pin arrival_${side}_$edge}]
    set arrivals [lsearch -all -inline -not -regexp $arrivals {INF}]
    if {![llength $arrivals]} {
      error "liberty_decompose: no $side arrival at $name"
    }
    set earliest($side) [tcl::mathfunc::min {*}$arrivals]
  }
  lassign [dict get $slacks $name] setup hold
  dict set slacks $name [list $setup [expr {$hold + $earliest(max) - $earliest(min)}]]
}
measure "late arc" $slacks

# TABLE
set keys [dict keys [lindex $steps 0 1]]
foreach step $steps {
  if {[lsort [dict keys [lindex $step 1]]] ne [lsort $keys]} {
    error "liberty_decompose: the groups timed after [lindex $step 0] differ from the sign-off timing"
  }
}
set lines {}
foreach key [lsort $keys] {
  set row [list [dict get {slow SS typical TT fast FF} $corner] {*}$key [format %.1f [dict get [lindex $steps 0 1] $key]]]
  for {set index 1} {$index < [llength $steps]} {incr index} {
    set before [dict get [lindex $steps [expr {$index - 1}] 1] $key]
    lappend row [format %.1f [expr {[dict get [lindex $steps $index 1] $key] - $before}]]
  }
  lappend lines [join $row \t]
}
set channel [open $output w]
puts $channel "# Written by scripts/liberty_decompose.tcl from $::env(DB), $::env(SPEF), $::env(SDC), corner $corner"
puts $channel [join [list corner group direction check {*}[lmap step $steps {lindex $step 0}]] \t]
puts $channel [join $lines \n]
close $channel
foreach clock_name $clock_names {
  puts [format "liberty_decompose: %s mean %.1f from the pin, reference %s" $clock_name $mean($clock_name) \
    [get_full_name $reference($clock_name)]]
}
puts "liberty_decompose: wrote $output"
