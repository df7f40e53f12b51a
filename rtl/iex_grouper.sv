// Grouper that issues the longest legal prefix of the queue head and registers the read stage.
module iex_grouper
  import iex_pkg::*;
(
  input  logic        cluster_clk,
  input  logic        reset,
  input  logic        gate_force,
  input  logic        scan_en,

  input  op_t [2:0]   head_op,
  input  logic [2:0]  head_valid,

  // a load's registered hit and a complex return free their register in the same cycle
  input  logic [31:0] load_pending,
  input  logic [31:0] complex_pending,
  input  logic        load_ready_valid,
  input  logic [4:0]  load_ready_rd,
  input  logic        complex_return_valid,
  input  logic [4:0]  complex_return_rd,
  input  logic        credit_available,
  input  logic        hold,
  input  logic        memory_issue_ok,
  input  logic        store_issue_ok,

  input  logic        cancel_valid,
  input  tag_t        cancel_tag,
  input  logic        cancel_inclusive,

  output logic [1:0]  issue_count,
  output logic        issue_load,
  output logic        issue_complex,
  output logic [4:0]  issue_rd_load,
  output logic [4:0]  issue_rd_complex,
  output tag_t        issue_tag_load,

  output issue_t [2:0] rr_op,
  output logic [2:0]  rr_valid,
  output logic [2:0]  rr_read_address [8],
  output logic        rr_complex_killed,
  output logic [4:0]  rr_complex_killed_rd,
  output logic        busy
);

  // FIELDS
  logic [1:0]  head_unit [3];
  logic [6:0]  head_func [3];
  logic [2:0]  head_rd_valid;
  logic [4:0]  head_rd [3];
  logic [2:0]  head_rs1_valid;
  logic [4:0]  head_rs1 [3];
  logic [2:0]  head_rs2_valid;
  logic [4:0]  head_rs2 [3];
  logic [36:0] head_pc [3];
  logic [1:0]  rr_unit [3];
  logic [2:0]  rr_rd_valid;
  logic [4:0]  rr_rd [3];
  tag_t        rr_tag [3];

  for (genvar op = 0; op < 3; op++) begin : gen_fields
    assign head_unit[op] = head_op[op].unit;
    assign head_func[op] = head_op[op].func;
    assign head_rd_valid[op] = head_op[op].rd_valid;
    assign head_rd[op] = head_op[op].rd;
    assign head_rs1_valid[op] = head_op[op].rs1_valid;
    assign head_rs1[op] = head_op[op].rs1;
    assign head_rs2_valid[op] = head_op[op].rs2_valid;
    assign head_rs2[op] = head_op[op].rs2;
    assign head_pc[op] = head_op[op].pc;
    assign rr_unit[op] = rr_op[op].unit;
    assign rr_rd_valid[op] = rr_op[op].rd_valid;
    assign rr_rd[op] = rr_op[op].rd;
    assign rr_tag[op] = rr_op[op].tag;
  end

  // HEAD DECODE
  logic [2:0] is_memory;
  logic [2:0] is_branch;
  logic [2:0] is_complex;
  logic [2:0] is_integer_class;
  logic [2:0] is_store;

  always_comb begin
    for (int op = 0; op < 3; op++) begin
      is_memory[op] = head_unit[op] == UNIT_MEMORY;
      is_branch[op] = head_unit[op] == UNIT_BRANCH;
      is_complex[op] = head_unit[op] == UNIT_COMPLEX;
      is_integer_class[op] = !is_memory[op];
      is_store[op] = is_memory[op] && head_func[op][MEMORY_STORE_BIT];
    end
  end

  // SCOREBOARD LOOKUP
  // The pending flops are selected while the returning register numbers are compared alongside.
  function automatic logic register_free(input logic [4:0] number);
    return (!load_pending[number] || (load_ready_valid && load_ready_rd == number)) &&
           (!complex_pending[number] || (complex_return_valid && complex_return_rd == number));
  endfunction

  // SOURCES
  // Sources in program order: op0 rs1, op0 rs2, op1 rs1, op1 rs2, op2 rs1, op2 rs2.
  logic [4:0] source_register [6];
  logic [5:0] source_valid;
  logic [5:0] source_bypass_a0;
  logic [5:0] source_bypass_a1;
  logic [5:0] source_counted;
  logic [5:0] source_ready;
  logic       rr_a0_writes;
  logic       rr_a1_writes;
  logic [2:0] rr_valid_stored;

  // A cancel stops issue, so the stored valid bits are enough here.
  assign rr_a0_writes = rr_valid_stored[PIPE_A0] && rr_rd_valid[PIPE_A0] &&
                        (rr_unit[PIPE_A0] == UNIT_INTEGER || rr_unit[PIPE_A0] == UNIT_BRANCH);
  assign rr_a1_writes = rr_valid_stored[PIPE_A1] && rr_rd_valid[PIPE_A1] &&
                        (rr_unit[PIPE_A1] == UNIT_INTEGER || rr_unit[PIPE_A1] == UNIT_BRANCH);

  always_comb begin
    for (int op = 0; op < 3; op++) begin
      source_register[2*op] = head_rs1[op];
      source_register[2*op+1] = head_rs2[op];
      source_valid[2*op] = head_rs1_valid[op];
      source_valid[2*op+1] = head_rs2_valid[op];
    end

    for (int source = 0; source < 6; source++) begin
      source_bypass_a0[source] = source_valid[source] && rr_a0_writes && source_register[source] == rr_rd[PIPE_A0];
      source_bypass_a1[source] = source_valid[source] && rr_a1_writes && source_register[source] == rr_rd[PIPE_A1];
      source_counted[source] = source_valid[source] && !source_bypass_a0[source] && !source_bypass_a1[source];
      source_ready[source] = !source_valid[source] || register_free(source_register[source]);
    end
  end

  // PAIRWISE REGISTER COMPARES
  logic same_register [6][6];
  logic same_bank [6][6];

  always_comb begin
    for (int first = 0; first < 6; first++) begin
      for (int second = 0; second < 6; second++) begin
        same_register[first][second] = source_register[first] == source_register[second];
        same_bank[first][second] = source_register[first][1:0] == source_register[second][1:0];
      end
    end
  end

  // BANK RULE
  // At most two distinct registers per bank, counting only register-file reads.
  logic bank_ok_two;
  logic bank_ok_three;

  always_comb begin
    bank_ok_two = 1'b1;
    bank_ok_three = 1'b1;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        for (int third = second + 1; third < 6; third++) begin
          if (source_counted[first] && source_counted[second] && source_counted[third] &&
              same_bank[first][second] && same_bank[first][third] &&
              !same_register[first][second] && !same_register[first][third] &&
              !same_register[second][third]) begin
            bank_ok_three = 1'b0;
            if (third < 4) begin
              bank_ok_two = 1'b0;
            end
          end
        end
      end
    end
  end

  // BANK PORT ASSIGNMENT
  // The first register read from a bank takes port 0, a different one port 1.
  logic [5:0] source_port;
  logic [3:0] source_select [6];

  always_comb begin
    for (int source = 0; source < 6; source++) begin
      logic found;
      found = 1'b0;
      source_port[source] = 1'b0;
      for (int earlier = 0; earlier < source; earlier++) begin
        if (!found && source_counted[earlier] && same_bank[earlier][source]) begin
          found = 1'b1;
          source_port[source] = !same_register[earlier][source];
        end
      end
      source_select[source] = {source_counted[source], source_register[source][1:0], source_port[source]};
    end
  end

  logic [2:0] read_address [8];

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic found;
      found = 1'b0;
      read_address[port] = 3'd0;
      for (int source = 0; source < 6; source++) begin
        if (!found && source_select[source] == {1'b1, 3'(port)}) begin
          found = 1'b1;
          read_address[port] = source_register[source][4:2];
        end
      end
    end
  end

  // HAZARDS
  logic [2:0] sources_ready;
  logic [2:0] destination_free;
  logic       conflict_one_zero;
  logic       conflict_two_zero;
  logic       conflict_two_one;

  function automatic logic depends_on(input logic [1:0] younger, input logic [1:0] older);
    return head_rd_valid[older] &&
           ((head_rs1_valid[younger] && head_rs1[younger] == head_rd[older]) ||
            (head_rs2_valid[younger] && head_rs2[younger] == head_rd[older]) ||
            (head_rd_valid[younger] && head_rd[younger] == head_rd[older]));
  endfunction

  always_comb begin
    for (int op = 0; op < 3; op++) begin
      sources_ready[op] = source_ready[2*op] && source_ready[2*op+1];
      destination_free[op] = !head_rd_valid[op] || register_free(head_rd[op]);
    end

    conflict_one_zero = depends_on(1, 0);
    conflict_two_zero = depends_on(2, 0);
    conflict_two_one = depends_on(2, 1);
  end

  // PORT RULES
  logic [2:0] resources_ok;
  logic       ports_ok_two;
  logic       ports_ok_three;
  logic [1:0] integer_class_count;

  always_comb begin
    for (int op = 0; op < 3; op++) begin
      resources_ok[op] = 1'b1;
      if (is_memory[op]) begin
        resources_ok[op] = memory_issue_ok && (!is_store[op] || store_issue_ok);
      end
      if (is_complex[op]) begin
        resources_ok[op] = credit_available;
      end
    end

    integer_class_count = 2'(is_integer_class[0]) + 2'(is_integer_class[1]);

    ports_ok_two = !(is_memory[0] && is_memory[1]) &&
                   !(is_branch[0] && is_branch[1]) &&
                   !(is_complex[0] && is_complex[1]);

    ports_ok_three = ports_ok_two &&
                     !(is_memory[2] && (is_memory[0] || is_memory[1])) &&
                     !(is_integer_class[2] && integer_class_count == 2'd2) &&
                     !(is_branch[2] && (is_branch[0] || is_branch[1])) &&
                     !(is_complex[2] && (is_complex[0] || is_complex[1]));
  end

  // BUNDLE SIZE
  logic [2:0] op_ok;
  logic       issue_allowed;

  assign issue_allowed = !hold && !cancel_valid && !reset;

  assign op_ok[0] = head_valid[0] && sources_ready[0] && destination_free[0] && resources_ok[0];

  assign op_ok[1] = head_valid[1] && sources_ready[1] && destination_free[1] && resources_ok[1] &&
                    !conflict_one_zero && ports_ok_two && bank_ok_two;

  assign op_ok[2] = head_valid[2] && sources_ready[2] && destination_free[2] && resources_ok[2] &&
                    !conflict_two_zero && !conflict_two_one && ports_ok_three && bank_ok_three;

  logic       issue_first;
  logic       issue_second;
  logic       issue_third;
  logic [2:0] issued;

  assign issue_first = issue_allowed && op_ok[0];
  assign issue_second = issue_first && op_ok[1];
  assign issue_third = issue_second && op_ok[2];
  assign issued = {issue_third, issue_second, issue_first};

  assign issue_count = 2'(issued[0]) + 2'(issued[1]) + 2'(issued[2]);

  // PIPE ASSIGNMENT
  // The first integer-class op takes A0, or A1 when it is a branch; the second takes the other.
  logic [2:0] to_a1;
  logic [2:0] pipe_select [3];

  always_comb begin
    to_a1[0] = is_branch[0];
    if (is_integer_class[0]) begin
      to_a1[1] = !to_a1[0];
    end else begin
      to_a1[1] = is_branch[1];
    end
    if (is_integer_class[0]) begin
      to_a1[2] = !to_a1[0];
    end else if (is_integer_class[1]) begin
      to_a1[2] = !to_a1[1];
    end else begin
      to_a1[2] = is_branch[2];
    end

    for (int op = 0; op < 3; op++) begin
      pipe_select[PIPE_A0][op] = is_integer_class[op] && !to_a1[op];
      pipe_select[PIPE_A1][op] = is_integer_class[op] && to_a1[op];
      pipe_select[PIPE_M][op] = is_memory[op];
    end
  end

  // ISSUE RECORDS
  logic [3:0] sequence_number;
  issue_t [2:0] prepared;
  issue_t [2:0] rr_next;
  logic [2:0] rr_valid_next;

  tag_t op_tag [3];

  for (genvar op = 0; op < 3; op++) begin : gen_prepared
    assign op_tag[op] = {sequence_number, 2'(op)};
    assign prepared[op].unit = head_unit[op];
    assign prepared[op].func = head_func[op];
    assign prepared[op].rd_valid = head_rd_valid[op];
    assign prepared[op].rd = head_rd[op];
    assign prepared[op].rs1_valid = head_rs1_valid[op];
    assign prepared[op].rs2_valid = head_rs2_valid[op];
    assign prepared[op].imm = head_op[op].imm;
    assign prepared[op].pc = head_pc[op];
    assign prepared[op].tag = op_tag[op];
    assign prepared[op].a_bypass = {source_bypass_a1[2*op], source_bypass_a0[2*op]};
    assign prepared[op].b_bypass = {source_bypass_a1[2*op+1], source_bypass_a0[2*op+1]};
    assign prepared[op].a_select = source_select[2*op];
    assign prepared[op].b_select = source_select[2*op+1];
    assign prepared[op].successor_valid = op < 2 ? issued[(op + 1) % 3] : 1'b0;
    assign prepared[op].successor_pc = head_pc[(op + 1) % 3];
  end

  for (genvar pipe = 0; pipe < 3; pipe++) begin : gen_rr_next
    assign rr_next[pipe] = pipe_select[pipe][0] ? prepared[0] : (pipe_select[pipe][1] ? prepared[1] : prepared[2]);
    assign rr_valid_next[pipe] = (pipe_select[pipe] & issued) != 3'b000;
  end

  // SCOREBOARD SETS
  always_comb begin
    issue_load = 1'b0;
    issue_rd_load = head_rd[0];
    issue_tag_load = op_tag[0];
    issue_complex = 1'b0;
    issue_rd_complex = head_rd[0];
    for (int op = 0; op < 3; op++) begin
      if (issued[op] && is_memory[op] && !is_store[op] && head_rd_valid[op]) begin
        issue_load = 1'b1;
        issue_rd_load = head_rd[op];
        issue_tag_load = op_tag[op];
      end
      if (issued[op] && is_complex[op]) begin
        issue_complex = 1'b1;
        issue_rd_complex = head_rd[op];
      end
    end
  end

  // READ STAGE REGISTERS
  logic       rr_clk;
  logic       rr_load;
  logic [2:0] rr_killed;

  assign rr_load = !hold && head_valid[0];

  iex_clock_gate rr_gate (
    .clk         (cluster_clk),
    .enable      (rr_load || gate_force),
    .test_enable (scan_en),
    .gated_clk   (rr_clk)
  );

  always_ff @(posedge rr_clk) begin
    rr_op <= rr_next;
    for (int port = 0; port < 8; port++) begin
      rr_read_address[port] <= read_address[port];
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      rr_killed[pipe] = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, rr_tag[pipe]);
    end
  end

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      rr_valid_stored <= '0;
      sequence_number <= '0;
    end else if (hold) begin
      rr_valid_stored <= rr_valid_stored & ~rr_killed;
    end else begin
      rr_valid_stored <= rr_valid_next;
      if (issued[0]) begin
        sequence_number <= sequence_number + 4'd1;
      end
    end
  end

  assign rr_valid = rr_valid_stored & ~rr_killed;

  // COMPLEX CANCEL
  always_comb begin
    rr_complex_killed = 1'b0;
    rr_complex_killed_rd = rr_rd[PIPE_A0];
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (rr_valid_stored[pipe] && rr_killed[pipe] && rr_unit[pipe] == UNIT_COMPLEX) begin
        rr_complex_killed = 1'b1;
        rr_complex_killed_rd = rr_rd[pipe];
      end
    end
  end

  assign busy = ((head_valid[0] || rr_valid_stored != 3'b000) && !hold) || cancel_valid;

endmodule
