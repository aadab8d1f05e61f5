// ============================================================================
// viterbi_decoder.sv : four-state add-compare-select and traceback step
// ============================================================================

module viterbi_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,

  input  logic       symbol_valid,
  input  logic       symbol_restart,
  input  logic [5:0] symbol_soft,
  input  logic [4:0] symbol_tag,
  output logic       decision_valid,
  output logic [3:0] decisions,
  output logic [4:0] decision_tag,

  input  logic       trace_clear,
  input  logic       trace_step,
  input  logic [3:0] trace_decisions,
  output logic       trace_bit
);

  // Every path but the one from state 0 starts far enough behind that it
  // never survives the first two symbols, and 8-bit metrics never wrap
  // against each other (spread at most 96).
  localparam logic signed [7:0] START_BEHIND = -8'sd64;

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic signed [2:0] soft0;
  logic signed [2:0] soft1;
  logic signed [4:0] sum_metric;
  logic signed [4:0] difference_metric;

  assign soft0             = symbol_soft[2:0];
  assign soft1             = symbol_soft[5:3];
  assign sum_metric        = 5'(soft0) + 5'(soft1);
  assign difference_metric = 5'(soft0) - 5'(soft1);

  logic                   branch_valid;
  logic                   branch_restart;
  logic [4:0]             branch_tag;
  logic signed [3:0][4:0] branch_metric;

  // Indexed by the expected pair {c0, c1}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid   <= 1'b0;
      branch_restart <= 1'b0;
      branch_tag     <= '0;
      branch_metric  <= '0;
    end else if (soft_reset) begin
      branch_valid   <= 1'b0;
      branch_restart <= 1'b0;
      branch_tag     <= '0;
      branch_metric  <= '0;
    end else begin
      branch_valid     <= symbol_valid;
      branch_restart   <= symbol_restart;
      branch_tag       <= symbol_tag;
      branch_metric[3] <= sum_metric;
      branch_metric[2] <= difference_metric;
      branch_metric[1] <= -difference_metric;
      branch_metric[0] <= -sum_metric;
    end
  end

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  // State {b[n], b[n-1]}: the predecessors of state {y, x} are {x, 0} and
  // {x, 1}, with expected pairs {x, y} and {x, ~y}.
  logic signed [3:0][7:0] path_metric;
  logic signed [3:0][7:0] start_metric;
  logic signed [3:0][7:0] next_metric;
  logic [3:0]             next_decision;

  always_comb begin
    if (branch_restart) begin
      start_metric = {START_BEHIND, START_BEHIND, START_BEHIND, 8'sd0};
    end else begin
      start_metric = path_metric;
    end

    for (int state = 0; state < 4; state++) begin
      logic              x;
      logic              y;
      logic signed [7:0] candidate0;
      logic signed [7:0] candidate1;
      logic signed [7:0] margin;

      x          = state[0];
      y          = state[1];
      candidate0 = start_metric[{x, 1'b0}] + 8'(signed'(branch_metric[{x, y}]));
      candidate1 = start_metric[{x, 1'b1}] + 8'(signed'(branch_metric[{x, ~y}]));
      margin     = candidate1 - candidate0;

      // A tie keeps the predecessor whose oldest bit is 0
      next_decision[state] = !margin[7] && (margin != '0);
      next_metric[state]   = next_decision[state] ? candidate1 : candidate0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric    <= '0;
      decision_valid <= 1'b0;
      decisions      <= '0;
      decision_tag   <= '0;
    end else if (soft_reset) begin
      path_metric    <= '0;
      decision_valid <= 1'b0;
      decisions      <= '0;
      decision_tag   <= '0;
    end else begin
      decision_valid <= branch_valid;
      if (branch_valid) begin
        path_metric  <= next_metric;
        decisions    <= next_decision;
        decision_tag <= branch_tag;
      end
    end
  end

  // ==========================================================================
  // Traceback
  // ==========================================================================

  logic [1:0] trace_state;

  assign trace_bit = trace_state[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (soft_reset || trace_clear) begin
      trace_state <= '0;
    end else if (trace_step) begin
      trace_state <= {trace_state[0], trace_decisions[trace_state]};
    end
  end

endmodule
