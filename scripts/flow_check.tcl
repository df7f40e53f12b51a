set_thread_count $::env(NUM_CORES)
source flow/checks.tcl

read_db $::env(DB)

# DAMAGE
# Breaks a copy on purpose, so that each check is seen to fail once.
set block [ord::get_db_block]
switch [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}] {
  "" {}
  macro_overlap {
    set macros [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    set first [$block findInst [lindex $macros 0]]
    set second [$block findInst [lindex $macros 1]]
    lassign [$second getOrigin] x y
    $first setPlacementStatus PLACED
    $first setOrigin [expr {$x + 4}] [expr {$y + 4}]
  }
  macro_supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  pin_side {
    set die [$block getDieArea]
    foreach bpin [[$block findBTerm dec_ready] getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set pin [odb::dbBPin_create [$block findBTerm dec_ready]]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 40000 [$die yMin] 40096 [expr {[$die yMin] + 400}]
    $pin setPlacementStatus PLACED
  }
  scan_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  unloaded_buffer {
    foreach inst [$block getInsts] {
      if {[string match BUFx2_* [[$inst getMaster] getName]]} {
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
          if {[$term isInputSignal]} {
            $term disconnect
          }
        }
        break
      }
    }
  }
  default {
    error "unknown damage $::env(BREAK)"
  }
}
if {[info exists ::env(OUTPUT)]} {
  write_db $::env(OUTPUT)
  exit
}

# CHECK
switch $::env(CHECK) {
  constraints {
    source flow/corners.tcl
    read_flow_constraints $::env(SDC)
  }
  macros {
    check_macros
  }
  supplies {
    check_supplies
  }
  loads {
    check_loads
  }
}
