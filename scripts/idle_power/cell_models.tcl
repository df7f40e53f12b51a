yosys -import

set output $::env(CELL_MODELS)
set libraries $::env(LIBERTY)

# LOGIC AND FLIP-FLOPS FROM LIBERTY
# Clock gates have a state table that Yosys does not read, so they are skipped here.
foreach library $libraries {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $output

# CLOCK GATES
# A latch open while the clock is low holds the enable, or the scan enable, for the high phase.
set gates {}
foreach library $libraries {
  set text [exec zcat -f $library]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} $text] {
    lappend gates $name
  }
}
if {![llength $gates]} {
  error "no clock gate cell in $libraries"
}
set channel [open $output a]
foreach gate [lsort -unique $gates] {
  puts $channel "module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
}
close $channel
