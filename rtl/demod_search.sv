// ============================================================================
// demod_search.sv : symbol correlation at the peak lag and SFD search
// ============================================================================

module demod_search
  import rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              start,
  input  logic [8:0]        lag,
  input  logic [15:0]       peak_i,
  input  logic [15:0]       peak_q,

  input  logic              active,
  input  stream_t           stream,

  output logic [8:0]        search_lag,
  input  logic [8:0]        offset,
  output logic              word_end,
  output logic [39:0]       next_start,
  output logic              symbol_done,

  output logic              decision,
  output logic              found,
  output logic signed [3:0] reference_i,
  output logic signed [3:0] reference_q
);

  // Non-residues modulo 127, the chips where the preamble code is -1
  localparam logic [127:0] CODE_NEGATIVE = 128'h68d5f663be69680e8fe96982399054e8;

  localparam int MULTIPLY_STEPS = 14;
  localparam int HISTORY        = 8;

  // ==========================================================================
  // Code chips of the word
  // ==========================================================================

  // Offset of sample 0 from the lag. The code chips of a word are the lanes
  // with offset 0 mod 4, the first one below lane 4 and lane 4 when lane 0
  // is one too. Chip 127 stands for chip 0 of the next symbol.
  logic [1:0]        first_lane;
  logic [9:0]        first_offset;
  logic [6:0]        first_chip;
  logic [6:0]        second_chip;
  logic              second_used;
  sample_t           first_sample;
  logic signed [7:0] first_term_i;
  logic signed [7:0] first_term_q;
  logic signed [7:0] second_term_i;
  logic signed [7:0] second_term_q;
  logic              has_start;
  logic              has_end;
  logic [2:0]        end_lane;
  logic              take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_lag <= '0;
    end else if (start) begin
      search_lag <= lag;
    end
  end

  always_comb begin
    first_lane   = 2'd0 - offset[1:0];
    first_offset = {1'b0, offset} + {8'd0, first_lane};
    first_chip   = first_offset[8:2];
    if (first_offset >= 10'(SYMBOL_CHIPS)) begin
      first_chip = 7'd0;
    end
    second_used  = first_lane == 2'd0;
    second_chip  = first_chip + 7'd1;
    first_sample = stream.samples[first_lane];

    first_term_i  = '0;
    first_term_q  = '0;
    second_term_i = '0;
    second_term_q = '0;
    if (first_chip != 7'd0) begin
      first_term_i = CODE_NEGATIVE[first_chip] ? -8'(first_sample.i) : 8'(first_sample.i);
      first_term_q = CODE_NEGATIVE[first_chip] ? -8'(first_sample.q) : 8'(first_sample.q);
    end
    if (second_used && second_chip != 7'd127) begin
      second_term_i = CODE_NEGATIVE[second_chip] ? -8'(stream.samples[4].i) : 8'(stream.samples[4].i);
      second_term_q = CODE_NEGATIVE[second_chip] ? -8'(stream.samples[4].q) : 8'(stream.samples[4].q);
    end

    has_start = (offset == 9'd0) || (offset >= 9'd504);
    has_end   = (first_chip == 7'd126) || (second_used && first_chip == 7'd125);
    end_lane  = (first_chip == 7'd126) ? {1'b0, first_lane} : 3'd4;
  end

  assign take     = active & stream.valid;
  assign word_end = take & has_end;

  logic                s1_valid;
  logic                s1_start;
  logic                s1_end;
  logic [2:0]          s1_end_lane;
  logic [39:0]         s1_count;
  logic signed [7:0]   s1_first_i;
  logic signed [7:0]   s1_first_q;
  logic signed [7:0]   s1_second_i;
  logic signed [7:0]   s1_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_start     <= 1'b0;
      s1_end       <= 1'b0;
      s1_end_lane  <= '0;
      s1_count     <= '0;
      s1_first_i   <= '0;
      s1_first_q   <= '0;
      s1_second_i  <= '0;
      s1_second_q  <= '0;
    end else begin
      s1_start     <= has_start;
      s1_end       <= has_end;
      s1_end_lane  <= end_lane;
      s1_count     <= stream.chip_count;
      s1_first_i   <= first_term_i;
      s1_first_q   <= first_term_q;
      s1_second_i  <= second_term_i;
      s1_second_q  <= second_term_q;
    end
  end

  // First chip of the next symbol, the data start if this symbol ends the SFD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start <= '0;
    end else if (s1_valid && s1_end) begin
      next_start <= s1_count + 40'(s1_end_lane) + 40'd4;
    end
  end

  // ==========================================================================
  // Symbol value z
  // ==========================================================================

  // A symbol counts only from its own chip 0 on, so the one in progress at
  // the detection is skipped. The word that ends a symbol adds nothing to
  // the next one, because chip 0 of the code is zero.
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;
  logic signed [13:0] z_sum_i;
  logic signed [13:0] z_sum_q;
  logic signed [13:0] z_final_i;
  logic signed [13:0] z_final_q;
  logic               z_ready;
  logic               symbol_active;

  logic signed [13:0] contrib_i;
  logic signed [13:0] contrib_q;

  assign contrib_i   = 14'(s1_first_i) + 14'(s1_second_i);
  assign contrib_q   = 14'(s1_first_q) + 14'(s1_second_q);
  assign z_sum_i     = z_i + contrib_i;
  assign z_sum_q     = z_q + contrib_q;
  assign symbol_done = z_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_ready       <= 1'b0;
      symbol_active <= 1'b0;
    end else if (clear) begin
      z_ready       <= 1'b0;
      symbol_active <= 1'b0;
    end else begin
      z_ready <= s1_valid & s1_end & symbol_active;
      if (s1_valid && s1_start) begin
        symbol_active <= 1'b1;
      end
    end
  end

  // z restarts at the first chip of every symbol, so it needs no clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i       <= '0;
      z_q       <= '0;
      z_final_i <= '0;
      z_final_q <= '0;
    end else begin
      z_final_i <= z_sum_i;
      z_final_q <= z_sum_q;
      if (s1_valid && s1_end) begin
        z_i <= '0;
        z_q <= '0;
      end else if (s1_valid && s1_start) begin
        z_i <= contrib_i;
        z_q <= contrib_q;
      end else if (s1_valid) begin
        z_i <= z_sum_i;
        z_q <= z_sum_q;
      end
    end
  end

  // ==========================================================================
  // Data reference g
  // ==========================================================================

  // g = z1 - z3 + z4 - z7 over the last eight symbols, kept as a history of
  // the six symbols before the newest
  logic [5:0][13:0]        history_i;
  logic [5:0][13:0]        history_q;
  logic signed [15:0]      g_i;
  logic signed [15:0]      g_q;
  logic                    g_fits;

  assign g_fits = ((g_i[15:3] == '0) || (g_i[15:3] == '1)) && ((g_q[15:3] == '0) || (g_q[15:3] == '1));

  // Only a full history of eight symbols is ever used, so none is cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i <= '0;
      history_q <= '0;
      g_i       <= '0;
      g_q       <= '0;
    end else if (z_ready) begin
      history_i <= {history_i[4:0], z_final_i};
      history_q <= {history_q[4:0], z_final_q};
      g_i       <= 16'(signed'(history_i[5])) - 16'(signed'(history_i[3])) + 16'(signed'(history_i[2])) - 16'(z_final_i);
      g_q       <= 16'(signed'(history_q[5])) - 16'(signed'(history_q[3])) + 16'(signed'(history_q[2])) - 16'(z_final_q);
    end else if (!g_fits) begin
      g_i <= g_i >>> 1;
      g_q <= g_q >>> 1;
    end
  end

  // Smallest common arithmetic shift that fits both parts in 4 bits
  assign reference_i = g_i[3:0];
  assign reference_q = g_q[3:0];

  // ==========================================================================
  // Decision value d = Re(z conj(h))
  // ==========================================================================

  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic signed [16:0] h_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_i   <= '0;
      h_q   <= '0;
      h_sum <= '0;
    end else if (start) begin
      h_i   <= peak_i;
      h_q   <= peak_q;
      h_sum <= 17'(signed'(peak_i)) + 17'(signed'(peak_q));
    end
  end

  // Serial multiply, most significant bit of z first, both products at once
  logic [13:0]        multiplier_i;
  logic [13:0]        multiplier_q;
  logic [3:0]         multiply_count;
  logic               multiplying;
  logic signed [29:0] product;
  logic signed [16:0] partial;
  logic               product_ready;

  always_comb begin
    case ({multiplier_q[13], multiplier_i[13]})
      2'b01:   partial = 17'(h_i);
      2'b10:   partial = 17'(h_q);
      2'b11:   partial = h_sum;
      default: partial = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplying   <= 1'b0;
      product_ready <= 1'b0;
    end else if (clear) begin
      multiplying   <= 1'b0;
      product_ready <= 1'b0;
    end else begin
      product_ready <= multiplying && (multiply_count == 4'(MULTIPLY_STEPS - 1));
      if (z_ready) begin
        multiplying <= 1'b1;
      end else if (multiply_count == 4'(MULTIPLY_STEPS - 1)) begin
        multiplying <= 1'b0;
      end
    end
  end

  // The sign bit of z weighs -2^13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_i   <= '0;
      multiplier_q   <= '0;
      multiply_count <= '0;
      product        <= '0;
    end else if (z_ready) begin
      multiplier_i   <= z_final_i;
      multiplier_q   <= z_final_q;
      multiply_count <= '0;
    end else if (multiplying) begin
      multiplier_i   <= {multiplier_i[12:0], 1'b0};
      multiplier_q   <= {multiplier_q[12:0], 1'b0};
      multiply_count <= multiply_count + 4'd1;
      if (multiply_count == '0) begin
        product <= -30'(partial);
      end else begin
        product <= (product <<< 1) + 30'(partial);
      end
    end
  end

  // ==========================================================================
  // SFD test
  // ==========================================================================

  // The history turns once around after each new value, so that entry 0
  // meets the signs s = (0, +1, 0, -1, +1, 0, 0, -1) in order.
  logic [HISTORY-1:0][29:0] values;
  logic [3:0]               value_count;
  logic [2:0]               test_step;
  logic                     testing;
  logic signed [32:0]       signed_sum;
  logic signed [33:0]       magnitude_sum;
  logic signed [29:0]       oldest;
  logic                     sign_plus;
  logic                     sign_minus;

  logic signed [33:0]       magnitude_term;
  logic signed [32:0]       signed_term;

  // One adder each: a negative term is inverted here and its carry added
  assign oldest         = values[0];
  assign sign_plus      = (test_step == 3'd1) || (test_step == 3'd4);
  assign sign_minus     = (test_step == 3'd3) || (test_step == 3'd7);
  assign magnitude_term = {4'd0, oldest ^ {30{oldest[29]}}};
  assign signed_term    = (sign_plus || sign_minus) ? 33'(signed'(oldest ^ {30{sign_minus}})) : 33'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_count <= '0;
      testing     <= 1'b0;
    end else if (clear) begin
      value_count <= '0;
      testing     <= 1'b0;
    end else if (product_ready) begin
      value_count <= (value_count == 4'(HISTORY)) ? value_count : value_count + 4'd1;
      testing     <= 1'b1;
    end else if (testing && (test_step == 3'(HISTORY - 1))) begin
      testing     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      values        <= '0;
      test_step     <= '0;
      signed_sum    <= '0;
      magnitude_sum <= '0;
    end else if (product_ready) begin
      values        <= {product, values[HISTORY-1:1]};
      test_step     <= '0;
      signed_sum    <= '0;
      magnitude_sum <= '0;
    end else if (testing) begin
      values    <= {oldest, values[HISTORY-1:1]};
      test_step <= test_step + 3'd1;
      magnitude_sum <= magnitude_sum + magnitude_term + 34'(oldest[29]);
      signed_sum    <= signed_sum + signed_term + 33'(sign_minus);
    end
  end

  // Found when 2 sum(s d) > sum |d| over a full history
  logic test_done;

  assign test_done = testing && (test_step == 3'(HISTORY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 1'b0;
    end else if (clear) begin
      decision <= 1'b0;
    end else begin
      decision <= test_done;
    end
  end

  assign found = (value_count == 4'(HISTORY)) && (signed'({signed_sum, 1'b0}) > magnitude_sum);

endmodule
