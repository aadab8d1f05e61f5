// ============================================================================
// bin_search.sv : carrier search bin order, bin fix and block restarts
// ============================================================================

module bin_search
  import rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_reset,

  input  logic [3:0]         bin_count,
  input  logic               bins_write,
  input  logic               acq_enable,

  input  logic               detect_idle,
  input  logic               search_release,
  input  logic               measure_done,

  input  logic               arm_ready,
  input  logic               bin_switched,

  output logic               bin_fix,
  output logic signed [13:0] bin_next,
  output logic               bin_arm,
  output logic               bin_clear,
  output logic               abandon
);

  // Cycles that the lanes stay stopped after a restart, while the rotator
  // takes the new bin and its multiples
  localparam logic [1:0] SETTLE = 2'd3;

  // ==========================================================================
  // Bin order
  // ==========================================================================

  // Step n is bin (n + 1) / 2 for odd n and -n / 2 for even n
  function automatic logic signed [13:0] bin_offset(input logic [3:0] step);
    logic signed [4:0] number;
    number     = step[0] ? 5'(({1'b0, step} + 5'd1) >> 1) : -5'({1'b0, step} >> 1);
    bin_offset = 14'(number) * 14'sd751;
  endfunction

  logic       many;
  logic       held;
  logic       waiting;
  logic [1:0] settle;
  logic [3:0] step;
  logic [3:0] step_after;
  logic       resume;

  assign many       = bin_count > 4'd1;
  assign bin_fix    = detect_idle & many;
  assign resume     = search_release & many & acq_enable;
  assign step_after = (step + 4'd1 >= bin_count) ? 4'd0 : step + 4'd1;

  // ==========================================================================
  // Search state
  // ==========================================================================

  // held: a detection from idle holds bin 0 until the demodulator is idle
  // again. waiting: after a bin fix the lanes wait for the measurement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held    <= 1'b0;
      waiting <= 1'b0;
      settle  <= '0;
      step    <= '0;
    end else if (soft_reset) begin
      held    <= 1'b0;
      waiting <= 1'b0;
      settle  <= '0;
      step    <= '0;
    end else begin
      if (search_release) begin
        held <= 1'b0;
      end else if (detect_idle) begin
        held <= 1'b1;
      end

      if (!acq_enable) begin
        waiting <= 1'b0;
      end else if (bin_fix) begin
        waiting <= 1'b1;
      end else if (measure_done) begin
        waiting <= 1'b0;
      end

      if (resume) begin
        settle <= SETTLE;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // The order starts at bin 0 whenever acquisition starts from idle
      if (bins_write | (!acq_enable & !held)) begin
        step <= '0;
      end else if (search_release) begin
        step <= 4'd1;
      end else if (bin_switched & !held & many) begin
        step <= step_after;
      end
    end
  end

  // ==========================================================================
  // Rotator and lanes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_next  <= '0;
      bin_arm   <= 1'b0;
      bin_clear <= 1'b0;
      abandon   <= 1'b0;
    end else begin
      bin_next  <= (!held & many) ? bin_offset(step) : 14'sd0;
      bin_arm   <= acq_enable & !soft_reset & !waiting & !bin_fix & !resume & (settle == 2'd0) & arm_ready;
      bin_clear <= bin_fix | soft_reset | !acq_enable;
      abandon   <= (bin_fix | resume) & !soft_reset;
    end
  end

endmodule
