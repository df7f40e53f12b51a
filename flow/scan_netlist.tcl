# A flip-flop has a clock pin and no gated clock output.
proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# Registers of each clock domain, traced through clock buffers and clock
# gates from the clock port. Returns a dict of register instance and clock.
proc register_domains {clocks} {
  set block [ord::get_db_block]
  set domains {}
  foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_register $master] && [[$term getMTerm] getName] eq "CLK"} {
          dict set domains [$inst getName] $clock
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $domains
}

# Registers that feed a net through combinational cells, up to a depth.
proc source_registers {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_register $master] || [$master isBlock]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return $found
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[source_registers [$term getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Registers and other sinks that a net reaches through combinational cells.
proc sink_registers {net depth} {
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found PORT
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock] || $depth == 0} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sink_registers [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# First stages of synchronizers: a register that samples a register of the
# other domain and feeds one register of its own and nothing else.
proc synchronizer_first_stages {domains} {
  set block [ord::get_db_block]
  set stages {}
  dict for {name clock} $domains {
    set inst [$block findInst $name]
    set data [[$inst findITerm D] getNet]
    set foreign 0
    foreach source [source_registers $data 3] {
      if {[dict exists $domains $source] && [dict get $domains $source] ne $clock} {
        set foreign 1
      }
    }
    if {!$foreign} continue
    set sinks [sink_registers [[$inst findITerm QN] getNet] 3]
    if {[llength $sinks] == 1 && [dict exists $domains [lindex $sinks 0]] &&
        [dict get $domains [lindex $sinks 0]] eq $clock} {
      lappend stages $name
    }
  }
  return $stages
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way.
proc scan_successors {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# Follows every chain from its scan input to its scan output and writes one
# line a chain: index, clock, length, inversions, first and last flop.
proc trace_scan_chains {domains file} {
  set block [ord::get_db_block]
  set chains {}
  set in_chain {}
  foreach index {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inversions 0
    set flops {}
    set clocks {}
    while 1 {
      set next [scan_successors $net $inversions]
      if {[llength $next] != 1} {
        error "chain $index after [llength $flops] flops leads to [llength $next] scan inputs or outputs: $next"
      }
      lassign [lindex $next 0] kind name inversions
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]"} {
          error "chain $index ends on $name"
        }
        break
      }
      if {[dict exists $in_chain $name]} {
        error "flop $name is in chains [dict get $in_chain $name] and $index"
      }
      dict set in_chain $name $index
      lappend flops $name
      dict set clocks [dict get $domains $name] 1
      incr inversions
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {[dict size $clocks] != 1} {
      error "chain $index crosses clocks [dict keys $clocks]"
    }
    dict set chains $index [list [dict keys $clocks] [llength $flops] $inversions [lindex $flops 0] [lindex $flops end]]
  }

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
      error "scan flop [$inst getName] is in no chain"
    }
  }

  set channel [open $file w]
  dict for {index chain} $chains {
    puts $channel [string map {\\ ""} "$index [join $chain]"]
  }
  close $channel
  return $chains
}
