// ============================================================================
// rx_core.sv : receiver core below the pad ring
// ============================================================================

module rx_core
  import rx_pkg::*;
(
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [29:0] smp_data,
  input  logic        smp_sync,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic [3:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Clock trees and resets
  // ------------------------------------------------------------------------

  logic smp_clk_tree;
  logic spi_clk_tree;
  logic core_rst_n;
  logic smp_rst_n;
  logic spi_rst_n;

  // In shift mode every flop shifts on core_clk
  clock_mux u_smp_clk_mux (
    .clk0    (smp_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (smp_clk_tree)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk_tree)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_smp (
    .clk       (smp_clk_tree),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_rst_spi (
    .clk       (spi_clk_tree),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (spi_rst_n)
  );

  // Chains are stitched after placement and drive these through scan_en
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------

  stream_t     stream;
  logic [31:0] word_count;

  logic        capture_en;
  logic        rx_enable;
  logic [RESET_COPIES-1:0] unit_soft_reset;
  logic [7:0]  detect_threshold;
  logic [4:0]  first_path_threshold;
  logic        carrier_write;
  logic [23:0] carrier_write_data;
  logic [23:0] carrier_freq;
  logic [23:0] carrier_host;
  logic        carrier_changed;
  logic [3:0]  search_bins;
  logic        bins_write;

  logic [13:0] bin_next;
  logic        bin_arm;
  logic        bin_clear;
  logic        bin_switched;
  logic        bin_fix;
  logic        abandon;
  logic        freq_change;
  logic        bin_change;
  logic        block_start;
  logic        arm_ready;

  bank_req_t [NUM_LANES-1:0]    lane_rd_req;
  bank_req_t [NUM_LANES-1:0]    lane_wr_req;
  bank_rsp_t [NUM_LANES-1:0]    lane_rd_rsp;
  logic      [NUM_BANKS-1:0]    lane_rd_claim;
  logic      [NUM_BANKS-1:0]    lane_wr_claim;
  bank_req_t [NUM_CHANNELS-1:0] channel_req;
  logic      [NUM_CHANNELS-1:0] channel_ready;
  bank_rsp_t [NUM_CHANNELS-1:0] channel_rsp;

  logic        acq_enable;
  logic        block_done;
  logic        block_acc;
  logic [23:0] block_freq;
  logic [39:0] block_first;
  logic        block_steady;
  logic        block_joined;

  logic        detect;
  logic [8:0]  detect_lag;
  logic [15:0] detect_peak_i;
  logic [15:0] detect_peak_q;
  logic        demod_busy;
  logic        sfd_found;
  logic [8:0]  sfd_lag;
  logic [39:0] data_start_count;
  logic [39:0] detect_block_first;
  logic        detect_idle;
  logic        full_done;
  logic        searching;
  logic        carrier_set;
  logic [23:0] carrier_set_value;
  logic        measure_done;
  logic        search_release;

  logic        ts_valid;
  logic [46:0] timestamp;
  logic [15:0] first_path_amp;
  logic [15:0] peak_amp;
  logic [15:0] noise_level;

  logic        queue_commit;
  logic        queue_release;
  logic [11:0] queue_release_words;

  logic        ring_pop;
  logic        ring_data_valid;
  logic [31:0] ring_data;
  logic [9:0]  ring_words;
  logic        report_done;

  logic        count_detect;
  logic        count_sfd_timeout;
  logic        count_drop;

  // ------------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------------

  capture u_capture (
    .smp_clk       (smp_clk_tree),
    .smp_rst_n     (smp_rst_n),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .smp_data      (smp_data),
    .smp_sync      (smp_sync),
    .capture_en    (capture_en),
    .soft_reset    (unit_soft_reset[RESET_CAPTURE]),
    .carrier_freq    (carrier_freq),
    .carrier_changed (carrier_changed),
    .bin_next        (bin_next),
    .bin_arm         (bin_arm),
    .bin_clear       (bin_clear),
    .bin_switched    (bin_switched),
    .stream          (stream),
    .freq_change     (freq_change),
    .bin_change      (bin_change),
    .block_start     (block_start),
    .word_count      (word_count)
  );

  bin_search u_bin_search (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .soft_reset     (unit_soft_reset[RESET_SEARCH]),
    .bin_count      (search_bins),
    .bins_write     (bins_write),
    .acq_enable     (acq_enable),
    .detect_idle    (detect_idle),
    .search_release (search_release),
    .measure_done   (measure_done),
    .arm_ready      (arm_ready),
    .bin_switched   (bin_switched),
    .bin_fix        (bin_fix),
    .bin_next       (bin_next),
    .bin_arm        (bin_arm),
    .bin_clear      (bin_clear),
    .abandon        (abandon)
  );

  acc_lanes u_lanes (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .soft_reset  (unit_soft_reset[RESET_LANES]),
    .stream       (stream),
    .freq_change  (freq_change),
    .bin_change   (bin_change),
    .block_start  (block_start),
    .acq_enable   (acq_enable),
    .abandon      (abandon),
    .arm_ready    (arm_ready),
    .rd_req       (lane_rd_req),
    .rd_rsp       (lane_rd_rsp),
    .wr_req       (lane_wr_req),
    .rd_claim     (lane_rd_claim),
    .wr_claim     (lane_wr_claim),
    .block_done   (block_done),
    .block_acc    (block_acc),
    .block_freq   (block_freq),
    .block_first  (block_first),
    .block_steady (block_steady),
    .block_joined (block_joined)
  );

  corr_unit u_corr (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .soft_reset           (unit_soft_reset[RESET_CORR]),
    .scan_en              (scan_en),
    .rx_enable            (rx_enable),
    .detect_threshold     (detect_threshold),
    .first_path_threshold (first_path_threshold),
    .carrier_write        (carrier_write),
    .carrier_write_data   (carrier_write_data),
    .carrier_freq         (carrier_freq),
    .carrier_host         (carrier_host),
    .carrier_changed      (carrier_changed),
    .acq_enable           (acq_enable),
    .block_done           (block_done),
    .block_acc            (block_acc),
    .block_freq           (block_freq),
    .block_first          (block_first),
    .block_steady         (block_steady),
    .block_joined         (block_joined),
    .req_a                (channel_req[CH_CORR_A]),
    .ready_a              (channel_ready[CH_CORR_A]),
    .rsp_a                (channel_rsp[CH_CORR_A]),
    .req_b                (channel_req[CH_CORR_B]),
    .ready_b              (channel_ready[CH_CORR_B]),
    .rsp_b                (channel_rsp[CH_CORR_B]),
    .demod_busy           (demod_busy),
    .searching            (searching),
    .detect               (detect),
    .detect_lag           (detect_lag),
    .detect_peak_i        (detect_peak_i),
    .detect_peak_q        (detect_peak_q),
    .detect_block_first   (detect_block_first),
    .detect_idle          (detect_idle),
    .full_done            (full_done),
    .bin_fix              (bin_fix),
    .carrier_set          (carrier_set),
    .carrier_set_value    (carrier_set_value),
    .search_release       (search_release),
    .sfd_found            (sfd_found),
    .sfd_lag              (sfd_lag),
    .data_start_count     (data_start_count),
    .ts_valid             (ts_valid),
    .timestamp            (timestamp),
    .first_path_amp       (first_path_amp),
    .peak_amp             (peak_amp),
    .noise_level          (noise_level),
    .count_detect         (count_detect)
  );

  demod_unit u_demod (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .soft_reset          (unit_soft_reset[RESET_DEMOD]),
    .scan_en             (scan_en),
    .stream              (stream),
    .detect              (detect),
    .detect_lag          (detect_lag),
    .detect_peak_i       (detect_peak_i),
    .detect_peak_q       (detect_peak_q),
    .demod_busy          (demod_busy),
    .sfd_found           (sfd_found),
    .sfd_lag             (sfd_lag),
    .data_start_count    (data_start_count),
    .detect_block_first  (detect_block_first),
    .bin_fixed           (bin_fix),
    .pass_done           (full_done),
    .searching           (searching),
    .carrier_host        (carrier_host),
    .carrier_set         (carrier_set),
    .carrier_set_value   (carrier_set_value),
    .measure_done        (measure_done),
    .search_release      (search_release),
    .ts_valid            (ts_valid),
    .timestamp           (timestamp),
    .first_path_amp      (first_path_amp),
    .peak_amp            (peak_amp),
    .noise_level         (noise_level),
    .req                 (channel_req[CH_DEMOD]),
    .ready               (channel_ready[CH_DEMOD]),
    .rsp                 (channel_rsp[CH_DEMOD]),
    .queue_commit        (queue_commit),
    .queue_release       (queue_release),
    .queue_release_words (queue_release_words),
    .count_sfd_timeout   (count_sfd_timeout),
    .count_drop          (count_drop)
  );

  decoder_unit u_dec (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .soft_reset          (unit_soft_reset[RESET_DEC]),
    .scan_en             (scan_en),
    .req                 (channel_req[CH_DEC]),
    .ready               (channel_ready[CH_DEC]),
    .rsp                 (channel_rsp[CH_DEC]),
    .queue_commit        (queue_commit),
    .queue_release       (queue_release),
    .queue_release_words (queue_release_words),
    .ring_pop            (ring_pop),
    .ring_data_valid     (ring_data_valid),
    .ring_data           (ring_data),
    .ring_words          (ring_words),
    .report_done         (report_done)
  );

  bank_pool u_pool (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (unit_soft_reset[RESET_POOL]),
    .lane_rd_req   (lane_rd_req),
    .lane_rd_rsp   (lane_rd_rsp),
    .lane_wr_req   (lane_wr_req),
    .lane_rd_claim (lane_rd_claim),
    .lane_wr_claim (lane_wr_claim),
    .channel_req   (channel_req),
    .channel_ready (channel_ready),
    .channel_rsp   (channel_rsp)
  );

  host_if u_host (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .spi_clk              (spi_clk_tree),
    .spi_rst_n            (spi_rst_n),
    .pad_rst_n            (rst_n),
    .test_mode            (test_mode),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .irq                  (irq),
    .capture_en           (capture_en),
    .rx_enable            (rx_enable),
    .unit_soft_reset      (unit_soft_reset),
    .detect_threshold     (detect_threshold),
    .first_path_threshold (first_path_threshold),
    .carrier_write        (carrier_write),
    .carrier_write_data   (carrier_write_data),
    .carrier_freq         (carrier_freq),
    .search_bins          (search_bins),
    .bins_write           (bins_write),
    .word_count           (word_count),
    .demod_busy           (demod_busy),
    .ring_pop             (ring_pop),
    .ring_data_valid      (ring_data_valid),
    .ring_data            (ring_data),
    .ring_words           (ring_words),
    .report_done          (report_done),
    .count_detect         (count_detect),
    .count_sfd_timeout    (count_sfd_timeout),
    .count_drop           (count_drop),
    .req                  (channel_req[CH_HOST]),
    .ready                (channel_ready[CH_HOST]),
    .rsp                  (channel_rsp[CH_HOST])
  );

endmodule
