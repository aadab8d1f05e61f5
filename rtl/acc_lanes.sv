// ============================================================================
// acc_lanes.sv : five preamble accumulation lanes and block control
// ============================================================================

module acc_lanes
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      soft_reset,

  input  stream_t                   stream,
  input  logic                      freq_change,
  input  logic                      bin_change,
  input  logic                      block_start,
  input  logic                      acq_enable,
  input  logic                      abandon,
  output logic                      arm_ready,

  output bank_req_t [NUM_LANES-1:0] rd_req,
  input  bank_rsp_t [NUM_LANES-1:0] rd_rsp,
  output bank_req_t [NUM_LANES-1:0] wr_req,
  output logic [NUM_BANKS-1:0]      rd_claim,
  output logic [NUM_BANKS-1:0]      wr_claim,

  output logic                      block_done,
  output logic                      block_acc,
  output logic [23:0]               block_freq,
  output logic [39:0]               block_first,
  output logic                      block_steady,
  output logic                      block_joined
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
  logic       last_symbol;
  logic       finish;
  logic       open_new;
  logic       next_symbol_on;
  logic       new_accumulator;

  // A block ends with position 507 of its last symbol. The next one opens
  // only on a position 0 that the rotator marked as a block start, so that
  // its bin offset starts on the same chip. A finished block switches the
  // accumulator and an abandoned one leaves it.
  assign last_symbol     = symbol == 7'(BLOCK_SYMBOLS - 1);
  assign finish          = take & started & last_symbol & has_end & !abandon;
  assign open_new        = take & has_start & block_start & (!started | finish) & !abandon;
  assign next_symbol_on  = take & has_start & started & !last_symbol & !abandon;
  assign new_accumulator = finish ? ~accumulator : accumulator;
  assign arm_ready       = !started | last_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      accumulator <= 1'b0;
      symbol      <= '0;
    end else if (flush) begin
      started     <= 1'b0;
      accumulator <= 1'b0;
      symbol      <= '0;
    end else begin
      accumulator <= new_accumulator;
      if (open_new) begin
        started <= 1'b1;
        symbol  <= '0;
      end else if (next_symbol_on) begin
        symbol <= symbol + 7'd1;
      end else if (finish | abandon) begin
        started <= 1'b0;
        symbol  <= '0;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [NUM_LANES-1:0][NUM_BANKS-1:0] lane_rd_claim;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] lane_wr_claim;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic in_next;
    logic lane_issue;
    logic lane_first;
    logic lane_accumulator;

    assign in_next          = has_start & (3'(lane) >= first_new_lane);
    assign lane_issue       = in_next ? (open_new | next_symbol_on) : (take & started & !abandon);
    assign lane_first       = in_next ? open_new : (symbol == 7'd0);
    assign lane_accumulator = in_next ? new_accumulator : accumulator;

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
      .wr_req      (wr_req[lane]),
      .rd_claim    (lane_rd_claim[lane]),
      .wr_claim    (lane_wr_claim[lane])
    );
  end

  always_comb begin
    rd_claim = '0;
    wr_claim = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      rd_claim |= lane_rd_claim[lane];
      wr_claim |= lane_wr_claim[lane];
    end
  end

  // ==========================================================================
  // Block frequency and changes
  // ==========================================================================

  // A change on a word's sample 0 belongs to the block that holds that
  // chip, and a bin change to the block that it opens. Changes outside any
  // block, in an abandoned block included, are kept for the next block.
  logic        open_steady;
  logic        open_joined;
  logic        gap_changed;
  logic        old_change;
  logic        new_change;
  logic [23:0] open_freq;
  logic [39:0] open_first;
  logic [6:0]  open_low;
  logic        open_carry;

  assign old_change = take & freq_change & !(open_new & (first_new_lane == 3'd0));
  assign new_change = take & ((freq_change & (first_new_lane == 3'd0)) | bin_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_steady <= 1'b0;
      open_joined <= 1'b0;
      gap_changed <= 1'b1;
      open_freq   <= '0;
    end else if (flush) begin
      gap_changed <= 1'b1;
    end else if (open_new) begin
      open_steady <= !new_change;
      open_joined <= finish | !(gap_changed | old_change);
      open_freq   <= stream.freq;
      gap_changed <= 1'b0;
    end else if (abandon) begin
      gap_changed <= started ? (!open_steady | !open_joined | old_change) : (gap_changed | old_change);
    end else if (finish) begin
      gap_changed <= 1'b0;
    end else if (started) begin
      open_steady <= open_steady & !old_change;
    end else begin
      gap_changed <= gap_changed | old_change;
    end
  end

  // Chip count of the block's first chip. The carry out of the low six
  // bits is added in the next cycle, long before the block ends.
  assign open_low = {1'b0, stream.chip_count[5:0]} + 7'(first_new_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_first <= '0;
      open_carry <= 1'b0;
    end else if (open_new) begin
      open_first <= {stream.chip_count[39:6], open_low[5:0]};
      open_carry <= open_low[6];
    end else if (open_carry) begin
      open_first[39:6] <= open_first[39:6] + 34'd1;
      open_carry       <= 1'b0;
    end
  end

  // ==========================================================================
  // Block end
  // ==========================================================================

  // Position 507 of the last symbol marks the end. Blocks are at least one
  // symbol apart, so one register of each kind serves the whole delay.
  logic [DONE_DELAY-1:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else if (flush) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[DONE_DELAY-2:0], finish};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_acc    <= 1'b0;
      block_freq   <= '0;
      block_first  <= '0;
      block_steady <= 1'b0;
      block_joined <= 1'b0;
    end else if (finish) begin
      block_acc    <= accumulator;
      block_freq   <= open_freq;
      block_first  <= open_first;
      block_steady <= open_steady & !old_change;
      block_joined <= open_joined;
    end
  end

  assign block_done = done_delay[DONE_DELAY-1];

endmodule
