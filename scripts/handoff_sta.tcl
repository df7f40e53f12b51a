# INPUTS
foreach name {DB SPEF CORNER SDC OUTPUT VT_LIST MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sta: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "handoff_sta: $name $::env($name) is not a readable file"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "handoff_sta: CORNER $corner is not slow, typical or fast"
}
if {![file isfile flow/corners.tcl]} {
  error "handoff_sta: run from the top of the repository, flow/corners.tcl is not here"
}
set output $::env(OUTPUT)
if {![file isdirectory [file dirname $output]] || [file isdirectory $output]} {
  error "handoff_sta: OUTPUT $output cannot be written"
}
if {[file exists $output]} {
  file delete $output
}

# DESIGN AND ONE CORNER
# With several corners loaded the fast view can get slow delays, so the
# session holds the named corner alone.
set ::env(TIMING_CORNERS) $corner
read_db $::env(DB)
source flow/corners.tcl
read_spef $::env(SPEF)

# The constraints are read as sign-off reads them. read_flow_constraints
# would free scan_en for the flow's repair and move the port figures.
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints

if {[sta::unit_scale_abbrev_suffix time] ne "ps" || [sta::unit_scale_abbrev_suffix capacitance] ne "fF"} {
  error "handoff_sta: the Liberty units are not ps and fF"
}

# REPORT LINES AND UNITS
set scene [sta::cmd_scene]
set report {}
proc put {text} {
  lappend ::report $text
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc ff {farads} {
  sta::capacitance_sta_ui $farads
}

proc signed {value} {
  format %+.1f $value
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

# Leaf pins and ports on a net, by the direction that drives or loads it.
proc net_pins {net role} {
  set found {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq [dict get {driver output load input} $role]} {
      lappend found $pin
    }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[get_property $pin direction] eq [dict get {driver input load output} $role]} {
      lappend found $pin
    }
  }
  $terms finish
  return $found
}

