# CLOCK GATE ARCS
# The kit's ICG cells have a CLK to GCLK arc that falls only, on the condition
# (ENA) + (!ENA * SE). OpenSTA 3.1.0 disables the unconditional arc whenever a
# condition is true, so with ENA or SE held at 1 by case analysis (scan_mode
# in shift forces every gate's enable) GCLK never rises and the registers
# behind the gate go untimed. Sourced around flow/corners.tcl, this reads a
# library with clock gates from a temporary copy without that condition, as
# scripts/write_sdc_view.tcl does for the views. Call
# clock_gate_liberty_begin before and clock_gate_liberty_end after.
proc clock_gate_liberty_begin {} {
  rename ::read_liberty ::kit_read_liberty
  proc ::read_liberty {args} {
    set file [lindex $args end]
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
    if {!$gates} {
      return [::kit_read_liberty {*}$args]
    }
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count != $gates} {
      error "clock_gate_liberty: $file has $gates clock gates but $count conditional CLK to GCLK arcs"
    }
    set copy [file tempfile name /tmp/clock_gate_arcs]
    puts -nonewline $copy $text
    close $copy
    set status [catch {::kit_read_liberty {*}[lrange $args 0 end-1] $name} result]
    file delete $name
    if {$status} {
      error $result
    }
    incr ::gate_libraries
    return $result
  }
  set ::gate_libraries 0
}

proc clock_gate_liberty_end {} {
  rename ::read_liberty {}
  rename ::kit_read_liberty ::read_liberty
  if {!$::gate_libraries} {
    error "clock_gate_liberty: no library with clock gates was read"
  }
  puts "clock_gate_liberty: $::gate_libraries libraries with clock gates read without the (ENA) + (!ENA * SE) arc condition"
}
