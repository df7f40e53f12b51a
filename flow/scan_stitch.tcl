set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/scan_netlist.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS BY CLOCK
set domains [register_domains {clk hclk}]
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domains [$inst getName]] [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ORDER BY PLACEMENT
# A chain climbs the west half of its stripe and comes down the east half, in
# bands of 5.4 um walked in alternate directions, so that both ends lie at the
# south edge beside the scan ports. Flops behind one clock gate stay together
# in the order of their mean place on that path: the tree balances gated
# branches only coarsely, and each change of branch along a chain is a hold
# path across that skew.
set band 5.4
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {int(floor($y / $band))}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $name $row $along]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

proc chain_order {flops band} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set path [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $flops $half end] $band 0]]

  set block [ord::get_db_block]
  set groups {}
  set step 0
  foreach name $path {
    set clock [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$clock getName] [list $name [incr step]]
  }
  set keyed {}
  dict for {clock members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    lappend keyed [list $mean [lmap member $members {lindex $member 0}]]
  }
  return [concat {*}[lmap group [lsort -real -index 0 $keyed] {lindex $group 1}]]
}

# CHAINS
# Seven chains on clk in stripes of equal count from west to east, so their
# lengths differ by one flop at most, and chain 7 on hclk.
set core_chains 7
set core_flops [lsort -real -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  dict set chains $index [chain_order [lrange $core_flops $first $last] $band]
}
dict set chains 7 [chain_order [dict get $flops hclk] $band]

# STITCH
# Each scan input feeds the first SI, each QN the next SI, and the last QN
# drives the scan output through a buffer of its own. The scan outputs leave
# the tie net that held them low, and a port buffer left without a load goes.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
dict for {index order} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  set old_driver [$old_net getFirstOutput]
  if {$old_driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set old_buffer [$old_driver getInst]
    if {[string match BUF* [[$old_buffer getMaster] getName]]} {
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $old_net
    }
  }
  set port_net [odb::dbNet_create $block scan_out_$index]
  $port connect $port_net
  set driver [odb::dbInst_create $block $buffer scan_out_driver_$index]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  lassign [[$block findInst [lindex $order end]] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
global_connect

# CHAIN REPORT
set traced [trace_scan_chains $domains $reports/scan_chains.txt]
set lengths {}
dict for {index chain} $traced {
  lassign $chain clock length inversions first last
  puts "scan_stitch: chain $index on $clock, $length flops, $inversions inversions"
  if {$index < $core_chains} {
    lappend lengths $length
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "core chains differ by more than one flop: $lengths"
}

write_db $::env(OUTPUT_DB)
