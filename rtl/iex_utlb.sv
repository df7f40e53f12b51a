// Sixteen-entry fully associative micro-TLB with round-robin refill and invalidate-all.
module iex_utlb (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         scan_en,

  // lookup in AG on the address operands, registered page for DC
  input  logic [26:0]  lookup_base,          // base bits 38:12
  input  logic [26:0]  lookup_offset,        // offset bits 38:12
  input  logic         lookup_carry,         // carry into bit 12
  input  logic         lookup_load,          // the AG op moves to DC at the end of this cycle
  output logic         translated,
  output logic [23:0]  page,

  // miss committed in DC
  input  logic         commit,
  input  logic [26:0]  commit_vpn,
  input  logic [36:0]  commit_pc,
  output logic         pending,
  output logic         pending_next,

  // invalidate
  input  logic         pipe_empty,
  output logic         invalidate_block_next,

  // memory unit
  output logic         mem_tlb_req_valid,
  output logic [26:0]  mem_tlb_req_vpn,
  output logic [36:0]  mem_tlb_req_pc,
  input  logic         mem_tlb_refill_valid,
  input  logic         mem_tlb_refill_fault,
  input  logic [26:0]  mem_tlb_refill_vpn,
  input  logic [23:0]  mem_tlb_refill_ppn,
  input  logic         mem_tlb_inval_valid,
  output logic         mem_tlb_inval_ack
);

  localparam int ENTRIES = 16;

  logic                gate_force;
  logic [ENTRIES-1:0]  entry_valid;
  logic [26:0]         entry_vpn [ENTRIES];
  logic [23:0]         entry_ppn [ENTRIES];
  logic [ENTRIES-1:0]  entry_clk;
  logic [ENTRIES-1:0]  lookup_match;
  logic [23:0]         lookup_page;
  logic [26:0]         operand_xor;
  logic [25:0]         operand_and;
  logic [25:0]         operand_or;
  logic [26:0]         carry_needed [ENTRIES];
  logic [26:0]         carry_given [ENTRIES];
  logic                lookup_clk;
  logic [3:0]          replace_pointer;
  logic                install;
  logic                invalidate_request;
  logic                invalidate_now;
  logic                request_clk;

  assign gate_force = reset | scan_mode;

  // LOOKUP
  // Base plus offset is compared with each page without waiting for the carries of the add.
  // For the sum to equal the page, bit i needs a carry-in of base ^ offset ^ page, and it then
  // gives a carry-out of (base & offset) | ((base | offset) & ~page). The page matches when
  // every needed carry-in equals the carry-out below it, and the lowest equals the carry into bit 12.

  assign operand_xor = lookup_base ^ lookup_offset;
  assign operand_and = lookup_base[25:0] & lookup_offset[25:0];
  assign operand_or = lookup_base[25:0] | lookup_offset[25:0];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      carry_needed[entry] = operand_xor ^ entry_vpn[entry];
      carry_given[entry] = {operand_and | (operand_or & ~entry_vpn[entry][25:0]), lookup_carry};
      lookup_match[entry] = entry_valid[entry] && carry_needed[entry] == carry_given[entry];
    end
  end

  // page select, so that DC starts its tag compare from a register
  always_comb begin
    lookup_page = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_page = lookup_page | ({24{lookup_match[entry]}} & entry_ppn[entry]);
    end
  end

  iex_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    translated <= |lookup_match;
    page <= lookup_page;
  end

  // REQUEST

  assign pending_next = commit | (pending & !mem_tlb_refill_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      mem_tlb_req_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      mem_tlb_req_valid <= commit;
    end
  end

  iex_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (commit | gate_force),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mem_tlb_req_vpn <= commit_vpn;
    mem_tlb_req_pc <= commit_pc;
  end

  // REFILL

  assign install = mem_tlb_refill_valid & pending & !mem_tlb_refill_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_pointer <= '0;
    end else if (install) begin
      replace_pointer <= replace_pointer + 4'd1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    iex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((install && replace_pointer == 4'(entry)) | gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [26:0] vpn;
    logic [23:0] ppn;

    always_ff @(posedge entry_clk[entry]) begin
      vpn <= mem_tlb_refill_vpn;
      ppn <= mem_tlb_refill_ppn;
    end

    assign entry_vpn[entry] = vpn;
    assign entry_ppn[entry] = ppn;
  end

  // INVALIDATE
  // The requester still holds its valid in the acknowledge cycle, so that cycle is ignored.

  assign invalidate_block_next = mem_tlb_inval_valid & !mem_tlb_inval_ack;
  assign invalidate_now = invalidate_request & !mem_tlb_inval_ack & pipe_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_request <= 1'b0;
      mem_tlb_inval_ack <= 1'b0;
    end else begin
      invalidate_request <= invalidate_block_next;
      mem_tlb_inval_ack <= invalidate_now;
    end
  end

  // an invalidate wins over a refill in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (invalidate_now) begin
      entry_valid <= '0;
    end else if (install) begin
      entry_valid[replace_pointer] <= 1'b1;
    end
  end

endmodule