proc fanout {pin} {
  set net [net_of $pin]
  if {$net eq "NULL"} {
    return 0
  }
  llength [net_pins $net load]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

proc is_buffer {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

# The first driver up from a load pin that is not a buffer or an inverter,
# and the number of buffers passed.
proc logic_driver {pin} {
  set buffers 0
  while {1} {
    set net [net_of $pin]
    if {$net eq "NULL"} {
      error "handoff_sta: [get_full_name $pin] is on no net"
    }
    set driver [net_pins $net driver]
    if {[llength $driver] != 1} {
      error "handoff_sta: [get_full_name $net] has [llength $driver] drivers"
    }
    if {[$driver is_top_level_port]} {
      return [list $driver $buffers]
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return [list $driver $buffers]
    }
    incr buffers
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# Capacitance of a net and the buffers below it, and the logic pins it reaches.
proc buffer_tree {net} {
  set capacitance [$net capacitance $::scene max]
  set reached {}
  set buffers 0
  foreach pin [net_pins $net load] {
    if {![$pin is_top_level_port] && [is_buffer [get_cells -of_objects $pin]]} {
      set below [net_of [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] 0]]
      lassign [buffer_tree $below] below_capacitance below_reached below_buffers
      set capacitance [expr {$capacitance + $below_capacitance}]
      lappend reached {*}$below_reached
      incr buffers [expr {1 + $below_buffers}]
    } else {
      lappend reached $pin
    }
  }
  list $capacitance $reached $buffers
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "handoff_sta: [get_full_name $instance] has no clock pin"
}

proc startpoint_names {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    dict set names [get_full_name $start] 1
  }
  return $names
}

proc summary {values} {
  if {![llength $values]} {
    error "handoff_sta: no values to summarize"
  }
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# Port and pin lists as buses with index ranges.
proc ranges {names} {
  set buses {}
  set scalars {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend scalars $name
    }
  }
  set found $scalars
  dict for {base indices} $buses {
    set indices [lsort -integer -unique $indices]
    set first [lindex $indices 0]
    set last $first
    foreach index [lrange $indices 1 end] {
      if {$index == $last + 1} {
        set last $index
        continue
      }
      lappend found [expr {$first == $last ? "$base\[$first\]" : "$base\[$last:$first\]"}]
      set first $index
      set last $index
    }
    lappend found [expr {$first == $last ? "$base\[$first\]" : "$base\[$last:$first\]"}]
  }
  if {![llength $found]} {
    return none
  }
  join [lsort -dictionary $found] " "
}

proc counted {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  if {![dict size $counts]} {
    return none
  }
  join [lmap {name count} $counts {format "%s %d" $name $count}] ", "
}

# Register family of a pin, without bit index and flop type
proc family {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\[\d+\]} [regsub {\$_.*$} $name {}] {[*]}
}

# PARASITICS PRESENT
# A driver without parasitics must have no loads, or the SPEF belongs to
# another database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "handoff_sta: unannotated driver $name not found"
  }
  set net [net_of $pin]
  if {$net ne "NULL" && [llength [net_pins $net load]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "handoff_sta: [llength $loaded] drivers with loads have no parasitics in $::env(SPEF), first [lindex $loaded 0]"
}

put "Hand-off timing figures (ps, fF, um)"
put "database     $::env(DB)"
put "parasitics   $::env(SPEF) ($unannotated drivers without parasitics, none with loads)"
put "constraints  $::env(SDC)"
put "corner       $corner (Liberty of this corner only, flavours $::env(VT_LIST))"
put [format "worst slack  setup %s, hold %s" [signed [sta::worst_slack -max]] [signed [sta::worst_slack -min]]]

# 1 CLOCK INSERTION
# Latency of the active edge at each register clock pin. From the pin takes
# off the delay of the driving cell that the constraints put on the port,
# read at the port's nearest load.
put ""
put "1 CLOCK INSERTION (ps)"
put [format "%-6s %-7s %-7s %6s %9s %9s %9s %7s" clock arrival from pins earliest mean latest skew]
set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {![llength $clock_names]} {
  error "handoff_sta: no clocks in $::env(SDC)"
}
foreach clock_name $clock_names {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "handoff_sta: clock $clock_name has [llength $sources] sources"
  }
  set port_loads [net_pins [net_of [lindex $sources 0]] load]
  if {![llength $port_loads]} {
    error "handoff_sta: clock port $clock_name drives nothing"
  }
  foreach side {max min} {
    set drive($side) [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_${side}_rise}]]
  }

  foreach side {max min} {
    set registers($side) {}
    set macros($side) {}
  }
  set midway {}
  foreach edge {rise fall} {
    set edge_time [ps [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      foreach side {max min} {
        set value [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $value]} {
          error "handoff_sta: no $side arrival of $clock_name at [get_full_name $pin]"
        }
        set latency($side) [expr {$value - $edge_time}]
      }
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        foreach side {max min} {
          lappend macros($side) $latency($side)
        }
        continue
      }
      foreach side {max min} {
        lappend registers($side) $latency($side)
      }
      lappend midway [expr {($latency(max) + $latency(min)) / 2}]
    }
  }
  if {![llength $midway]} {
    error "handoff_sta: clock $clock_name reaches no register"
  }

  foreach side {max min} {
    set label [dict get {max late min early} $side]
    lassign [summary $registers($side)] earliest mean latest
    foreach {from offset} [list source 0.0 pin $drive($side)] {
      put [format "%-6s %-7s %-7s %6d %9.1f %9.1f %9.1f %7.1f" $clock_name $label $from [llength $registers($side)] \
        [expr {$earliest - $offset}] [expr {$mean - $offset}] [expr {$latest - $offset}] [expr {$latest - $earliest}]]
    }
  }
  lassign [summary $midway] earliest mean latest
  set drive_midway [expr {($drive(max) + $drive(min)) / 2}]
  put [format "%-6s mean of early and late: %.1f from the source, %.1f from the pin (registers %.1f to %.1f from the source)" \
    $clock_name $mean [expr {$mean - $drive_midway}] $earliest $latest]
  put [format "%-6s driving cell at the port, to its nearest load: late %.1f, early %.1f" $clock_name $drive(max) \
    $drive(min)]
  if {[llength $macros(max)]} {
    put [format "%-6s %d SRAM clock pins apart: late %.1f to %.1f, early %.1f to %.1f from the source" $clock_name \
      [llength $macros(max)] [tcl::mathfunc::min {*}$macros(max)] [tcl::mathfunc::max {*}$macros(max)] \
      [tcl::mathfunc::min {*}$macros(min)] [tcl::mathfunc::max {*}$macros(min)]]
  }
}

