// ============================================================================
// corr_control.sv : receive sequencing of the correlator
// ============================================================================

module corr_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        rx_enable,
  input  logic        block_done,
  input  logic        block_acc,
  input  logic [23:0] block_freq,
  input  logic [39:0] block_first,
  input  logic        block_steady,
  input  logic        block_joined,
  input  logic        demod_busy,
  input  logic        searching,
  input  logic        sfd_found,
  input  logic [8:0]  sfd_lag,

  output logic        start_full,
  output logic        start_window,
  output logic        start_readback,
  output logic        stop,
  output logic        start_acc,
  output logic [8:0]  window_first_lag,
  output logic        window_mode,
  input  logic        engine_busy,
  input  logic        write_idle,
  input  logic        window_idle,

  input  logic        pass_done,
  input  logic        pass_detect,
  input  logic [8:0]  pass_lag,
  input  logic [15:0] pass_peak_i,
  input  logic [15:0] pass_peak_q,
  output logic        threshold_start,
  input  logic        threshold_valid,

  output logic        sfd_accept,
  input  logic        ts_valid,

  output logic        chain_break,
  output logic [23:0] pass_freq,
  output logic [39:0] pass_first,
  output logic        pass_steady,
  output logic        pass_joined,
  output logic [39:0] window_first,

  output logic        acq_enable,
  output logic        detect,
  output logic [8:0]  detect_lag,
  output logic [15:0] detect_peak_i,
  output logic [15:0] detect_peak_q,
  output logic        detect_idle,
  output logic        full_done,
  output logic        count_detect
);

  typedef enum logic [1:0] {
    ACQUIRE,
    WINDOW,
    THRESHOLD,
    READBACK
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       full_running;
  logic       last_acc;
  logic       finished_acc;
  logic       new_block;
  logic       rx_stopped;
  logic       window_done;
  logic [8:0] first_lag;

  // Window of 64 lags ending four lags after the peak. The peak is the lag
  // that the demodulator searched at, whose symbol timing gave
  // data_start_count, and not a later detection one or two lags away.
  assign first_lag = (sfd_lag >= 9'd59) ? sfd_lag - 9'd59 : sfd_lag + 9'd449;

  // A block that ends beside sfd_found is the one the window pass takes
  assign finished_acc = (block_done & acq_enable) ? block_acc : last_acc;
  assign window_first = (block_done & acq_enable) ? block_first : pass_first;
  assign new_block    = (state == ACQUIRE) & !sfd_found & block_done & acq_enable;
  assign rx_stopped   = (state == ACQUIRE) & !sfd_found & !rx_enable & full_running;
  assign window_done  = (state == WINDOW) & !start_window & !engine_busy & write_idle & window_idle;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      ACQUIRE: begin
        if (sfd_found) begin
          state_next = WINDOW;
        end
      end
      WINDOW: begin
        if (window_done) begin
          state_next = THRESHOLD;
        end
      end
      THRESHOLD: begin
        if (threshold_valid) begin
          state_next = READBACK;
        end
      end
      default: begin
        if (ts_valid) begin
          state_next = ACQUIRE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= ACQUIRE;
      acq_enable       <= 1'b0;
      full_running     <= 1'b0;
      last_acc         <= 1'b0;
      start_full       <= 1'b0;
      start_window     <= 1'b0;
      start_readback   <= 1'b0;
      stop             <= 1'b0;
      start_acc        <= 1'b0;
      window_first_lag <= 9'd0;
      threshold_start  <= 1'b0;
      chain_break      <= 1'b0;
    end else if (soft_reset) begin
      state           <= ACQUIRE;
      acq_enable      <= 1'b0;
      full_running    <= 1'b0;
      start_full      <= 1'b0;
      start_window    <= 1'b0;
      start_readback  <= 1'b0;
      stop            <= 1'b0;
      threshold_start <= 1'b0;
      chain_break     <= 1'b1;
    end else begin
      state           <= state_next;
      acq_enable      <= rx_enable & (state_next == ACQUIRE);
      start_full      <= new_block;
      start_window    <= (state == ACQUIRE) & sfd_found;
      start_readback  <= (state == THRESHOLD) & threshold_valid;
      stop            <= rx_stopped;
      threshold_start <= window_done;
      chain_break     <= ((state == ACQUIRE) & sfd_found) | rx_stopped | (new_block & full_running);

      if ((state == ACQUIRE) & sfd_found) begin
        start_acc        <= finished_acc;
        last_acc         <= finished_acc;
        window_first_lag <= first_lag;
        full_running     <= 1'b0;
      end else if (new_block) begin
        last_acc     <= block_acc;
        start_acc    <= block_acc;
        full_running <= 1'b1;
      end else if (rx_stopped | pass_done) begin
        full_running <= 1'b0;
      end

      if ((state == THRESHOLD) & threshold_valid) begin
        start_acc <= !last_acc;
      end
    end
  end

  // Frequency, first chip and changes of the block in the pass. The pass of
  // a block ends long before the next block does, so these also describe
  // the last finished block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_freq   <= '0;
      pass_first  <= '0;
      pass_steady <= 1'b0;
      pass_joined <= 1'b0;
    end else if (new_block) begin
      pass_freq   <= block_freq;
      pass_first  <= block_first;
      pass_steady <= block_steady;
      pass_joined <= block_joined;
    end
  end

  // data_start_count is taken in the cycle of sfd_found
  assign sfd_accept  = (state == ACQUIRE) & sfd_found;
  assign window_mode = state == WINDOW;

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  // A detection while neither the SFD search nor a frame runs comes from
  // idle and fixes the bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect        <= 1'b0;
      detect_idle   <= 1'b0;
      full_done     <= 1'b0;
      count_detect  <= 1'b0;
      detect_lag    <= 9'd0;
      detect_peak_i <= 16'd0;
      detect_peak_q <= 16'd0;
    end else if (soft_reset) begin
      detect       <= 1'b0;
      detect_idle  <= 1'b0;
      full_done    <= 1'b0;
      count_detect <= 1'b0;
    end else begin
      detect       <= pass_done & pass_detect & !demod_busy;
      detect_idle  <= pass_done & pass_detect & !demod_busy & !searching;
      full_done    <= pass_done;
      count_detect <= pass_done & pass_detect & !demod_busy;
      if (pass_done & pass_detect & !demod_busy) begin
        detect_lag    <= pass_lag;
        detect_peak_i <= pass_peak_i;
        detect_peak_q <= pass_peak_q;
      end
    end
  end

endmodule
