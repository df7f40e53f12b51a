# INPUTS
foreach name {DB SPEF SDC MODE CORNER OUTPUT VT_LIST MACROS NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdc_view: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "write_sdc_view: $name $::env($name) is not a readable file"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "write_sdc_view: CORNER $corner is not slow, typical or fast"
}
set mode $::env(MODE)
if {![file isfile flow/corners.tcl]} {
  error "write_sdc_view: run from the top of the repository, flow/corners.tcl is not here"
}
set output $::env(OUTPUT)
if {![file isdirectory [file dirname $output]] || [file isdirectory $output]} {
  error "write_sdc_view: OUTPUT $output cannot be written"
}
file delete $output

set_thread_count $::env(NUM_CORES)

# DESIGN AND ONE CORNER
# The reference register's arrival is read at this corner alone, as the
# sign-off session for this mode and corner reads it.
set ::env(TIMING_CORNERS) $corner
read_db $::env(DB)

# CLOCK GATE ARCS
# The kit's ICG cells have a CLK to GCLK arc that falls only, on the condition
# (ENA) + (!ENA * SE). OpenSTA 3.1.0 disables the unconditional arc whenever a
# condition is true, so with ENA or SE held at 1 by case analysis GCLK never
# rises, the registers behind the gate go untimed and the mean clock arrival
# leaves them out. A library with clock gates is therefore read from a
# temporary copy without that condition.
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
    error "write_sdc_view: $file has $gates clock gates but $count conditional CLK to GCLK arcs"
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
source flow/corners.tcl
rename read_liberty {}
rename kit_read_liberty read_liberty
if {!$::gate_libraries} {
  error "write_sdc_view: no library with clock gates was read"
}
puts "write_sdc_view: $::gate_libraries libraries with clock gates read without the (ENA) + (!ENA * SE) arc condition"

read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The view is read back and checked by scripts/check_views.tcl, so a fault
# that check_setup finds here is reported and not fatal.
if {[check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "write_sdc_view: check_setup clean on the source constraints"
} else {
  puts "write_sdc_view: check_setup found the faults above on the source constraints"
}

if {[sta::unit_scale_abbrev_suffix time] ne "ps" || [sta::unit_scale_abbrev_suffix capacitance] ne "fF"} {
  error "write_sdc_view: the Liberty units are not ps and fF"
}

# TIMING ON THE SOURCE CONSTRAINTS
# The same figures come from scripts/check_views.tcl on the delivered views.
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

puts [format "write_sdc_view: %s %s on the source constraints: setup %+.1f ps, hold %+.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "write_sdc_view: %s %s ports on the source constraints: input setup %s, hold %s; output setup %s, hold %s ps" \
  $mode $corner [port_slack input max] [port_slack input min] [port_slack output max] [port_slack output min]]

# CONSTRAINTS AS THE TIMER HOLDS THEM
set written $output.written
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set commands {}
foreach line [split [string map [list "\\\n" ""] $text] \n] {
  if {[string trim $line] ne ""} {
    lappend commands [regsub -all {\s+} $line " "]
  }
}

# PORT DELAYS
# A delay with a reference pin counts from that pin's clock arrival: the late
# one for -max and the early one for -min, for outputs as for inputs. The
# number is that arrival plus the budget for an input, and the budget less
# that arrival for an output, so that it counts from the clock edge at the
# clock port.
proc reference_arrival {name clock side} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "write_sdc_view: reference pin $name matches [llength $pins] pins"
  }
  set clocks [lmap found [get_property $pins clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "write_sdc_view: reference pin $name is reached by clocks {$clocks}, not $clock alone"
  }
  set arrival [get_property $pins arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "write_sdc_view: no $side arrival of $clock at $name"
  }
  return $arrival
}

set body {}
set sections {}
set arrivals {}
set converted 0
foreach command $commands {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> verb budget rest]} {
    lappend body $command
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $rest -> clock]} {
    error "write_sdc_view: no clock in '$command'"
  }
  if {![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before reference after]} {
    dict lappend sections [list $clock ""] $command
    continue
  }
  if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $rest]} {
    error "write_sdc_view: '$command' has an option that moves the reference edge"
  }
  set rest "$before$after"
  set sides [lmap side {max min} {expr {[regexp -- "-$side\\M" $rest] ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [reference_arrival $reference $clock $side]
    dict set arrivals $clock $reference $side $arrival
    set value [expr {$verb eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set options [regsub -all -- {\s*-(max|min)\M} $rest ""]
    if {[string first -add_delay $options] < 0} {
      set options [regsub {(\-clock \[get_clocks \{\S+\}\])} $options {\1 -add_delay}]
    }
    set options [regsub {(\-clock \[get_clocks \{\S+\}\])} $options "\\1 -$side"]
    dict lappend sections [list $clock $reference] [format "%s %.3f %s" $verb $value $options]
    incr converted
  }
}

# VIEW
set lines [list "# Generated by scripts/write_sdc_view.tcl from $::env(SDC), mode $mode, at the $corner corner, on\
  $::env(DB) with $::env(SPEF)"]
lappend lines "# Times in ps, capacitances in fF. Clocks are propagated through the slice's own tree."
foreach command $body {
  if {[regexp {^#+$} $command] || $command eq "# Created by write_sdc"} continue
  if {[regexp {^# (.*)$} $command -> title]} {
    lappend lines "" "# [string toupper $title]"
    continue
  }
  lappend lines $command
  if {[string match "current_design *" $command]} {
    lappend lines "set_units -time ps -capacitance fF"
  }
}

lappend lines "" "# PORT DELAYS"
dict for {key section} $sections {
  lassign $key clock reference
  lappend lines ""
  if {$reference eq ""} {
    lappend lines "# $clock: delays as in the source, from the clock edge at the clock port"
  } else {
    set late [dict get $arrivals $clock $reference max]
    set early [dict get $arrivals $clock $reference min]
    lappend lines [format "# %s: delays count from the clock edge at port %s. Reference register %s, clock arrival at\
      the %s corner %.3f ps late and %.3f ps early, with the derates and driving cell above" $clock \
      [get_full_name [get_property [get_clocks $clock] sources]] $reference $corner $late $early]
  }
  lappend lines {*}$section
}

# Sections that write_sdc left empty are dropped.
set kept {}
foreach line $lines {
  if {[regexp {^# [A-Z ]+$} $line] && [regexp {^# [A-Z ]+$} [lindex $kept end-1]] && [lindex $kept end] eq ""} {
    set kept [lrange $kept 0 end-2]
  }
  lappend kept $line
}
set view [join $kept \n]
foreach word {source proc reference_pin at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\[^#\].*\\m$word\\M" $view]} {
    error "write_sdc_view: the view still holds '$word'"
  }
}
if {!$converted} {
  error "write_sdc_view: no port delay with a reference pin was found in $::env(SDC)"
}

set channel [open $output w]
puts $channel $view
close $channel
dict for {clock references} $arrivals {
  dict for {reference sides} $references {
    puts [format "write_sdc_view: %s reference %s, arrival %.3f late, %.3f early ps" $clock $reference \
      [dict get $sides max] [dict get $sides min]]
  }
}
puts "write_sdc_view: wrote $output, $converted port delays converted to the clock port"
