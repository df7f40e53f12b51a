if {[llength $argv] < 5} {
  puts stderr "usage: tclsh scan_shift.tcl OUTPUT_DIRECTORY CHAIN_FILE TOP NETLIST SOURCE..."
  exit 1
}
lassign $argv output chain_file top netlist
set sources [lrange $argv 3 end]
file mkdir $output

proc fail {message} {
  puts "scan_shift: FAIL: $message"
  exit 1
}

if {![file readable $chain_file]} {
  fail "no chain description at $chain_file, so no scanned netlist yet"
}
foreach source $sources {
  if {![file readable $source]} {
    fail "missing source $source"
  }
}

# CHAIN DESCRIPTION
# One line a chain: index, clock, scan flops from scan_in to scan_out,
# inverting stages, first and last flop.
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\d+) (clk|hclk) (\d+) (\d+) \S+ \S+$} $line -> chain clock length inversions]} {
    fail "unparsed line in $chain_file: $line"
  }
  if {[dict exists $chains $chain]} {
    fail "chain $chain is described twice in $chain_file"
  }
  dict set chains $chain [list $clock $length $inversions]
}
close $channel
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is not described in $chain_file"
  }
  lassign [dict get $chains $chain] clock length
  if {$clock ne [expr {$chain == 7 ? "hclk" : "clk"}] || $length < 1} {
    fail "chain $chain has clock $clock and length $length"
  }
}
if {[dict size $chains] != 8} {
  fail "$chain_file describes [dict size $chains] chains, not 8"
}

# EVERY SCAN FLOP IN A CHAIN
set channel [open $netlist]
set flops [regexp -all {(?n)^\s*SDF[HL]x\d_ASAP7_75t_\w+\s} [read $channel]]
close $channel
set described [tcl::mathop::+ {*}[lmap {chain entry} $chains {lindex $entry 1}]]
if {$flops == 0} {
  fail "no scan flops in $netlist"
}
if {$flops != $described} {
  fail "$chain_file holds $described flops, $netlist has $flops scan flops"
}

# BUILD AND RUN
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

set plusargs {}
dict for {chain entry} $chains {
  lassign $entry clock length inversions
  lappend plusargs +clock$chain=$clock +length$chain=$length +inversions$chain=$inversions
}
set image $output/scan_shift.vvp
run $output/compile.log 600 iverilog -g2012 -DSCAN_TOP=$top -s scan_shift_tb -o $image {*}$sources
run $output/run.log 1800 vvp -n $image {*}$plusargs

# RESULTS
# The kit's SRAM model reports an unknown address while its enable is high, which
# open functional inputs cause during shifting.
set verdict ""
set results 0
set channel [open $output/run.log]
while {[gets $channel line] >= 0} {
  if {[regexp {^scan_shift: chain \d+ clock \w+ length \d+ inversions \d+ checked \d+ mismatches \d+$} $line]} {
    puts $line
    incr results
  } elseif {[regexp {^scan_shift: chain \d+ after } $line] || [regexp {^scan_shift: no description} $line]} {
    puts $line
  } elseif {[regexp {^scan_shift: (PASS|FAIL)$} $line -> verdict]} {
  } elseif {[regexp {^warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram_256x64$} $line]} {
  } elseif {[regexp {\$finish called at} $line]} {
  } else {
    close $channel
    fail "unparsed line in $output/run.log: $line"
  }
}
close $channel

if {$verdict eq "" || $results != 8} {
  fail "no result for every chain in $output/run.log"
}
if {$verdict ne "PASS"} {
  fail "a chain does not shift as described"
}
puts "FIGURE scan_chains 8"
puts "FIGURE scan_flops $flops"
puts "scan_shift: PASS, $flops flops in 8 chains shift as described"
