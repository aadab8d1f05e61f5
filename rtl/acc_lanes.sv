// ============================================================================
// acc_lanes.sv : five preamble accumulation lanes and block control
// ============================================================================

module acc_lanes
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      soft_reset,

  // The chip count is the demodulator's
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_t                   stream,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      acq_enable,

  output bank_req_t [NUM_LANES-1:0] rd_req,
  input  bank_rsp_t [NUM_LANES-1:0] rd_rsp,
  output bank_req_t [NUM_LANES-1:0] wr_req,

  output logic                      block_done,
  output logic                      block_acc
);

  // The last write of a block leaves the write request register this many
  // cycles after its word was on the stream.
  localparam int DONE_DELAY = 9;

  // ==========================================================================
  // Symbol and block position
  // ==========================================================================

  logic       flush;
  logic       take;
  logic       has_start;
  logic       has_end;
  logic [2:0] first_new_lane;

  assign flush = soft_reset | ~acq_enable;
  assign take  = stream.valid & ~flush;

  // A word holds position 0 when it starts at 0 or at 504 to 507, and the
  // lanes from first_new_lane on then belong to the next symbol. It holds
  // position 507 when it starts at 503 or later.
  always_comb begin
    has_start      = (stream.position == 9'd0) | (stream.position >= 9'd504);
    has_end        = stream.position >= 9'd503;
    first_new_lane = 3'd5;
    if (stream.position == 9'd0) begin
      first_new_lane = 3'd0;
    end else if (stream.position >= 9'd504) begin
      first_new_lane = 3'(10'(SYMBOL_CHIPS) - {1'b0, stream.position});
    end
  end

  logic       started;
  logic       accumulator;
  logic [6:0] symbol;
  logic       next_accumulator;
  logic [6:0] next_symbol;
  logic       last_symbol;

  // Block 0 always starts in accumulator 0
  always_comb begin
    last_symbol      = symbol == 7'(BLOCK_SYMBOLS - 1);
    next_accumulator = 1'b0;
    next_symbol      = 7'd0;
    if (started && last_symbol) begin
      next_accumulator = ~accumulator;
    end else if (started) begin
      next_accumulator = accumulator;
      next_symbol      = symbol + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      accumulator <= 1'b0;
      symbol      <= '0;
    end else if (flush) begin
      started     <= 1'b0;
      accumulator <= 1'b0;
      symbol      <= '0;
    end else if (take && has_start) begin
      started     <= 1'b1;
      accumulator <= next_accumulator;
      symbol      <= next_symbol;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic in_next;
    logic lane_issue;
    logic lane_first;
    logic lane_accumulator;

    assign in_next          = has_start & (3'(lane) >= first_new_lane);
    assign lane_issue       = take & (in_next | started);
    assign lane_first       = in_next ? (next_symbol == 7'd0) : (symbol == 7'd0);
    assign lane_accumulator = in_next ? next_accumulator : accumulator;

    acc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (flush),
      .issue       (lane_issue),
      .first       (lane_first),
      .accumulator (lane_accumulator),
      .position    (stream.position),
      .sample      (stream.samples[lane]),
      .rd_req      (rd_req[lane]),
      .rd_rsp      (rd_rsp[lane]),
      .wr_req      (wr_req[lane])
    );
  end

  // ==========================================================================
  // Block end
  // ==========================================================================

  // Position 507 of the last symbol marks the end. Blocks are at least one
  // symbol apart, so one accumulator register serves the whole delay.
  logic [DONE_DELAY-1:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else if (flush) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[DONE_DELAY-2:0], take & started & has_end & last_symbol};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_acc <= 1'b0;
    end else if (take && started && has_end && last_symbol) begin
      block_acc <= accumulator;
    end
  end

  assign block_done = done_delay[DONE_DELAY-1];

endmodule
