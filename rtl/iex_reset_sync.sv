// Core reset synchronizer with asynchronous assertion and synchronous release.
module iex_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= '0;
    else
      stages <= {stages[STAGES-2:0], 1'b1};
  end

  // In scan mode the port drives the reset directly, so the tester controls it.
  assign rst_n_sync = scan_mode ? rst_n : stages[STAGES-1];

endmodule
