// -----------------------------------------------------------------------------
// nuc_lane.sv : solver lane, primal and dual step of one element
// -----------------------------------------------------------------------------
module nuc_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               primal,
  input  logic               dual,
  input  logic [3:0]         k_tau,
  input  logic [3:0]         k_sigma,
  input  logic [15:0]        tau,
  input  logic [14:0]        lambda,
  input  logic [14:0]        lambda_edge,
  input  logic signed [15:0] mean,
  input  logic signed [15:0] mean_left,
  input  logic signed [15:0] primal_value,
  input  logic signed [15:0] dual_value,
  input  logic signed [15:0] dual_left,
  input  logic               weight_zero,
  input  logic signed [15:0] ubar_right,
  input  logic               edge_right,
  output logic signed [15:0] ubar_current,
  output logic signed [15:0] ubar_previous,
  output logic               edge_current,
  output logic               edge_previous,
  output logic signed [15:0] result
);

  // Saturation from the sign and the bits above it, with no comparator
  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (!value[19] && (value[18:15] != 4'b0000)) begin
      return 16'sh7fff;
    end
    else if (value[19] && (value[18:15] != 4'b1111)) begin
      return 16'sh8000;
    end
    else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;

  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: operand select and difference
  // ---------------------------------------------------------------------------
  // A primal entry computes u - m - (q - q_left) for its element, a dual entry
  // ubar(i+1) - ubar(i). The select gates double as operand isolation, since
  // both strobes are low while the solver is idle.
  logic signed [15:0] dual_queue [3];
  logic signed [15:0] operand_plus;
  logic signed [15:0] operand_minus;
  logic signed [15:0] operand_own;
  logic signed [15:0] operand_left;
  logic signed [15:0] neighbour_mean;
  logic signed [15:0] carry_select;
  logic signed [17:0] difference;
  logic signed [17:0] rise_margin;
  logic signed [17:0] fall_margin;
  logic               edge_own;

  assign operand_plus   = ({16{primal}} & primal_value) | ({16{dual}} & ubar_right);
  assign operand_minus  = ({16{primal}} & mean) | ({16{dual}} & ubar_previous);
  assign operand_own    = {16{primal}} & dual_value;
  assign operand_left   = {16{primal}} & dual_left;
  assign neighbour_mean = {16{primal}} & mean_left;
  assign carry_select   = ({16{primal}} & primal_value) | ({16{dual}} & dual_queue[2]);

  assign difference = 18'(operand_plus) - 18'(operand_minus) - 18'(operand_own) + 18'(operand_left);

  // Edge (i-1, i) keeps the full weight while |m(i) - m(i-1)| <= tau, that is
  // while neither tau - m(i) + m(i-1) nor tau + m(i) - m(i-1) is negative
  assign rise_margin = signed'({2'b00, tau}) - 18'(operand_minus) + 18'(neighbour_mean);
  assign fall_margin = signed'({2'b00, tau}) + 18'(operand_minus) - 18'(neighbour_mean);
  assign edge_own    = ~rise_margin[17] & ~fall_margin[17];

  logic signed [17:0] stage1_sum;
  logic signed [15:0] stage1_carry;
  logic               stage1_primal;
  logic               stage1_dual;
  logic               stage1_edge;
  logic               stage1_zero;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_primal <= 1'b0;
      stage1_dual   <= 1'b0;
    end
    else begin
      stage1_primal <= primal;
      stage1_dual   <= dual;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_sum   <= difference;
    stage1_carry <= carry_select;
    stage1_edge  <= primal ? edge_own : edge_right;
    stage1_zero  <= dual & weight_zero;
  end

  // Old duals for the dual entry five cycles after the primal entry
  always_ff @(posedge gated_clk) begin
    if (primal) begin
      dual_queue[0] <= dual_value;
      dual_queue[1] <= dual_queue[0];
      dual_queue[2] <= dual_queue[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: rshift_round by k_tau or k_sigma
  // ---------------------------------------------------------------------------
  logic [3:0]         shift;
  logic [17:0]        round_mask;
  logic               round_bit;
  logic signed [17:0] shifted;
  logic signed [17:0] rounded;

  assign shift      = stage1_dual ? k_sigma : k_tau;
  assign round_mask = (18'd1 << shift) >> 1;
  assign round_bit  = |(stage1_sum & round_mask);
  assign shifted    = stage1_sum >>> shift;
  assign rounded    = shifted + signed'({17'd0, round_bit});

  logic signed [17:0] stage2_step;
  logic signed [15:0] stage2_carry;
  logic               stage2_primal;
  logic               stage2_dual;
  logic               stage2_edge;
  logic               stage2_zero;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_primal <= 1'b0;
      stage2_dual   <= 1'b0;
    end
    else begin
      stage2_primal <= stage1_primal;
      stage2_dual   <= stage1_dual;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_step  <= rounded;
    stage2_carry <= stage1_carry;
    stage2_edge  <= stage1_edge;
    stage2_zero  <= stage1_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: primal update and extrapolation, dual update and clamp
  // ---------------------------------------------------------------------------
  // The primal takes u - step and the dual q + step from one adder. When
  // u - step saturates, 2 * sat16(u - step) - u lies beyond the same limit
  // for every 16-bit u, so ubar equals the saturated u_new. Otherwise ubar is
  // sat16(u - 2 * step). The clamp tests are the signs of q + step - w - 1
  // and q + step + w, so every result here is one adder deep.
  logic signed [18:0] step_signed;
  logic signed [18:0] update_sum;
  logic signed [19:0] primal_extrapolated;
  logic               primal_saturated;
  logic signed [15:0] primal_new;
  logic signed [15:0] ubar_new;
  logic signed [15:0] bound;
  logic signed [19:0] above_test;
  logic signed [19:0] below_test;
  logic signed [15:0] dual_new;

  assign step_signed         = 19'(stage2_step) ^ {19{stage2_primal}};
  assign update_sum          = 19'(stage2_carry) + step_signed + signed'({18'd0, stage2_primal});
  assign primal_extrapolated = 20'(stage2_carry) - (20'(stage2_step) <<< 1);
  assign primal_saturated    = (update_sum[18:15] != {4{update_sum[18]}});
  assign primal_new          = sat16(20'(update_sum));
  assign ubar_new            = primal_saturated ? primal_new : sat16(primal_extrapolated);

  always_comb begin
    if (stage2_zero) begin
      bound = 16'sd0;
    end
    else if (stage2_edge) begin
      bound = signed'({1'b0, lambda});
    end
    else begin
      bound = signed'({1'b0, lambda_edge});
    end
  end

  assign above_test = 20'(stage2_carry) + 20'(stage2_step) + 20'(~bound);
  assign below_test = 20'(stage2_carry) + 20'(stage2_step) + 20'(bound);

  always_comb begin
    if (!above_test[19]) begin
      dual_new = bound;
    end
    else if (below_test[19]) begin
      dual_new = -bound;
    end
    else begin
      dual_new = update_sum[15:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= stage2_dual ? dual_new : primal_new;
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_primal) begin
      ubar_current  <= ubar_new;
      ubar_previous <= ubar_current;
      edge_current  <= stage2_edge;
      edge_previous <= edge_current;
    end
  end

endmodule
