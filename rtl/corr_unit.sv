// ============================================================================
// corr_unit.sv : correlator, first-path search and carrier tracking
// ============================================================================

module corr_unit
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  input  logic        rx_enable,
  input  logic [7:0]  detect_threshold,
  input  logic [4:0]  first_path_threshold,
  input  logic        carrier_write,
  input  logic [23:0] carrier_write_data,
  output logic [23:0] carrier_freq,
  output logic [23:0] carrier_host,
  output logic        carrier_changed,

  output logic        acq_enable,
  input  logic        block_done,
  input  logic        block_acc,
  input  logic [23:0] block_freq,
  input  logic [39:0] block_first,
  input  logic        block_steady,
  input  logic        block_joined,

  output bank_req_t   req_a,
  input  logic        ready_a,
  input  bank_rsp_t   rsp_a,
  output bank_req_t   req_b,
  input  logic        ready_b,
  input  bank_rsp_t   rsp_b,

  input  logic        demod_busy,
  input  logic        searching,
  output logic        detect,
  output logic [8:0]  detect_lag,
  output logic [15:0] detect_peak_i,
  output logic [15:0] detect_peak_q,
  output logic [39:0] detect_block_first,
  output logic        detect_idle,
  output logic        full_done,
  input  logic        bin_fix,
  input  logic        carrier_set,
  input  logic [23:0] carrier_set_value,
  input  logic        search_release,
  input  logic        sfd_found,
  input  logic [8:0]  sfd_lag,
  input  logic [39:0] data_start_count,

  output logic        ts_valid,
  output logic [46:0] timestamp,
  output logic [15:0] first_path_amp,
  output logic [15:0] peak_amp,
  output logic [15:0] noise_level,

  output logic        count_detect
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic        start_full;
  logic        start_window;
  logic        start_readback;
  logic        stop;
  logic        start_acc;
  logic [8:0]  window_first_lag;
  logic        window_mode;
  logic        engine_busy;

  logic        write_valid;
  logic [5:0]  write_lag;
  logic [23:0] write_data;
  logic        write_taken;
  logic        write_idle;
  logic        window_idle;
  logic [23:0] window_peak;

  logic        drain_ready;
  logic        lag_valid;
  logic [23:0] lag_i;
  logic [23:0] lag_q;
  logic [8:0]  lag_index;
  logic        lag_skip;
  logic        lag_last;

  logic        word_valid;
  logic [23:0] word_data;
  logic        word_last;

  logic        pass_done;
  logic        pass_detect;
  logic [8:0]  pass_lag;
  logic [23:0] pass_peak_i;
  logic [23:0] pass_peak_q;
  logic [23:0] pass_same_i;
  logic [23:0] pass_same_q;
  logic [23:0] pass_noise;

  logic        threshold_start;
  logic        threshold_valid;
  logic [24:0] threshold;
  logic        sfd_accept;
  logic        chain_break;
  logic [23:0] pass_freq;
  logic        pass_steady;
  logic        pass_joined;
  logic [39:0] window_first;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  corr_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .rx_enable        (rx_enable),
    .block_done       (block_done),
    .block_acc        (block_acc),
    .block_freq       (block_freq),
    .block_first      (block_first),
    .block_steady     (block_steady),
    .block_joined     (block_joined),
    .demod_busy       (demod_busy),
    .searching        (searching),
    .sfd_found        (sfd_found),
    .sfd_lag          (sfd_lag),
    .start_full       (start_full),
    .start_window     (start_window),
    .start_readback   (start_readback),
    .stop             (stop),
    .start_acc        (start_acc),
    .window_first_lag (window_first_lag),
    .window_mode      (window_mode),
    .engine_busy      (engine_busy),
    .write_idle       (write_idle),
    .window_idle      (window_idle),
    .pass_done        (pass_done),
    .pass_detect      (pass_detect),
    .pass_lag         (pass_lag),
    .pass_peak_i      (pass_peak_i[23:8]),
    .pass_peak_q      (pass_peak_q[23:8]),
    .threshold_start  (threshold_start),
    .threshold_valid  (threshold_valid),
    .sfd_accept       (sfd_accept),
    .ts_valid         (ts_valid),
    .chain_break      (chain_break),
    .pass_freq        (pass_freq),
    .pass_first       (detect_block_first),
    .pass_steady      (pass_steady),
    .pass_joined      (pass_joined),
    .window_first     (window_first),
    .acq_enable       (acq_enable),
    .detect           (detect),
    .detect_lag       (detect_lag),
    .detect_peak_i    (detect_peak_i),
    .detect_peak_q    (detect_peak_q),
    .detect_idle      (detect_idle),
    .full_done        (full_done),
    .count_detect     (count_detect)
  );

  corr_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .scan_en        (scan_en),
    .start_full       (start_full),
    .start_window     (start_window),
    .start_readback   (start_readback),
    .stop             (stop),
    .start_acc        (start_acc),
    .window_first_lag (window_first_lag),
    .busy             (engine_busy),
    .write_valid      (write_valid),
    .write_lag        (write_lag),
    .write_data       (write_data),
    .write_taken      (write_taken),
    .write_idle       (write_idle),
    .req_a            (req_a),
    .ready_a          (ready_a),
    .rsp_a            (rsp_a),
    .req_b            (req_b),
    .ready_b          (ready_b),
    .rsp_b            (rsp_b),
    .drain_ready      (drain_ready),
    .lag_valid        (lag_valid),
    .lag_i            (lag_i),
    .lag_q            (lag_q),
    .lag_index        (lag_index),
    .lag_skip         (lag_skip),
    .lag_last         (lag_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last)
  );

  corr_peak u_peak (
    .clk                  (clk),
    .rst_n                (rst_n),
    .soft_reset           (soft_reset),
    .start_full           (start_full),
    .start_window         (start_window),
    .stop                 (stop),
    .window_mode          (window_mode),
    .lag_valid            (lag_valid),
    .lag_i                (lag_i),
    .lag_q                (lag_q),
    .lag_index            (lag_index),
    .lag_skip             (lag_skip),
    .lag_last             (lag_last),
    .drain_ready          (drain_ready),
    .detect_threshold     (detect_threshold),
    .pass_done            (pass_done),
    .pass_detect          (pass_detect),
    .pass_lag             (pass_lag),
    .pass_peak_i          (pass_peak_i),
    .pass_peak_q          (pass_peak_q),
    .pass_same_i          (pass_same_i),
    .pass_same_q          (pass_same_q),
    .pass_noise           (pass_noise),
    .write_valid          (write_valid),
    .write_lag            (write_lag),
    .write_data           (write_data),
    .write_taken          (write_taken),
    .window_idle          (window_idle),
    .window_peak          (window_peak),
    .threshold_start      (threshold_start),
    .first_path_threshold (first_path_threshold),
    .threshold_valid      (threshold_valid),
    .threshold            (threshold)
  );

  first_path u_first_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .sfd_accept       (sfd_accept),
    .data_start_count (data_start_count),
    .block_first      (window_first),
    .carrier_freq     (carrier_freq),
    .start            (start_readback),
    .threshold        (threshold),
    .peak_sixteenths  (window_peak[23:4]),
    .noise_sixteenths (pass_noise[23:4]),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .ts_valid         (ts_valid),
    .timestamp        (timestamp),
    .first_path_amp   (first_path_amp),
    .peak_amp         (peak_amp),
    .noise_level      (noise_level)
  );

  carrier_track u_carrier (
    .clk                (clk),
    .rst_n              (rst_n),
    .soft_reset         (soft_reset),
    .acq_enable         (acq_enable),
    .chain_break        (chain_break),
    .pass_done          (pass_done),
    .pass_detect        (pass_detect),
    .pass_lag           (pass_lag),
    .pass_peak_i        (pass_peak_i),
    .pass_peak_q        (pass_peak_q),
    .pass_same_i        (pass_same_i),
    .pass_same_q        (pass_same_q),
    .pass_freq          (pass_freq),
    .pass_steady        (pass_steady),
    .pass_joined        (pass_joined),
    .carrier_write      (carrier_write),
    .carrier_write_data (carrier_write_data),
    .bin_fix            (bin_fix),
    .carrier_set        (carrier_set),
    .carrier_set_value  (carrier_set_value),
    .search_release     (search_release),
    .carrier_freq       (carrier_freq),
    .carrier_host       (carrier_host),
    .carrier_changed    (carrier_changed)
  );

endmodule