# 2 SRAM CLOCK PINS
put ""
put "2 SRAM CLOCK PINS (late, from the source)"
put [format "%-48s %9s %7s %7s  %s" macro arrival slew "branch" "clock gate"]
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend macro_clock_pins [list [get_full_name $pin] $pin]
  }
}
if {![llength $macro_clock_pins]} {
  error "handoff_sta: no SRAM clock pins"
}
foreach entry [lsort -dictionary -index 0 $macro_clock_pins] {
  set pin [lindex $entry 1]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    error "handoff_sta: no clock arrival at [get_full_name $pin]"
  }
  lassign [logic_driver $pin] gate buffers
  set gate_cell [get_cells -of_objects $gate]
  put [format "%-48s %9.1f %7.1f %7.1f  %s (%s, %d buffers after it)" [get_full_name [get_cells -of_objects $pin]] \
    $arrival $slew [ff [[net_of $pin] capacitance $scene max]] [get_full_name $gate_cell] \
    [get_property $gate_cell ref_name] $buffers]
}

# 3 READ PATH OF THE CACHE
# The parts are told apart by the registers in the fan-in of each cell. The
# tag compare ends at the way hit, the last cell whose fan-in holds neither a
# data macro nor the address register that picks the half. The way select
# ends before the first cell that takes a signal from outside the macros,
# the hit logic and that register.
set tag_macros u_lsu.u_dcache.g_tag*.u_tag.u_macro
set data_macros u_lsu.u_dcache.g_way*.u_data.u_macro
set address_register u_lsu.dc_address*
set load_register u_lsu.la_data*

proc from_macros {pattern} {
  set pins {}
  foreach cell [get_cells $pattern] {
    lappend pins [clock_pin $cell]
  }
  return $pins
}
set tag_clock_pins [from_macros $tag_macros]
set data_clock_pins [from_macros $data_macros]
set load_pins [get_pins -quiet $load_register/D]
if {![llength $load_pins]} {
  error "handoff_sta: no load result register $load_register"
}

set ends [find_timing_paths -from $tag_clock_pins -to $load_pins -path_delay max]
if {![llength $ends]} {
  error "handoff_sta: no path from the tag macros to $load_register"
}
set end [lindex $ends 0]
set read_slack [get_property $end slack]
set read_end [get_full_name [get_property $end endpoint]]
set points {}
foreach point [get_property $end points] {
  set pin [get_property $point pin]
  set rise_fall [dict get {^ rise v fall} [$point edge]]
  lappend points [list $pin [ps [$point arrival]] [$point edge] \
    [ps [[lindex [$pin vertices] 0] slew $rise_fall max]]]
}

set start_pin [lindex $points 0 0]
set macro_clock [clock_pin [get_cells -of_objects $start_pin]]
set launch [get_property $macro_clock arrival_max_rise]
set points [linsert $points 0 [list $macro_clock $launch ^ [get_property $macro_clock slew_max_rise]]]

set data_starts {}
foreach pin $data_clock_pins {
  dict set data_starts [get_full_name $pin] 1
}
set tag_starts {}
foreach pin $tag_clock_pins {
  dict set tag_starts [get_full_name $pin] 1
}

# Fan-in of every cell output on the path after the macro
set outputs {}
for {set index 2} {$index < [llength $points]} {incr index} {
  set pin [lindex $points $index 0]
  if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
    lappend outputs $index
    set fanin($index) [startpoint_names $pin]
  }
}

set compare_end ""
foreach index $outputs {
  set beyond 0
  foreach name [dict keys $fanin($index)] {
    if {[dict exists $data_starts $name] || [string match $address_register $name]} {
      set beyond 1
    }
  }
  if {$beyond} break
  set compare_end $index
}
if {$compare_end eq ""} {
  error "handoff_sta: no tag compare found on the path to $read_end"
}
set hit_names [lsort [dict keys $fanin($compare_end)]]
foreach index $outputs {
  if {[lsort [dict keys $fanin($index)]] eq $hit_names} {
    set hit $index
    break
  }
}

set select_end ""
set previous $hit
foreach index $outputs {
  if {$index <= $hit} continue
  set cell [get_cells -of_objects [lindex $points $index 0]]
  set path_input [lindex $points [expr {$index - 1}] 0]
  set outside 0
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {$input eq $path_input} continue
    foreach name [dict keys [startpoint_names $input]] {
      if {![dict exists $fanin($hit) $name] && ![dict exists $data_starts $name] && ![dict exists $tag_starts $name] \
            && ![string match $address_register $name]} {
        set outside 1
      }
    }
  }
  if {$outside} {
    set select_end $previous
    break
  }
  set previous $index
}
if {$select_end eq "" || $select_end == $hit} {
  error "handoff_sta: no way select found on the path to $read_end"
}

