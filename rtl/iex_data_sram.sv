// One data array half of a cache way: a 256 x 64 macro with its own clock gate.
module iex_data_sram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro is clocked only when enabled, since each edge costs it energy.
  iex_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset | scan_mode),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
