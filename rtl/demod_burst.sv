// ============================================================================
// demod_burst.sv : burst window sums and BPM-BPSK soft values
// ============================================================================

module demod_burst
  import rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  // The position is the search's
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_t           stream,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              search,
  input  logic [8:0]        offset,
  input  logic              word_end,

  input  logic              begin_data,
  input  logic [17:0]       data_start,
  input  logic signed [3:0] reference_i,
  input  logic signed [3:0] reference_q,
  input  logic [10:0]       last_symbol,

  output logic              symbol_valid,
  output logic              symbol_last,
  output logic signed [2:0] soft_c0,
  output logic signed [2:0] soft_c1,
  output logic              hard_c0
);

  localparam int PHR_LAST     = 20;
  localparam int PHR_HALF     = 256;
  localparam int PAYLOAD_HALF = 32;

  // ==========================================================================
  // Window position
  // ==========================================================================

  // Windows advance by half a symbol. The step from the last PHR burst to
  // the first payload burst is still a PHR half, so the payload sizes take
  // effect after it. window_base lies four chips before the window, so that
  // one subtraction places all five samples of a word.
  logic        data;
  logic        payload;
  logic        half;
  logic [10:0] symbol;
  logic [17:0] window_base;

  // ==========================================================================
  // Samples in the window
  // ==========================================================================

  // While searching, the window is the first 16 chips of each symbol at the
  // lag, which becomes the first PHR burst once the SFD is found. In data
  // mode it is placed by the chip count.
  logic [17:0]          near;
  logic [5:0]           window_end;
  logic [NUM_LANES-1:0] in_window;
  logic                 complete;
  logic signed [8:0]    low_sum_i;
  logic signed [8:0]    low_sum_q;
  logic signed [8:0]    high_sum_i;
  logic signed [8:0]    high_sum_q;
  logic                 take;

  always_comb begin
    near       = stream.chip_count[17:0] - window_base;
    window_end = payload ? 6'd12 : 6'd20;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [9:0] search_offset;
      search_offset = {1'b0, offset} + 10'(lane);
      if (data) begin
        in_window[lane] = (near[17:5] == '0) && ({1'b0, near[4:0]} + 6'(lane) >= 6'd4) && ({1'b0, near[4:0]} + 6'(lane) < window_end);
      end else begin
        in_window[lane] = (search_offset < 10'd16) || (search_offset >= 10'(SYMBOL_CHIPS));
      end
    end
    complete = !near[17] && (near >= (payload ? 18'd7 : 18'd15));

    // Two partial sums, added in the next stage to keep this one short
    low_sum_i  = '0;
    low_sum_q  = '0;
    high_sum_i = '0;
    high_sum_q = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (in_window[lane]) begin
        low_sum_i = low_sum_i + 9'(stream.samples[lane].i);
        low_sum_q = low_sum_q + 9'(stream.samples[lane].q);
      end
    end
    for (int lane = 3; lane < NUM_LANES; lane++) begin
      if (in_window[lane]) begin
        high_sum_i = high_sum_i + 9'(stream.samples[lane].i);
        high_sum_q = high_sum_q + 9'(stream.samples[lane].q);
      end
    end
  end

  assign take = stream.valid & (search | data);

  logic              s1_valid;
  logic              s1_data;
  logic              s1_end;
  logic              s1_complete;
  logic signed [8:0] s1_low_i;
  logic signed [8:0] s1_low_q;
  logic signed [8:0] s1_high_i;
  logic signed [8:0] s1_high_q;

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
      s1_data     <= 1'b0;
      s1_end      <= 1'b0;
      s1_complete <= 1'b0;
      s1_low_i    <= '0;
      s1_low_q    <= '0;
      s1_high_i   <= '0;
      s1_high_q   <= '0;
    end else begin
      s1_data     <= data;
      s1_end      <= word_end;
      s1_complete <= complete;
      s1_low_i    <= low_sum_i;
      s1_low_q    <= low_sum_q;
      s1_high_i   <= high_sum_i;
      s1_high_q   <= high_sum_q;
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  // A word registered in the cycle that closes a window was placed against
  // the old window, so it is skipped. It cannot reach the next window, which
  // starts at least 24 chips later.
  logic               skip;
  logic               accept;
  logic signed [11:0] word_i;
  logic signed [11:0] word_q;
  logic signed [11:0] window_i;
  logic signed [11:0] window_q;
  logic signed [11:0] total_i;
  logic signed [11:0] total_q;
  logic               close;
  logic               close_last;

  assign accept     = s1_valid & ~skip;
  assign word_i     = 12'(s1_low_i) + 12'(s1_high_i);
  assign word_q     = 12'(s1_low_q) + 12'(s1_high_q);
  assign total_i    = window_i + word_i;
  assign total_q    = window_q + word_q;
  assign close      = accept & s1_data & s1_complete;
  assign close_last = half && (symbol == last_symbol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (clear) begin
      skip <= 1'b0;
    end else begin
      skip <= close;
    end
  end

  // The sums restart at every symbol end of the search and every window
  // close, and only a window after a found SFD is used, so they need no clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
    end else if (accept && !s1_data && s1_end) begin
      window_i <= word_i;
      window_q <= word_q;
    end else if (close) begin
      window_i <= '0;
      window_q <= '0;
    end else if (accept) begin
      window_i <= total_i;
      window_q <= total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data    <= 1'b0;
      payload <= 1'b0;
      half    <= 1'b0;
      symbol  <= '0;
    end else if (clear) begin
      data    <= 1'b0;
      payload <= 1'b0;
      half    <= 1'b0;
      symbol  <= '0;
    end else if (begin_data) begin
      data <= 1'b1;
    end else if (close) begin
      half <= ~half;
      if (half) begin
        symbol <= symbol + 11'd1;
      end
      if (half && (symbol == 11'(PHR_LAST))) begin
        payload <= 1'b1;
      end
      if (close_last) begin
        data <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
    end else if (begin_data) begin
      window_base <= data_start - 18'd4;
    end else if (close) begin
      window_base <= window_base + (payload ? 18'(PAYLOAD_HALF) : 18'(PHR_HALF));
    end
  end

  // ==========================================================================
  // Burst values y = Re(sum conj(g))
  // ==========================================================================

  // Each stage below is taken only in the cycle after its valid bit, so the
  // data registers load freely and only the valid bits clear.
  logic signed [3:0]  g_i;
  logic signed [3:0]  g_q;

  // Four partial products, which keeps the multiplier 12 by 4 bits wide
  function automatic logic signed [15:0] scale(input logic signed [11:0] value, input logic signed [3:0] factor);
    logic signed [15:0] wide;
    logic signed [15:0] result;
    wide   = 16'(value);
    result = '0;
    if (factor[0]) begin
      result = result + wide;
    end
    if (factor[1]) begin
      result = result + (wide <<< 1);
    end
    if (factor[2]) begin
      result = result + (wide <<< 2);
    end
    if (factor[3]) begin
      result = result - (wide <<< 3);
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_i <= '0;
      g_q <= '0;
    end else if (begin_data) begin
      g_i <= reference_i;
      g_q <= reference_q;
    end
  end

  logic               burst_valid;
  logic               burst_half;
  logic               burst_last;
  logic signed [11:0] burst_i;
  logic signed [11:0] burst_q;
  logic               product_valid;
  logic               product_half;
  logic               product_last;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic               pair_valid;
  logic               pair_last;
  logic signed [16:0] y0;
  logic signed [16:0] y1;
  logic signed [16:0] y_sum;

  assign y_sum = 17'(product_i) + 17'(product_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid   <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
    end else if (clear) begin
      burst_valid   <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      burst_valid   <= close;
      product_valid <= burst_valid;
      pair_valid    <= product_valid & product_half;
    end
  end

  // y0 waits for the second half of its symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_half   <= 1'b0;
      burst_last   <= 1'b0;
      burst_i      <= '0;
      burst_q      <= '0;
      product_half <= 1'b0;
      product_last <= 1'b0;
      product_i    <= '0;
      product_q    <= '0;
      pair_last    <= 1'b0;
      y0           <= '0;
      y1           <= '0;
    end else begin
      burst_half   <= half;
      burst_last   <= close_last;
      burst_i      <= total_i;
      burst_q      <= total_q;
      product_half <= burst_half;
      product_last <= burst_last;
      product_i    <= scale(burst_i, g_i);
      product_q    <= scale(burst_q, g_q);
      pair_last    <= product_last;
      y1           <= y_sum;
      if (product_valid && !product_half) begin
        y0 <= y_sum;
      end
    end
  end

  // ==========================================================================
  // Soft values
  // ==========================================================================

  // With a the larger and b the smaller magnitude, the quantizer limits on
  // |d| = a - b against s = a + b become a >= 11b, a >= 3b and 5a >= 7b, and
  // those on the larger half become a >= 5b. Half 1 is taken on a tie.
  logic [16:0] a0;
  logic [16:0] a1;

  assign a0 = y0[16] ? 17'(-y0) : 17'(y0);
  assign a1 = y1[16] ? 17'(-y1) : 17'(y1);

  logic        level_valid;
  logic        level_last;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic        difference_positive;
  logic        difference_negative;
  logic        selected_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else if (clear) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_last          <= 1'b0;
      larger              <= '0;
      smaller             <= '0;
      difference_positive <= 1'b0;
      difference_negative <= 1'b0;
      selected_negative   <= 1'b0;
    end else begin
      level_last          <= pair_last;
      larger              <= (a1 >= a0) ? a1 : a0;
      smaller             <= (a1 >= a0) ? a0 : a1;
      difference_positive <= a1 > a0;
      difference_negative <= a0 > a1;
      selected_negative   <= (a1 >= a0) ? y1[16] : y0[16];
    end
  end

  logic [20:0] larger_wide;
  logic [20:0] smaller_wide;
  logic [1:0]  level_c0;
  logic [1:0]  level_c1;
  logic        silent;

  assign larger_wide  = 21'(larger);
  assign smaller_wide = 21'(smaller);
  assign silent       = larger == '0;

  always_comb begin
    if (larger_wide >= 21'd11 * smaller_wide) begin
      level_c0 = 2'd3;
    end else if (larger_wide >= 21'd3 * smaller_wide) begin
      level_c0 = 2'd2;
    end else if (21'd5 * larger_wide >= 21'd7 * smaller_wide) begin
      level_c0 = 2'd1;
    end else begin
      level_c0 = 2'd0;
    end
    level_c1 = (larger_wide >= 21'd5 * smaller_wide) ? 2'd3 : 2'd2;
  end

  // A positive value favours a 1, and a silent symbol gives 0 for both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else if (clear) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= level_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_last <= 1'b0;
      soft_c0     <= '0;
      soft_c1     <= '0;
      hard_c0     <= 1'b0;
    end else begin
      symbol_last <= level_last;
      hard_c0     <= difference_positive;
      soft_c0     <= '0;
      soft_c1     <= '0;
      if (difference_positive) begin
        soft_c0 <= 3'(level_c0);
      end else if (difference_negative) begin
        soft_c0 <= -3'(level_c0);
      end
      if (!silent) begin
        soft_c1 <= selected_negative ? 3'(level_c1) : -3'(level_c1);
      end
    end
  end

endmodule
