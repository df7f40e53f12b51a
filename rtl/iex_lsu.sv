// Load/store pipe: address generation, translation, cache lookup, store tracking and load alignment.
module iex_lsu
  import iex_pkg::tag_t;
  import iex_pkg::tag_killed;
  import iex_pkg::MEMORY_STORE_BIT;
  import iex_pkg::MEMORY_UNSIGNED_BIT;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          scan_en,

  // M op in RR
  input  logic          m_rr_valid,
  input  logic [3:0]    m_rr_func,
  input  logic [4:0]    m_rr_rd,
  input  logic          m_rr_rd_valid,
  input  logic [31:0]   m_rr_imm,
  input  logic [36:0]   m_rr_pc,
  input  tag_t          m_rr_tag,
  input  logic [38:0]   m_rr_base,             // address bits only
  input  logic [63:0]   m_rr_sdata,
  input  logic [1:0]    m_rr_base_sel,
  input  logic [1:0]    m_rr_sdata_sel,
  input  logic [63:0]   a0_w_data,
  input  logic [63:0]   a1_w_data,

  // cancels
  input  logic          cancel_valid,
  input  tag_t          cancel_tag,
  input  logic          cancel_inclusive,

  // pipeline control
  output logic          m_hold,
  output logic          m_issue_ok,
  output logic          m_store_ok,

  // translation of the op in DC
  output logic          m_xlate_fail,
  output tag_t          m_xlate_tag,
  output logic [36:0]   m_xlate_pc,

  // load completion
  output logic          m_ld_ready_valid,
  output logic [4:0]    m_ld_ready_rd,
  output logic          m_wb_valid,
  output logic [4:0]    m_wb_rd,
  output logic [63:0]   m_wb_data,

  // configuration and status
  input  logic          cache_enable,
  input  logic          parity_check_enable,
  input  logic          parity_inject_armed,
  output logic          parity_inject_done,
  output logic          parity_error_valid,
  output logic [1:0]    parity_error_way,
  output logic          status_walk_busy,
  output logic          status_miss_busy,
  output logic          status_tlb_busy,

  // memory unit
  output logic          mem_miss_valid,
  input  logic          mem_miss_ready,
  output logic [29:0]   mem_miss_addr,
  input  logic          mem_fill_valid,
  input  logic [127:0]  mem_fill_data,
  output logic          mem_st_valid,
  output logic [32:0]   mem_st_addr,
  output logic [7:0]    mem_st_mask,
  output logic [63:0]   mem_st_data,
  input  logic          mem_drain_valid,
  output logic          mem_tlb_req_valid,
  output logic [26:0]   mem_tlb_req_vpn,
  output logic [36:0]   mem_tlb_req_pc,
  input  logic          mem_tlb_refill_valid,
  input  logic          mem_tlb_refill_fault,
  input  logic [26:0]   mem_tlb_refill_vpn,
  input  logic [23:0]   mem_tlb_refill_ppn,
  input  logic          mem_tlb_inval_valid,
  output logic          mem_tlb_inval_ack
);

  logic          gate_force;

  // AG stage
  logic          ag_valid;
  logic          ag_clk;
  logic [3:0]    ag_func;
  logic [4:0]    ag_rd;
  logic          ag_rd_valid;
  logic [31:0]   ag_imm;
  logic [36:0]   ag_pc;
  tag_t          ag_tag;
  logic [38:0]   ag_base;
  logic [63:0]   ag_sdata;
  logic [2:0]    ag_base_select;       // one-hot: RR value, A0 W, A1 W
  logic [2:0]    ag_sdata_select;
  logic          ag_killed;
  logic [38:0]   ag_base_value;
  logic [63:0]   ag_store_value;
  logic [38:0]   ag_displacement;
  logic [38:0]   ag_sum;
  logic          ag_carry;
  logic [2:0]    ag_offset;
  logic [7:0]    ag_mask;
  logic [63:0]   ag_lanes;
  logic          ag_read;
  logic          ag_advance;

  // DC stage
  logic          dc_valid;
  logic          dc_clk;
  logic [3:0]    dc_func;
  logic [4:0]    dc_rd;
  logic          dc_rd_valid;
  tag_t          dc_tag;
  logic [36:0]   dc_pc;
  logic [38:3]   dc_address;
  logic [2:0]    dc_offset;
  logic [7:0]    dc_mask;
  logic [63:0]   dc_lanes;
  logic          dc_killed;
  logic          dc_live;
  logic          dc_go;
  logic          dc_load;
  logic          dc_store;
  logic [32:0]   dc_physical;
  logic          commit;
  logic          allocate;
  logic [1:0]    hit_way_number;
  logic [63:0]   merged;
  logic          job_start;
  logic          la_from_dc;

  // LA and result
  logic          la_valid;
  logic          la_info_clk;
  logic          la_data_clk;
  logic [4:0]    la_rd;
  logic [1:0]    la_size;
  logic          la_unsigned;
  logic [2:0]    la_offset;
  logic [63:0]   la_data;
  logic [63:0]   la_shifted;
  logic [63:0]   la_result;
  logic          wb_clk;
  logic          store_clk;

  // translation
  logic          dc_translated;
  logic [23:0]   dc_page;
  logic          tlb_pending;
  logic          tlb_pending_next;
  logic          invalidate_block_next;
  logic          pipe_empty;

  // cache arrays
  logic          cache_on;
  logic          walk_busy;
  logic          walk_block_next;
  logic [3:0]    hit_way;
  logic          hit;
  logic [3:0]    tag_valid;
  logic [3:0]    parity_error;
  logic [63:0]   read_data;
  logic          drain_grant;

  // miss machine
  logic          miss_busy;
  logic          miss_reread;
  logic          check_read;
  logic          release_load;
  logic [4:0]    release_rd;
  logic [1:0]    release_size;
  logic          release_unsigned;
  logic [2:0]    release_offset;
  logic          capture_fill;
  logic          capture_newest;
  logic [63:0]   capture_data;
  logic          tag_write;
  logic [1:0]    tag_write_way;
  logic [5:0]    tag_write_set;
  logic          tag_write_valid;
  logic [23:0]   tag_write_tag;
  logic          fill_active;
  logic          fill_write;
  logic [1:0]    fill_way;
  logic [7:0]    fill_row;
  logic [127:0]  fill_data;
  logic [32:0]   miss_address;
  logic          clear_valid;
  logic [5:0]    clear_set;
  logic [1:0]    clear_way;

  // store tracker
  logic          drain_in;
  logic          tracker_match;
  logic [63:0]   newest_data;
  logic [3:0]    tracker_used;
  logic          drain_urgent;
  logic          write_request;
  logic [1:0]    write_way;
  logic          write_half;
  logic [7:0]    write_row;
  logic [63:0]   write_data;
  logic          line_tracked;
  logic          doubleword_tracked;

  // credits
  logic          ag_store_next;
  logic          dc_store_next;
  logic [3:0]    store_count_next;

  assign gate_force = reset | scan_mode;

  // AG REGISTER

  assign ag_killed = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, ag_tag);
  assign ag_advance = ag_valid & !m_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      ag_valid <= 1'b0;
    end else if (m_hold) begin
      ag_valid <= ag_valid & !ag_killed;
    end else begin
      ag_valid <= m_rr_valid & !commit;
    end
  end

  iex_clock_gate u_ag_gate (
    .clk         (clk),
    .enable      ((m_rr_valid & !m_hold) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (ag_clk)
  );

  always_ff @(posedge ag_clk) begin
    ag_func <= m_rr_func;
    ag_rd <= m_rr_rd;
    ag_rd_valid <= m_rr_rd_valid;
    ag_imm <= m_rr_imm;
    ag_pc <= m_rr_pc;
    ag_tag <= m_rr_tag;
    ag_base <= m_rr_base;
    ag_sdata <= m_rr_sdata;
    ag_base_select <= bypass_select(m_rr_base_sel);
    ag_sdata_select <= bypass_select(m_rr_sdata_sel);
  end

  // AG BYPASS AND ADDRESS
  // The selects are decoded into one-hot flops ahead of AG, since the bypass leads the address add.

  function automatic logic [2:0] bypass_select(input logic [1:0] select);
    case (select)
      2'd1: return 3'b010;
      2'd2: return 3'b100;
      default: return 3'b001;
    endcase
  endfunction

  assign ag_base_value = ({39{ag_base_select[0]}} & ag_base)
                         | ({39{ag_base_select[1]}} & a0_w_data[38:0])
                         | ({39{ag_base_select[2]}} & a1_w_data[38:0]);

  assign ag_store_value = ({64{ag_sdata_select[0]}} & ag_sdata)
                          | ({64{ag_sdata_select[1]}} & a0_w_data)
                          | ({64{ag_sdata_select[2]}} & a1_w_data);

  assign ag_displacement = {{7{ag_imm[31]}}, ag_imm};
  assign ag_sum = ag_base_value + ag_displacement;

  // carry into bit 12, for the page compare
  assign ag_carry = ag_sum[12] ^ ag_base_value[12] ^ ag_displacement[12];

  // access aligned down to its size
  always_comb begin
    case (ag_func[1:0])
      2'd0: ag_offset = ag_sum[2:0];
      2'd1: ag_offset = {ag_sum[2:1], 1'b0};
      2'd2: ag_offset = {ag_sum[2], 2'b00};
      default: ag_offset = 3'd0;
    endcase
  end

  // store bytes in their lanes
  always_comb begin
    case (ag_func[1:0])
      2'd0: ag_mask = 8'b0000_0001 << ag_offset;
      2'd1: ag_mask = 8'b0000_0011 << ag_offset;
      2'd2: ag_mask = 8'b0000_1111 << ag_offset;
      default: ag_mask = 8'b1111_1111;
    endcase

    case (ag_func[1:0])
      2'd0: ag_lanes = {8{ag_store_value[7:0]}};
      2'd1: ag_lanes = {4{ag_store_value[15:0]}};
      2'd2: ag_lanes = {2{ag_store_value[31:0]}};
      default: ag_lanes = ag_store_value;
    endcase

    for (int lane = 0; lane < 8; lane++) begin
      ag_lanes[8*lane +: 8] = ag_lanes[8*lane +: 8] & {8{ag_mask[lane]}};
    end
  end

  assign ag_read = ag_advance & cache_on;

  // DC REGISTER

  assign dc_killed = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, dc_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      dc_valid <= 1'b0;
    end else if (m_hold) begin
      dc_valid <= dc_valid & !dc_killed;
    end else begin
      dc_valid <= ag_valid & !ag_killed & !commit;
    end
  end

  iex_clock_gate u_dc_gate (
    .clk         (clk),
    .enable      (ag_advance | gate_force),
    .test_enable (scan_en),
    .gated_clk   (dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    dc_func <= ag_func;
    dc_rd <= ag_rd;
    dc_rd_valid <= ag_rd_valid;
    dc_tag <= ag_tag;
    dc_pc <= ag_pc;
    dc_address <= ag_sum[38:3];
    dc_offset <= ag_offset;
    dc_mask <= ag_mask;
    dc_lanes <= ag_lanes;
  end

  // TRANSLATION IN DC

  assign dc_live = dc_valid & !dc_killed;
  assign m_xlate_fail = dc_live & !dc_translated;
  assign m_xlate_tag = dc_tag;
  assign m_xlate_pc = dc_pc;
  assign commit = m_xlate_fail & !m_hold;
  assign dc_go = dc_live & dc_translated & !m_hold;
  assign dc_physical = {dc_page, dc_address[11:3]};

  // HIT, MISS AND STORE IN DC
  // A job starts for a load that misses or finds its doubleword tracked,
  // and for any op that sees a tag parity error.

  assign dc_store = dc_func[MEMORY_STORE_BIT];
  assign dc_load = !dc_store;
  assign job_start = dc_go & ((dc_load & (!hit | tracker_match)) | (|parity_error));
  assign la_from_dc = dc_go & dc_load & hit & !tracker_match & dc_rd_valid;
  assign allocate = dc_go & dc_store;

  always_comb begin
    hit_way_number = 2'd0;

    for (int way = 0; way < 4; way++) begin
      if (hit_way[way]) begin
        hit_way_number = 2'(way);
      end
    end
  end

  // store bytes over the cache's doubleword, with older tracked stores added by the tracker
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged[8*lane +: 8] = dc_mask[lane] ? dc_lanes[8*lane +: 8] : read_data[8*lane +: 8];
    end
  end

  // STORE REQUEST

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_st_valid <= 1'b0;
    end else begin
      mem_st_valid <= allocate;
    end
  end

  iex_clock_gate u_store_gate (
    .clk         (clk),
    .enable      ((dc_valid & !m_hold & dc_store) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    mem_st_addr <= dc_physical;
    mem_st_mask <= dc_mask;
    mem_st_data <= dc_lanes;
  end

  // LA REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      la_valid <= 1'b0;
    end else begin
      la_valid <= la_from_dc | release_load;
    end
  end

  iex_clock_gate u_la_info_gate (
    .clk         (clk),
    .enable      ((dc_valid & !m_hold & dc_load) | release_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (la_info_clk)
  );

  always_ff @(posedge la_info_clk) begin
    if (release_load) begin
      la_rd <= release_rd;
      la_size <= release_size;
      la_unsigned <= release_unsigned;
      la_offset <= release_offset;
    end else begin
      la_rd <= dc_rd;
      la_size <= dc_func[1:0];
      la_unsigned <= dc_func[MEMORY_UNSIGNED_BIT];
      la_offset <= dc_offset;
    end
  end

  iex_clock_gate u_la_data_gate (
    .clk         (clk),
    .enable      ((dc_valid & !m_hold & dc_load) | capture_fill | capture_newest | gate_force),
    .test_enable (scan_en),
    .gated_clk   (la_data_clk)
  );

  // A load that finds its doubleword tracked takes the newest tracked copy,
  // which is also what its wait leaves in the cache.
  always_ff @(posedge la_data_clk) begin
    if (capture_fill) begin
      la_data <= capture_data;
    end else if (capture_newest) begin
      la_data <= newest_data;
    end else begin
      la_data <= read_data;
    end
  end

  // LOAD ALIGNMENT

  assign la_shifted = la_data >> {la_offset, 3'b000};

  always_comb begin
    case (la_size)
      2'd0: la_result = {{56{!la_unsigned & la_shifted[7]}}, la_shifted[7:0]};
      2'd1: la_result = {{48{!la_unsigned & la_shifted[15]}}, la_shifted[15:0]};
      2'd2: la_result = {{32{!la_unsigned & la_shifted[31]}}, la_shifted[31:0]};
      default: la_result = la_shifted;
    endcase
  end

  // LOAD RESULT REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      m_wb_valid <= 1'b0;
    end else begin
      m_wb_valid <= la_valid;
    end
  end

  iex_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (la_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    m_wb_rd <= la_rd;
    m_wb_data <= la_result;
  end

  assign m_ld_ready_valid = la_valid;
  assign m_ld_ready_rd = la_rd;

  // ISSUE PERMISSION
  // Store room counts every store that may occupy the tracker next cycle, plus two the core may issue.

  assign pipe_empty = !m_rr_valid & !ag_valid & !dc_valid & !miss_busy;
  assign ag_store_next = m_hold ? (ag_valid & ag_func[MEMORY_STORE_BIT])
                                 : (m_rr_valid & m_rr_func[MEMORY_STORE_BIT]);
  assign dc_store_next = m_hold ? (dc_valid & dc_store) : (ag_valid & ag_func[MEMORY_STORE_BIT]);
  assign store_count_next = tracker_used + {3'd0, allocate} + {3'd0, ag_store_next} + {3'd0, dc_store_next};

  always_ff @(posedge clk) begin
    if (reset) begin
      m_issue_ok <= 1'b0;
      m_store_ok <= 1'b0;
    end else begin
      m_issue_ok <= !tlb_pending_next & !walk_block_next & !invalidate_block_next & !drain_urgent;
      m_store_ok <= store_count_next <= 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_in <= 1'b0;
    end else begin
      drain_in <= mem_drain_valid;
    end
  end

  assign status_walk_busy = walk_busy;
  assign status_miss_busy = miss_busy;
  assign status_tlb_busy = tlb_pending;

  // UNITS

  iex_utlb u_utlb (
    .clk                   (clk),
    .reset                 (reset),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .lookup_base           (ag_base_value[38:12]),
    .lookup_offset         (ag_displacement[38:12]),
    .lookup_carry          (ag_carry),
    .lookup_load           (ag_advance),
    .translated            (dc_translated),
    .page                  (dc_page),
    .commit                (commit),
    .commit_vpn            (dc_address[38:12]),
    .commit_pc             (dc_pc),
    .pending               (tlb_pending),
    .pending_next          (tlb_pending_next),
    .pipe_empty            (pipe_empty),
    .invalidate_block_next (invalidate_block_next),
    .mem_tlb_req_valid     (mem_tlb_req_valid),
    .mem_tlb_req_vpn       (mem_tlb_req_vpn),
    .mem_tlb_req_pc        (mem_tlb_req_pc),
    .mem_tlb_refill_valid  (mem_tlb_refill_valid),
    .mem_tlb_refill_fault  (mem_tlb_refill_fault),
    .mem_tlb_refill_vpn    (mem_tlb_refill_vpn),
    .mem_tlb_refill_ppn    (mem_tlb_refill_ppn),
    .mem_tlb_inval_valid   (mem_tlb_inval_valid),
    .mem_tlb_inval_ack     (mem_tlb_inval_ack)
  );

  iex_dcache u_dcache (
    .clk                 (clk),
    .reset               (reset),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .cache_enable        (cache_enable),
    .parity_check_enable (parity_check_enable),
    .parity_inject_armed (parity_inject_armed),
    .parity_inject_done  (parity_inject_done),
    .cache_on            (cache_on),
    .walk_busy           (walk_busy),
    .walk_block_next     (walk_block_next),
    .pipe_idle           (pipe_empty),
    .ag_read             (ag_read),
    .ag_address          (ag_sum[11:3]),
    .reread              (miss_reread & dc_valid & cache_on),
    .check_read          (check_read),
    .dc_address          (dc_address[11:3]),
    .dc_ppn              (dc_page),
    .hit_way             (hit_way),
    .hit                 (hit),
    .tag_valid           (tag_valid),
    .parity_error        (parity_error),
    .read_data           (read_data),
    .tag_write           (tag_write),
    .tag_write_way       (tag_write_way),
    .tag_write_set       (tag_write_set),
    .tag_write_valid     (tag_write_valid),
    .tag_write_tag       (tag_write_tag),
    .fill_active         (fill_active),
    .fill_write          (fill_write),
    .fill_way            (fill_way),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .drain_request       (write_request),
    .drain_way           (write_way),
    .drain_half          (write_half),
    .drain_row           (write_row),
    .drain_data          (write_data),
    .drain_grant         (drain_grant)
  );

  iex_dcache_miss u_miss (
    .clk                 (clk),
    .reset               (reset),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .start               (job_start),
    .start_fill          (dc_load & !hit),
    .start_wait          (dc_load & hit & tracker_match),
    .start_cached        (cache_on),
    .start_writeback     (dc_load & dc_rd_valid & (!hit | tracker_match)),
    .lookup_tag_valid    (tag_valid),
    .lookup_parity_error (parity_error),
    .start_address       (dc_physical),
    .start_rd            (dc_rd),
    .start_size          (dc_func[1:0]),
    .start_unsigned      (dc_func[MEMORY_UNSIGNED_BIT]),
    .start_offset        (dc_offset),
    .hold                (m_hold),
    .busy                (miss_busy),
    .reread              (miss_reread),
    .check_read          (check_read),
    .release_load        (release_load),
    .release_rd          (release_rd),
    .release_size        (release_size),
    .release_unsigned    (release_unsigned),
    .release_offset      (release_offset),
    .capture_fill        (capture_fill),
    .capture_newest      (capture_newest),
    .capture_data        (capture_data),
    .tag_write           (tag_write),
    .tag_write_way       (tag_write_way),
    .tag_write_set       (tag_write_set),
    .tag_write_valid     (tag_write_valid),
    .tag_write_tag       (tag_write_tag),
    .fill_active         (fill_active),
    .fill_write          (fill_write),
    .fill_way            (fill_way),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .miss_address        (miss_address),
    .line_tracked        (line_tracked),
    .doubleword_tracked  (doubleword_tracked),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .clear_way           (clear_way),
    .parity_error_valid  (parity_error_valid),
    .parity_error_way    (parity_error_way),
    .mem_miss_valid      (mem_miss_valid),
    .mem_miss_ready      (mem_miss_ready),
    .mem_miss_addr       (mem_miss_addr),
    .mem_fill_valid      (mem_fill_valid),
    .mem_fill_data       (mem_fill_data)
  );

  iex_store_tracker u_tracker (
    .clk                     (clk),
    .reset                   (reset),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .cache_on                (cache_on),
    .lookup_address          (dc_physical),
    .lookup_match            (tracker_match),
    .allocate                (allocate),
    .allocate_hit            (hit),
    .allocate_way            (hit_way_number),
    .allocate_mask           (dc_mask),
    .allocate_data           (merged),
    .used                    (tracker_used),
    .drain_urgent            (drain_urgent),
    .drain_valid             (drain_in),
    .write_request           (write_request),
    .write_way               (write_way),
    .write_half              (write_half),
    .write_row               (write_row),
    .write_data              (write_data),
    .write_grant             (drain_grant),
    .clear_valid             (clear_valid),
    .clear_set               (clear_set),
    .clear_way               (clear_way),
    .miss_address            (miss_address),
    .miss_line_tracked       (line_tracked),
    .miss_doubleword_tracked (doubleword_tracked),
    .miss_newest_data        (newest_data)
  );

endmodule
