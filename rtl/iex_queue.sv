// Decoded-operation queue that shifts so its three oldest entries sit in fixed registers.
module iex_queue
  import iex_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  cluster_clk,
  input  logic                  reset,
  input  logic                  gate_force,
  input  logic                  scan_en,

  input  logic [2:0]            dec_valid,
  input  logic [3*OP_WIDTH-1:0] dec_op,
  output logic                  dec_ready,

  input  logic [1:0]            issue_count,
  input  logic                  hold,
  input  logic                  flush,
  input  logic                  ready_block_next,

  output op_t [2:0]             head_op,
  output logic [2:0]            head_valid,
  output logic                  busy
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  op_t [QUEUE_DEPTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [COUNT_WIDTH-1:0] count;

  // INPUT REGISTER
  // The decode port goes straight into flops on the ungated clock. Their ops enter the queue
  // in the next cycle, all together, in the first cycle in which they fit behind the entries
  // left after issue. The ready flop guarantees that they fit whenever it accepts more.
  logic [2:0]            input_valid;
  logic [3*OP_WIDTH-1:0] input_op;
  logic                  input_clk;
  logic [1:0]            input_count;
  logic [3:0]            input_fits;
  logic                  input_enters;

  iex_clock_gate input_gate (
    .clk         (clk),
    .enable      ((dec_ready && dec_valid != 3'b000) || gate_force),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_op <= dec_op;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      input_valid <= '0;
    end else if (dec_ready) begin
      input_valid <= dec_valid;
    end else if (input_enters) begin
      input_valid <= '0;
    end
  end

  assign input_count = 2'(input_valid[0]) + 2'(input_valid[1]) + 2'(input_valid[2]);

  always_comb begin
    for (int shift = 0; shift < 4; shift++) begin
      input_fits[shift] = (COUNT_WIDTH + 2)'(count) + (COUNT_WIDTH + 2)'(input_count) <=
                          (COUNT_WIDTH + 2)'(QUEUE_DEPTH + shift);
    end
  end

  assign input_enters = input_fits[issue_count];

  // INCOMING SLOTS
  // Valid slots are packed towards slot 0 so that a gap is skipped.
  op_t [2:0]  slot_op;
  op_t [2:0]  incoming;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_op[slot] = input_op[OP_WIDTH*slot +: OP_WIDTH];
    end

    if (input_valid[0]) begin
      incoming[0] = slot_op[0];
    end else if (input_valid[1]) begin
      incoming[0] = slot_op[1];
    end else begin
      incoming[0] = slot_op[2];
    end

    if (input_valid[0] && input_valid[1]) begin
      incoming[1] = slot_op[1];
    end else begin
      incoming[1] = slot_op[2];
    end

    incoming[2] = slot_op[2];
  end

  // NEXT ENTRIES
  // Each shift amount gets its own candidate from early signals; the issue count picks last.
  op_t [3:0]              candidate_op [QUEUE_DEPTH];
  logic                   candidate_valid [QUEUE_DEPTH][4];
  op_t [QUEUE_DEPTH-1:0]  next_op;
  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_may_load;

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      for (int shift = 0; shift < 4; shift++) begin
        int                     position;
        logic [COUNT_WIDTH+1:0] slot_index;

        position = index + shift;
        slot_index = (COUNT_WIDTH + 2)'(position) - (COUNT_WIDTH + 2)'(count);

        candidate_op[index][shift] = incoming[slot_index[1:0] % 3];
        candidate_valid[index][shift] = slot_index < (COUNT_WIDTH + 2)'(input_count) && input_fits[shift];

        if (position < QUEUE_DEPTH) begin
          if (entry_valid[position]) begin
            candidate_op[index][shift] = entry[position];
            candidate_valid[index][shift] = 1'b1;
          end
        end
      end

      next_op[index] = candidate_op[index][issue_count];
      next_valid[index] = candidate_valid[index][issue_count] && !flush;
      entry_load[index] = next_valid[index] && (issue_count != 2'd0 || !entry_valid[index]);
      entry_may_load[index] = candidate_valid[index][0] || candidate_valid[index][1] || candidate_valid[index][2] || candidate_valid[index][3];
    end
  end

  // ENTRY REGISTERS
  // The gate opens on early signals alone, since a gate is clocked ahead of its
  // registers; the issue count then selects load or hold at the flops.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    logic entry_clk;
    op_t  stored;

    iex_clock_gate entry_gate (
      .clk         (cluster_clk),
      .enable      (entry_may_load[index] || gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load[index]) begin
        stored <= next_op[index];
      end
    end

    assign entry[index] = stored;
  end

  // OCCUPANCY
  always_ff @(posedge cluster_clk) begin
    if (reset || flush) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      entry_valid <= next_valid;
      count <= count - COUNT_WIDTH'(issue_count) + (input_enters ? COUNT_WIDTH'(input_count) : '0);
    end
  end

  // DECODE READY
  // The ready flop runs on the ungated clock, so it follows the queue even while the cluster is idle.
  // It is high when the queue and the input register hold at most QUEUE_DEPTH ops, so the input
  // register empties in that cycle whatever issues. Room is worked out for every issue count and
  // every number of ops offered, which select last, to keep the grouper and the port short.
  // A cancel lowers the port in its own cycle through one gate after the cancel flop, which keeps
  // branch resolution off the ready flop.
  logic [COUNT_WIDTH+1:0] held;
  logic [1:0]             offered_count;
  logic [3:0]             room [4];
  logic                   ready_next;
  logic                   ready_stored;

  assign held = (COUNT_WIDTH + 2)'(count) + (COUNT_WIDTH + 2)'(input_count);
  assign offered_count = dec_ready ? 2'(dec_valid[0]) + 2'(dec_valid[1]) + 2'(dec_valid[2]) : 2'd0;

  always_comb begin
    for (int shift = 0; shift < 4; shift++) begin
      for (int offered = 0; offered < 4; offered++) begin
        room[shift][offered] = held + (COUNT_WIDTH + 2)'(offered) <= (COUNT_WIDTH + 2)'(QUEUE_DEPTH + shift);
      end
    end
  end

  assign ready_next = (flush || room[issue_count][offered_count]) && !ready_block_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_stored <= 1'b0;
    end else begin
      ready_stored <= ready_next;
    end
  end

  assign dec_ready = ready_stored && !flush;

  // HEAD
  assign head_op[0] = entry[0];
  assign head_op[1] = entry[1];
  assign head_op[2] = entry[2];
  assign head_valid = entry_valid[2:0];

  // The input register wakes the cluster only when its ops can enter without an issue.
  assign busy = (input_valid != 3'b000 && input_fits[0]) || flush || (entry_valid[0] && !hold);

endmodule
