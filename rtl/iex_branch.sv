// Branch resolution in the execute stage of pipe A1.
module iex_branch
  import iex_pkg::*;
(
  input  logic [3:0]  func,
  input  logic [63:0] a,
  input  logic [63:0] c,
  input  logic [31:0] imm,
  input  logic [36:0] pc,
  input  logic [36:0] target_direct,        // pc + offset
  input  logic [36:0] sequential,           // pc + 4

  // next operation in program order, if the read stage found it
  input  logic        expected_valid,
  input  logic [36:0] expected_pc,
  input  logic        direct_mismatch,      // pc + offset differs from it
  input  logic        sequential_mismatch,  // pc + 4 differs from it

  // otherwise the queue head, where it arrives after the read stage
  input  logic        queue_head_valid,
  input  logic [36:0] queue_head_pc,

  output logic [36:0] next_pc,
  output logic [63:0] link,
  output logic        has_successor,
  output logic        taken,
  output logic        target_mismatch,
  output logic        fall_through_mismatch
);

  // CONDITION
  logic equal;
  logic less_signed;
  logic less_unsigned;

  assign equal = a == c;
  assign less_signed = $signed(a) < $signed(c);
  assign less_unsigned = a < c;

  always_comb begin
    case (func)
      BRANCH_EQ: taken = equal;
      BRANCH_NE: taken = !equal;
      BRANCH_LT: taken = less_signed;
      BRANCH_GE: taken = !less_signed;
      BRANCH_LTU: taken = less_unsigned;
      BRANCH_GEU: taken = !less_unsigned;
      BRANCH_JAL: taken = 1'b1;
      BRANCH_JALR: taken = 1'b1;
      default: taken = 1'b0;
    endcase
  end

  // TARGETS
  logic [38:0] offset;
  logic [38:0] register_sum;
  logic [36:0] target;

  assign offset = {{7{imm[31]}}, imm};
  assign register_sum = a[38:0] + offset;
  assign target = func == BRANCH_JALR ? register_sum[38:2] : target_direct;
  assign next_pc = taken ? target : sequential;
  assign link = {25'd0, sequential, 2'b00};

  // SUCCESSOR COMPARE
  // Compares against the queue head use registers only. The register target is compared
  // without waiting for its sum; its bits 1:0 only give a carry.
  logic [36:0] expected;
  logic        head_direct_mismatch;
  logic        head_sequential_mismatch;
  logic        low_carry;
  logic        register_matches;

  assign expected = expected_valid ? expected_pc : queue_head_pc;
  assign has_successor = expected_valid || queue_head_valid;
  assign head_direct_mismatch = target_direct != queue_head_pc;
  assign head_sequential_mismatch = !sum_matches(pc, 37'd1, 1'b0, queue_head_pc);

  assign low_carry = (a[1] && offset[1]) || ((a[1] || offset[1]) && a[0] && offset[0]);
  assign register_matches = sum_matches(a[38:2], offset[38:2], low_carry, expected);

  always_comb begin
    if (func == BRANCH_JALR) begin
      target_mismatch = !register_matches;
    end else if (expected_valid) begin
      target_mismatch = direct_mismatch;
    end else begin
      target_mismatch = head_direct_mismatch;
    end
  end

  assign fall_through_mismatch = expected_valid ? sequential_mismatch : head_sequential_mismatch;

  logic [1:0] unused_sum;
  assign unused_sum = register_sum[1:0];

endmodule
