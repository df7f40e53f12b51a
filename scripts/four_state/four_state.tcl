if {[llength $argv] < 2} {
  puts stderr "usage: tclsh four_state.tcl OUTPUT_DIRECTORY SOURCE..."
  exit 1
}
set output [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $output

proc fail {message} {
  puts "four_state: FAIL: $message"
  exit 1
}

foreach source $sources {
  if {![file readable $source]} {
    fail "missing source $source"
  }
}

# Runs a tool with its output in a log, and fails on a missing tool, an error or a time-out.
proc run {log seconds args} {
  if {[catch {exec timeout $seconds {*}$args >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 127} {
      fail "cannot run [lindex $args 0]: not found"
    }
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
      fail "[lindex $args 0] timed out after $seconds s, see $log"
    }
    fail "[lindex $args 0] failed ($message), see $log"
  }
}

# BUILD AND RUN
set image $output/four_state.vvp
run $output/compile.log 300 iverilog -g2012 -s four_state_tb -o $image {*}$sources
run $output/run.log 300 vvp -n $image

# RESULTS
set counts {}
set verdict ""
set file [open $output/run.log]
while {[gets $file line] >= 0} {
  if {[regexp {^four_state: unknown } $line]} {
    puts $line
  } elseif {[regexp {^four_state: samples (\d+) unknown (\d+)$} $line -> samples unknown]} {
    dict set counts samples $samples
    dict set counts unknown $unknown
  } elseif {[regexp {^four_state: accepted } $line]} {
    foreach {name value} [lrange [split $line] 1 end] {
      dict set counts $name $value
    }
  } elseif {[regexp {^four_state: watchdog } $line]} {
    puts $line
  } elseif {[regexp {^four_state: (PASS|FAIL)$} $line -> verdict]} {
  } elseif {[regexp {\$finish called at} $line]} {
  } else {
    close $file
    fail "unparsed line in $output/run.log: $line"
  }
}
close $file

if {$verdict eq "" || ![dict exists $counts unknown]} {
  fail "no verdict in $output/run.log"
}
puts "FIGURE four_state_samples [dict get $counts samples]"
puts "FIGURE four_state_unknown [dict get $counts unknown]"
if {$verdict ne "PASS" || [dict get $counts unknown] != 0} {
  fail "control outputs unknown after reset"
}

# The run must reach every port, or it proves little.
foreach {name least} {samples 500 accepted 16 redirects 1 tlb 1 misses 1 stores 1 dispatches 1 invalidates 1 ahb 4} {
  if {![dict exists $counts $name]} {
    fail "no count of $name in $output/run.log"
  }
  if {[dict get $counts $name] < $least} {
    fail "the run reached only $name [dict get $counts $name], fewer than $least"
  }
}
puts "four_state: PASS, [dict get $counts samples] samples of 10 control outputs, none unknown"
