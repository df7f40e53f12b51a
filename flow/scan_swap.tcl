set reports $::env(REPORTS)

set_thread_count $::env(NUM_CORES)
source flow/scan_netlist.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# DOMAINS
set domains [register_domains {clk hclk}]
set first_stages [synchronizer_first_stages $domains]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && ![dict exists $domains [$inst getName]]} {
    error "register [$inst getName] ([$master getName]) is on neither clk nor hclk"
  }
}
puts "scan_swap: [dict size $domains] registers, first synchronizer stages: [join $first_stages {, }]"

# SWAP
# Each DFFHQN becomes the SDFH of its drive and flavour, on the same nets and
# in the same place. The SDFH has the extra pins SE and SI, so the instance is
# made anew. First synchronizer stages stay plain, since a scan path would give
# them a second load, and the reset synchronizer has no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} continue
  if {$name in $first_stages} continue
  set twin [$db findMaster SDFH${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no SDFH${drive}_$flavour for $name"
  }

  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # Until the chains are stitched after global placement, each SI takes its own
  # flop's output, so no scan input floats and every endpoint stays timed.
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  $scan_flop setOrient $orientation
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  incr swapped
}

set plain [llength [lmap inst [$block getInsts] {
  expr {[is_register [$inst getMaster]] && ![string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
puts "scan_swap: $swapped flops swapped to SDFH, $plain registers left plain"

set channel [open $reports/scan_swap.txt w]
puts $channel "scan flops $swapped"
puts $channel "plain registers $plain"
foreach name $first_stages {
  puts $channel "first synchronizer stage $name"
}
close $channel

write_db $::env(OUTPUT_DB)
