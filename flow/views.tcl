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
  transitions {
    # The slew that the sign-off driving cell gives at each input pin, read
    # with the constraints as sign-off reads them, for the Liberty session.
    source flow/corners.tcl
    read_spef $::env(BUILD)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set lines {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {max min} {
          set slew [get_property $port slew_${side}_$edge]
          if {![string is double -strict $slew]} {
            error "views: no $side $edge slew at $name"
          }
          lappend lines [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $side $slew $name]
        }
      }
    }
    set channel [open $::env(OUTPUT) w]
    puts $channel "# Written by flow/views.tcl (VIEW=transitions) from $::env(SDC), corner $::env(TIMING_CORNERS)"
    puts $channel [join [lsort -dictionary $lines] \n]
    close $channel
  }
  liberty {
    # One corner a session; its name is the view's. The constraints come
    # before the parasitics. In the other order every output arc of r14's
    # slow view came out 28 to 35 ps later, about the delay of the 10 fF load
    # that write_timing_model sets aside. The reference register that the
    # port budgets pick here does not reach the view, since the port delays
    # are set aside too.
    source flow/corners.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(BUILD)/6_final.spef

    # The ports have no driving cell, so that no arc counts a driver's delay,
    # but each input, the clocks too, gets the slew of sign-off's driving cell.
    # write_timing_model sets aside the derates, port delays and loads, and
    # its check arcs are scalars, so they hold at this slew alone.
    source $::env(TRANSITIONS)

    set block [ord::get_db_block]
    write_timing_model -library_name [$block getName]_$::env(TIMING_CORNERS) \
      -cell_name [$block getName] $views/[$block getName]_$::env(TIMING_CORNERS).lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
