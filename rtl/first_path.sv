// ============================================================================
// first_path.sv : first-path search, interpolation and timestamp
// ============================================================================

module first_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        sfd_accept,
  input  logic [39:0] data_start_count,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 40'd0;
    end else if (sfd_accept) begin
      start_count <= data_start_count;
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
        timestamp      <= {path_count, fraction};
        first_path_amp <= amplitude(found ? found_mag[23:4] : peak_sixteenths);
        peak_amp       <= amplitude(peak_sixteenths);
        noise_level    <= amplitude(noise_sixteenths);
      end
    end
  end

endmodule
