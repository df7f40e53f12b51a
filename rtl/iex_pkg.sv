// Shared types, operation fields, function codes and age compares of the slice.
package iex_pkg;

  // OPERATION FORMAT
  typedef struct packed {
    logic [1:0]  unit;
    logic [6:0]  func;
    logic        rd_valid;
    logic [4:0]  rd;
    logic        rs1_valid;
    logic [4:0]  rs1;
    logic        rs2_valid;
    logic [4:0]  rs2;
    logic [31:0] imm;
    logic [36:0] pc;        // address bits 38:2
  } op_t;

  localparam int OP_WIDTH = 96;

  // unit codes
  localparam logic [1:0] UNIT_INTEGER = 2'd0;
  localparam logic [1:0] UNIT_BRANCH = 2'd1;
  localparam logic [1:0] UNIT_MEMORY = 2'd2;
  localparam logic [1:0] UNIT_COMPLEX = 2'd3;

  // integer functions
  localparam logic [3:0] INT_ADD = 4'd0;
  localparam logic [3:0] INT_SUB = 4'd1;
  localparam logic [3:0] INT_AND = 4'd2;
  localparam logic [3:0] INT_OR = 4'd3;
  localparam logic [3:0] INT_XOR = 4'd4;
  localparam logic [3:0] INT_SLL = 4'd5;
  localparam logic [3:0] INT_SRL = 4'd6;
  localparam logic [3:0] INT_SRA = 4'd7;
  localparam logic [3:0] INT_SLT = 4'd8;
  localparam logic [3:0] INT_SLTU = 4'd9;

  // branch functions
  localparam logic [3:0] BRANCH_EQ = 4'd0;
  localparam logic [3:0] BRANCH_NE = 4'd1;
  localparam logic [3:0] BRANCH_LT = 4'd4;
  localparam logic [3:0] BRANCH_GE = 4'd5;
  localparam logic [3:0] BRANCH_LTU = 4'd6;
  localparam logic [3:0] BRANCH_GEU = 4'd7;
  localparam logic [3:0] BRANCH_JAL = 4'd8;
  localparam logic [3:0] BRANCH_JALR = 4'd9;

  // memory function bits
  localparam int MEMORY_STORE_BIT = 3;
  localparam int MEMORY_UNSIGNED_BIT = 2;

  // pipe slots
  localparam int PIPE_A0 = 0;
  localparam int PIPE_A1 = 1;
  localparam int PIPE_M = 2;

  // ISSUED OPERATION
  // One pipe slot of the register-read stage, as the grouper registers it.
  typedef struct packed {
    logic [1:0]  unit;
    logic [6:0]  func;
    logic        rd_valid;
    logic [4:0]  rd;
    logic        rs1_valid;
    logic        rs2_valid;
    logic [31:0] imm;
    logic [36:0] pc;
    logic [5:0]  tag;
    logic [1:0]  a_bypass;        // bit 0 A0 W, bit 1 A1 W
    logic [1:0]  b_bypass;
    logic [3:0]  a_select;        // read enable and bank port of operand a
    logic [3:0]  b_select;
    logic        successor_valid; // next operation is in the same bundle
    logic [36:0] successor_pc;
  } issue_t;

  // complex dispatch credits after reset
  localparam int CPX_CREDITS = 4;

  // SUM COMPARE
  // Whether addend_a + addend_b + carry_in equals total, without a carry chain: each bit's
  // needed carry in must equal the carry out of the bit below, given the total's bit there.
  function automatic logic sum_matches(input logic [36:0] addend_a, input logic [36:0] addend_b,
                                       input logic carry_in, input logic [36:0] total);
    logic [36:0] needed_carry;
    logic [35:0] carry_out;
    needed_carry = addend_a ^ addend_b ^ total;
    carry_out = (addend_a[35:0] & addend_b[35:0]) | ((addend_a[35:0] | addend_b[35:0]) & ~total[35:0]);
    return needed_carry == {carry_out, carry_in};
  endfunction

  // AGE TAGS
  // Bits 5:2 count issued bundles and wrap; bits 1:0 give the slot in the bundle.
  // Fewer than eight bundles are ever in flight, so a sequence difference of 1 to 7 is younger.
  typedef logic [5:0] tag_t;

  function automatic logic tag_younger(input tag_t tag, input tag_t reference);
    logic [3:0] distance;
    distance = tag[5:2] - reference[5:2];
    if (distance == 4'd0) begin
      return tag[1:0] > reference[1:0];
    end
    return !distance[3];
  endfunction

  function automatic logic tag_killed(input logic cancel_valid, input tag_t cancel_tag,
                                      input logic cancel_inclusive, input tag_t tag);
    return cancel_valid && (tag_younger(tag, cancel_tag) || (cancel_inclusive && tag == cancel_tag));
  endfunction

endpackage
