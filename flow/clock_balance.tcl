# LATE BRANCHES
# The tree builder balances each clock gate's subtree against the free
# registers with chains of delay buffers ahead of the gate, and overshoots:
# in run r12 the micro-TLB's entry gates sat behind eleven of them, and their
# registers came 55 to 62 ps after the registers' mean at the slow corner,
# over the port skew limit. A branch below a delay buffer whose registers all
# come more than the margin (ps) after the mean moves up to that buffer's
# input, which takes the buffer out of its path and no other. A buffer left
# without loads goes. Only the topmost such branches move in a round, and the
# latencies are measured again after each. The constraints must have been
# read and parasitics estimated.
proc register_offsets {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times {}
  dict for {pin corners} $latencies {
    if {[dict exists $corners slow]} {
      dict set times [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {![dict size $times]} {
    error "clock balance: no register latency at the slow corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  return [dict map {inst time} $times {expr {$time - $mean}}]
}

# Registers below a clock net, through buffers, inverters and gates
proc registers_below {net offsets} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[dict exists $offsets $inst]} {
        lappend found [dict get $offsets $inst]
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

# The driving instance of a net, or "" for a port or an empty net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Registers below an input pin of the tree
proc registers_at {term offsets} {
  set inst [$term getInst]
  if {[dict exists $offsets $inst]} {
    return [list [dict get $offsets $inst]]
  }
  set master [$inst getMaster]
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    return [registers_below [[$inst findITerm Y] getNet] $offsets]
  }
  if {[$master findMTerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
    return [registers_below [[$inst findITerm GCLK] getNet] $offsets]
  }
  return {}
}

proc trim_late_branches {margin rounds channel} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [register_offsets]
    set late {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set below [registers_at $term $offsets]
        if {[llength $below] && [tcl::mathfunc::min {*}$below] > $margin} {
          dict set late $term [list $inst [llength $below]]
        }
      }
    }
    if {![dict size $late]} break

    # Topmost first: a branch below another late one waits for the next round.
    set late_insts [dict create]
    dict for {term entry} $late {
      dict set late_insts [$term getInst] 1
    }
    set topmost {}
    dict for {term entry} $late {
      set upstream [lindex $entry 0]
      set nested 0
      while {$upstream ne "" && !$nested} {
        set nested [dict exists $late_insts $upstream]
        set input [expr {[$upstream findITerm A] ne "NULL" ? [$upstream findITerm A] : [$upstream findITerm CLK]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set upstream [net_driver [$input getNet]]
      }
      if {!$nested} {
        lappend topmost $term
      }
    }
    foreach term $topmost {
      lassign [dict get $late $term] buffer count
      set output [[$buffer findITerm Y] getNet]
      $term disconnect
      $term connect [[$buffer findITerm A] getNet]
      incr moved
      puts $channel [format "clock balance: round %d, %s/%s moved ahead of %s, %d registers all over %.1f ps after the mean" \
        $round [[$term getInst] getName] [[$term getMTerm] getName] [$buffer getName] $count $margin]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }

    # The timer takes the changed tree into the clock network only when the
    # clocks are set again.
    read_flow_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  puts $channel "clock balance: $moved branches moved, $removed delay buffers taken out"
  return $moved
}
