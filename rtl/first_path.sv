// ============================================================================
// first_path.sv : first-path search, interpolation and timestamp
// ============================================================================

module first_path
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        sfd_accept,
  input  logic [39:0] data_start_count,
  input  logic [39:0] block_first,
  input  logic [23:0] carrier_freq,

  input  logic        start,
  input  logic [24:0] threshold,
  input  logic [19:0] peak_sixteenths,
  input  logic [19:0] noise_sixteenths,

  input  logic        word_valid,
  input  logic [23:0] word_data,
  input  logic        word_last,

  output logic        ts_valid,
  output logic [46:0] timestamp,
  output logic [15:0] first_path_amp,
  output logic [15:0] peak_amp,
  output logic [15:0] noise_level
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETUP,
    DIVIDE,
    REPORT
  } state_t;

  // Magnitude / 16, saturated to 16 bits
  function automatic logic [15:0] amplitude(input logic [19:0] sixteenths);
    return (sixteenths[19:16] != 4'd0) ? 16'hFFFF : sixteenths[15:0];
  endfunction

  state_t      state;
  logic [39:0] start_count;
  logic [5:0]  window_lag;
  logic [23:0] previous;
  logic        found;
  logic [5:0]  found_lag;
  logic [23:0] found_mag;
  logic        crossing;

  // --------------------------------------------------------------------------
  // Chip count of the first PHR chip
  // --------------------------------------------------------------------------

  logic [39:0]        window_first;
  logic signed [15:0] stamp_freq;

  // CARRIER at the SFD decision, limited to 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count  <= 40'd0;
      window_first <= 40'd0;
      stamp_freq   <= 16'sd0;
    end else if (sfd_accept) begin
      start_count  <= data_start_count;
      window_first <= block_first;
      if (!carrier_freq[23] & (carrier_freq[22:15] != 8'h00)) begin
        stamp_freq <= 16'sh7FFF;
      end else if (carrier_freq[23] & (carrier_freq[22:15] != 8'hFF)) begin
        stamp_freq <= -16'sh8000;
      end else begin
        stamp_freq <= carrier_freq[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drift correction
  // --------------------------------------------------------------------------

  // Centre of weight of the window block in chips from its first chip, by
  // the number of SFD symbols that the block holds
  function automatic logic [13:0] centre_offset(input logic [3:0] sfd_symbols);
    case (sfd_symbols)
      4'd0:    return 14'd11176;
      4'd1:    return 14'd10922;
      4'd2:    return 14'd10934;
      4'd3:    return 14'd10680;
      4'd4:    return 14'd10135;
      4'd5:    return 14'd10185;
      4'd6:    return 14'd9932;
      4'd7:    return 14'd9679;
      default: return 14'd9073;
    endcase
  endfunction

  // The block ends 44 x 508 chips after its first chip and the SFD starts
  // 8 x 508 chips before the data start. Half a symbol rounds the count.
  localparam int          INSIDE_CHIPS = BLOCK_SYMBOLS * SYMBOL_CHIPS + 8 * SYMBOL_CHIPS + SYMBOL_CHIPS / 2;
  localparam logic [19:0] INSIDE_BIAS  = 20'(INSIDE_CHIPS);

  // Steps of the sequence
  localparam logic [4:0] STEP_INSIDE_LOW  = 5'd0;
  localparam logic [4:0] STEP_INSIDE_HIGH = 5'd1;
  localparam logic [4:0] STEP_SYMBOLS     = 5'd2;
  localparam logic [4:0] STEP_SPAN_LOW    = 5'd3;
  localparam logic [4:0] STEP_SPAN_HIGH   = 5'd4;
  localparam logic [4:0] STEP_SPAN_LIMIT  = 5'd5;
  localparam logic [4:0] STEP_SCALE       = 5'd6;
  localparam logic [4:0] STEP_NEGATE      = 5'd22;
  localparam logic [4:0] STEP_ROUND       = 5'd24;
  localparam logic [4:0] STEP_LIMIT       = 5'd25;

  logic [4:0]         stamp_step;
  logic               stamp_busy;
  logic [21:0]        sum_low;
  logic [19:0]        sum_high;
  logic               inside_negative;
  logic               inside_far;
  logic [11:0]        inside_near;
  logic [3:0]         inside_count;
  logic [3:0]         sfd_symbols;
  logic [19:0]        offset_low;
  logic [16:0]        span;
  logic signed [26:0] span_scaled;
  logic [15:0]        freq_bits;
  logic signed [27:0] product;
  logic signed [27:0] product_sum;
  logic signed [14:0] rounded;
  logic signed [14:0] rounded_next;
  logic signed [8:0]  correction;
  logic [31:0]        count_up;
  logic [31:0]        count_down;

  // Chip count sums are taken 20 bits a cycle, the carry of the low half
  // held in the top two bits of sum_low
  assign inside_negative = sum_high[19];
  assign inside_far      = (sum_high != '0) | (sum_low[19:12] != '0);
  assign inside_near     = sum_low[11:0];
  assign offset_low      = 20'(centre_offset(sfd_symbols));

  always_comb begin
    inside_count = 4'd0;
    if (inside_negative) begin
      inside_count = 4'd0;
    end else if (inside_far) begin
      inside_count = 4'd8;
    end else begin
      for (int j = 1; j <= 8; j++) begin
        if (inside_near >= 12'(SYMBOL_CHIPS * j)) begin
          inside_count = 4'(j);
        end
      end
    end
  end

  // F x (span x 315) least significant bit first, keeping the product
  // over 2^16. The bits shifted out cannot move the rounding at 2^28.
  assign product_sum  = product + (freq_bits[0] ? 28'(span_scaled) : 28'sd0);
  // 315 / 2^29 stands for 128 / (13 x 2^24) within 0.03%
  assign rounded_next = 15'((product + 28'sd4096) >>> 13);

  // One step a cycle from the SFD decision: SFD symbols in the block, the
  // span from the block centre to the data start, limited, span x 315,
  // then F x (span x 315) over 16 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_step  <= '0;
      stamp_busy  <= 1'b0;
      sum_low     <= '0;
      sum_high    <= '0;
      sfd_symbols <= '0;
      span        <= '0;
      span_scaled <= '0;
      freq_bits   <= '0;
      product     <= '0;
      rounded     <= '0;
      correction  <= '0;
      count_up    <= '0;
      count_down  <= '0;
    end else if (soft_reset) begin
      stamp_busy <= 1'b0;
    end else if (sfd_accept) begin
      stamp_step <= '0;
      stamp_busy <= 1'b1;
    end else if (stamp_busy) begin
      stamp_step <= stamp_step + 5'd1;
      case (stamp_step)
        STEP_INSIDE_LOW: begin
          sum_low    <= {2'b00, window_first[19:0]} + {2'b00, INSIDE_BIAS} + {2'b00, ~start_count[19:0]} + 22'd1;
          count_up   <= start_count[39:8] + 32'd1;
          count_down <= start_count[39:8] - 32'd1;
        end
        STEP_INSIDE_HIGH: begin
          sum_high <= window_first[39:20] + ~start_count[39:20] + 20'(sum_low[21:20]);
        end
        STEP_SYMBOLS: begin
          sfd_symbols <= inside_count;
        end
        STEP_SPAN_LOW: begin
          sum_low <= {2'b00, start_count[19:0]} + {2'b00, ~window_first[19:0]} + {2'b00, ~offset_low} + 22'd2;
        end
        STEP_SPAN_HIGH: begin
          sum_high <= start_count[39:20] + ~window_first[39:20] + 20'hFFFFF + 20'(sum_low[21:20]);
        end
        STEP_SPAN_LIMIT: begin
          span <= ((sum_high != '0) | (sum_low[19:17] != '0)) ? 17'h1FFFF : sum_low[16:0];
        end
        STEP_SCALE: begin
          span_scaled <= (27'(span) << 8) + (27'(span) << 5) + (27'(span) << 4) + (27'(span) << 3)
                       + (27'(span) << 1) + 27'(span);
          freq_bits   <= stamp_freq;
          product     <= '0;
        end
        // The sign bit weighs -2^15
        STEP_NEGATE: begin
          span_scaled <= -span_scaled;
        end
        STEP_ROUND: begin
          rounded <= rounded_next;
        end
        STEP_LIMIT: begin
          stamp_busy <= 1'b0;
          if (rounded > 15'sd255) begin
            correction <= 9'sd255;
          end else if (rounded < -15'sd255) begin
            correction <= -9'sd255;
          end else begin
            correction <= 9'(rounded);
          end
        end
        default: begin
          product   <= product_sum >>> 1;
          freq_bits <= freq_bits >> 1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Search for the first crossing
  // --------------------------------------------------------------------------

  // The divider's operands are taken at the crossing, while the word before
  // it is still at hand
  logic [24:0] cross_gap;
  logic [23:0] cross_rise;

  assign crossing = !found & ({1'b0, word_data} >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lag <= 6'd0;
      previous   <= 24'd0;
      found      <= 1'b0;
      found_lag  <= 6'd0;
      found_mag  <= 24'd0;
      cross_gap  <= 25'd0;
      cross_rise <= 24'd0;
    end else if (start) begin
      window_lag <= 6'd0;
      previous   <= 24'd0;
      found      <= 1'b0;
    end else if (word_valid & (state == SCAN)) begin
      window_lag <= window_lag + 6'd1;
      previous   <= word_data;
      if (crossing) begin
        found      <= 1'b1;
        found_lag  <= window_lag;
        found_mag  <= word_data;
        cross_gap  <= threshold - {1'b0, previous};
        cross_rise <= word_data - previous;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fraction divider
  // --------------------------------------------------------------------------

  // f = floor(128 (T - m[w-1]) / (m[w] - m[w-1])) is at most 128 and is
  // found one quotient bit per cycle by restoring division. The numerator
  // never exceeds the divisor, so the remainder stays below twice the
  // divisor.
  logic [25:0] remainder;
  logic [23:0] divisor;
  logic [7:0]  quotient;
  logic [2:0]  divide_step;
  logic [26:0] remainder_less;
  logic        remainder_fits;

  assign remainder_less = {1'b0, remainder} - {3'b000, divisor};
  assign remainder_fits = !remainder_less[26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      remainder   <= 26'd0;
      divisor     <= 24'd0;
      quotient    <= 8'd0;
      divide_step <= 3'd0;
    end else if (soft_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (word_valid & word_last) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          remainder   <= {1'b0, cross_gap};
          divisor     <= cross_rise;
          quotient    <= 8'd0;
          divide_step <= 3'd0;
          if (found & (found_lag != 6'd0)) begin
            state <= DIVIDE;
          end else begin
            state <= REPORT;
          end
        end
        DIVIDE: begin
          quotient    <= {quotient[6:0], remainder_fits};
          remainder   <= {remainder_fits ? remainder_less[24:0] : remainder[24:0], 1'b0};
          divide_step <= divide_step + 3'd1;
          if (divide_step == 3'd7) begin
            state <= REPORT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  // Timestamp 128 count - D with D = (60 - w) 128 - f is {count + w - 60, f},
  // and a crossing at w = 0 gives D = 59 x 128, an offset of -59. With no
  // crossing the peak lag stands (D = 0) and the first-path amplitude is the
  // window peak.
  logic [6:0]         fraction;
  logic signed [6:0]  lag_offset;
  logic signed [17:0] stamp_near;
  logic signed [17:0] stamp_low;
  logic [31:0]        stamp_high;

  always_comb begin
    if (!found) begin
      fraction   = 7'd0;
      lag_offset = 7'sd0;
    end else begin
      fraction   = (found_lag == 6'd0) ? 7'd0 : (quotient[7] ? 7'd127 : quotient[6:0]);
      lag_offset = (found_lag == 6'd0) ? -7'sd59 : signed'({1'b0, found_lag}) - 7'sd60;
    end
  end

  // Timestamp 128 count - D - K. Everything but the fraction is known at
  // SETUP, with the count's low eight bits, so that at REPORT only a short
  // sum remains and its carry of -1, 0 or +1 picks the upper count bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_near <= '0;
    end else if (state == SETUP) begin
      stamp_near <= ((18'(signed'({1'b0, start_count[7:0]})) + 18'(lag_offset)) <<< 7) - 18'(correction);
    end
  end

  assign stamp_low = stamp_near + 18'(signed'({1'b0, fraction}));

  always_comb begin
    case (stamp_low[16:15])
      2'b01:   stamp_high = count_up;
      2'b11:   stamp_high = count_down;
      default: stamp_high = start_count[39:8];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid       <= 1'b0;
      timestamp      <= 47'd0;
      first_path_amp <= 16'd0;
      peak_amp       <= 16'd0;
      noise_level    <= 16'd0;
    end else begin
      ts_valid <= (state == REPORT) & !soft_reset;
      if (state == REPORT) begin
        timestamp      <= {stamp_high, stamp_low[14:0]};
        first_path_amp <= amplitude(found ? found_mag[23:4] : peak_sixteenths);
        peak_amp       <= amplitude(peak_sixteenths);
        noise_level    <= amplitude(noise_sixteenths);
      end
    end
  end

endmodule
