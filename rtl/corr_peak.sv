// ============================================================================
// corr_peak.sv : lag magnitudes, peak, noise level and detection
// ============================================================================

module corr_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        start_full,
  input  logic        start_window,
  input  logic        stop,
  input  logic        window_mode,

  input  logic        lag_valid,
  input  logic [23:0] lag_i,
  input  logic [23:0] lag_q,
  input  logic [8:0]  lag_index,
  input  logic        lag_skip,
  input  logic        lag_last,
  output logic        drain_ready,

  input  logic [7:0]  detect_threshold,
  output logic        pass_done,
  output logic        pass_detect,
  output logic [8:0]  pass_lag,
  output logic [23:0] pass_peak_i,
  output logic [23:0] pass_peak_q,
  output logic [23:0] pass_same_i,
  output logic [23:0] pass_same_q,
  output logic [23:0] pass_noise,

  output logic        write_valid,
  output logic [5:0]  write_lag,
  output logic [23:0] write_data,
  input  logic        write_taken,
  output logic        window_idle,
  output logic [23:0] window_peak,

  input  logic        threshold_start,
  input  logic [4:0]  first_path_threshold,
  output logic        threshold_valid,
  output logic [24:0] threshold
);

  logic flush;

  assign flush = soft_reset | start_full | start_window | stop;

  // --------------------------------------------------------------------------
  // Magnitude pipeline
  // --------------------------------------------------------------------------

  logic        valid_abs;
  logic [23:0] abs_i;
  logic [23:0] abs_q;
  logic        valid_order;
  logic [23:0] larger;
  logic [22:0] smaller_half;
  logic        valid_mag;
  logic [23:0] magnitude;

  logic [8:0]  index_abs;
  logic [8:0]  index_order;
  logic [8:0]  index_mag;
  logic        skip_abs;
  logic        skip_order;
  logic        skip_mag;
  logic        last_abs;
  logic        last_order;
  logic        last_mag;
  logic [23:0] value_i_abs;
  logic [23:0] value_q_abs;
  logic [23:0] value_i_order;
  logic [23:0] value_q_order;
  logic [23:0] value_i_mag;
  logic [23:0] value_q_mag;

  // Skipped lags of a window pass are dropped here, but a full pass keeps
  // them because the last lag of the pass may be one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_abs   <= 1'b0;
      valid_order <= 1'b0;
      valid_mag   <= 1'b0;
    end else if (flush) begin
      valid_abs   <= 1'b0;
      valid_order <= 1'b0;
      valid_mag   <= 1'b0;
    end else begin
      valid_abs   <= lag_valid & !(window_mode & lag_skip);
      valid_order <= valid_abs;
      valid_mag   <= valid_order;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i         <= 24'd0;
      abs_q         <= 24'd0;
      index_abs     <= 9'd0;
      skip_abs      <= 1'b0;
      last_abs      <= 1'b0;
      value_i_abs   <= 24'd0;
      value_q_abs   <= 24'd0;
      larger        <= 24'd0;
      smaller_half  <= 23'd0;
      index_order   <= 9'd0;
      skip_order    <= 1'b0;
      last_order    <= 1'b0;
      value_i_order <= 24'd0;
      value_q_order <= 24'd0;
      magnitude     <= 24'd0;
      index_mag     <= 9'd0;
      skip_mag      <= 1'b0;
      last_mag      <= 1'b0;
      value_i_mag   <= 24'd0;
      value_q_mag   <= 24'd0;
    end else begin
      abs_i         <= lag_i[23] ? 24'd0 - lag_i : lag_i;
      abs_q         <= lag_q[23] ? 24'd0 - lag_q : lag_q;
      index_abs     <= lag_index;
      skip_abs      <= lag_skip;
      last_abs      <= lag_last;
      value_i_abs   <= lag_i;
      value_q_abs   <= lag_q;

      larger        <= (abs_i > abs_q) ? abs_i : abs_q;
      smaller_half  <= (abs_i > abs_q) ? abs_q[23:1] : abs_i[23:1];
      index_order   <= index_abs;
      skip_order    <= skip_abs;
      last_order    <= last_abs;
      value_i_order <= value_i_abs;
      value_q_order <= value_q_abs;

      magnitude     <= larger + {1'b0, smaller_half};
      index_mag     <= index_order;
      skip_mag      <= skip_order;
      last_mag      <= last_order;
      value_i_mag   <= value_i_order;
      value_q_mag   <= value_q_order;
    end
  end

  // --------------------------------------------------------------------------
  // Peak and noise of a full pass
  // --------------------------------------------------------------------------

  logic        count;
  logic        better;
  logic [23:0] peak;
  logic [8:0]  peak_lag;
  logic [23:0] peak_i;
  logic [23:0] peak_q;
  logic [32:0] noise_sum;
  logic [30:0] phase_sum [4];
  logic [23:0] same_i;
  logic [23:0] same_q;
  logic        pass_end;

  // Equal magnitudes keep the lowest lag, whatever the order of the pass
  assign count  = valid_mag & !window_mode & !skip_mag;
  assign better = (magnitude > peak) | ((magnitude == peak) & (index_mag < peak_lag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak      <= 24'd0;
      peak_lag  <= 9'd0;
      peak_i    <= 24'd0;
      peak_q    <= 24'd0;
      noise_sum <= 33'd0;
      phase_sum <= '{default: '0};
    end else if (soft_reset | start_full) begin
      peak      <= 24'd0;
      peak_lag  <= 9'd0;
      peak_i    <= 24'd0;
      peak_q    <= 24'd0;
      noise_sum <= 33'd0;
      phase_sum <= '{default: '0};
    end else if (count) begin
      noise_sum <= noise_sum + {9'd0, magnitude};
      phase_sum[index_mag[1:0]] <= phase_sum[index_mag[1:0]] + {7'd0, magnitude};
      if (better) begin
        peak     <= magnitude;
        peak_lag <= index_mag;
        peak_i   <= value_i_mag;
        peak_q   <= value_q_mag;
      end
    end
  end

  assign pass_end = valid_mag & !window_mode & last_mag;

  // Value at the previous pass's peak lag
  // The tracking takes the phase step of one path from it, because the
  // peaks of two blocks can lie on different paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_i <= 24'd0;
      same_q <= 24'd0;
    end else if (soft_reset | start_full) begin
      same_i <= 24'd0;
      same_q <= 24'd0;
    end else if (count && (index_mag == pass_lag)) begin
      same_i <= value_i_mag;
      same_q <= value_q_mag;
    end
  end

  // --------------------------------------------------------------------------
  // Window magnitudes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lag   <= 6'd0;
      write_data  <= 24'd0;
      window_peak <= 24'd0;
    end else if (soft_reset | start_window) begin
      write_valid <= 1'b0;
      window_peak <= 24'd0;
    end else if (flush) begin
      write_valid <= 1'b0;
    end else if (valid_mag & window_mode) begin
      write_valid <= 1'b1;
      write_lag   <= index_mag[5:0];
      write_data  <= magnitude;
      if (magnitude > window_peak) begin
        window_peak <= magnitude;
      end
    end else if (write_taken) begin
      write_valid <= 1'b0;
    end
  end

  // One window value at a time, so that a refused write never stalls the
  // pipeline above it.
  assign window_idle = !valid_abs & !valid_order & !valid_mag & !write_valid;
  assign drain_ready = !window_mode | window_idle;

  // --------------------------------------------------------------------------
  // Sequential multiplier
  // --------------------------------------------------------------------------

  // Shift and add over eight cycles: the detection level DET_THRESH x the
  // sum over the peak's phase, at least 128, and the first-path level
  // FP_THRESH x window peak, which is then / 32. A near-silent block of a few
  // samples raises a flat level over half the lags of one phase, which the
  // sum over all 508 lags would leave far below its peak. The first step
  // only loads the multiplicand, so the phase select stays off the adder.
  logic        multiply;
  logic        multiply_threshold;
  logic [2:0]  multiply_step;
  logic [7:0]  multiplier;
  logic [30:0] peak_phase_sum;
  logic [32:0] noise_floor;
  logic [32:0] multiplicand;
  logic [32:0] multiplicand_q;
  logic [40:0] product;
  logic        product_ready;
  logic        product_threshold;
  logic [24:0] first_path_level;
  logic [24:0] threshold_floor;
  logic [24:0] noise_level_twice;

  assign peak_phase_sum = phase_sum[peak_lag[1:0]];
  assign noise_floor    = (peak_phase_sum[30:7] == 24'd0) ? 33'd128 : {2'd0, peak_phase_sum};
  assign multiplicand   = multiply_threshold ? {9'd0, window_peak} : noise_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply           <= 1'b0;
      multiply_threshold <= 1'b0;
      multiply_step      <= 3'd0;
      multiplier         <= 8'd0;
      multiplicand_q     <= 33'd0;
      product            <= 41'd0;
      product_ready      <= 1'b0;
      product_threshold  <= 1'b0;
    end else if (flush) begin
      multiply      <= 1'b0;
      product_ready <= 1'b0;
    end else if (pass_end | threshold_start) begin
      multiply           <= 1'b1;
      multiply_threshold <= threshold_start;
      multiply_step      <= 3'd0;
      multiplier         <= threshold_start ? {3'd0, first_path_threshold} : detect_threshold;
      product            <= 41'd0;
      product_ready      <= 1'b0;
    end else if (multiply) begin
      if (multiply_step == 3'd0) begin
        multiplicand_q <= multiplicand;
        product        <= multiplier[7] ? {8'd0, multiplicand} : 41'd0;
      end else begin
        product <= {product[39:0], 1'b0} + (multiplier[7] ? {8'd0, multiplicand_q} : 41'd0);
      end
      multiplier    <= {multiplier[6:0], 1'b0};
      multiply_step <= multiply_step + 3'd1;
      if (multiply_step == 3'd7) begin
        multiply          <= 1'b0;
        product_ready     <= 1'b1;
        product_threshold <= multiply_threshold;
      end
    end else begin
      product_ready <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  assign first_path_level  = {1'b0, product[28:5]};
  assign noise_level_twice = {pass_noise, 1'b0};

  // The window peak always crosses, so a first path is always found
  assign threshold_floor = (first_path_level > noise_level_twice) ? first_path_level : noise_level_twice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done       <= 1'b0;
      pass_detect     <= 1'b0;
      pass_lag        <= 9'd0;
      pass_peak_i     <= 24'd0;
      pass_peak_q     <= 24'd0;
      pass_same_i     <= 24'd0;
      pass_same_q     <= 24'd0;
      pass_noise      <= 24'd0;
      threshold_valid <= 1'b0;
      threshold       <= 25'd0;
    end else begin
      pass_done       <= product_ready & !product_threshold & !flush;
      threshold_valid <= product_ready & product_threshold & !flush;
      if (product_ready & !product_threshold) begin
        pass_detect <= {8'd0, peak, 9'd0} > product;
        pass_lag    <= peak_lag;
        pass_peak_i <= peak_i;
        pass_peak_q <= peak_q;
        pass_same_i <= same_i;
        pass_same_q <= same_q;
        pass_noise  <= noise_sum[32:9];
      end
      if (product_ready & product_threshold) begin
        threshold <= (threshold_floor > {1'b0, window_peak}) ? {1'b0, window_peak} : threshold_floor;
      end
    end
  end

endmodule
