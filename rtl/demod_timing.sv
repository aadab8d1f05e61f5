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
  input  logic signed [10:0] anchor_offset,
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
  input  logic              behind,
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
  logic [39:0]         anchor_held;
  logic signed [10:0]  offset_held;
  logic [39:0]         first_held;
  logic [39:0]         first_taken;
  logic [20:0]         span_low;
  logic [19:0]         span_high;
  logic [19:0]         span_upper;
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

  // The anchor chip is the word's chip count plus the offset, and the span
  // is formed over the two cycles after it, the low half first. The word's
  // chip count is taken from the stream stage a cycle later, and the offset
  // and the block start are registered in every cycle, so that the anchor
  // drives few loads.
  assign span_upper = span_high - 20'(span_low[20]);
  assign anchor_low = anchor_held[17:0];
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
      anchor_held    <= '0;
      offset_held    <= '0;
      first_held     <= '0;
      first_taken    <= '0;
      span_low       <= '0;
      span_high      <= '0;
      span           <= '0;
      freq_limited   <= '0;
      product        <= '0;
      product_keep   <= '0;
      turns          <= '0;
      moved          <= '0;
      residual_start <= '0;
    end else begin
      offset_held <= anchor_offset;
      first_taken <= block_first;
      if (anchor_step[0]) begin
        anchor_held <= stream.chip_count + 40'(offset_held);
        first_held  <= first_taken + CENTRE;
      end
      if (anchor_step[1]) begin
        span_low  <= {1'b0, anchor_held[19:0]} - {1'b0, first_held[19:0]};
        span_high <= anchor_held[39:20] - first_held[39:20];
      end
      if (anchor_step[2]) begin
        span <= ((span_upper != '0) || (span_low[19:17] != '0)) ? SPAN_LIMIT : span_low[16:0];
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
  // The lane of the anchor chip, the loaded value and the step of five
  // chips are formed a cycle early from the word entering the stream stage.
  // The anchor chip is complete a cycle after the anchor. In the two cycles
  // after an anchor the lane is at least 97 chips ahead, so no load is
  // taken there.
  logic               armed;
  logic [17:0]        anchor_lane;
  logic               lane_near;
  logic               load;
  logic signed [29:0] theta;
  logic signed [29:0] theta_word;
  logic signed [29:0] theta_load;
  logic signed [29:0] freq_wide;
  logic signed [29:0] freq_next;
  logic signed [29:0] load_value;
  logic signed [29:0] freq_step;
  logic               adjust_up;
  logic               adjust_down;

  assign freq_wide   = 30'(signed'(stream.freq));
  assign freq_next   = 30'(freq_now);
  assign anchor_lane = anchor_low - stream_now.chip_count[17:0];
  assign load        = armed & stream.valid & lane_near;
  assign theta_word  = load ? theta_load : theta;

  // One difference for each lane, picked by the lane of the anchor chip.
  // The pick is an AND-OR rather than a case, because synthesis moves a
  // multiplexer in front of differences with a shared operand and chains the
  // multiples into the difference again.
  always_comb begin
    logic [4:0] lane_pick;
    for (int lane = 0; lane < 5; lane++) begin
      lane_pick[lane] = anchor_lane[2:0] == 3'(lane);
    end
    load_value = ({30{lane_pick[0] | (anchor_lane[2:0] > 3'd4)}} & residual_start)
               | ({30{lane_pick[1]}} & (residual_start - freq_next))
               | ({30{lane_pick[2]}} & (residual_start - (freq_next <<< 1)))
               | ({30{lane_pick[3]}} & (residual_start - (freq_next <<< 1) - freq_next))
               | ({30{lane_pick[4]}} & (residual_start - (freq_next <<< 2)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_near  <= 1'b0;
      theta_load <= '0;
      freq_step  <= '0;
    end else begin
      lane_near  <= (anchor_lane < 18'd5) & ~anchor & ~anchor_step[0];
      theta_load <= load_value;
      freq_step  <= (freq_next <<< 2) + freq_next;
    end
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
      theta <= theta_word + freq_step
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
  // registered in carry-save form and added in the sum before the
  // comparison. A start already passed (behind) takes no drift. The terms
  // load in every cycle and are read only after an evaluation, which keeps
  // the late evaluate off their enables.
  logic               ahead_valid;
  logic               ahead_enabled;
  logic signed [29:0] ahead_theta;
  logic [29:0]        ahead_sum;
  logic [29:0]        ahead_carry;
  logic signed [29:0] projected;
  logic [29:0]        drift_part [6];
  logic [29:0]        drift_sum;
  logic [29:0]        drift_carry;

  // The six partial products of the drift are reduced in carry-save form
  // and kept as a sum and a carry word, all modulo 2^30.
  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  always_comb begin
    logic [29:0] sum_low;
    logic [29:0] carry_low;
    logic [29:0] sum_high;
    logic [29:0] carry_high;
    logic [29:0] sum_mid;
    logic [29:0] carry_mid;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      drift_part[bit_index] = distance[bit_index] ? 30'(freq_wide <<< bit_index) : 30'd0;
    end
    {sum_low, carry_low}     = compress(drift_part[0], drift_part[1], drift_part[2]);
    {sum_high, carry_high}   = compress(drift_part[3], drift_part[4], drift_part[5]);
    {sum_mid, carry_mid}     = compress(sum_low, carry_low, sum_high);
    {drift_sum, drift_carry} = compress(sum_mid, carry_mid, carry_high);
  end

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
      ahead_sum     <= '0;
      ahead_carry   <= '0;
    end else begin
      ahead_enabled <= enabled;
      ahead_theta   <= theta_word;
      ahead_sum     <= behind ? 30'd0 : drift_sum;
      ahead_carry   <= behind ? 30'd0 : drift_carry;
    end
  end

  assign projected = ahead_theta + signed'(ahead_sum) + signed'(ahead_carry);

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

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No word of the two cycles after an anchor holds the anchor chip, which
  // lane_near takes for granted
  anchor_lane_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    anchor_step[1] |-> ((anchor_low - $past(stream_now.chip_count[17:0], 1)) >= 18'd5)
                    && ((anchor_low - $past(stream_now.chip_count[17:0], 2)) >= 18'd5));

endmodule
