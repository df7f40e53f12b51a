// Scoreboard of register writes still pending from loads and complex operations.
module iex_scoreboard
  import iex_pkg::*;
(
  input  logic        cluster_clk,
  input  logic        reset,

  input  logic        issue_load,
  input  logic [4:0]  issue_rd_load,
  input  tag_t        issue_tag_load,
  input  logic        issue_complex,
  input  logic [4:0]  issue_rd_complex,

  input  logic        load_ready_valid,
  input  logic [4:0]  load_ready_rd,
  input  logic        complex_return_valid,
  input  logic [4:0]  complex_return_rd,

  input  logic        cancel_valid,
  input  tag_t        cancel_tag,
  input  logic        cancel_inclusive,
  input  logic [2:0]  complex_killed,
  input  logic [4:0]  complex_killed_rd [3],

  output logic [31:0] load_pending,
  output logic [31:0] complex_pending,
  output logic        busy
);

  tag_t        load_tag [32];

  // DECODES
  logic [31:0] load_set;
  logic [31:0] complex_set;
  logic [31:0] load_done;
  logic [31:0] complex_done;
  logic [31:0] load_killed;
  logic [31:0] complex_killed_register;

  always_comb begin
    for (int number = 0; number < 32; number++) begin
      load_done[number] = load_ready_valid && load_ready_rd == 5'(number);
      complex_done[number] = complex_return_valid && complex_return_rd == 5'(number);
    end
  end

  always_comb begin
    for (int number = 0; number < 32; number++) begin
      load_set[number] = issue_load && issue_rd_load == 5'(number);
      complex_set[number] = issue_complex && issue_rd_complex == 5'(number);
      load_killed[number] = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, load_tag[number]);
      complex_killed_register[number] = 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        if (complex_killed[stage] && complex_killed_rd[stage] == 5'(number)) begin
          complex_killed_register[number] = 1'b1;
        end
      end
    end
  end

  // STATE
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      load_pending <= '0;
      complex_pending <= '0;
    end else begin
      load_pending <= load_set | (load_pending & ~load_done & ~load_killed);
      complex_pending <= complex_set | (complex_pending & ~complex_done & ~complex_killed_register);
    end
  end

  always_ff @(posedge cluster_clk) begin
    for (int number = 0; number < 32; number++) begin
      if (load_set[number]) begin
        load_tag[number] <= issue_tag_load;
      end
    end
  end

  assign busy = load_ready_valid || complex_return_valid || complex_killed != 3'b000;

endmodule
