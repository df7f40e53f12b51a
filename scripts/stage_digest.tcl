package require sha256

read_db $::env(DB)
set block [ord::get_db_block]

# PLACEMENT
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells [lsort $cells]

# WIRES
set wires {}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lappend wires [list [$net getName] [$wire getLength] [$wire count]]
  incr routed
}
set wires [lsort $wires]

puts [format "%s: %d instances, placement %s; %d routed nets, wires %s" [file tail $::env(DB)] [llength $cells] \
  [string range [sha2::sha256 [join $cells \n]] 0 15] $routed [string range [sha2::sha256 [join $wires \n]] 0 15]]
