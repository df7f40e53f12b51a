// Single-cycle integer pipe with its execute stage, bypass mux and result register.
module iex_int_pipe
  import iex_pkg::*;
#(
  parameter bit HAS_BRANCH = 1'b0
) (
  input  logic        cluster_clk,
  input  logic        reset,
  input  logic        gate_force,
  input  logic        scan_en,
  input  logic        hold,

  // read stage
  input  issue_t      rr_op,
  input  logic        rr_valid,
  input  logic [63:0] a_value,
  input  logic [63:0] b_value,

  // bypass sources
  input  logic [63:0] a0_w_data,
  input  logic [63:0] a1_w_data,

  input  logic        cancel_valid,
  input  tag_t        cancel_tag,
  input  logic        cancel_inclusive,
  input  logic        xlate_fail,
  input  tag_t        xlate_tag,

  // queue head, the successor of a branch that ends its bundle
  input  logic        queue_head_valid,
  input  logic [36:0] queue_head_pc,

  // result register
  output logic        w_write,
  output logic        w_through,
  output logic [4:0]  w_rd,
  output logic [63:0] w_data,

  // complex op leaving through this pipe
  output logic        ex_complex_valid,
  output logic [6:0]  ex_complex_func,
  output logic [4:0]  ex_complex_rd,
  output tag_t        ex_complex_tag,
  output logic [63:0] ex_a,
  output logic [63:0] ex_b,
  output logic        ex_complex_killed,

  // branch resolution
  output logic        branch_valid,
  output tag_t        branch_tag,
  output logic [36:0] branch_next,
  output logic        branch_taken,
  output logic        branch_target_mismatch,
  output logic        branch_sequential_mismatch,
  output logic        branch_has_successor,

  output logic        busy
);

  typedef struct packed {
    logic [1:0]  unit;
    logic [6:0]  func;
    logic        rd_valid;
    logic [4:0]  rd;
    tag_t        tag;
    logic [1:0]  a_bypass;
    logic [1:0]  b_bypass;
    logic [31:0] imm;
    logic        expected_valid;
    logic [36:0] expected_pc;
    logic        direct_mismatch;
    logic        sequential_mismatch;
    logic [36:0] target_direct;
    logic [36:0] pc;
    logic [36:0] chunk_sum;       // each ten-bit chunk of pc plus one
    logic [2:0]  chunk_full;      // each lower chunk all ones
    logic        subtract;
    logic [9:0]  result_select;   // one-hot, decoded in the read stage
  } execute_t;

  // result select positions
  localparam int SELECT_SUM = 0;
  localparam int SELECT_AND = 1;
  localparam int SELECT_OR = 2;
  localparam int SELECT_XOR = 3;
  localparam int SELECT_SLL = 4;
  localparam int SELECT_SRL = 5;
  localparam int SELECT_SRA = 6;
  localparam int SELECT_SLT = 7;
  localparam int SELECT_SLTU = 8;
  localparam int SELECT_LINK = 9;

  // READ STAGE OPERANDS
  execute_t    ex_next;
  logic [63:0] b_read;

  assign b_read = (rr_op.rs2_valid || rr_op.unit == UNIT_BRANCH) ? b_value : {{32{rr_op.imm[31]}}, rr_op.imm};

  always_comb begin
    ex_next.unit = rr_op.unit;
    ex_next.func = rr_op.func;
    ex_next.rd_valid = rr_op.rd_valid;
    ex_next.rd = rr_op.rd;
    ex_next.tag = rr_op.tag;
    ex_next.a_bypass = rr_op.a_bypass;
    ex_next.b_bypass = rr_op.b_bypass;
    ex_next.imm = rr_op.imm;
    ex_next.target_direct = rr_op.pc + {{7{rr_op.imm[31]}}, rr_op.imm[31:2]};
    ex_next.pc = rr_op.pc;

    // The next op in program order is a younger slot of the bundle or else the queue head.
    // When it is already known here, the fall-through and direct-target compares are made
    // here, on registers, without carry chains.
    ex_next.expected_valid = rr_op.successor_valid || queue_head_valid;
    ex_next.expected_pc = rr_op.successor_valid ? rr_op.successor_pc : queue_head_pc;
    ex_next.direct_mismatch = !sum_matches(rr_op.pc, {{7{rr_op.imm[31]}}, rr_op.imm[31:2]}, 1'b0, ex_next.expected_pc);
    ex_next.sequential_mismatch = !sum_matches(rr_op.pc, 37'd1, 1'b0, ex_next.expected_pc);

    // The address increment is split over two stages, so synthesis cannot ripple it across
    // the whole width: chunk sums here, the carry select in the execute stage.
    ex_next.chunk_sum = {rr_op.pc[36:30] + 7'd1, rr_op.pc[29:20] + 10'd1, rr_op.pc[19:10] + 10'd1, rr_op.pc[9:0] + 10'd1};
    ex_next.chunk_full = {&rr_op.pc[29:20], &rr_op.pc[19:10], &rr_op.pc[9:0]};

    ex_next.subtract = rr_op.func[3:0] == INT_SUB || rr_op.func[3:0] == INT_SLT || rr_op.func[3:0] == INT_SLTU;
    ex_next.result_select = '0;
    if (rr_op.unit == UNIT_BRANCH) begin
      ex_next.result_select[SELECT_LINK] = HAS_BRANCH;
    end else begin
      case (rr_op.func[3:0])
        INT_ADD: ex_next.result_select[SELECT_SUM] = 1'b1;
        INT_SUB: ex_next.result_select[SELECT_SUM] = 1'b1;
        INT_AND: ex_next.result_select[SELECT_AND] = 1'b1;
        INT_OR: ex_next.result_select[SELECT_OR] = 1'b1;
        INT_XOR: ex_next.result_select[SELECT_XOR] = 1'b1;
        INT_SLL: ex_next.result_select[SELECT_SLL] = 1'b1;
        INT_SRL: ex_next.result_select[SELECT_SRL] = 1'b1;
        INT_SRA: ex_next.result_select[SELECT_SRA] = 1'b1;
        INT_SLT: ex_next.result_select[SELECT_SLT] = 1'b1;
        INT_SLTU: ex_next.result_select[SELECT_SLTU] = 1'b1;
        default: ex_next.result_select = '0;
      endcase
    end
  end

  // Source enables and bank ports were used by the crossbar in the read stage.
  logic unused_read_fields;
  assign unused_read_fields = ^{rr_op.rs1_valid, rr_op.a_select, rr_op.b_select};

  // EXECUTE REGISTERS
  execute_t    ex_op;
  logic [63:0] ex_a_stored;
  logic [63:0] ex_b_stored;
  logic        ex_valid;
  logic        ex_clk;
  logic        ex_killed;
  logic        ex_live;

  iex_clock_gate ex_gate (
    .clk         (cluster_clk),
    .enable      ((rr_valid && !hold) || gate_force),
    .test_enable (scan_en),
    .gated_clk   (ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex_op <= ex_next;
    ex_a_stored <= a_value;
    ex_b_stored <= b_read;
  end

  assign ex_killed = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, ex_op.tag);
  assign ex_live = ex_valid && !ex_killed;

  // BYPASS
  always_comb begin
    ex_a = ex_a_stored;
    if (ex_op.a_bypass[0]) begin
      ex_a = a0_w_data;
    end
    if (ex_op.a_bypass[1]) begin
      ex_a = a1_w_data;
    end

    ex_b = ex_b_stored;
    if (ex_op.b_bypass[0]) begin
      ex_b = a0_w_data;
    end
    if (ex_op.b_bypass[1]) begin
      ex_b = a1_w_data;
    end
  end

  // ALU
  logic [64:0] sum;
  logic        less_signed;
  logic        less_unsigned;
  logic [63:0] shift_arithmetic;
  logic [63:0] alu_result;

  assign shift_arithmetic = $signed(ex_a) >>> ex_b[5:0];
  assign sum = {1'b0, ex_a} + {1'b0, ex_op.subtract ? ~ex_b : ex_b} + 65'(ex_op.subtract);
  assign less_signed = (ex_a[63] != ex_b[63]) ? ex_a[63] : sum[63];
  assign less_unsigned = !sum[64];

  // One-hot select, so the adder output passes a single AND-OR level.
  always_comb begin
    alu_result = {64{ex_op.result_select[SELECT_SUM]}} & sum[63:0];
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_AND]}} & (ex_a & ex_b));
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_OR]}} & (ex_a | ex_b));
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_XOR]}} & (ex_a ^ ex_b));
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_SLL]}} & (ex_a << ex_b[5:0]));
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_SRL]}} & (ex_a >> ex_b[5:0]));
    alu_result = alu_result | ({64{ex_op.result_select[SELECT_SRA]}} & shift_arithmetic);
    alu_result[0] = alu_result[0] | (ex_op.result_select[SELECT_SLT] && less_signed) |
                    (ex_op.result_select[SELECT_SLTU] && less_unsigned);
  end

  // BRANCH
  logic [63:0] result;
  logic [36:0] sequential;

  logic [3:0]  chunk_carry;
  logic [36:0] chunk_sum;
  logic [36:0] execute_pc;

  assign chunk_sum = ex_op.chunk_sum;
  assign execute_pc = ex_op.pc;

  assign chunk_carry = {&ex_op.chunk_full[2:0], &ex_op.chunk_full[1:0], ex_op.chunk_full[0], 1'b1};

  always_comb begin
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      sequential[bit_index] = chunk_carry[bit_index / 10] ? chunk_sum[bit_index] : execute_pc[bit_index];
    end
  end

  if (HAS_BRANCH) begin : gen_branch
    logic [63:0] link;

    iex_branch branch (
      .func              (ex_op.func[3:0]),
      .a                 (ex_a),
      .c                 (ex_b),
      .imm               (ex_op.imm),
      .target_direct     (ex_op.target_direct),
      .sequential        (sequential),
      .pc                  (execute_pc),
      .expected_valid      (ex_op.expected_valid),
      .expected_pc         (ex_op.expected_pc),
      .direct_mismatch     (ex_op.direct_mismatch),
      .sequential_mismatch (ex_op.sequential_mismatch),
      .queue_head_valid    (queue_head_valid),
      .queue_head_pc       (queue_head_pc),
      .next_pc           (branch_next),
      .link              (link),
      .has_successor         (branch_has_successor),
      .taken                 (branch_taken),
      .target_mismatch       (branch_target_mismatch),
      .fall_through_mismatch (branch_sequential_mismatch)
    );

    assign branch_valid = ex_live && ex_op.unit == UNIT_BRANCH;
    assign branch_tag = ex_op.tag;
    assign result = alu_result | ({64{ex_op.result_select[SELECT_LINK]}} & link);
  end else begin : gen_no_branch
    logic unused;

    assign unused = ^{ex_op.imm, ex_op.expected_valid, ex_op.expected_pc, ex_op.direct_mismatch,
                      ex_op.sequential_mismatch, ex_op.target_direct, sequential};
    assign branch_valid = 1'b0;
    assign branch_tag = '0;
    assign branch_next = '0;
    assign branch_taken = 1'b0;
    assign branch_target_mismatch = 1'b0;
    assign branch_sequential_mismatch = 1'b0;
    assign branch_has_successor = 1'b0;
    assign result = alu_result;
  end

  // COMPLEX
  assign ex_complex_valid = ex_live && ex_op.unit == UNIT_COMPLEX;
  assign ex_complex_func = ex_op.func;
  assign ex_complex_rd = ex_op.rd;
  assign ex_complex_tag = ex_op.tag;
  assign ex_complex_killed = ex_valid && ex_killed && ex_op.unit == UNIT_COMPLEX;

  // RESULT REGISTER
  logic w_valid;
  logic w_next;
  tag_t w_tag;
  logic w_clk;
  logic w_killed;
  logic w_blocked;

  assign w_next = ex_live && ex_op.rd_valid && (ex_op.unit == UNIT_INTEGER || ex_op.unit == UNIT_BRANCH);

  iex_clock_gate w_gate (
    .clk         (cluster_clk),
    .enable      ((w_next && !hold) || gate_force),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_rd <= ex_op.rd;
    w_tag <= ex_op.tag;
    w_data <= result;
  end

  // No write of an op younger than a memory op whose translation failed.
  assign w_killed = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, w_tag);
  assign w_blocked = xlate_fail && tag_younger(w_tag, xlate_tag);
  assign w_write = w_valid && !w_killed && !w_blocked;
  assign w_through = w_valid;

  // STAGE VALIDS
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      ex_valid <= 1'b0;
      w_valid <= 1'b0;
    end else if (hold) begin
      ex_valid <= ex_live;
      w_valid <= w_valid && !w_killed;
    end else begin
      ex_valid <= rr_valid;
      w_valid <= w_next;
    end
  end

  assign busy = (ex_valid || w_valid) && !hold;

endmodule
