set views $::env(VIEWS)

set_thread_count $::env(NUM_CORES)

read_db $::env(INPUT_DB)

switch $::env(VIEW) {
  abstract {
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $views/[$block getName].lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/[$block getName].v
  }
  liberty {
    # One corner a session; its name is the view's.
    source flow/corners.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(BUILD)/6_final.spef
    set block [ord::get_db_block]
    write_timing_model -library_name [$block getName]_$::env(TIMING_CORNERS) \
      -cell_name [$block getName] $views/[$block getName]_$::env(TIMING_CORNERS).lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
