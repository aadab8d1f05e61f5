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
  logic [23:0] before_mag;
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
  localparam logic [39:0] INSIDE_BIAS  = 40'(INSIDE_CHIPS);

  logic [4:0]         stamp_step;
  logic               stamp_busy;
  logic signed [39:0] inside_chips;
  logic [3:0]         inside_count;
  logic [3:0]         sfd_symbols;
  logic [39:0]        centre;
  logic [39:0]        span_full;
  logic [16:0]        span;
  logic [25:0]        span_scaled;
  logic [15:0]        freq_bits;
  logic signed [42:0] product;
  logic signed [42:0] product_next;
  logic signed [13:0] rounded;
  logic signed [8:0]  correction;

  assign inside_chips = signed'(window_first + INSIDE_BIAS - start_count);
  assign span_full    = start_count - centre;
  assign product_next = (product <<< 1) + (freq_bits[15] ? 43'(span_scaled) : 43'sd0);
  // 315 / 2^29 stands for 128 / (13 x 2^24) within 0.03%
  assign rounded      = 14'((product + (43'sd1 <<< 28)) >>> 29);

  always_comb begin
    inside_count = 4'd0;
    for (int j = 1; j <= 8; j++) begin
      if (inside_chips >= 40'sd508 * j) begin
        inside_count = 4'(j);
      end
    end
  end

  // One step a cycle from the SFD decision: SFD symbols in the block, its
  // centre, the limited span, span x 315, then F x (span x 315) over 16
  // cycles, most significant bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_step  <= '0;
      stamp_busy  <= 1'b0;
      sfd_symbols <= '0;
      centre      <= '0;
      span        <= '0;
      span_scaled <= '0;
      freq_bits   <= '0;
      product     <= '0;
      correction  <= '0;
    end else if (soft_reset) begin
      stamp_busy <= 1'b0;
    end else if (sfd_accept) begin
      stamp_step <= '0;
      stamp_busy <= 1'b1;
    end else if (stamp_busy) begin
      stamp_step <= stamp_step + 5'd1;
      case (stamp_step)
        5'd0: begin
          sfd_symbols <= inside_count;
        end
        5'd1: begin
          centre <= window_first + 40'(centre_offset(sfd_symbols));
        end
        5'd2: begin
          span <= (span_full[39:17] != '0) ? 17'h1FFFF : span_full[16:0];
        end
        5'd3: begin
          span_scaled <= (26'(span) << 8) + (26'(span) << 5) + (26'(span) << 4) + (26'(span) << 3)
                       + (26'(span) << 1) + 26'(span);
          freq_bits   <= stamp_freq;
          product     <= '0;
        end
        5'd20: begin
          stamp_busy <= 1'b0;
          if (rounded > 14'sd255) begin
            correction <= 9'sd255;
          end else if (rounded < -14'sd255) begin
            correction <= -9'sd255;
          end else begin
            correction <= 9'(rounded);
          end
        end
        default: begin
          // The sign bit weighs -2^15
          product   <= (stamp_step == 5'd4) ? -product_next : product_next;
          freq_bits <= freq_bits << 1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Search for the first crossing
  // --------------------------------------------------------------------------

  assign crossing = !found & ({1'b0, word_data} >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lag <= 6'd0;
      previous   <= 24'd0;
      found      <= 1'b0;
      found_lag  <= 6'd0;
      found_mag  <= 24'd0;
      before_mag <= 24'd0;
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
        before_mag <= previous;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fraction divider
  // --------------------------------------------------------------------------

  // f = floor(128 (T - m[w-1]) / (m[w] - m[w-1])) is at most 128 and is
  // found one quotient bit per cycle by restoring division.
  logic [31:0] remainder;
  logic [30:0] divisor;
  logic [7:0]  quotient;
  logic [2:0]  divide_step;
  logic [32:0] remainder_less;
  logic        remainder_fits;
  logic [24:0] numerator;

  assign numerator      = threshold - {1'b0, before_mag};
  assign remainder_less = {1'b0, remainder} - {2'b00, divisor};
  assign remainder_fits = !remainder_less[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      remainder   <= 32'd0;
      divisor     <= 31'd0;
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
          remainder   <= {numerator, 7'd0};
          divisor     <= {found_mag - before_mag, 7'd0};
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
          remainder   <= {remainder_fits ? remainder_less[30:0] : remainder[30:0], 1'b0};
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
  // and a crossing at w = 0 gives D = 59 x 128, an offset of -59 (7'd69).
  // With no crossing the peak lag stands (D = 0) and the first-path amplitude
  // is the window peak.
  logic [6:0]  fraction;
  logic [6:0]  lag_offset;
  logic [39:0] path_count;

  always_comb begin
    if (!found) begin
      fraction   = 7'd0;
      lag_offset = 7'd0;
    end else begin
      fraction   = (found_lag == 6'd0) ? 7'd0 : (quotient[7] ? 7'd127 : quotient[6:0]);
      lag_offset = (found_lag == 6'd0) ? 7'd69 : {1'b0, found_lag} - 7'd60;
    end
  end

  assign path_count = start_count + {{33{lag_offset[6]}}, lag_offset};

  // Timestamp 128 count - D - K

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
        timestamp      <= {path_count, fraction} - 47'(correction);
        first_path_amp <= amplitude(found ? found_mag[23:4] : peak_sixteenths);
        peak_amp       <= amplitude(peak_sixteenths);
        noise_level    <= amplitude(noise_sixteenths);
      end
    end
  end

endmodule
