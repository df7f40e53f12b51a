// Shifts a pattern through every scan chain and compares what leaves each chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) hclk = ~hclk;

  // Inputs that shifting does not use are left open.
  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAINS
  int length [CHAINS];
  int inversions [CHAINS];
  bit on_hclk [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles = 0;

  initial begin
    string clock_name;
    int chain_length;
    int chain_inversions;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), chain_inversions) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $display("scan_shift: no description of chain %0d", chain);
        $display("scan_shift: FAIL");
        $finish;
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      on_hclk[chain] = clock_name == "hclk";
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
  end

  function automatic logic pattern(input int chain, input int index);
    logic [31:0] value;
    value = 32'(index) * 32'd2654435761 + 32'(chain) * 32'd40503;
    return value[16] ^ value[7] ^ value[29];
  endfunction

  // SHIFT
  // Bit t enters before rising edge t + 1 and leaves after edge t + length.
  int edges [2] = '{0, 0};

  always @(posedge clk) edges[0]++;
  always @(posedge hclk) edges[1]++;

  task automatic step(input bit hclk_domain);
    int now;
    logic expected;
    now = edges[hclk_domain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] == hclk_domain && cycles > 0) begin
        if (now >= length[chain] && now < cycles) begin
          expected = pattern(chain, now - length[chain]) ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, now,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, now);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
  end

  always @(negedge clk) step(1'b0);
  always @(negedge hclk) step(1'b1);

  // RESULT
  initial begin
    int failed;
    wait (cycles > 0);
    wait (edges[0] >= cycles && edges[1] >= cycles);
    @(negedge clk);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d clock %0s length %0d inversions %0d checked %0d mismatches %0d", chain,
               on_hclk[chain] ? "hclk" : "clk", length[chain], inversions[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != cycles - length[chain]) begin
        failed++;
      end
    end
    $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
