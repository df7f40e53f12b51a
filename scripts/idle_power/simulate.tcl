if {[llength $argv] < 3} {
  puts stderr "usage: tclsh simulate.tcl OUTPUT_DIRECTORY PERIOD_NS SOURCE..."
  exit 1
}
lassign $argv output period_ns
set sources [lrange $argv 2 end]
file mkdir $output

proc fail {message} {
  puts "idle_power: FAIL: $message"
  exit 1
}

foreach source $sources {
  if {![file readable $source]} {
    fail "missing source $source"
  }
}

proc run {log seconds args} {
  if {[catch {exec timeout $seconds {*}$args >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 127} {
      fail "cannot run [lindex $args 0]: not found"
    }
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
      fail "[file tail [lindex $args 0]] timed out after $seconds s, see $log"
    }
    fail "[file tail [lindex $args 0]] failed ($message), see $log"
  }
}

proc read_log {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

# BUILD
# Cell instances are traced with their pins, and their names begin with an underscore.
set binary $output/obj/workload
run $output/build.log 3600 verilator --binary --timing -j 4 --trace --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module idle_power_dump \
  -Mdir $output/obj -o workload {*}$sources

# WORKLOAD ON THE NETLIST
# The netlist must pass the run whose windows it measures.
set plusargs [list +test=workload +period_ns=$period_ns]
run $output/workload.log 600 $binary {*}$plusargs
set text [read_log $output/workload.log]
if {![regexp {(?n)^BENCH PASS$} $text] || [regexp {BENCH FAIL|%Error|Assertion failed} $text]} {
  fail "the workload run fails on the netlist, see $output/workload.log"
}
set times {}
foreach name {load_start_ns load_end_ns idle_miss_start_ns idle_miss_end_ns idle_start_ns idle_end_ns} {
  if {![regexp "(?n)^FIGURE $name (\[\\d.\]+)$" $text -> value]} {
    fail "no FIGURE $name in $output/workload.log"
  }
  dict set times $name $value
}

# ONE VCD A WINDOW
set channel [open $output/windows.txt w]
foreach name {load idle_miss idle} {
  set start [dict get $times ${name}_start_ns]
  set end [dict get $times ${name}_end_ns]
  set vcd [file normalize $output/$name.vcd]
  file delete $vcd
  run $output/$name.log 600 $binary {*}$plusargs +dump_file=$vcd +dump_from_ns=$start +dump_to_ns=$end
  if {![regexp {idle_power_dump: dump to} [read_log $output/$name.log]] || ![file exists $vcd]} {
    fail "the $name run wrote no activity, see $output/$name.log"
  }
  puts $channel "$name $start $end $vcd"
  puts "idle_power: $name window $start to $end ns, [file size $vcd] bytes of activity"
}
close $channel
