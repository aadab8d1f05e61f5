// ============================================================================
// demod_timing.sv : tag clock drift and lag moves of the demodulator
// ============================================================================

module demod_timing
  import rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              anchor,
  input  logic [39:0]       anchor_chip,
  input  logic [39:0]       block_first,
  // Only the frequency and the chip count are taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_t           stream_now,
  output logic              anchor_ready,
  output logic signed [5:0] anchor_moved,

  input  stream_t           stream,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              evaluate,
  input  logic [5:0]        distance,
  input  logic              enabled,
  output logic              move_valid,
  output logic              move_up,
  output logic              move_down
);

  // One chip of drift is 13 x 2^24 in Theta units
  localparam logic signed [29:0] HALF_CHIP  = 30'sd109051904;
  localparam logic signed [29:0] FULL_CHIP  = 30'sd218103808;
  localparam logic [39:0]        CENTRE     = 40'(BLOCK_SYMBOLS * SYMBOL_CHIPS / 2);
  localparam logic [16:0]        SPAN_LIMIT = 17'h1FFFF;

  // ==========================================================================
  // Start value
  // ==========================================================================

  // Theta = F_d (c_0 - c_d) at the anchor chip c_0, split into whole chips m
  // and a residual. floor(x / 13) is (1261 x + 360) >> 14 over the 10-bit x.
  // F_d is taken from the stream eight cycles after the anchor, once a bin
  // fix made with the detection has reached the rotated words.
  localparam int FREQ_STEP = 7;

  logic [12:0]         anchor_step;
  logic [39:0]         span_full;
  logic [16:0]         span;
  logic [17:0]         anchor_low;
  logic signed [15:0]  freq_limited;
  logic signed [32:0]  product;
  logic signed [32:0]  product_keep;
  logic signed [9:0]   turns;
  logic signed [5:0]   moved;
  logic signed [21:0]  moved_scaled;
  logic signed [29:0]  residual_start;
  logic signed [23:0]  freq_now;

  assign span_full = anchor_chip - (block_first + CENTRE);
  assign freq_now  = signed'(stream_now.freq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_step <= '0;
    end else if (clear) begin
      anchor_step <= '0;
    end else begin
      anchor_step <= {anchor_step[11:0], anchor};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span           <= '0;
      anchor_low     <= '0;
      freq_limited   <= '0;
      product        <= '0;
      product_keep   <= '0;
      turns          <= '0;
      moved          <= '0;
      residual_start <= '0;
    end else begin
      if (anchor) begin
        span       <= (span_full[39:17] != '0) ? SPAN_LIMIT : span_full[16:0];
        anchor_low <= anchor_chip[17:0];
      end
      if (anchor_step[FREQ_STEP]) begin
        if (freq_now > 24'sd32767) begin
          freq_limited <= 16'sd32767;
        end else if (freq_now < -24'sd32768) begin
          freq_limited <= -16'sd32768;
        end else begin
          freq_limited <= freq_now[15:0];
        end
      end
      if (anchor_step[FREQ_STEP + 1]) begin
        product <= freq_limited * signed'({1'b0, span});
      end
      if (anchor_step[FREQ_STEP + 2]) begin
        product_keep <= product;
        turns        <= 10'((34'(product) + 34'(HALF_CHIP)) >>> 24);
      end
      if (anchor_step[FREQ_STEP + 3]) begin
        moved <= 6'((21'(turns) * 21'sd1261 + 21'sd360) >>> 14);
      end
      if (anchor_step[FREQ_STEP + 4]) begin
        residual_start <= 30'(product_keep - (34'(moved_scaled) <<< 24));
      end
    end
  end

  assign moved_scaled = 22'(moved) * 22'sd13;
  assign anchor_ready = anchor_step[FREQ_STEP + 5];
  assign anchor_moved = moved;

  // ==========================================================================
  // Theta
  // ==========================================================================

  // theta holds Theta - 13 x 2^24 m at the first chip of the word in the
  // stream stage. It is loaded in the word that holds the anchor chip.
  logic               armed;
  logic [17:0]        anchor_lane;
  logic               load;
  logic signed [29:0] theta;
  logic signed [29:0] theta_word;
  logic signed [29:0] freq_wide;
  logic signed [29:0] freq_lanes;
  logic               adjust_up;
  logic               adjust_down;

  assign freq_wide   = 30'(signed'(stream.freq));
  assign anchor_lane = anchor_low - stream.chip_count[17:0];
  assign load        = armed & stream.valid & (anchor_lane < 18'd5);

  always_comb begin
    case (anchor_lane[2:0])
      3'd1:    freq_lanes = freq_wide;
      3'd2:    freq_lanes = freq_wide <<< 1;
      3'd3:    freq_lanes = (freq_wide <<< 1) + freq_wide;
      3'd4:    freq_lanes = freq_wide <<< 2;
      default: freq_lanes = '0;
    endcase
    theta_word = load ? residual_start - freq_lanes : theta;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (clear) begin
      armed <= 1'b0;
    end else if (anchor_ready) begin
      armed <= 1'b1;
    end else if (load) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (stream.valid) begin
      theta <= theta_word + (freq_wide <<< 2) + freq_wide
             - (adjust_up ? FULL_CHIP : 30'sd0) + (adjust_down ? FULL_CHIP : 30'sd0);
    end else if (adjust_up | adjust_down) begin
      theta <= theta - (adjust_up ? FULL_CHIP : 30'sd0) + (adjust_down ? FULL_CHIP : 30'sd0);
    end
  end

  // ==========================================================================
  // Move decision
  // ==========================================================================

  // Theta at the chip where the next symbol would start, distance chips
  // ahead, is taken at the frequency of the current word. The product is
  // registered before the sum and the comparison.
  logic               ahead_valid;
  logic               ahead_enabled;
  logic signed [29:0] ahead_theta;
  logic signed [29:0] ahead_drift;
  logic signed [29:0] projected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      move_valid  <= 1'b0;
    end else if (clear) begin
      ahead_valid <= 1'b0;
      move_valid  <= 1'b0;
    end else begin
      ahead_valid <= evaluate;
      move_valid  <= ahead_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_enabled <= 1'b0;
      ahead_theta   <= '0;
      ahead_drift   <= '0;
    end else if (evaluate) begin
      ahead_enabled <= enabled;
      ahead_theta   <= theta_word;
      ahead_drift   <= freq_wide * 30'(signed'({1'b0, distance}));
    end
  end

  assign projected = ahead_theta + ahead_drift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_up   <= 1'b0;
      move_down <= 1'b0;
    end else if (clear) begin
      move_up   <= 1'b0;
      move_down <= 1'b0;
    end else if (ahead_valid) begin
      move_up   <= ahead_enabled & (projected >= HALF_CHIP);
      move_down <= ahead_enabled & (projected < -HALF_CHIP);
    end else begin
      move_up   <= 1'b0;
      move_down <= 1'b0;
    end
  end

  assign adjust_up   = move_valid & move_up;
  assign adjust_down = move_valid & move_down;

endmodule
