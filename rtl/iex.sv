// Integer issue-and-execute slice of a three-wide in-order core.
module iex
  import iex_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  // DECODE
  input  logic [2:0]     dec_valid,
  input  logic [287:0]   dec_op,
  output logic           dec_ready,

  // REDIRECT
  output logic           rdr_valid,
  output logic [63:0]    rdr_target,

  // COMPLEX UNIT
  output logic           cpx_disp_valid,
  output logic [6:0]     cpx_disp_func,
  output logic [4:0]     cpx_disp_rd,
  output logic [63:0]    cpx_disp_src1,
  output logic [63:0]    cpx_disp_src2,
  input  logic           cpx_disp_credit,
  input  logic           cpx_ret_valid,
  input  logic [4:0]     cpx_ret_rd,
  input  logic [63:0]    cpx_ret_data,
  output logic           cpx_ret_credit,

  // MEMORY UNIT
  output logic           mem_miss_valid,
  input  logic           mem_miss_ready,
  output logic [29:0]    mem_miss_addr,
  input  logic           mem_fill_valid,
  input  logic [127:0]   mem_fill_data,
  output logic           mem_st_valid,
  output logic [32:0]    mem_st_addr,
  output logic [7:0]     mem_st_mask,
  output logic [63:0]    mem_st_data,
  input  logic           mem_drain_valid,
  output logic           mem_tlb_req_valid,
  output logic [26:0]    mem_tlb_req_vpn,
  output logic [36:0]    mem_tlb_req_pc,
  input  logic           mem_tlb_refill_valid,
  input  logic           mem_tlb_refill_fault,
  input  logic [26:0]    mem_tlb_refill_vpn,
  input  logic [23:0]    mem_tlb_refill_ppn,
  input  logic           mem_tlb_inval_valid,
  output logic           mem_tlb_inval_ack,

  // AHB
  input  logic           ahb_hsel,
  input  logic [7:0]     ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  // SCAN
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // RESET AND ROOT CLOCK GATE
  logic rst_n_sync;
  logic reset;
  logic gate_force;
  logic cluster_clk;
  logic cluster_enable;

  iex_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign reset = !rst_n_sync;
  assign gate_force = reset || scan_mode;

  // The execute cluster stops while nothing in it can change, a miss hold with an empty queue included.
  iex_clock_gate u_cluster_gate (
    .clk         (clk),
    .enable      (cluster_enable),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  // SIGNALS BETWEEN UNITS
  logic        m_hold;
  logic        m_issue_ok;
  logic        m_store_ok;
  logic        m_xlate_fail;
  tag_t        m_xlate_tag;
  logic [36:0] m_xlate_pc;
  logic        m_ld_ready_valid;
  logic [4:0]  m_ld_ready_rd;
  logic        m_wb_valid;
  logic [4:0]  m_wb_rd;
  logic [63:0] m_wb_data;

  logic        cancel_valid;
  tag_t        cancel_tag;
  logic        cancel_inclusive;
  logic        ready_block_next;

  op_t [2:0]   head_op;
  logic [2:0]  head_valid;
  logic [1:0]  issue_count;
  logic        issue_load;
  logic        issue_complex;
  logic [4:0]  issue_rd_load;
  logic [4:0]  issue_rd_complex;
  tag_t        issue_tag_load;
  logic [31:0] load_pending;
  logic [31:0] complex_pending;
  logic        credit_available;

  issue_t [2:0] rr_op;
  logic [2:0]  rr_valid;
  logic [2:0]  rr_read_address [8];
  logic        rr_complex_killed;
  logic [4:0]  rr_complex_killed_rd;

  logic [63:0] read_data [8];
  logic [3:0]  slot_select [6];
  logic [63:0] slot_value [6];

  logic [1:0]  w_write;
  logic [1:0]  w_through;
  logic [4:0]  w_rd [2];
  logic [63:0] w_data [2];
  logic [1:0]  ex_complex_valid;
  logic [6:0]  ex_complex_func [2];
  logic [4:0]  ex_complex_rd [2];
  tag_t        ex_complex_tag [2];
  logic [63:0] ex_a [2];
  logic [63:0] ex_b [2];
  logic [1:0]  ex_complex_killed;
  logic [1:0]  branch_valid;
  tag_t        branch_tag [2];
  logic [36:0] branch_next [2];
  logic [1:0]  branch_taken;
  logic [1:0]  branch_target_mismatch;
  logic [1:0]  branch_sequential_mismatch;
  logic [1:0]  branch_has_successor;

  logic        x1_killed;
  logic [4:0]  x1_killed_rd;
  logic        xr_valid;
  logic [4:0]  xr_rd;
  logic [63:0] xr_data;

  logic        cache_enable;
  logic        parity_check_enable;
  logic        parity_inject_armed;
  logic        parity_inject_done;
  logic        parity_error_valid;
  logic [1:0]  parity_error_way;
  logic        status_walk_busy;
  logic        status_miss_busy;
  logic        status_tlb_busy;

  logic        queue_busy;
  logic        grouper_busy;
  logic        scoreboard_busy;
  logic [1:0]  pipe_busy;
  logic        complex_busy;
  logic        redirect_busy;

  // QUEUE
  iex_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (clk),
    .cluster_clk      (cluster_clk),
    .reset            (reset),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_op           (dec_op),
    .dec_ready        (dec_ready),
    .issue_count      (issue_count),
    .hold             (m_hold),
    .flush            (cancel_valid),
    .ready_block_next (ready_block_next),
    .head_op          (head_op),
    .head_valid       (head_valid),
    .busy             (queue_busy)
  );

  // GROUPER AND SCOREBOARD
  iex_grouper u_grouper (
    .cluster_clk          (cluster_clk),
    .reset                (reset),
    .gate_force           (gate_force),
    .scan_en              (scan_en),
    .head_op              (head_op),
    .head_valid           (head_valid),
    .load_pending         (load_pending),
    .complex_pending      (complex_pending),
    .load_ready_valid     (m_ld_ready_valid),
    .load_ready_rd        (m_ld_ready_rd),
    .complex_return_valid (xr_valid),
    .complex_return_rd    (xr_rd),
    .credit_available     (credit_available),
    .hold                 (m_hold),
    .memory_issue_ok      (m_issue_ok),
    .store_issue_ok       (m_store_ok),
    .cancel_valid         (cancel_valid),
    .cancel_tag           (cancel_tag),
    .cancel_inclusive     (cancel_inclusive),
    .issue_count          (issue_count),
    .issue_load           (issue_load),
    .issue_complex        (issue_complex),
    .issue_rd_load        (issue_rd_load),
    .issue_rd_complex     (issue_rd_complex),
    .issue_tag_load       (issue_tag_load),
    .rr_op                (rr_op),
    .rr_valid             (rr_valid),
    .rr_read_address      (rr_read_address),
    .rr_complex_killed    (rr_complex_killed),
    .rr_complex_killed_rd (rr_complex_killed_rd),
    .busy                 (grouper_busy)
  );

  logic [2:0] complex_killed;
  logic [4:0] complex_killed_rd [3];

  assign complex_killed[0] = rr_complex_killed;
  assign complex_killed[1] = ex_complex_killed != 2'b00;
  assign complex_killed[2] = x1_killed;
  assign complex_killed_rd[0] = rr_complex_killed_rd;
  assign complex_killed_rd[1] = ex_complex_killed[1] ? ex_complex_rd[1] : ex_complex_rd[0];
  assign complex_killed_rd[2] = x1_killed_rd;

  iex_scoreboard u_scoreboard (
    .cluster_clk          (cluster_clk),
    .reset                (reset),
    .issue_load           (issue_load),
    .issue_rd_load        (issue_rd_load),
    .issue_tag_load       (issue_tag_load),
    .issue_complex        (issue_complex),
    .issue_rd_complex     (issue_rd_complex),
    .load_ready_valid     (m_ld_ready_valid),
    .load_ready_rd        (m_ld_ready_rd),
    .complex_return_valid (xr_valid),
    .complex_return_rd    (xr_rd),
    .cancel_valid         (cancel_valid),
    .cancel_tag           (cancel_tag),
    .cancel_inclusive     (cancel_inclusive),
    .complex_killed       (complex_killed),
    .complex_killed_rd    (complex_killed_rd),
    .load_pending         (load_pending),
    .complex_pending      (complex_pending),
    .busy                 (scoreboard_busy)
  );

  // REGISTER FILE AND CROSSBAR
  logic [3:0]  write_enable;
  logic [4:0]  write_rd [4];
  logic [63:0] write_data [4];

  assign write_enable = {xr_valid, m_wb_valid, w_write};
  assign write_rd[0] = w_rd[0];
  assign write_rd[1] = w_rd[1];
  assign write_rd[2] = m_wb_rd;
  assign write_rd[3] = xr_rd;
  assign write_data[0] = w_data[0];
  assign write_data[1] = w_data[1];
  assign write_data[2] = m_wb_data;
  assign write_data[3] = xr_data;

  iex_regfile u_regfile (
    .cluster_clk   (cluster_clk),
    .gate_force    (gate_force),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_present ({xr_valid, m_wb_valid, w_through}),
    .write_rd      (write_rd),
    .write_data    (write_data),
    .through_valid ({m_wb_valid, w_through}),
    .read_address  (rr_read_address),
    .read_data     (read_data)
  );

  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      slot_select[2*pipe] = rr_op[pipe].a_select;
      slot_select[2*pipe+1] = rr_op[pipe].b_select;
    end
  end

  iex_crossbar u_crossbar (
    .read_data   (read_data),
    .slot_select (slot_select),
    .slot_value  (slot_value)
  );

  // INTEGER PIPES
  for (genvar pipe = 0; pipe < 2; pipe++) begin : gen_pipe
    iex_int_pipe #(
      .HAS_BRANCH (pipe == PIPE_A1)
    ) u_pipe (
      .cluster_clk          (cluster_clk),
      .reset                (reset),
      .gate_force           (gate_force),
      .scan_en              (scan_en),
      .hold                 (m_hold),
      .rr_op                (rr_op[pipe]),
      .rr_valid             (rr_valid[pipe]),
      .a_value              (slot_value[2*pipe]),
      .b_value              (slot_value[2*pipe+1]),
      .a0_w_data            (w_data[0]),
      .a1_w_data            (w_data[1]),
      .cancel_valid         (cancel_valid),
      .cancel_tag           (cancel_tag),
      .cancel_inclusive     (cancel_inclusive),
      .xlate_fail           (m_xlate_fail),
      .xlate_tag            (m_xlate_tag),
      .queue_head_valid     (head_valid[0]),
      .queue_head_pc        (head_op[0].pc),
      .w_write              (w_write[pipe]),
      .w_through            (w_through[pipe]),
      .w_rd                 (w_rd[pipe]),
      .w_data               (w_data[pipe]),
      .ex_complex_valid     (ex_complex_valid[pipe]),
      .ex_complex_func      (ex_complex_func[pipe]),
      .ex_complex_rd        (ex_complex_rd[pipe]),
      .ex_complex_tag       (ex_complex_tag[pipe]),
      .ex_a                 (ex_a[pipe]),
      .ex_b                 (ex_b[pipe]),
      .ex_complex_killed    (ex_complex_killed[pipe]),
      .branch_valid         (branch_valid[pipe]),
      .branch_tag           (branch_tag[pipe]),
      .branch_next          (branch_next[pipe]),
      .branch_taken               (branch_taken[pipe]),
      .branch_target_mismatch     (branch_target_mismatch[pipe]),
      .branch_sequential_mismatch (branch_sequential_mismatch[pipe]),
      .branch_has_successor (branch_has_successor[pipe]),
      .busy                 (pipe_busy[pipe])
    );
  end

  // COMPLEX UNIT PORT
  iex_complex u_complex (
    .clk              (clk),
    .cluster_clk      (cluster_clk),
    .reset            (reset),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .hold             (m_hold),
    .ex_valid         (ex_complex_valid),
    .ex_func          (ex_complex_func),
    .ex_rd            (ex_complex_rd),
    .ex_tag           (ex_complex_tag),
    .ex_a             (ex_a),
    .ex_b             (ex_b),
    .cancel_valid     (cancel_valid),
    .cancel_tag       (cancel_tag),
    .cancel_inclusive (cancel_inclusive),
    .xlate_fail       (m_xlate_fail),
    .xlate_tag        (m_xlate_tag),
    .issue_complex    (issue_complex),
    .killed_early     ({ex_complex_killed != 2'b00, rr_complex_killed}),
    .credit_available (credit_available),
    .x1_killed        (x1_killed),
    .x1_killed_rd     (x1_killed_rd),
    .cpx_disp_valid   (cpx_disp_valid),
    .cpx_disp_func    (cpx_disp_func),
    .cpx_disp_rd      (cpx_disp_rd),
    .cpx_disp_src1    (cpx_disp_src1),
    .cpx_disp_src2    (cpx_disp_src2),
    .cpx_disp_credit  (cpx_disp_credit),
    .cpx_ret_valid    (cpx_ret_valid),
    .cpx_ret_rd       (cpx_ret_rd),
    .cpx_ret_data     (cpx_ret_data),
    .cpx_ret_credit   (cpx_ret_credit),
    .xr_valid         (xr_valid),
    .xr_rd            (xr_rd),
    .xr_data          (xr_data),
    .busy             (complex_busy)
  );

  // REDIRECT AND CANCEL
  iex_redirect u_redirect (
    .clk                  (clk),
    .cluster_clk          (cluster_clk),
    .reset                (reset),
    .hold                 (m_hold),
    .branch_valid         (branch_valid[PIPE_A1]),
    .branch_tag           (branch_tag[PIPE_A1]),
    .branch_next          (branch_next[PIPE_A1]),
    .branch_taken               (branch_taken[PIPE_A1]),
    .branch_target_mismatch     (branch_target_mismatch[PIPE_A1]),
    .branch_sequential_mismatch (branch_sequential_mismatch[PIPE_A1]),
    .branch_has_successor (branch_has_successor[PIPE_A1]),
    .queue_head_valid     (head_valid[0]),
    .queue_head_pc        (head_op[0].pc),
    .xlate_fail           (m_xlate_fail),
    .xlate_tag            (m_xlate_tag),
    .xlate_pc             (m_xlate_pc),
    .mem_tlb_refill_valid (mem_tlb_refill_valid),
    .mem_tlb_refill_fault (mem_tlb_refill_fault),
    .cancel_valid         (cancel_valid),
    .cancel_tag           (cancel_tag),
    .cancel_inclusive     (cancel_inclusive),
    .rdr_valid            (rdr_valid),
    .rdr_target           (rdr_target),
    .ready_block_next     (ready_block_next),
    .busy                 (redirect_busy)
  );

  // LOAD/STORE PIPE
  iex_lsu u_lsu (
    .clk                  (clk),
    .reset                (reset),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .m_rr_valid           (rr_valid[PIPE_M]),
    .m_rr_func            (rr_op[PIPE_M].func[3:0]),
    .m_rr_rd              (rr_op[PIPE_M].rd),
    .m_rr_rd_valid        (rr_op[PIPE_M].rd_valid),
    .m_rr_imm             (rr_op[PIPE_M].imm),
    .m_rr_pc              (rr_op[PIPE_M].pc),
    .m_rr_tag             (rr_op[PIPE_M].tag),
    .m_rr_base            (slot_value[4][38:0]),
    .m_rr_sdata           (slot_value[5]),
    .m_rr_base_sel        (rr_op[PIPE_M].a_bypass),
    .m_rr_sdata_sel       (rr_op[PIPE_M].b_bypass),
    .a0_w_data            (w_data[0]),
    .a1_w_data            (w_data[1]),
    .cancel_valid         (cancel_valid),
    .cancel_tag           (cancel_tag),
    .cancel_inclusive     (cancel_inclusive),
    .m_hold               (m_hold),
    .m_issue_ok           (m_issue_ok),
    .m_store_ok           (m_store_ok),
    .m_xlate_fail         (m_xlate_fail),
    .m_xlate_tag          (m_xlate_tag),
    .m_xlate_pc           (m_xlate_pc),
    .m_ld_ready_valid     (m_ld_ready_valid),
    .m_ld_ready_rd        (m_ld_ready_rd),
    .m_wb_valid           (m_wb_valid),
    .m_wb_rd              (m_wb_rd),
    .m_wb_data            (m_wb_data),
    .cache_enable         (cache_enable),
    .parity_check_enable  (parity_check_enable),
    .parity_inject_armed  (parity_inject_armed),
    .parity_inject_done   (parity_inject_done),
    .parity_error_valid   (parity_error_valid),
    .parity_error_way     (parity_error_way),
    .status_walk_busy     (status_walk_busy),
    .status_miss_busy     (status_miss_busy),
    .status_tlb_busy      (status_tlb_busy),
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
    .mem_tlb_inval_ack    (mem_tlb_inval_ack)
  );

  // The memory pipe adds only the low 39 bits of its base.
  logic [24:0] base_unused;

  assign base_unused = slot_value[4][63:39];

  // CONFIGURATION REGISTERS AND AHB PORT
  iex_ahb u_ahb (
    .clk                 (clk),
    .reset               (reset),
    .cache_enable        (cache_enable),
    .parity_check_enable (parity_check_enable),
    .parity_inject_armed (parity_inject_armed),
    .parity_inject_done  (parity_inject_done),
    .parity_error_valid  (parity_error_valid),
    .parity_error_way    (parity_error_way),
    .status_walk_busy    (status_walk_busy),
    .status_miss_busy    (status_miss_busy),
    .status_tlb_busy     (status_tlb_busy),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp)
  );

  // CLUSTER CLOCK ENABLE
  assign cluster_enable = gate_force || queue_busy || grouper_busy || scoreboard_busy ||
                          pipe_busy != 2'b00 || complex_busy || redirect_busy ||
                          m_ld_ready_valid || m_wb_valid;

  // SCAN
  // The chains are stitched after synthesis, so the ports are tied here.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

endmodule
