# INPUTS
foreach name {VIEWS TOP MODE CORNER VT_LIST MACROS NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_views: $name is not set"
  }
}
set views $::env(VIEWS)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "check_views: CORNER $corner is not slow, typical or fast"
}
if {![file isfile flow/corners.tcl]} {
  error "check_views: run from the top of the repository, flow/corners.tcl is not here"
}
set platform build/platform/asap7
set netlist $views/$top.v
set parasitics $views/${top}_$corner.spef
set constraints $views/${top}_${mode}_$corner.sdc
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $::env(VT_LIST) {
  lappend lefs $platform/lef/asap7sc7p5t_28_[regsub {VT$} $flavour ""]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
foreach file [list $netlist $parasitics $constraints {*}$lefs] {
  if {![file isfile $file] || ![file readable $file]} {
    error "check_views: $file is not a readable file"
  }
}

set_thread_count $::env(NUM_CORES)

# KIT AND NETLIST
foreach lef $lefs {
  read_lef $lef
}

# CLOCK GATE ARCS
# The kit's ICG cells have a CLK to GCLK arc that falls only, on the condition
# (ENA) + (!ENA * SE). OpenSTA 3.1.0 disables the unconditional arc whenever a
# condition is true, so with ENA or SE held at 1 by case analysis GCLK never
# rises and the registers behind the gate go untimed. A library with clock
# gates is therefore read from a temporary copy without that condition.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set file [lindex $args end]
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if {!$gates} {
    return [kit_read_liberty {*}$args]
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count != $gates} {
    error "check_views: $file has $gates clock gates but $count conditional CLK to GCLK arcs"
  }
  set copy [file tempfile name /tmp/clock_gate_arcs]
  puts -nonewline $copy $text
  close $copy
  set status [catch {kit_read_liberty {*}[lrange $args 0 end-1] $name} result]
  file delete $name
  if {$status} {
    error $result
  }
  incr ::gate_libraries
  return $result
}
set ::gate_libraries 0
set ::env(TIMING_CORNERS) $corner
source flow/corners.tcl
rename read_liberty {}
rename kit_read_liberty read_liberty
if {!$::gate_libraries} {
  error "check_views: no library with clock gates was read"
}
puts "check_views: $::gate_libraries libraries with clock gates read without the (ENA) + (!ENA * SE) arc condition"

read_verilog $netlist
link_design $top

# Every master needs its LEF to link at all; here each also needs its Liberty.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unresolved {}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unresolved "$master ($count instances)"
  }
}
if {[llength $unresolved]} {
  error "check_views: cells without a Liberty view at the $corner corner:\n  [join $unresolved "\n  "]"
}
set instance_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]
set port_count [llength [$block getBTerms]]
puts "check_views: $netlist linked, $instance_count instances of [dict size $masters] cells, $net_count nets,\
  $port_count ports, every cell with LEF and Liberty"

# PARASITICS
read_spef $parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    }
  }
}

# Drivers with no parasitics. One without a load has no wire, so it has none
# to annotate; it is counted apart.
proc loads_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "check_views: unannotated driver $name is not in the netlist"
  }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [get_property $other direction] in {input inout}} {
      incr loads
    }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set other [[$terms next] pin]
    if {$other ne $pin && [get_property $other direction] in {output inout}} {
      incr loads
    }
  }
  $terms finish
  return $loads
}

set faults {}
set unloaded {}
set listed ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set listed unannotated
    set found(unannotated) $count
    set names(unannotated) {}
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set listed partial
    set found(partial) $count
    set names(partial) {}
  } elseif {[regexp {^ (\S+)$} $line -> name] && $listed ne ""} {
    lappend names($listed) $name
  } elseif {[string trim $line] ne "" && !([regexp {^  \S+$} $line] && $listed eq "partial")} {
    error "check_views: report_parasitic_annotation line not understood: '$line'"
  }
}
foreach listed {unannotated partial} {
  if {![info exists found($listed)] || $found($listed) != [llength $names($listed)]} {
    error "check_views: report_parasitic_annotation gave no count or list of $listed drivers"
  }
}
set loaded {}
foreach name $names(unannotated) {
  if {[loads_of $name]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $loaded]} {
  lappend faults "[llength $loaded] drivers with loads have no parasitics in $parasitics, first [lrange $loaded 0 4]"
}
if {[llength $names(partial)]} {
  lappend faults "[llength $names(partial)] drivers have parasitics for only some loads, first [lrange $names(partial) 0 4]"
}
set annotated [expr {$drivers - [llength $names(unannotated)] - [llength $names(partial)]}]
puts "check_views: $parasitics on $drivers drivers: $annotated annotated, [llength $loaded] unannotated with loads,\
  [llength $names(partial)] partly annotated, [llength $unloaded] unannotated without a load"
if {[llength $unloaded]} {
  puts "check_views: drivers without a load: [lrange $unloaded 0 9][expr {[llength $unloaded] > 10 ? " ..." : ""}]"
}

# CONSTRAINTS
# Every object query must match, and every port delay is recorded.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set delays {set_input_delay set_output_delay}
set ::unmatched {}
set ::query_count 0
set ::delayed {}
foreach query $queries {
  rename $query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    incr ::query_count
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach command $delays {
  rename $command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::unchecked_COMMAND {*}$args
    foreach object [lindex $args end] {
      if {[catch {get_full_name $object} name]} {
        set name $object
      }
      dict set ::delayed COMMAND $name 1
    }
  }]
}
set status [catch {read_sdc $constraints} message]
foreach command [concat $queries $delays] {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}
if {[llength $::unmatched]} {
  lappend faults "[llength $::unmatched] queries in $constraints match nothing: [join [lrange $::unmatched 0 9] "; "]"
}
if {$status} {
  error "check_views: reading $constraints: $message\n  [join $faults "\n  "]"
}
if {!$::query_count} {
  error "check_views: no object query of $constraints passed through the check"
}
puts "check_views: $constraints, $::query_count object queries, [llength $::unmatched] matching nothing"

if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "check_views: check_setup clean"
} else {
  lappend faults "check_setup found the faults above"
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
set undelayed {}
set delayed_count 0
foreach {direction command} {input set_input_delay output set_output_delay} {
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[dict exists $::delayed $command $name]} {
      incr delayed_count
    } else {
      lappend undelayed "$name ($direction)"
    }
  }
}
if {[llength $undelayed]} {
  lappend faults "[llength $undelayed] ports have no delay: [lrange $undelayed 0 9]"
}
puts "check_views: $delayed_count ports with a delay, [llength $undelayed] without, clock ports [join $clock_ports " "]"

# TIMING
# The same figures come from scripts/write_sdc_view.tcl on the final database.
proc port_slack {direction path_delay} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  set ports {}
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $through $ports -path_delay $path_delay] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  format %+.1f $worst
}

puts [format "check_views: %s %s on the views: setup %+.1f ps, hold %+.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "check_views: %s %s ports on the views: input setup %s, hold %s; output setup %s, hold %s ps" \
  $mode $corner [port_slack input max] [port_slack input min] [port_slack output max] [port_slack output min]]

if {[llength $faults]} {
  error "check_views: $mode $corner views fail:\n  [join $faults "\n  "]"
}
puts "check_views: $mode $corner views pass"
