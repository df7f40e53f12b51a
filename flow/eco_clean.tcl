set reports $::env(REPORTS)

set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ROUTER MARKERS
# The ECO stage's router can stop with markers that its later iterations no
# longer touch: in run r13, after a restart for DRT-1231, 155 markers (80 of
# them shorts) around the rerouted nets stayed through seven iterations. Every
# signal net that a marker names loses its wires, and the router runs again,
# up to three times.
proc marker_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set summary $reports/eco_clean_summary.txt
set channel [open $summary w]
set report $reports/eco_drc.rpt
if {![file readable $report]} {
  error "eco clean: no router report $report"
}
set markers [marker_count $report]
puts $channel "after the ECO stage: $markers router markers"
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
  set names [marker_nets $report]
  global_route -start_incremental
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco clean: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  set report $reports/eco_clean_drc_$pass.rpt
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  set markers [marker_count $report]
  puts $channel "pass $pass: wires of $cleared nets removed, $markers router markers after routing"
}
puts $channel "router violations: $markers"
close $channel

write_db $::env(OUTPUT_DB)
