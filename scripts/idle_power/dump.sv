// Runs the testbench and writes the netlist's activity between two times to one VCD.
`timescale 1ns / 1ps

module idle_power_dump;

  iex_tb bench ();

  string file_name;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("idle_power_dump: dump_from_ns and dump_to_ns are needed with dump_file");
        $finish;
      end
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      $display("idle_power_dump: dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $display("idle_power_dump: dump to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
