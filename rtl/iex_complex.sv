// Complex-unit dispatch, credits and result return.
module iex_complex
  import iex_pkg::*;
(
  input  logic        clk,
  input  logic        cluster_clk,
  input  logic        reset,
  input  logic        gate_force,
  input  logic        scan_en,
  input  logic        hold,

  // complex op in the execute stage of either integer pipe
  input  logic [1:0]  ex_valid,
  input  logic [6:0]  ex_func [2],
  input  logic [4:0]  ex_rd [2],
  input  tag_t        ex_tag [2],
  input  logic [63:0] ex_a [2],
  input  logic [63:0] ex_b [2],

  input  logic        cancel_valid,
  input  tag_t        cancel_tag,
  input  logic        cancel_inclusive,
  input  logic        xlate_fail,
  input  tag_t        xlate_tag,

  // credits
  input  logic        issue_complex,
  input  logic [1:0]  killed_early,      // complex ops cancelled in the read and execute stages
  output logic        credit_available,

  output logic        x1_killed,
  output logic [4:0]  x1_killed_rd,

  // dispatch port
  output logic        cpx_disp_valid,
  output logic [6:0]  cpx_disp_func,
  output logic [4:0]  cpx_disp_rd,
  output logic [63:0] cpx_disp_src1,
  output logic [63:0] cpx_disp_src2,
  input  logic        cpx_disp_credit,

  // return port
  input  logic        cpx_ret_valid,
  input  logic [4:0]  cpx_ret_rd,
  input  logic [63:0] cpx_ret_data,
  output logic        cpx_ret_credit,

  // return register, register file write port 3
  output logic        xr_valid,
  output logic [4:0]  xr_rd,
  output logic [63:0] xr_data,

  output logic        busy
);

  // X1 STAGE
  logic        x1_valid;
  logic [6:0]  x1_func;
  logic [4:0]  x1_rd;
  tag_t        x1_tag;
  logic [63:0] x1_src1;
  logic [63:0] x1_src2;
  logic        x1_clk;
  logic        x1_cancelled;
  logic        x1_blocked;
  logic        x1_dispatch;
  logic        ex_from_a1;

  assign ex_from_a1 = ex_valid[1];

  iex_clock_gate x1_gate (
    .clk         (cluster_clk),
    .enable      ((ex_valid != 2'b00 && !hold) || gate_force),
    .test_enable (scan_en),
    .gated_clk   (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    x1_func <= ex_func[ex_from_a1];
    x1_rd <= ex_rd[ex_from_a1];
    x1_tag <= ex_tag[ex_from_a1];
    x1_src1 <= ex_a[ex_from_a1];
    x1_src2 <= ex_b[ex_from_a1];
  end

  // A blocked op leaves X1 without dispatch only when the translation failure commits.
  assign x1_cancelled = tag_killed(cancel_valid, cancel_tag, cancel_inclusive, x1_tag);
  assign x1_blocked = xlate_fail && tag_younger(x1_tag, xlate_tag);
  assign x1_dispatch = x1_valid && !x1_cancelled && !x1_blocked && !hold;
  assign x1_killed = x1_valid && (x1_cancelled || (x1_blocked && !hold));
  assign x1_killed_rd = x1_rd;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
    end else if (hold) begin
      x1_valid <= x1_valid && !x1_cancelled;
    end else begin
      x1_valid <= ex_valid != 2'b00;
    end
  end

  // DISPATCH REGISTER
  logic dispatch_clk;

  iex_clock_gate dispatch_gate (
    .clk         (clk),
    .enable      (x1_dispatch || gate_force),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    cpx_disp_func <= x1_func;
    cpx_disp_rd <= x1_rd;
    cpx_disp_src1 <= x1_src1;
    cpx_disp_src2 <= x1_src2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cpx_disp_valid <= 1'b0;
    end else begin
      cpx_disp_valid <= x1_dispatch;
    end
  end

  // CREDITS
  localparam int CREDIT_WIDTH = $clog2(CPX_CREDITS + 1);

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_returned;
  logic [CREDIT_WIDTH-1:0] credit_gain;

  assign credit_gain = CREDIT_WIDTH'(credit_returned) + CREDIT_WIDTH'(killed_early[0]) +
                       CREDIT_WIDTH'(killed_early[1]) + CREDIT_WIDTH'(x1_killed);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_WIDTH'(CPX_CREDITS);
    end else begin
      credit_returned <= cpx_disp_credit;
      credits <= credits - CREDIT_WIDTH'(issue_complex) + credit_gain;
    end
  end

  assign credit_available = credits != '0;

  // RETURN REGISTER
  logic xr_clk;

  iex_clock_gate xr_gate (
    .clk         (clk),
    .enable      (cpx_ret_valid || gate_force),
    .test_enable (scan_en),
    .gated_clk   (xr_clk)
  );

  always_ff @(posedge xr_clk) begin
    xr_rd <= cpx_ret_rd;
    xr_data <= cpx_ret_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xr_valid <= 1'b0;
    end else begin
      xr_valid <= cpx_ret_valid;
    end
  end

  assign cpx_ret_credit = xr_valid;

  assign busy = (x1_valid && !hold) || cancel_valid;

endmodule
