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
  input  logic              word_end,
  input  logic [17:0]       search_near,
  input  logic [17:0]       chip_next,

  input  logic              begin_data,
  input  logic [17:0]       data_start,
  input  logic [1:0]        finger,
  input  logic signed [3:0] reference_i,
  input  logic signed [3:0] reference_q,
  input  logic [10:0]       last_symbol,

  output logic              evaluate,
  output logic [5:0]        distance,
  output logic              behind,
  input  logic              move_valid,
  input  logic              move_up,
  input  logic              move_down,

  output logic              symbol_valid,
  output logic              symbol_last,
  output logic signed [2:0] soft_c0,
  output logic signed [2:0] soft_c1,
  output logic              hard_c0
);

  localparam int PHR_LAST       = 20;
  localparam int PHR_HALF       = 256;
  localparam int PAYLOAD_HALF   = 32;
  localparam int PHR_SYMBOL     = 512;
  localparam int PAYLOAD_SYMBOL = 64;
  localparam int FINGERS        = 3;
  localparam int AHEAD          = 63;

  // ==========================================================================
  // Window position
  // ==========================================================================

  // Windows open at the first chip of each half. window_base lies four chips
  // before the window, so that one subtraction places all five samples of a
  // word. candidate, the following symbol's first chip before the lag move,
  // is kept beside symbol_start. The first chip of the next symbol is decided by the lag movement
  // while the current one runs, and the windows wait for it when it comes
  // late (the PHR).
  logic        data;
  logic        payload;
  logic        half;
  logic [10:0] symbol;
  logic [17:0] symbol_start;
  logic [17:0] window_base;
  logic [17:0] candidate;
  logic [17:0] ahead;
  logic [17:0] decided_start;
  logic        awaiting;
  logic        evaluating;
  logic        decided;
  logic        placing;
  logic        moved;
  logic [17:0] moved_start;

  assign ahead       = candidate - stream.chip_count[17:0];
  assign evaluate    = data & awaiting & stream.valid & ((ahead <= 18'(AHEAD)) | ahead[17]);
  assign distance    = ahead[5:0];
  assign behind      = ahead[17];
  assign moved       = evaluating & move_valid;
  assign moved_start = candidate - (move_up ? 18'd1 : 18'd0) + (move_down ? 18'd1 : 18'd0);

  // ==========================================================================
  // Samples in the windows
  // ==========================================================================

  // While searching, three windows of 16 chips follow each symbol end, one
  // for each finger's data start. The SFD decision picks one, which becomes
  // the first PHR burst. In data mode the window is placed by the chip count.
  logic [17:0]          near;
  logic [17:0]          near_next;
  logic [5:0]           window_end;
  logic [NUM_LANES-1:0] in_window;
  logic                 complete;
  logic signed [8:0]    low_sum_i;
  logic signed [8:0]    low_sum_q;
  logic signed [8:0]    high_sum_i;
  logic signed [8:0]    high_sum_q;
  logic [NUM_LANES-1:0] in_search [FINGERS];
  logic signed [8:0]    search_low_i [FINGERS];
  logic signed [8:0]    search_low_q [FINGERS];
  logic signed [8:0]    search_high_i [FINGERS];
  logic signed [8:0]    search_high_q [FINGERS];
  logic                 take;

  always_comb begin
    window_end  = payload ? 6'd12 : 6'd20;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      in_window[lane] = !placing && (near[17:5] == '0) && ({1'b0, near[4:0]} + 6'(lane) >= 6'd4) && ({1'b0, near[4:0]} + 6'(lane) < window_end);
    end
    complete = !placing && !near[17] && (near >= (payload ? 18'd7 : 18'd15));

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

    // Window k holds chips k - 1 to k + 14 after the next symbol's first
    // chip. search_near runs four chips ahead of lane 0 in window 0, so each
    // lane of each window is a range test below 32. The sums are split like
    // the data window's.
    for (int k = 0; k < FINGERS; k++) begin
      search_low_i[k]  = '0;
      search_low_q[k]  = '0;
      search_high_i[k] = '0;
      search_high_q[k] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        in_search[k][lane] = (search_near[17:5] == '0) && (search_near[4:0] >= 5'(4 + k - lane)) && (search_near[4:0] <= 5'(19 + k - lane));
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (in_search[k][lane]) begin
          search_low_i[k] = search_low_i[k] + 9'(stream.samples[lane].i);
          search_low_q[k] = search_low_q[k] + 9'(stream.samples[lane].q);
        end
      end
      for (int lane = 3; lane < NUM_LANES; lane++) begin
        if (in_search[k][lane]) begin
          search_high_i[k] = search_high_i[k] + 9'(stream.samples[lane].i);
          search_high_q[k] = search_high_q[k] + 9'(stream.samples[lane].q);
        end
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
  logic signed [8:0] s1_search_low_i [FINGERS];
  logic signed [8:0] s1_search_low_q [FINGERS];
  logic signed [8:0] s1_search_high_i [FINGERS];
  logic signed [8:0] s1_search_high_q [FINGERS];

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
      for (int k = 0; k < FINGERS; k++) begin
        s1_search_low_i[k]  <= '0;
        s1_search_low_q[k]  <= '0;
        s1_search_high_i[k] <= '0;
        s1_search_high_q[k] <= '0;
      end
    end else begin
      s1_data     <= data;
      s1_end      <= word_end;
      s1_complete <= complete;
      s1_low_i    <= low_sum_i;
      s1_low_q    <= low_sum_q;
      s1_high_i   <= high_sum_i;
      s1_high_q   <= high_sum_q;
      s1_search_low_i  <= search_low_i;
      s1_search_low_q  <= search_low_q;
      s1_search_high_i <= search_high_i;
      s1_search_high_q <= search_high_q;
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
  logic signed [11:0] search_window_i [FINGERS];
  logic signed [11:0] search_window_q [FINGERS];
  logic               close;
  logic               close_last;

  assign accept     = s1_valid & ~skip;
  assign word_i     = 12'(s1_low_i) + 12'(s1_high_i);
  assign word_q     = 12'(s1_low_q) + 12'(s1_high_q);
  assign total_i    = window_i + word_i;
  assign total_q    = window_q + word_q;
  assign close      = accept & s1_data & s1_complete;
  assign close_last = half && (symbol == last_symbol);

  // near is registered from the chip count of the word entering the stream
  // stage, against the window base that the next cycle will hold. Each
  // place of the base has its own difference, in the order of the window
  // base assignments below.
  always_comb begin
    near_next = chip_next - window_base;
    if (!clear) begin
      if (begin_data) begin
        near_next = chip_next - data_start + 18'd4;
      end else begin
        if (close && !half) begin
          near_next = chip_next - symbol_start - (payload ? 18'(PAYLOAD_HALF) : 18'(PHR_HALF)) + 18'd4;
        end
        if (close && half) begin
          if (decided) begin
            near_next = chip_next - decided_start + 18'd4;
          end else if (moved) begin
            near_next = chip_next - candidate + 18'd4 + (move_up ? 18'd1 : 18'd0) - (move_down ? 18'd1 : 18'd0);
          end
        end else if (moved && placing) begin
          near_next = chip_next - candidate + 18'd4 + (move_up ? 18'd1 : 18'd0) - (move_down ? 18'd1 : 18'd0);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= '0;
    end else begin
      near <= near_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (clear) begin
      skip <= 1'b0;
    end else begin
      skip <= close;
    end
  end

  // The search windows restart at every symbol end, and only the windows
  // after a found SFD are used, so they need no clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FINGERS; k++) begin
        search_window_i[k] <= '0;
        search_window_q[k] <= '0;
      end
    end else if (s1_valid && !s1_data) begin
      for (int k = 0; k < FINGERS; k++) begin
        search_window_i[k] <= (s1_end ? 12'sd0 : search_window_i[k]) + 12'(s1_search_low_i[k]) + 12'(s1_search_high_i[k]);
        search_window_q[k] <= (s1_end ? 12'sd0 : search_window_q[k]) + 12'(s1_search_low_q[k]) + 12'(s1_search_high_q[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
    end else if (begin_data) begin
      window_i <= search_window_i[finger];
      window_q <= search_window_q[finger];
    end else if (close) begin
      window_i <= '0;
      window_q <= '0;
    end else if (accept && s1_data) begin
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

  // Lag movement of the data symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting      <= 1'b0;
      evaluating    <= 1'b0;
      decided       <= 1'b0;
      placing       <= 1'b0;
      decided_start <= '0;
      symbol_start  <= '0;
      candidate     <= 18'(PHR_SYMBOL);
      window_base   <= '0;
    end else if (clear) begin
      awaiting   <= 1'b0;
      evaluating <= 1'b0;
      decided    <= 1'b0;
      placing    <= 1'b0;
    end else if (begin_data) begin
      awaiting     <= 1'b1;
      symbol_start <= data_start;
      candidate    <= data_start + 18'(PHR_SYMBOL);
      window_base  <= data_start - 18'd4;
    end else begin
      if (evaluate) begin
        awaiting   <= 1'b0;
        evaluating <= 1'b1;
      end
      if (moved) begin
        evaluating <= 1'b0;
      end
      if (close && !half) begin
        window_base <= symbol_start + (payload ? 18'(PAYLOAD_HALF) : 18'(PHR_HALF)) - 18'd4;
      end
      if (close && half) begin
        if (decided) begin
          decided      <= 1'b0;
          awaiting     <= 1'b1;
          symbol_start <= decided_start;
          candidate    <= decided_start + ((symbol < 11'(PHR_LAST)) ? 18'(PHR_SYMBOL) : 18'(PAYLOAD_SYMBOL));
          window_base  <= decided_start - 18'd4;
        end else if (moved) begin
          awaiting     <= 1'b1;
          symbol_start <= moved_start;
          candidate    <= moved_start + ((symbol < 11'(PHR_LAST)) ? 18'(PHR_SYMBOL) : 18'(PAYLOAD_SYMBOL));
          window_base  <= moved_start - 18'd4;
        end else begin
          placing <= 1'b1;
        end
      end else if (moved && placing) begin
        placing      <= 1'b0;
        awaiting     <= 1'b1;
        symbol_start <= moved_start;
        candidate    <= moved_start + ((symbol <= 11'(PHR_LAST)) ? 18'(PHR_SYMBOL) : 18'(PAYLOAD_SYMBOL));
        window_base  <= moved_start - 18'd4;
      end else if (moved) begin
        decided       <= 1'b1;
        decided_start <= moved_start;
      end
    end
  end

  // ==========================================================================
  // Burst values y = Re(sum conj(g))
  // ==========================================================================

  // Each stage below is taken only in the cycle after its valid bit, so the
  // data registers load freely and only the valid bits clear. y0 and y1 are
  // formed together at the end of the symbol, with the g of that symbol.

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

  logic signed [15:0] follow_i;
  logic signed [15:0] follow_q;
  logic signed [3:0]  reduced_i;
  logic signed [3:0]  reduced_q;
  logic signed [3:0]  g_i;
  logic signed [3:0]  g_q;

  demod_reduce u_reduce (
    .in_i  (follow_i),
    .in_q  (follow_q),
    .out_i (reduced_i),
    .out_q (reduced_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_i <= '0;
      g_q <= '0;
    end else begin
      g_i <= reduced_i;
      g_q <= reduced_q;
    end
  end

  logic               burst_valid;
  logic               burst_half;
  logic               burst_last;
  logic               burst_payload;
  logic               burst_phr_end;
  logic signed [11:0] burst_i;
  logic signed [11:0] burst_q;
  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic               product_valid;
  logic               product_last;
  logic               product_payload;
  logic               product_phr_end;
  logic signed [15:0] product0_i;
  logic signed [15:0] product0_q;
  logic signed [15:0] product1_i;
  logic signed [15:0] product1_q;
  logic signed [11:0] second_i;
  logic signed [11:0] second_q;
  logic               pair_valid;
  logic               pair_last;
  logic               pair_payload;
  logic               pair_phr_end;
  logic signed [16:0] y0;
  logic signed [16:0] y1;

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
      product_valid <= burst_valid & burst_half;
      pair_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_half      <= 1'b0;
      burst_last      <= 1'b0;
      burst_payload   <= 1'b0;
      burst_phr_end   <= 1'b0;
      burst_i         <= '0;
      burst_q         <= '0;
      first_i         <= '0;
      first_q         <= '0;
      product_last    <= 1'b0;
      product_payload <= 1'b0;
      product_phr_end <= 1'b0;
      product0_i      <= '0;
      product0_q      <= '0;
      product1_i      <= '0;
      product1_q      <= '0;
      second_i        <= '0;
      second_q        <= '0;
      pair_last       <= 1'b0;
      pair_payload    <= 1'b0;
      pair_phr_end    <= 1'b0;
      y0              <= '0;
      y1              <= '0;
    end else begin
      burst_half      <= half;
      burst_last      <= close_last;
      burst_payload   <= payload;
      burst_phr_end   <= symbol == 11'(PHR_LAST);
      burst_i         <= total_i;
      burst_q         <= total_q;
      if (burst_valid && !burst_half) begin
        first_i <= burst_i;
        first_q <= burst_q;
      end
      product_last    <= burst_last;
      product_payload <= burst_payload;
      product_phr_end <= burst_phr_end;
      product0_i      <= scale(first_i, g_i);
      product0_q      <= scale(first_q, g_q);
      product1_i      <= scale(burst_i, g_i);
      product1_q      <= scale(burst_q, g_q);
      second_i        <= burst_i;
      second_q        <= burst_q;
      pair_last       <= product_last;
      pair_payload    <= product_payload;
      pair_phr_end    <= product_phr_end;
      y0              <= 17'(product0_i) + 17'(product0_q);
      y1              <= 17'(product1_i) + 17'(product1_q);
    end
  end

  // ==========================================================================
  // Data reference G
  // ==========================================================================

  // G follows the burst of the stronger half, turned by the sign of its y:
  // G = G + ((16 s B - G) >> k), k = 2 in the PHR and 4 in the payload. G is
  // halved after the last PHR symbol, where the burst halves. The pair stage
  // holds the first half's burst in first and the second's in second, and
  // the choice of half is taken from the level stage below.
  logic               level_valid;
  logic               level_payload;
  logic               level_phr_end;
  logic               pick_second;
  logic               selected_negative;
  logic               pick_negative;
  logic signed [11:0] picked_i;
  logic signed [11:0] picked_q;
  logic signed [16:0] target_i;
  logic signed [16:0] target_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic signed [11:0] pair_first_i;
  logic signed [11:0] pair_first_q;
  logic signed [11:0] pair_second_i;
  logic signed [11:0] pair_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first_i  <= '0;
      pair_first_q  <= '0;
      pair_second_i <= '0;
      pair_second_q <= '0;
    end else if (product_valid) begin
      pair_first_i  <= first_i;
      pair_first_q  <= first_q;
      pair_second_i <= second_i;
      pair_second_q <= second_q;
    end
  end

  assign pick_negative = selected_negative;
  assign picked_i      = pick_second ? pair_second_i : pair_first_i;
  assign picked_q      = pick_second ? pair_second_q : pair_first_q;
  assign target_i      = pick_negative ? -(17'(picked_i) <<< 4) : (17'(picked_i) <<< 4);
  assign target_q      = pick_negative ? -(17'(picked_q) <<< 4) : (17'(picked_q) <<< 4);
  assign step_i        = (target_i - 17'(follow_i)) >>> (level_payload ? 4 : 2);
  assign step_q        = (target_q - 17'(follow_q)) >>> (level_payload ? 4 : 2);
  assign updated_i     = 16'(17'(follow_i) + step_i);
  assign updated_q     = 16'(17'(follow_q) + step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_i <= '0;
      follow_q <= '0;
    end else if (begin_data) begin
      follow_i <= 16'(reference_i) <<< 8;
      follow_q <= 16'(reference_q) <<< 8;
    end else if (level_valid) begin
      follow_i <= level_phr_end ? updated_i >>> 1 : updated_i;
      follow_q <= level_phr_end ? updated_q >>> 1 : updated_q;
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

  logic        level_last;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic        difference_positive;
  logic        difference_negative;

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
      level_payload       <= 1'b0;
      level_phr_end       <= 1'b0;
      pick_second         <= 1'b0;
      larger              <= '0;
      smaller             <= '0;
      difference_positive <= 1'b0;
      difference_negative <= 1'b0;
      selected_negative   <= 1'b0;
    end else begin
      level_last          <= pair_last;
      level_payload       <= pair_payload;
      level_phr_end       <= pair_phr_end;
      pick_second         <= a1 >= a0;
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

  // ==========================================================================
  // Checks
  // ==========================================================================

  near_current: assert property (@(posedge clk) disable iff (!rst_n) near == stream.chip_count[17:0] - window_base);

endmodule