# The macro output follows its clock pin
set access_end 1
set arrival_at [lmap point $points {lindex $point 1}]
set total [expr {[lindex $arrival_at end] - $launch}]
set access [expr {[lindex $arrival_at $access_end] - $launch}]
set compare [expr {[lindex $arrival_at $hit] - [lindex $arrival_at $access_end]}]
set select [expr {[lindex $arrival_at $select_end] - [lindex $arrival_at $hit]}]
set source_select [expr {[lindex $arrival_at end] - [lindex $arrival_at $select_end]}]

put ""
put "3 READ PATH OF THE CACHE (setup)"
put "tag macro to load result: slack [signed $read_slack], from [get_full_name [get_cells -of_objects $start_pin]] to $read_end"
put [format "from the macro clock pin: %.1f = SRAM access %.1f + tag compare %.1f + way select %.1f + source select %.1f" \
  $total $access $compare $select $source_select]
put [format "SRAM share of the path: %.1f %%" [expr {100.0 * $access / $total}]]

set hit_pin [lindex $points $hit 0]
put [format "way hit: %s (%s), fanout %d, slew %.1f" [get_full_name $hit_pin] [cell_name $hit_pin] [fanout $hit_pin] \
  [lindex $points $hit 3]]
for {set index [expr {$hit + 2}]} {$index < [llength $points]} {incr index 2} {
  set pin [lindex $points $index 0]
  if {[$pin is_top_level_port] || ![is_buffer [get_cells -of_objects $pin]]} break
  put [format "  then buffer %s (%s), fanout %d, slew %.1f" [get_full_name $pin] [cell_name $pin] [fanout $pin] \
    [lindex $points $index 3]]
}

put [format "%-14s %-60s %-26s %4s %7s %8s %7s %6s" part pin cell edge incr arrival slew fanout]
set part "SRAM access"
set last $launch
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] pin arrival edge slew
  set loads [expr {[get_property $pin direction] eq "output" ? [fanout $pin] : ""}]
  put [format "%-14s %-60s %-26s %4s %7.1f %8.1f %7.1f %6s" $part [get_full_name $pin] [cell_name $pin] $edge \
    [expr {$arrival - $last}] $arrival $slew $loads]
  set last $arrival
  switch -- $index \
    $access_end {set part "tag compare"} \
    $hit {set part "way select"} \
    $select_end {set part "source select"}
}

set ends [find_timing_paths -from $data_clock_pins -to $load_pins -path_delay max]
if {![llength $ends]} {
  error "handoff_sta: no path from the data macros to $load_register"
}
set end [lindex $ends 0]
put "data macro to load result: slack [signed [get_property $end slack]], from\
  [get_full_name [get_cells -of_objects [get_property $end startpoint]]] to [get_full_name [get_property $end endpoint]]"

# 4 INDEX PATH
# The sum nets keep the adder's signal name.
set sum_nets [get_nets -quiet u_lsu.ag_sum*]
if {![llength $sum_nets]} {
  error "handoff_sta: no sum nets u_lsu.ag_sum*"
}
put ""
put "4 INDEX PATH (setup)"
foreach {label pattern} [list data $data_macros tag $tag_macros] {
  set address_pins [get_pins -quiet $pattern/addr_in*]
  if {![llength $address_pins]} {
    error "handoff_sta: no address pins on $pattern"
  }
  set ends [find_timing_paths -through $sum_nets -to $address_pins -path_delay max]
  if {![llength $ends]} {
    error "handoff_sta: no path through the sum to the $label macros"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set end_pin [get_full_name [get_property $end endpoint]]
  set sum_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]
        && [string match u_lsu.ag_sum* [get_full_name [net_of $pin]]]} {
      set sum_arrival [ps [$point arrival]]
      set sum_net [get_full_name [net_of $pin]]
    }
    set end_arrival [ps [$point arrival]]
  }
  if {$sum_arrival eq ""} {
    error "handoff_sta: the path to $end_pin does not pass a sum net"
  }
  set start_clock [get_property [clock_pin [get_cells -of_objects $start]] arrival_max_rise]
  put [format "%s macros through the sum: slack %s, %s to %s via %s" $label [signed $slack] [get_full_name $start] \
    $end_pin $sum_net]
  put [format "  sum %.1f after its start register is clocked, then %.1f from the sum to the pin" \
    [expr {$sum_arrival - $start_clock}] [expr {$end_arrival - $sum_arrival}]]
}

