// Four-state reset check: no control output of iex is unknown once reset has acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam logic [38:0] PROGRAM_BASE = 39'h1000;
  localparam int PROGRAM_LENGTH = 16;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // PORTS
  logic [2:0]   dec_valid = '0;
  logic [287:0] dec_op = '0;
  logic         dec_ready;
  logic         rdr_valid;
  logic [63:0]  rdr_target;
  logic         cpx_disp_valid;
  logic [6:0]   cpx_disp_func;
  logic [4:0]   cpx_disp_rd;
  logic [63:0]  cpx_disp_src1;
  logic [63:0]  cpx_disp_src2;
  logic         cpx_disp_credit = 1'b0;
  logic         cpx_ret_valid = 1'b0;
  logic [4:0]   cpx_ret_rd = '0;
  logic [63:0]  cpx_ret_data = '0;
  logic         cpx_ret_credit;
  logic         mem_miss_valid;
  logic         mem_miss_ready = 1'b1;
  logic [29:0]  mem_miss_addr;
  logic         mem_fill_valid = 1'b0;
  logic [127:0] mem_fill_data = '0;
  logic         mem_st_valid;
  logic [32:0]  mem_st_addr;
  logic [7:0]   mem_st_mask;
  logic [63:0]  mem_st_data;
  logic         mem_drain_valid = 1'b0;
  logic         mem_tlb_req_valid;
  logic [26:0]  mem_tlb_req_vpn;
  logic [36:0]  mem_tlb_req_pc;
  logic         mem_tlb_refill_valid = 1'b0;
  logic         mem_tlb_refill_fault = 1'b0;
  logic [26:0]  mem_tlb_refill_vpn = '0;
  logic [23:0]  mem_tlb_refill_ppn = '0;
  logic         mem_tlb_inval_valid = 1'b0;
  logic         mem_tlb_inval_ack;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  iex dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .dec_valid            (dec_valid),
    .dec_op               (dec_op),
    .dec_ready            (dec_ready),
    .rdr_valid            (rdr_valid),
    .rdr_target           (rdr_target),
    .cpx_disp_valid       (cpx_disp_valid),
    .cpx_disp_func        (cpx_disp_func),
    .cpx_disp_rd          (cpx_disp_rd),
    .cpx_disp_src1        (cpx_disp_src1),
    .cpx_disp_src2        (cpx_disp_src2),
    .cpx_disp_credit      (cpx_disp_credit),
    .cpx_ret_valid        (cpx_ret_valid),
    .cpx_ret_rd           (cpx_ret_rd),
    .cpx_ret_data         (cpx_ret_data),
    .cpx_ret_credit       (cpx_ret_credit),
    .mem_miss_valid       (mem_miss_valid),
    .mem_miss_ready       (mem_miss_ready),
    .mem_miss_addr        (mem_miss_addr),
    .mem_fill_valid       (mem_fill_valid),
    .mem_fill_data        (mem_fill_data),
    .mem_st_valid         (mem_st_valid),
    .mem_st_addr          (mem_st_addr),
    .mem_st_mask          (mem_st_mask),
    .mem_st_data          (mem_st_data),
    .mem_drain_valid      (mem_drain_valid),
    .mem_tlb_req_valid    (mem_tlb_req_valid),
    .mem_tlb_req_vpn      (mem_tlb_req_vpn),
    .mem_tlb_req_pc       (mem_tlb_req_pc),
    .mem_tlb_refill_valid (mem_tlb_refill_valid),
    .mem_tlb_refill_fault (mem_tlb_refill_fault),
    .mem_tlb_refill_vpn   (mem_tlb_refill_vpn),
    .mem_tlb_refill_ppn   (mem_tlb_refill_ppn),
    .mem_tlb_inval_valid  (mem_tlb_inval_valid),
    .mem_tlb_inval_ack    (mem_tlb_inval_ack),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  string control_names [CONTROLS];

  initial begin
    control_names = '{"dec_ready", "rdr_valid", "cpx_disp_valid", "cpx_ret_credit", "mem_miss_valid",
                      "mem_st_valid", "mem_tlb_req_valid", "mem_tlb_inval_ack", "ahb_hreadyout", "ahb_hresp"};
  end

  logic [CONTROLS-1:0] controls;

  assign controls = {dec_ready, rdr_valid, cpx_disp_valid, cpx_ret_credit, mem_miss_valid,
                     mem_st_valid, mem_tlb_req_valid, mem_tlb_inval_ack, ahb_hreadyout, ahb_hresp};

  int samples = 0;
  int unknowns = 0;

  task automatic sample(input string edge_name);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("four_state: unknown %s = %b at %0.3f ns (%s)", control_names[i],
                   controls[CONTROLS-1-i], $realtime, edge_name);
        end
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(negedge hclk) if (checking) sample("hclk");

  // PROGRAM
  function automatic logic [95:0] operation(input logic [1:0] unit, input logic [6:0] func,
                                            input int rd, input int rs1, input int rs2,
                                            input logic [31:0] imm, input int index);
    logic [95:0] op;
    logic [38:0] address;
    address = PROGRAM_BASE + 39'(4 * index);
    op = '0;
    op[95:94] = unit;
    op[93:87] = func;
    op[86] = rd >= 0;
    op[85:81] = 5'(rd);
    op[80] = rs1 >= 0;
    op[79:75] = 5'(rs1);
    op[74] = rs2 >= 0;
    op[73:69] = 5'(rs2);
    op[68:37] = imm;
    op[36:0] = address[38:2];
    return op;
  endfunction

  logic [95:0] program_ops [PROGRAM_LENGTH];

  initial begin
    program_ops[0]  = operation(2'd0, 7'd0,  1,  -1, -1, 32'd5,      0);
    program_ops[1]  = operation(2'd0, 7'd0,  2,  -1, -1, 32'd7,      1);
    program_ops[2]  = operation(2'd0, 7'd0,  3,  -1, -1, 32'h200,    2);
    program_ops[3]  = operation(2'd0, 7'd0,  4,  1,  2,  32'd0,      3);
    program_ops[4]  = operation(2'd1, 7'd1,  -1, 1,  1,  32'd64,     4);
    program_ops[5]  = operation(2'd0, 7'd4,  5,  4,  -1, 32'd1,      5);
    program_ops[6]  = operation(2'd2, 7'd11, -1, 3,  4,  32'd0,      6);
    program_ops[7]  = operation(2'd0, 7'd0,  6,  -1, -1, 32'd1,      7);
    program_ops[8]  = operation(2'd2, 7'd3,  7,  3,  -1, 32'd0,      8);
    program_ops[9]  = operation(2'd3, 7'd5,  8,  1,  2,  32'd0,      9);
    program_ops[10] = operation(2'd0, 7'd0,  9,  7,  8,  32'd0,      10);
    program_ops[11] = operation(2'd2, 7'd3,  10, 3,  -1, 32'h1040,   11);
    program_ops[12] = operation(2'd2, 7'd11, -1, 3,  9,  32'd8,      12);
    program_ops[13] = operation(2'd0, 7'd0,  11, 10, -1, 32'd1,      13);
    program_ops[14] = operation(2'd1, 7'd8,  -1, -1, -1, 32'd4,      14);
    program_ops[15] = operation(2'd0, 7'd2,  12, 11, 9,  32'd0,      15);
  end

  // FRONT END
  // Offers the program three operations a cycle and restarts where a redirect points.
  int next_index = 0;
  int accepted = 0;
  int redirects = 0;

  always @(posedge clk) begin
    int index;
    index = next_index;
    if (rst_n && dec_ready) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (dec_valid[slot]) begin
          index++;
          accepted++;
        end
      end
    end
    if (rst_n && rdr_valid) begin
      index = int'((rdr_target[38:0] - PROGRAM_BASE) >> 2);
      redirects++;
    end
    next_index <= index;
    for (int slot = 0; slot < 3; slot++) begin
      dec_valid[slot] <= rst_n && index + slot < PROGRAM_LENGTH;
      dec_op[96*slot +: 96] <= index + slot < PROGRAM_LENGTH ? program_ops[index + slot] : '0;
    end
  end

  // MEMORY UNIT
  int tlb_countdown = 0;
  int fill_countdown = 0;
  int fill_beat = 4;
  int stores_open = 0;
  int drain_countdown = 0;
  int misses = 0;
  int stores = 0;
  int tlb_requests = 0;
  int invalidates = 0;

  always @(posedge clk) begin
    mem_tlb_refill_valid <= 1'b0;
    mem_fill_valid <= 1'b0;
    mem_drain_valid <= 1'b0;

    if (rst_n && mem_tlb_req_valid) begin
      tlb_countdown = 4;
      mem_tlb_refill_vpn <= mem_tlb_req_vpn;
      mem_tlb_refill_ppn <= mem_tlb_req_vpn[23:0];
      tlb_requests++;
    end else if (tlb_countdown > 0) begin
      tlb_countdown--;
      if (tlb_countdown == 0) begin
        mem_tlb_refill_valid <= 1'b1;
      end
    end

    if (rst_n && mem_miss_valid && mem_miss_ready) begin
      fill_countdown = 5;
      fill_beat = 0;
      misses++;
    end else if (fill_countdown > 0) begin
      fill_countdown--;
    end else if (fill_beat < 4) begin
      mem_fill_valid <= 1'b1;
      mem_fill_data <= {32'(fill_beat), 32'h5a5a0000, 32'(misses), 32'h00000123};
      fill_beat++;
    end

    if (rst_n && mem_st_valid) begin
      stores_open++;
      stores++;
    end
    if (stores_open > 0) begin
      drain_countdown++;
      if (drain_countdown == 6) begin
        drain_countdown = 0;
        stores_open--;
        mem_drain_valid <= 1'b1;
      end
    end

    if (mem_tlb_inval_valid && mem_tlb_inval_ack) begin
      mem_tlb_inval_valid <= 1'b0;
      invalidates++;
    end
  end

  // COMPLEX UNIT
  int complex_countdown = 0;
  int dispatches = 0;

  always @(posedge clk) begin
    cpx_ret_valid <= 1'b0;
    cpx_disp_credit <= 1'b0;
    if (rst_n && cpx_disp_valid) begin
      complex_countdown = 3;
      cpx_ret_rd <= cpx_disp_rd;
      cpx_ret_data <= 64'h0000_0000_0000_0023;
      dispatches++;
    end else if (complex_countdown > 0) begin
      complex_countdown--;
      if (complex_countdown == 0) begin
        cpx_ret_valid <= 1'b1;
        cpx_disp_credit <= 1'b1;
      end
    end
  end

  // AHB
  int ahb_transfers = 0;

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_hsize <= 3'b010;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    ahb_transfers++;
  endtask

  // SEQUENCE
  // Outputs are judged from the third edge of each clock in reset, since they must be low in reset as well.
  initial begin
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge hclk);
    join
    checking = 1'b1;
  end

  initial begin
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    ahb_transfer(1'b0, 8'h00, 32'd0);
    ahb_transfer(1'b1, 8'h00, 32'h3);
    ahb_transfer(1'b0, 8'h04, 32'd0);

    repeat (400) @(posedge clk);
    mem_tlb_inval_valid <= 1'b1;
    repeat (40) @(posedge clk);
    ahb_transfer(1'b0, 8'h10, 32'd0);
    repeat (100) @(posedge clk);

    $display("four_state: samples %0d unknown %0d", samples, unknowns);
    $display("four_state: accepted %0d redirects %0d tlb %0d misses %0d stores %0d dispatches %0d invalidates %0d ahb %0d",
             accepted, redirects, tlb_requests, misses, stores, dispatches, invalidates, ahb_transfers);
    $display("four_state: %s", unknowns == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("four_state: watchdog at %0.3f ns", $realtime);
    $display("four_state: FAIL");
    $finish;
  end

endmodule
