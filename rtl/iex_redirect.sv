// Cancels from mispredicted branches and translation misses, and the redirect port.
module iex_redirect
  import iex_pkg::*;
(
  input  logic        clk,
  input  logic        cluster_clk,
  input  logic        reset,
  input  logic        hold,

  // branch in the execute stage of A1
  input  logic        branch_valid,
  input  tag_t        branch_tag,
  input  logic [36:0] branch_next,
  input  logic        branch_taken,
  input  logic        branch_target_mismatch,
  input  logic        branch_sequential_mismatch,
  input  logic        branch_has_successor,

  // oldest op of the queue
  input  logic        queue_head_valid,
  input  logic [36:0] queue_head_pc,

  // translation status of the memory op in DC
  input  logic        xlate_fail,
  input  tag_t        xlate_tag,
  input  logic [36:0] xlate_pc,

  input  logic        mem_tlb_refill_valid,
  input  logic        mem_tlb_refill_fault,

  output logic        cancel_valid,
  output tag_t        cancel_tag,
  output logic        cancel_inclusive,

  output logic        rdr_valid,
  output logic [63:0] rdr_target,

  output logic        ready_block_next,
  output logic        busy
);

  // BRANCH WAITING FOR ITS SUCCESSOR
  // A branch resolved with nothing behind it keeps its next address here until the next
  // operation reaches the queue head.
  logic        waiting_valid;
  logic [36:0] waiting_next;
  tag_t        waiting_tag;
  logic        waiting_set;
  logic        waiting_resolved;
  logic        waiting_mismatch;

  assign waiting_set = branch_valid && !hold && !branch_has_successor;
  assign waiting_resolved = waiting_valid && queue_head_valid && !hold && !cancel_valid;
  assign waiting_mismatch = waiting_resolved && waiting_next != queue_head_pc;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else if (waiting_set) begin
      waiting_valid <= 1'b1;
    end else if (waiting_resolved || cancel_valid) begin
      waiting_valid <= 1'b0;
    end
  end

  // Loaded for every resolving branch, which keeps the successor compare off the enable.
  always_ff @(posedge cluster_clk) begin
    if (branch_valid && !hold && !waiting_valid) begin
      waiting_next <= branch_next;
      waiting_tag <= branch_tag;
    end
  end

  // CANCEL
  // A committed translation miss is always older than a branch resolved in the same cycle.
  // The branch condition arrives last, so it selects between two prepared outcomes.
  logic        tlb_commit;
  logic        resolving;
  logic        mispredict_if_taken;
  logic        mispredict_if_not_taken;
  logic        mispredict;
  logic        cancel_next;
  logic [36:0] mispredict_target;

  assign tlb_commit = xlate_fail && !hold;
  assign resolving = branch_valid && !hold && branch_has_successor;
  assign mispredict_if_taken = resolving && branch_target_mismatch;
  assign mispredict_if_not_taken = resolving && branch_sequential_mismatch;
  assign mispredict = branch_taken ? mispredict_if_taken : mispredict_if_not_taken;
  assign cancel_next = tlb_commit || waiting_mismatch || mispredict;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= cancel_next;
    end
  end

  // The tag and target follow the only possible source each cycle; the late mismatch gates only
  // the valid bit. A waiting branch leaves the execute stage empty of branches.
  always_ff @(posedge cluster_clk) begin
    if (tlb_commit) begin
      cancel_tag <= xlate_tag;
      cancel_inclusive <= 1'b1;
    end else if (waiting_valid) begin
      cancel_tag <= waiting_tag;
      cancel_inclusive <= 1'b0;
      mispredict_target <= waiting_next;
    end else if (branch_valid) begin
      cancel_tag <= branch_tag;
      cancel_inclusive <= 1'b0;
      mispredict_target <= branch_next;
    end
  end

  // TRANSLATION WAIT
  logic        tlb_wait;
  logic [36:0] tlb_pc;
  logic        tlb_wait_next;

  assign tlb_wait_next = tlb_commit || (tlb_wait && !mem_tlb_refill_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      tlb_wait <= 1'b0;
    end else begin
      tlb_wait <= tlb_wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tlb_commit) begin
      tlb_pc <= xlate_pc;
    end
  end

  // REDIRECT PORT
  // A mispredict waits for the translation of every older memory op in the same cycle.
  logic        redirect_next;
  logic [36:0] redirect_address;
  logic [36:0] target_next;
  logic        mispredict_blocked;

  assign mispredict_blocked = xlate_fail && tag_younger(cancel_tag, xlate_tag);
  assign redirect_next = (cancel_valid && !cancel_inclusive && !mispredict_blocked) ||
                         (tlb_wait && mem_tlb_refill_valid && !mem_tlb_refill_fault);
  assign target_next = tlb_wait ? tlb_pc : mispredict_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      rdr_valid <= 1'b0;
    end else begin
      rdr_valid <= redirect_next;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_next) begin
      redirect_address <= target_next;
    end
  end

  assign rdr_target = {{25{redirect_address[36]}}, redirect_address, 2'b00};

  assign ready_block_next = redirect_next || tlb_wait_next;
  assign busy = cancel_valid || tlb_commit;

endmodule