# Index nets: the mux outputs that the macro address pins reach through buffers
set index_nets {}
foreach {label pattern} [list data $data_macros tag $tag_macros] {
  foreach pin [get_pins $pattern/addr_in*] {
    lassign [logic_driver $pin] driver buffers
    dict set index_nets $label [get_full_name [net_of $driver]] $driver
  }
}
foreach label {data tag} {
  set own {}
  set tree {}
  set reached {}
  set buffer_counts {}
  set drivers {}
  dict for {name driver} [dict get $index_nets $label] {
    set net [net_of $driver]
    lassign [buffer_tree $net] capacitance pins buffers
    lappend own [ff [$net capacitance $scene max]]
    lappend tree [ff $capacitance]
    lappend reached [llength $pins]
    lappend buffer_counts $buffers
    lappend drivers [cell_name $driver]
  }
  put [format "%s index nets after the muxes: %d nets, driven by %s" $label [dict size [dict get $index_nets $label]] \
    [counted $drivers]]
  put [format "  mux output net %.1f to %.1f fF, with its buffers and their nets %.1f to %.1f fF" \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [tcl::mathfunc::min {*}$tree] [tcl::mathfunc::max {*}$tree]]
  put [format "  pins reached by a net %d to %d, buffers on a net %d to %d" [tcl::mathfunc::min {*}$reached] \
    [tcl::mathfunc::max {*}$reached] [tcl::mathfunc::min {*}$buffer_counts] [tcl::mathfunc::max {*}$buffer_counts]]
}

