set design $::env(DESIGN)
set limit_pct 25.0

proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}

if {![file readable $design]} {
  fail "no netlist or database at $design"
}

# MASTERS OF ALL INSTANCES
set masters {}
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} elseif {[file extension $design] eq ".v"} {
  set channel [open $design]
  set text [read $channel]
  close $channel
  if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    fail "$design is not a flat netlist of one module"
  }
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  foreach {match master} [regexp -all -inline {(?n)^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master ni $keywords} {
      lappend masters $master
    }
  }
} else {
  fail "$design is neither a .odb nor a .v file"
}

# COUNT BY FLAVOUR
# Taps, fill and decap cells have no function and are left out, as are the SRAM macros.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set macros 0
set physical 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {^fakeram} $master]} {
    incr macros
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    fail "cell $master has no ASAP7 threshold flavour"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cells in $design"
}

set share_pct [expr {100.0 * [dict get $counts SL] / $cells}]
puts "slvt_share: $design"
puts "slvt_share: [join [lmap {flavour count} $counts {string cat $flavour " " $count}] {, }] of $cells cells;\
  $macros macros and $physical tap, fill and decap cells left out"
puts "FIGURE slvt_share_pct [format %.2f $share_pct]"
if {$share_pct > $limit_pct} {
  fail "SLVT is [format %.2f $share_pct]% of cells, above $limit_pct%"
}
puts "slvt_share: PASS, [format %.2f $share_pct]% SLVT, limit $limit_pct%"
