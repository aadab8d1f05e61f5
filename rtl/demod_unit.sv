// ============================================================================
// demod_unit.sv : SFD search, demodulation and frame queue records
// ============================================================================

module demod_unit
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  input  stream_t     stream,

  input  logic        detect,
  input  logic [8:0]  detect_lag,
  // Only the peak's magnitude is taken, for the choice between two lags
  input  logic [15:0] detect_peak_i,
  input  logic [15:0] detect_peak_q,
  input  logic [39:0] detect_block_first,
  input  logic        bin_fixed,
  input  logic        pass_done,
  output logic        demod_busy,
  output logic        searching,
  output logic        sfd_found,
  output logic [8:0]  sfd_lag,
  output logic [39:0] data_start_count,

  input  logic [23:0] carrier_host,
  output logic        carrier_set,
  output logic [23:0] carrier_set_value,
  output logic        measure_done,
  output logic        search_release,

  input  logic        ts_valid,
  input  logic [46:0] timestamp,
  input  logic [15:0] first_path_amp,
  input  logic [15:0] peak_amp,
  input  logic [15:0] noise_level,

  output bank_req_t   req,
  input  logic        ready,
  // The demodulator only writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_rsp_t   rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        queue_commit,
  input  logic        queue_release,
  input  logic [11:0] queue_release_words,

  output logic        count_sfd_timeout,
  output logic        count_drop
);

  localparam int SFD_TIMEOUT = 64;
  localparam int PHR_SYMBOLS = 21;
  localparam int MIN_LENGTH  = 12;
  localparam int SFD_WORDS   = 10;
  localparam int NO_LAST     = 2047;

  // The first searched symbol starts at least this many chips after the
  // detection is taken, so that the start value of Theta is ready in time.
  localparam int ANCHOR_LEAD = 128;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FRAME
  } state_t;

  state_t state;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The datapath runs from a detection to the end of its frame. The control
  // below stays on the free clock, because queue releases and the one-cycle
  // pulses must work while the datapath is stopped.
  // Detection port registers. The detection crosses from the correlator
  // and the lag comparison follows in a second stage, so the search takes a
  // detection two cycles after the correlator gives it.
  logic        detect_q;
  logic        detect_hit;
  logic [8:0]  detect_lag_q;
  logic [39:0] block_first_q;
  logic        bin_fixed_q;
  logic        bin_fixed_hit;
  logic        pass_done_q;
  logic        pass_done_hit;
  logic        lag_near_q;
  logic        lag_close_q;

  logic gclk;
  logic gate_enable;
  logic reset_done;

  // The gate also stays open in reset, so that the datapath flops see a
  // clock edge in reset even where rst_n starts low with no falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign gate_enable = (state != IDLE) | detect_hit | soft_reset | ~reset_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic              start;
  logic              clear;
  logic              measure_clear;
  logic              search_clear;
  logic              begin_data;
  logic [8:0]        search_lag;
  logic              symbol_done;
  logic              restart;
  logic [8:0]        search_offset;
  logic [39:0]       next_start;
  logic              decision;
  logic              found;
  logic              settled;
  logic              path_held;
  logic [1:0]        finger;
  logic [4:0]        search_count;
  logic signed [3:0] reference_i;
  logic signed [3:0] reference_q;
  logic [10:0]       last_symbol;
  logic              symbol_valid;
  logic              symbol_last;
  logic signed [2:0] soft_c0;
  logic signed [2:0] soft_c1;
  logic              hard_c0;
  logic              header_enable;
  logic [3:0][31:0]  header;
  logic [11:0]       head;
  logic              overrun;
  logic              written;
  logic              sfd_accept;

  assign start = (((state == IDLE) & detect_hit) | restart) & ~soft_reset;

  // --------------------------------------------------------------------------
  // Symbol boundaries at the lag
  // --------------------------------------------------------------------------

  // The offset of each word from the lag is formed on the way in. A symbol
  // ends in the word that holds offset 505, the last code chip of finger +1.
  // The lag moves in that word, so the next word is placed at the new lag.
  // Each symbol ends once, after a word from its middle, because a later lag
  // can put the next word at offset 505 again.
  logic              search_run;
  logic [9:0]        offset_diff;
  logic [8:0]        offset_now;
  logic              middle_seen;
  logic              word_start_now;
  logic              word_end_now;
  logic              decide_now;
  logic              reanchor_now;
  logic              search_q;
  logic              word_start_q;
  logic              word_end_q;
  logic              decide_q;
  stream_t           stream_q;

  assign offset_diff    = {1'b0, stream.position} - {1'b0, search_lag};
  assign offset_now     = offset_diff[9] ? 9'(offset_diff + 10'(SYMBOL_CHIPS)) : offset_diff[8:0];
  assign word_start_now = (offset_now == 9'd0) | (offset_now >= 9'd504);
  assign word_end_now   = search_run & stream.valid & middle_seen & (offset_now >= 9'd501) & (offset_now <= 9'd505);
  assign decide_now     = (offset_now >= 9'd478) & (offset_now <= 9'd482);
  assign reanchor_now   = (offset_now >= 9'd400) & (offset_now <= 9'd404);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      middle_seen <= 1'b0;
    end else if (clear | start) begin
      middle_seen <= 1'b0;
    end else if (word_end_now) begin
      middle_seen <= 1'b0;
    end else if (stream.valid && (offset_now >= 9'd8) && (offset_now <= 9'd400)) begin
      middle_seen <= 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_q      <= '0;
      search_offset <= '0;
      search_q      <= 1'b0;
      word_start_q  <= 1'b0;
      word_end_q    <= 1'b0;
      decide_q      <= 1'b0;
    end else begin
      stream_q      <= stream;
      search_offset <= offset_now;
      search_q      <= (state == SEARCH) & search_run & ~start;
      word_start_q  <= word_start_now;
      word_end_q    <= word_end_now;
      decide_q      <= decide_now;
    end
  end

  // --------------------------------------------------------------------------
  // Lag movement
  // --------------------------------------------------------------------------

  // A fresh search waits for the start value of Theta, then takes the lag
  // moved by m. Each later symbol takes the move decided in its predecessor,
  // or the lag of a re-detection after a bin fix (section 4.8.5), which sets
  // Theta, m and L again from the nominal chip at the detected lag beside
  // the next symbol's first chip.
  logic              anchor;
  logic signed [10:0] anchor_offset;
  logic              anchor_ready;
  logic signed [5:0] anchor_moved;
  logic              anchor_fresh;
  logic              hold;
  logic [9:0]        lag_ahead;
  logic [9:0]        chips_ahead;
  logic              reanchor_pending;
  logic              reanchor_armed;
  logic              reanchor_ready;
  logic [8:0]        reanchor_lag;
  logic [39:0]       reanchor_first;
  logic signed [9:0] reanchor_shift;
  logic signed [9:0] reanchor_diff;
  logic              move_valid;
  logic              move_up;
  logic              move_down;
  logic              pending_up;
  logic              pending_down;
  logic signed [9:0] lag_shift;
  logic signed [2:0] lag_step;
  logic [9:0]        lag_sum;
  logic [8:0]        lag_next;
  logic              search_evaluate;
  logic              burst_evaluate;
  logic [5:0]        burst_distance;
  logic              burst_behind;
  logic              behind;
  logic              evaluate;
  logic [5:0]        distance;
  logic              moves_enabled;
  logic [39:0]       anchor_first;

  // Detected lag moved by m, modulo 508
  logic signed [10:0] anchor_sum;
  logic [8:0]         anchor_lag;

  assign anchor_sum = 11'({2'b00, detect_lag_q}) - 11'(anchor_moved);
  assign anchor_lag = anchor_sum[10] ? 9'(anchor_sum + 11'(SYMBOL_CHIPS))
                    : (anchor_sum >= 11'(SYMBOL_CHIPS)) ? 9'(anchor_sum - 11'(SYMBOL_CHIPS))
                    : anchor_sum[8:0];

  // Chips from this word to the first chip at the detected lag
  assign lag_ahead   = {1'b0, detect_lag_q} - {1'b0, stream.position};
  assign chips_ahead = lag_ahead[9] ? lag_ahead + 10'(SYMBOL_CHIPS) : lag_ahead;

  // Signed distance of the re-detection from the lag, modulo 508
  always_comb begin
    logic [9:0] apart;
    apart = {1'b0, reanchor_lag} - {1'b0, search_lag};
    if (apart[9]) begin
      apart = apart + 10'(SYMBOL_CHIPS);
    end
    reanchor_diff = (apart > 10'd254) ? signed'(apart - 10'(SYMBOL_CHIPS)) : signed'(apart);
  end

  // The timing unit takes the offset and the block start in every cycle and
  // reads them only after an anchor, so they are picked by start alone. This
  // keeps the late re-anchor test off their multiplexers.
  assign anchor        = start | (reanchor_pending & ~reanchor_armed & (state == SEARCH) & search_run & stream.valid & reanchor_now);
  assign anchor_offset = start ? 11'(chips_ahead) + ((chips_ahead < 10'(ANCHOR_LEAD)) ? 11'(SYMBOL_CHIPS) : 11'd0)
                       : 11'(10'(SYMBOL_CHIPS) - {1'b0, offset_now}) + 11'(reanchor_diff);
  assign anchor_first  = start ? block_first_q : reanchor_first;

  always_comb begin
    if (reanchor_ready) begin
      lag_shift = reanchor_shift;
    end else begin
      lag_shift = (pending_down ? 10'sd1 : 10'sd0) - (pending_up ? 10'sd1 : 10'sd0);
    end
    lag_sum = 10'({1'b0, search_lag}) + 10'(lag_shift);
    if (lag_shift > 10'sd3) begin
      lag_step = 3'sd3;
    end else if (lag_shift < -10'sd3) begin
      lag_step = -3'sd3;
    end else begin
      lag_step = 3'(lag_shift);
    end
    if (lag_sum[9]) begin
      lag_next = 9'(lag_sum + 10'(SYMBOL_CHIPS));
    end else if (lag_sum >= 10'(SYMBOL_CHIPS)) begin
      lag_next = 9'(lag_sum - 10'(SYMBOL_CHIPS));
    end else begin
      lag_next = lag_sum[8:0];
    end
  end

  // The next symbol's first chip lies start_gap chips after the word that
  // ends the symbol. It is added to that word's chip count in the next
  // cycle, the low bits first, because the data start is read only at the
  // SFD decision. The burst windows take the gap at once.
  logic signed [10:0] start_gap;
  logic signed [10:0] gap_held;
  logic [19:0]        start_sum;
  logic [1:0]         start_carry;
  logic               start_low_step;
  logic               start_high_step;
  logic [17:0]        start_low;
  logic [21:0]        start_high;
  logic [17:0]        search_near;

  assign start_gap  = 11'(10'(SYMBOL_CHIPS) - {1'b0, offset_now}) + 11'(lag_shift);
  assign start_sum  = 20'(stream_q.chip_count[17:0]) + 20'(gap_held);
  assign next_start = {start_high, start_low};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_low_step  <= 1'b0;
      start_high_step <= 1'b0;
      start_low       <= '0;
      start_carry     <= '0;
      start_high      <= '0;
      search_near     <= '0;
    end else begin
      start_low_step  <= word_end_now & ~(clear | start);
      start_high_step <= start_low_step;
      if (start_low_step) begin
        start_low   <= start_sum[17:0];
        start_carry <= start_sum[19:18];
        start_high  <= stream_q.chip_count[39:18];
      end
      if (start_high_step) begin
        start_high <= start_high + 22'(signed'(start_carry));
      end

      // Chips of the next word from the next symbol's first chip, plus five
      if (word_end_now && !(search_clear || start)) begin
        search_near <= 18'(11'sd5 - start_gap);
      end else if (start_low_step) begin
        search_near <= stream.chip_count[17:0] - stream_q.chip_count[17:0] + 18'(11'sd5 - gap_held);
      end else begin
        search_near <= stream.chip_count[17:0] - start_low + 18'd5;
      end
    end
  end

  demod_timing u_timing (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (soft_reset),
    .anchor       (anchor),
    .anchor_offset(anchor_offset),
    .block_first  (anchor_first),
    .stream_now   (stream),
    .anchor_ready (anchor_ready),
    .anchor_moved (anchor_moved),
    .stream       (stream_q),
    .evaluate     (evaluate),
    .distance     (distance),
    .behind       (behind),
    .enabled      (moves_enabled),
    .move_valid   (move_valid),
    .move_up      (move_up),
    .move_down    (move_down)
  );

  // The lag is held over the 16 measurement symbols. In the search the
  // symbol in progress counts, in the frame the search's count is final.
  assign search_evaluate = search_q & stream_q.valid & decide_q & ~reanchor_armed;
  assign evaluate        = (state == FRAME) ? burst_evaluate : search_evaluate;
  assign distance        = (state == FRAME) ? burst_distance : 6'(10'(SYMBOL_CHIPS) - {1'b0, search_offset});
  assign behind          = (state == FRAME) & burst_behind;
  assign moves_enabled   = (state == FRAME) ? (search_count >= 5'd16) : (search_count >= 5'd15);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_lag <= '0;
      gap_held   <= '0;
    end else if (search_clear | start) begin
      search_lag <= detect_lag_q;
    end else if (word_end_now) begin
      search_lag <= lag_next;
      gap_held   <= start_gap;
    end else if (anchor_ready && anchor_fresh) begin
      // After a bin fix the lag stays at the detected lag, because the fixed
      // frequency can lie 11.81 bins from the blink and would move it the
      // wrong way out of the fingers' reach before the measurement.
      search_lag <= hold ? detect_lag_q : anchor_lag;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_run       <= 1'b0;
      anchor_fresh     <= 1'b0;
      pending_up       <= 1'b0;
      pending_down     <= 1'b0;
      reanchor_armed   <= 1'b0;
      reanchor_ready   <= 1'b0;
      reanchor_shift   <= '0;
    end else if (clear | start) begin
      search_run     <= 1'b0;
      anchor_fresh   <= start;
      pending_up     <= 1'b0;
      pending_down   <= 1'b0;
      reanchor_armed <= 1'b0;
      reanchor_ready <= 1'b0;
    end else begin
      if (anchor) begin
        reanchor_armed <= 1'b1;
      end
      if (anchor_ready && anchor_fresh) begin
        anchor_fresh   <= 1'b0;
        reanchor_armed <= 1'b0;
        search_run     <= 1'b1;
      end else if (anchor_ready) begin
        reanchor_ready <= 1'b1;
        reanchor_shift <= reanchor_diff - 10'(anchor_moved);
      end
      if (move_valid && (state == SEARCH)) begin
        pending_up   <= move_up;
        pending_down <= move_down;
      end
      if (word_end_now) begin
        pending_up     <= 1'b0;
        pending_down   <= 1'b0;
        if (reanchor_ready) begin
          reanchor_armed <= 1'b0;
          reanchor_ready <= 1'b0;
        end
      end
    end
  end

  // The data finger moves the data start by its k. Both are settled long
  // before the SFD decision, so the sum is registered, and its high part
  // takes the carry of the low part a cycle later.
  logic [39:0] data_start;
  logic [19:0] data_low_sum;
  logic [1:0]  data_carry;
  logic [9:0]  data_lag_sum;
  logic [8:0]  data_lag;

  assign data_low_sum = 20'(start_low) + 20'(finger) - 20'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_start <= '0;
      data_carry <= '0;
    end else begin
      data_start[17:0]  <= data_low_sum[17:0];
      data_carry        <= data_low_sum[19:18];
      data_start[39:18] <= start_high + 22'(signed'(data_carry));
    end
  end

  assign data_lag_sum = {1'b0, search_lag} + 10'(finger) + 10'(SYMBOL_CHIPS - 1);
  assign data_lag     = (data_lag_sum >= 10'(2 * SYMBOL_CHIPS)) ? 9'(data_lag_sum - 10'(2 * SYMBOL_CHIPS))
                      : (data_lag_sum >= 10'(SYMBOL_CHIPS)) ? 9'(data_lag_sum - 10'(SYMBOL_CHIPS))
                      : data_lag_sum[8:0];

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic               product_valid;
  logic [2:0]         product_kind;
  logic signed [27:0] product;
  logic               products_done;
  logic [23:0]        freq_first;
  logic               freq_changed;
  logic               measure_finished;
  logic               measure_set;
  logic [23:0]        measure_value;

  demod_search u_search (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (clear | start),
    .fresh         (start),
    .active        (search_q),
    .stream        (stream_q),
    .offset_diff   (offset_diff),
    .word_start    (word_start_q),
    .word_end      (word_end_q),
    .lag_moved     (word_end_now),
    .lag_step      (lag_step),
    .symbol_done   (symbol_done),
    .search_count  (search_count),
    .decision      (decision),
    .found         (found),
    .settled       (settled),
    .path_held     (path_held),
    .finger        (finger),
    .reference_i   (reference_i),
    .reference_q   (reference_q),
    .product_valid (product_valid),
    .product_kind  (product_kind),
    .product       (product),
    .products_done (products_done),
    .freq_first    (freq_first),
    .freq_changed  (freq_changed)
  );

  // The measurement belongs to the search. An SFD found first drops it.
  demod_measure u_measure (
    .clk               (gclk),
    .rst_n             (rst_n),
    .clear             (measure_clear),
    .product_valid     (product_valid & (state == SEARCH)),
    .product_kind      (product_kind),
    .product           (product),
    .products_done     (products_done & (state == SEARCH)),
    .freq_first        (freq_first),
    .freq_changed      (freq_changed),
    .carrier_host      (carrier_host),
    .carrier_set       (measure_set),
    .carrier_set_value (measure_value),
    .finished          (measure_finished)
  );

  demod_burst u_burst (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear),
    .stream       (stream_q),
    .search       (search_q),
    .word_end     (word_end_q),
    .search_near  (search_near),
    .chip_next    (stream.chip_count[17:0]),
    .begin_data   (begin_data),
    .data_start   (data_start[17:0]),
    .finger       (finger),
    .reference_i  (reference_i),
    .reference_q  (reference_q),
    .last_symbol  (last_symbol),
    .evaluate     (burst_evaluate),
    .distance     (burst_distance),
    .behind       (burst_behind),
    .move_valid   (move_valid),
    .move_up      (move_up),
    .move_down    (move_down),
    .symbol_valid (symbol_valid),
    .symbol_last  (symbol_last),
    .soft_c0      (soft_c0),
    .soft_c1      (soft_c1),
    .hard_c0      (hard_c0)
  );

  demod_writer u_writer (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (clear),
    .begin_data    (begin_data),
    .head          (head),
    .symbol_valid  (symbol_valid),
    .symbol_last   (symbol_last),
    .soft_c0       (soft_c0),
    .soft_c1       (soft_c1),
    .header_enable (header_enable),
    .header        (header),
    .req           (req),
    .ready         (ready),
    .overrun       (overrun),
    .done          (written)
  );

  // ==========================================================================
  // PHR
  // ==========================================================================

  // c0 of PHR symbol m+1 is bit m
  logic [10:0] symbol_count;
  logic [18:0] phr_bits;
  logic [3:0]  phr_step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      phr_step     <= '0;
    end else if (clear) begin
      symbol_count <= '0;
      phr_step     <= '0;
    end else begin
      phr_step <= {phr_step[2:0], symbol_valid && (symbol_count == 11'(PHR_SYMBOLS - 1))};
      if (symbol_valid) begin
        symbol_count <= symbol_count + 11'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phr_bits <= '0;
    end else if (symbol_valid && (symbol_count != '0) && (symbol_count < 11'(PHR_SYMBOLS - 1))) begin
      phr_bits <= {hard_c0, phr_bits[18:1]};
    end
  end

  logic [6:0] secded_length;
  logic       secded_corrected;
  logic       secded_failed;

  secded_check u_secded (
    .phr       (phr_bits),
    .length    (secded_length),
    .corrected (secded_corrected),
    .failed    (secded_failed)
  );

  // Record size: N = 8P + 48 blocks + 2 coded payload symbols after the 21
  // PHR symbols, and three words for every 16 symbols after the header
  logic [6:0]  length;
  logic        corrected;
  logic        phr_failed;
  logic [2:0]  blocks;
  logic [10:0] symbol_total;
  logic [7:0]  record_words;

  assign blocks = 3'(length > 7'd0) + 3'(length > 7'd41) + 3'(length > 7'd82) + 3'(length > 7'd123);

  // The burst windows run until the last symbol is known
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_symbol <= 11'(NO_LAST);
    end else if (clear) begin
      last_symbol <= 11'(NO_LAST);
    end else if (phr_step[1]) begin
      last_symbol <= 11'(PHR_SYMBOLS + 1) + {1'b0, length, 3'd0} + 11'(blocks) * 11'd48;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      length       <= '0;
      corrected    <= 1'b0;
      phr_failed   <= 1'b0;
      symbol_total <= '0;
      record_words <= '0;
    end else begin
      if (phr_step[0]) begin
        length     <= secded_length;
        corrected  <= secded_corrected;
        phr_failed <= secded_failed | (secded_length < 7'(MIN_LENGTH));
      end
      if (phr_step[1]) begin
        symbol_total <= 11'(PHR_SYMBOLS + 2) + {1'b0, length, 3'd0} + 11'(blocks) * 11'd48;
      end
      if (phr_step[2]) begin
        record_words <= 8'd4 + 8'd3 * 8'((symbol_total + 11'd15) >> 4);
      end
    end
  end

  // ==========================================================================
  // Timestamp and header
  // ==========================================================================

  logic        ts_pending;
  logic [46:0] ts_value;
  logic [15:0] ts_first_path;
  logic [15:0] ts_peak;
  logic [15:0] ts_noise;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ts_pending    <= 1'b0;
      ts_value      <= '0;
      ts_first_path <= '0;
      ts_peak       <= '0;
      ts_noise      <= '0;
    end else if (clear) begin
      ts_pending    <= 1'b0;
    end else if ((state == FRAME) && ts_valid) begin
      ts_pending    <= 1'b1;
      ts_value      <= timestamp;
      ts_first_path <= first_path_amp;
      ts_peak       <= peak_amp;
      ts_noise      <= noise_level;
    end
  end

  assign header_enable = ts_pending;
  assign header[0]     = {8'd0, 16'(symbol_total), corrected, length};
  assign header[1]     = ts_value[31:0];
  assign header[2]     = {ts_first_path, 1'b0, ts_value[46:32]};
  assign header[3]     = {ts_noise, ts_peak};

  // ==========================================================================
  // Queue space
  // ==========================================================================

  // Words held by committed records until the decoder releases them
  logic [11:0] occupied;
  logic        written_q;
  logic        commit;
  logic        sfd_fits;
  logic        record_fits;
  logic        phr_check;

  assign commit      = (state == FRAME) & written_q;
  assign sfd_fits    = occupied <= 12'(QUEUE_WORDS - SFD_WORDS);
  assign record_fits = (13'(occupied) + 13'(record_words)) <= 13'(QUEUE_WORDS);
  assign phr_check   = (state == FRAME) & phr_step[3];

  logic [12:0] head_sum;

  assign head_sum = 13'(head) + 13'(record_words);

  // The last write is taken from the bank's ready, so the commit and the
  // clear that follows it wait a cycle to keep the pool's arbitration off
  // the clear's fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else if (soft_reset) begin
      written_q <= 1'b0;
    end else begin
      written_q <= written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      head     <= '0;
    end else if (soft_reset) begin
      occupied <= '0;
      head     <= '0;
    end else begin
      occupied <= occupied + (commit ? 12'(record_words) : 12'd0) - (queue_release ? queue_release_words : 12'd0);
      if (commit) begin
        head <= (head_sum >= 13'(QUEUE_WORDS)) ? 12'(head_sum - 13'(QUEUE_WORDS)) : head_sum[11:0];
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // A detection during the search at a lag within one of the search's lag,
  // where the fingers reach, restarts the time-out and keeps the symbols
  // found so far. Two lags away it does the same only while the search holds
  // a path by the SFD's energy condition, or after a bin fix, where the first
  // detection from a block taken after the fix anchors the lag again. At
  // another lag it restarts the search, unless the search has settled on a
  // preamble and the new peak is at most 1.5 times the peak that the search
  // runs on, in which case it only restarts the time-out. An SFD decision in
  // the same cycle wins, and the detection is then ignored. After a bin fix
  // the search does not time out until the first pass of a block taken after
  // the fix.
  logic [8:0] lag_distance;
  logic       lag_near;
  logic       lag_close;
  logic       lag_keep;
  logic [6:0] searched;
  logic       sfd_drop;
  logic       search_detect;
  logic       timeout;
  logic       frame_drop;
  logic       hold_release;
  logic       reanchor_request;
  logic [16:0] detect_strength;
  logic [16:0] strength_q;
  logic [16:0] search_strength;
  logic        stronger_q;

  assign lag_distance     = (detect_lag_q >= search_lag) ? detect_lag_q - search_lag : 9'(10'(SYMBOL_CHIPS) + 10'(detect_lag_q) - 10'(search_lag));
  assign lag_near         = (lag_distance <= 9'd2) || (lag_distance >= 9'(SYMBOL_CHIPS - 2));
  assign lag_close        = (lag_distance <= 9'd1) || (lag_distance >= 9'(SYMBOL_CHIPS - 1));
  assign lag_keep         = lag_close_q | (lag_near_q & (hold | path_held));
  assign sfd_accept       = (state == SEARCH) & decision & found & sfd_fits;
  assign sfd_drop         = (state == SEARCH) & decision & found & ~sfd_fits;
  assign search_detect    = (state == SEARCH) & detect_hit & ~(decision & found);
  assign restart          = search_detect & ~lag_keep & (~settled | stronger_q);
  assign hold_release     = (state == SEARCH) & hold & pass_done_hit & ~(decision & found);
  assign reanchor_request = search_detect & lag_near_q & hold;
  assign timeout          = (state == SEARCH) & decision & ~found & ~detect_hit & ~hold & (searched == 7'(SFD_TIMEOUT));

  // Peak magnitude by the rule of the correlator
  always_comb begin
    logic [15:0] abs_i;
    logic [15:0] abs_q;
    abs_i = detect_peak_i[15] ? 16'(-detect_peak_i) : detect_peak_i;
    abs_q = detect_peak_q[15] ? 16'(-detect_peak_q) : detect_peak_q;
    detect_strength = (abs_i >= abs_q) ? 17'(abs_i) + 17'(abs_q >> 1) : 17'(abs_q) + 17'(abs_i >> 1);
  end

  // The search runs on the peak of its starting detection, or of the latest
  // one near its lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strength_q      <= '0;
      stronger_q      <= 1'b0;
      search_strength <= '0;
    end else begin
      if (detect) begin
        strength_q <= detect_strength;
      end
      stronger_q <= 19'({strength_q, 1'b0}) > 19'(search_strength) + 19'({search_strength, 1'b0});
      if (start || (search_detect && lag_keep)) begin
        search_strength <= strength_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_q      <= 1'b0;
      detect_hit    <= 1'b0;
      detect_lag_q  <= '0;
      block_first_q <= '0;
      bin_fixed_q   <= 1'b0;
      bin_fixed_hit <= 1'b0;
      pass_done_q   <= 1'b0;
      pass_done_hit <= 1'b0;
      lag_near_q    <= 1'b0;
      lag_close_q   <= 1'b0;
    end else if (soft_reset) begin
      detect_q      <= 1'b0;
      detect_hit    <= 1'b0;
      pass_done_q   <= 1'b0;
      pass_done_hit <= 1'b0;
    end else begin
      detect_q      <= detect;
      detect_hit    <= detect_q;
      bin_fixed_hit <= bin_fixed_q;
      pass_done_q   <= pass_done;
      pass_done_hit <= pass_done_q;
      lag_near_q    <= lag_near;
      lag_close_q   <= lag_close;
      if (detect) begin
        detect_lag_q  <= detect_lag;
        block_first_q <= detect_block_first;
        bin_fixed_q   <= bin_fixed;
      end
    end
  end

  // Re-detection kept for the anchor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reanchor_pending <= 1'b0;
      reanchor_lag     <= '0;
      reanchor_first   <= '0;
    end else if (soft_reset | clear | start) begin
      reanchor_pending <= 1'b0;
    end else if (reanchor_request) begin
      reanchor_pending <= 1'b1;
      reanchor_lag     <= detect_lag_q;
      reanchor_first   <= block_first_q;
    end else if (word_end_now && reanchor_ready) begin
      reanchor_pending <= 1'b0;
    end
  end

  assign frame_drop    = (state == FRAME) & (overrun | (phr_check & (phr_failed | ~record_fits)));
  assign begin_data    = sfd_accept;
  assign clear         = soft_reset | sfd_drop | timeout | frame_drop | commit | restart;

  // The lag, the gap and search_near take no clear from the frame's ends,
  // because the next start loads the lag again, the gap is written before
  // each use and search_near is not read outside the search. This keeps the
  // bank's ready, through the writer's overrun, off them.
  assign search_clear  = soft_reset | sfd_drop | timeout | restart;

  // The measurement is idle from the SFD on, so the frame's own ends are
  // left out of its clear. This keeps the bank's ready, through the
  // writer's overrun, off the clear of the arctangent.
  assign measure_clear = soft_reset | sfd_drop | timeout | restart | start | sfd_accept;

  // Symbols searched since the latest detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      searched <= '0;
      hold     <= 1'b0;
    end else if (soft_reset) begin
      state    <= IDLE;
      searched <= '0;
      hold     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          searched <= '0;
          if (detect_hit) begin
            state <= SEARCH;
            hold  <= bin_fixed_hit;
          end
        end
        SEARCH: begin
          if (search_detect || hold_release) begin
            searched <= '0;
          end else if (symbol_done && !hold) begin
            searched <= searched + 7'd1;
          end
          if (search_detect || hold_release) begin
            hold <= 1'b0;
          end
          if (sfd_accept) begin
            state <= FRAME;
          end else if (sfd_drop || timeout) begin
            state <= IDLE;
          end
        end
        default: begin
          if (frame_drop || commit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Carrier measurement and search hand-over
  // ==========================================================================

  // The lanes wait for measure_done after a bin fix, so it also comes when
  // the search ends or restarts before the measurement.
  logic measure_pending;
  logic measure_end;

  assign measure_end = measure_finished | sfd_accept | sfd_drop | timeout | restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= 1'b0;
    end else if (soft_reset) begin
      measure_pending <= 1'b0;
    end else if (start) begin
      measure_pending <= 1'b1;
    end else if (measure_end) begin
      measure_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_done      <= 1'b0;
      carrier_set       <= 1'b0;
      carrier_set_value <= '0;
    end else if (soft_reset) begin
      measure_done <= 1'b0;
      carrier_set  <= 1'b0;
    end else begin
      measure_done <= measure_pending & measure_end;
      carrier_set  <= measure_pending & measure_set & (state == SEARCH);
      if (measure_set) begin
        carrier_set_value <= measure_value;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // No detection is taken from the SFD until the record is committed or dropped
  assign demod_busy = state == FRAME;
  assign searching  = state == SEARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_found         <= 1'b0;
      sfd_lag           <= '0;
      data_start_count  <= '0;
      queue_commit      <= 1'b0;
      count_sfd_timeout <= 1'b0;
      count_drop        <= 1'b0;
      search_release    <= 1'b0;
    end else if (soft_reset) begin
      sfd_found         <= 1'b0;
      queue_commit      <= 1'b0;
      count_sfd_timeout <= 1'b0;
      count_drop        <= 1'b0;
      search_release    <= 1'b0;
    end else begin
      sfd_found         <= sfd_accept;
      queue_commit      <= commit;
      count_sfd_timeout <= timeout;
      count_drop        <= sfd_drop | frame_drop;
      search_release    <= timeout | sfd_drop | frame_drop | commit;
      if (sfd_accept) begin
        sfd_lag          <= data_lag;
        data_start_count <= data_start;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The data start is added over two cycles, so its terms must have been
  // steady for two cycles when the SFD is taken
  data_start_settled: assert property (@(posedge gclk) disable iff (!rst_n)
    sfd_accept |-> data_start == next_start + 40'(finger) - 40'd1);

endmodule