# Tightest paths into the data macros, one for each start register family
set tracker [get_cells -quiet u_lsu.u_tracker.*]
if {![llength $tracker]} {
  error "handoff_sta: no store tracker cells u_lsu.u_tracker.*"
}
foreach macro_pin {wd_in addr_in} {
  set pins [get_pins -quiet $data_macros/$macro_pin*]
  if {![llength $pins]} {
    error "handoff_sta: no $macro_pin pins on $data_macros"
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 5000 -endpoint_path_count 20 \
              -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    error "handoff_sta: no path to $macro_pin of the data macros"
  }
  set families {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set name [expr {[$start is_top_level_port] ? [get_full_name $start] : [family $start]}]
    if {[dict exists $families $name] || [dict size $families] == 3} continue
    dict set families $name [list [get_property $end slack] [get_full_name $start] [get_full_name [get_property $end endpoint]]]
  }
  dict for {name found} $families {
    lassign $found slack start end_pin
    put [format "tightest into %s from %s: slack %s, %s to %s" $macro_pin $name [signed $slack] $start $end_pin]
  }
  set ends [find_timing_paths -from $tracker -to $pins -path_delay max]
  if {![llength $ends]} {
    error "handoff_sta: no path from the store tracker to $macro_pin"
  }
  set end [lindex $ends 0]
  put [format "drain into %s from the store tracker: slack %s, %s to %s" $macro_pin [signed [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# 5 PORTS
set groups {dec_ rdr_ mem_ cpx_ ahb_ scan_ clk hclk rst_n hresetn}
set ports {}
set capacitances {}
set cells {}
set tied {}
set unconnected {}
set port_lines {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    error "handoff_sta: port [get_full_name $port] is $direction"
  }
  set name [get_full_name $port]
  set group ""
  foreach prefix $groups {
    if {[string match *_ $prefix] ? [string match $prefix* $name] : $name eq $prefix} {
      set group $prefix
      break
    }
  }
  if {$group eq ""} {
    error "handoff_sta: port $name is in no group"
  }
  set key $group,$direction
  dict lappend ports $key $port
  set net [net_of [sta::find_pin $name]]
  if {$direction eq "input"} {
    set capacitance [expr {$net eq "NULL" ? 0.0 : [ff [$net capacitance $scene max]]}]
    set loads [expr {$net eq "NULL" ? {} : [lmap pin [net_pins $net load] {cell_name $pin}]}]
    if {![llength $loads]} {
      dict lappend unconnected $key $name
      lappend port_lines [format "%-26s in  %6s  not read" $name ""]
    } else {
      dict lappend capacitances $key [list $capacitance $name]
      dict lappend cells $key {*}$loads
      lappend port_lines [format "%-26s in  %6.2f  %s" $name $capacitance [counted $loads]]
    }
  } else {
    set drivers [expr {$net eq "NULL" ? {} : [net_pins $net driver]}]
    set driver_cells [lmap pin $drivers {cell_name $pin}]
    if {![llength $drivers]} {
      dict lappend unconnected $key $name
    } elseif {[string match TIE* [lindex $driver_cells 0]]} {
      dict lappend tied $key [list $name [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
    } else {
      dict lappend cells $key {*}$driver_cells
    }
    lappend port_lines [format "%-26s out %6s  %s" $name "" [expr {[llength $drivers] ? [counted $driver_cells] : "not driven"}]]
  }
}

put ""
put "5 PORTS (pin capacitance is the load on the driver, wire and first loads)"
put "Slack is the worst of any path from an input or to an output. Sign-off checks setup at slow and hold at fast."
foreach group $groups {
  foreach direction {input output} {
    set key $group,$direction
    if {![dict exists $ports $key]} continue
    set group_ports [dict get $ports $key]
    set names [lmap port $group_ports {get_full_name $port}]
    put "$group [dict get {input in output out} $direction] ([llength $names] ports): [ranges $names]"
    if {$direction eq "input" && [dict exists $capacitances $key]} {
      set sorted [lsort -real -index 0 [dict get $capacitances $key]]
      put [format "  pin capacitance %.2f (%s) to %.2f (%s)" {*}[lindex $sorted 0] {*}[lindex $sorted end]]
      put "  first loads: [counted [dict get $cells $key]]"
    }
    if {$direction eq "output" && [dict exists $cells $key]} {
      put "  drivers: [counted [dict get $cells $key]]"
    }
    if {[dict exists $tied $key]} {
      put "  tied: [ranges [lmap entry [dict get $tied $key] {lindex $entry 0}]] by\
        [lsort -unique [lmap entry [dict get $tied $key] {lindex $entry 1}]]"
    }
    if {[dict exists $unconnected $key]} {
      put "  [dict get {input "not read" output "not driven"} $direction]: [ranges [dict get $unconnected $key]]"
    }
    if {[get_clocks -quiet $group] ne ""} {
      put "  clock source, no port slack"
      continue
    }
    set through [dict get {input -from output -to} $direction]
    foreach {side path_delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths $through $group_ports -path_delay $path_delay] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set port_pin [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
          set worst [list $slack [get_full_name $port_pin] [$end check_role]]
        }
      }
      if {$worst eq ""} {
        error "handoff_sta: no $side path at the $group $direction ports"
      }
      lassign $worst slack name role
      put "  worst $side slack [signed $slack] ($name, $role)"
    }
  }
}

set reset_port [get_ports -quiet rst_n]
if {![llength $reset_port]} {
  error "handoff_sta: no port rst_n"
}
set reset_checks {}
foreach end [find_timing_paths -from $reset_port -path_delay min_max -group_path_count 100] {
  set role [$end check_role]
  if {$role in {recovery removal} && ![dict exists $reset_checks $role]} {
    dict set reset_checks $role [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
foreach role {recovery removal} {
  if {![dict exists $reset_checks $role]} {
    error "handoff_sta: no $role check from rst_n"
  }
  lassign [dict get $reset_checks $role] slack end_pin
  put "rst_n $role slack [signed $slack] at $end_pin"
}

# 6 MACROS
# A pin counts as connected when its net reaches another pin.
put ""
put "6 MACROS (area in um2)"
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
put [format "%-48s %-16s %8s %8s %8s %9s" instance master area signals "on a net" connected]
set macro_figures {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $inst 1]
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set signals 0
  set on_net 0
  set connected 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    incr signals
    set net [$term getNet]
    if {$net eq "NULL"} continue
    incr on_net
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr connected
    }
  }
  dict lappend macro_figures [$master getName] [list $area $signals $on_net $connected]
  put [format "%-48s %-16s %8.1f %8d %8d %9d" [string map {\\ ""} [$inst getName]] [$master getName] $area $signals \
    $on_net $connected]
}
if {![dict size $macro_figures]} {
  error "handoff_sta: no macros in $::env(DB)"
}
set totals {0.0 0 0 0}
dict for {master entries} $macro_figures {
  set sums {}
  foreach column {0 1 2 3} {
    lappend sums [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry $column}]]
  }
  put [format "%d %s: %.1f um2, %d signal pins, %d on a net, %d connected" [llength $entries] $master {*}$sums]
  set totals [lmap total $totals sum $sums {expr {$total + $sum}}]
}
put [format "all macros: %.1f um2, %d signal pins, %d on a net, %d connected" {*}$totals]

# PORT LIST
put ""
put "PORT LIST (input pin capacitance and first loads, output driver)"
foreach line [lsort -dictionary $port_lines] {
  put $line
}

set channel [open $output w]
puts $channel [join $report \n]
close $channel
puts "handoff_sta: wrote $output"
