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
  input  logic [15:0] detect_peak_i,
  input  logic [15:0] detect_peak_q,
  output logic        demod_busy,
  output logic        sfd_found,
  output logic [8:0]  sfd_lag,
  output logic [39:0] data_start_count,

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
  logic [15:0] detect_peak_i_q;
  logic [15:0] detect_peak_q_q;
  logic        lag_near_q;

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
  logic              begin_data;
  logic [8:0]        search_lag;
  logic              symbol_done;
  logic              restart;
  logic [8:0]        search_offset;
  logic              search_word_end;
  logic [39:0]       next_start;
  logic              decision;
  logic              found;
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

  assign start = (((state == IDLE) & detect_hit) | restart) & ~soft_reset;

  // Stream port register. The offset from the search lag is computed on the
  // way in, so the search and burst stages start from registers.
  stream_t           stream_q;
  logic              search_q;
  logic [9:0]        offset_diff;

  assign offset_diff = {1'b0, stream.position} - {1'b0, search_lag};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_q      <= '0;
      search_offset <= '0;
      search_q      <= 1'b0;
    end else begin
      stream_q      <= stream;
      search_offset <= offset_diff[9] ? 9'(offset_diff + 10'(SYMBOL_CHIPS)) : offset_diff[8:0];
      search_q      <= (state == SEARCH) & ~start;
    end
  end

  demod_search u_search (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (clear),
    .start       (start),
    .lag         (detect_lag_q),
    .peak_i      (detect_peak_i_q),
    .peak_q      (detect_peak_q_q),
    .active      (search_q),
    .stream      (stream_q),
    .search_lag  (search_lag),
    .offset      (search_offset),
    .word_end    (search_word_end),
    .next_start  (next_start),
    .symbol_done (symbol_done),
    .decision    (decision),
    .found       (found),
    .reference_i (reference_i),
    .reference_q (reference_q)
  );

  demod_burst u_burst (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear),
    .stream       (stream_q),
    .search       (search_q),
    .offset       (search_offset),
    .word_end     (search_word_end),
    .begin_data   (begin_data),
    .data_start   (next_start[17:0]),
    .reference_i  (reference_i),
    .reference_q  (reference_q),
    .last_symbol  (last_symbol),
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
  logic        commit;
  logic        sfd_fits;
  logic        record_fits;
  logic        phr_check;

  assign commit      = (state == FRAME) & written;
  assign sfd_fits    = occupied <= 12'(QUEUE_WORDS - SFD_WORDS);
  assign record_fits = (13'(occupied) + 13'(record_words)) <= 13'(QUEUE_WORDS);
  assign phr_check   = (state == FRAME) & phr_step[3];

  logic [12:0] head_sum;

  assign head_sum = 13'(head) + 13'(record_words);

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

  // A detection during the search at a lag within two of the search's lag
  // restarts the time-out and keeps the symbols found so far. At another lag
  // it restarts the search. An SFD decision in the same cycle wins, and
  // the detection is then ignored.
  logic [8:0] lag_distance;
  logic       lag_near;
  logic [6:0] searched;
  logic       sfd_accept;
  logic       sfd_drop;
  logic       search_detect;
  logic       timeout;
  logic       frame_drop;

  assign lag_distance  = (detect_lag_q >= search_lag) ? detect_lag_q - search_lag : 9'(10'(SYMBOL_CHIPS) + 10'(detect_lag_q) - 10'(search_lag));
  assign lag_near      = (lag_distance <= 9'd2) || (lag_distance >= 9'(SYMBOL_CHIPS - 2));
  assign sfd_accept    = (state == SEARCH) & decision & found & sfd_fits;
  assign sfd_drop      = (state == SEARCH) & decision & found & ~sfd_fits;
  assign search_detect = (state == SEARCH) & detect_hit & ~(decision & found);
  assign restart       = search_detect & ~lag_near_q;
  assign timeout       = (state == SEARCH) & decision & ~found & ~detect_hit & (searched == 7'(SFD_TIMEOUT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_q        <= 1'b0;
      detect_hit      <= 1'b0;
      detect_lag_q    <= '0;
      detect_peak_i_q <= '0;
      detect_peak_q_q <= '0;
      lag_near_q      <= 1'b0;
    end else if (soft_reset) begin
      detect_q   <= 1'b0;
      detect_hit <= 1'b0;
    end else begin
      detect_q   <= detect;
      detect_hit <= detect_q;
      lag_near_q <= lag_near;
      if (detect) begin
        detect_lag_q    <= detect_lag;
        detect_peak_i_q <= detect_peak_i;
        detect_peak_q_q <= detect_peak_q;
      end
    end
  end
  assign frame_drop    = (state == FRAME) & (overrun | (phr_check & (phr_failed | ~record_fits)));
  assign begin_data    = sfd_accept;
  assign clear         = soft_reset | sfd_drop | timeout | frame_drop | commit | restart;

  // Symbols searched since the latest detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      searched <= '0;
    end else if (soft_reset) begin
      state    <= IDLE;
      searched <= '0;
    end else begin
      case (state)
        IDLE: begin
          searched <= '0;
          if (detect_hit) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_detect) begin
            searched <= '0;
          end else if (symbol_done) begin
            searched <= searched + 7'd1;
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
  // Outputs
  // ==========================================================================

  // No detection is taken from the SFD until the record is committed or dropped
  assign demod_busy = state == FRAME;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_found         <= 1'b0;
      sfd_lag           <= '0;
      data_start_count  <= '0;
      queue_commit      <= 1'b0;
      count_sfd_timeout <= 1'b0;
      count_drop        <= 1'b0;
    end else if (soft_reset) begin
      sfd_found         <= 1'b0;
      queue_commit      <= 1'b0;
      count_sfd_timeout <= 1'b0;
      count_drop        <= 1'b0;
    end else begin
      sfd_found         <= sfd_accept;
      queue_commit      <= commit;
      count_sfd_timeout <= timeout;
      count_drop        <= sfd_drop | frame_drop;
      if (sfd_accept) begin
        sfd_lag          <= search_lag;
        data_start_count <= next_start;
      end
    end
  end

endmodule
