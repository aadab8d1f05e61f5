// ============================================================================
// host_if.sv : SPI slave, register bridge and register file
// ============================================================================

module host_if
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        pad_rst_n,
  input  logic        test_mode,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic        capture_en,
  output logic        rx_enable,
  output logic [RESET_COPIES-1:0] unit_soft_reset,
  output logic [7:0]  detect_threshold,
  output logic [4:0]  first_path_threshold,
  output logic        carrier_write,
  output logic [23:0] carrier_write_data,
  input  logic [23:0] carrier_freq,
  output logic [3:0]  search_bins,
  output logic        bins_write,
  input  logic [31:0] word_count,
  input  logic        demod_busy,

  output logic        ring_pop,
  input  logic        ring_data_valid,
  input  logic [31:0] ring_data,
  input  logic [9:0]  ring_words,
  input  logic        report_done,
  input  logic        count_detect,
  input  logic        count_sfd_timeout,
  input  logic        count_drop,

  output bank_req_t   req,
  input  logic        ready,
  input  bank_rsp_t   rsp
);

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_data;
  logic        ack_toggle;
  logic [31:0] read_data;

  logic        access_start;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  spi_slave u_spi (
    .spi_clk    (spi_clk),
    .spi_rst_n  (spi_rst_n),
    .pad_rst_n  (pad_rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .ack_toggle (ack_toggle),
    .read_data  (read_data)
  );

  spi_bridge u_bridge (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ack_toggle   (ack_toggle),
    .read_data    (read_data),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_file u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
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
    .req                  (req),
    .ready                (ready),
    .rsp                  (rsp)
  );

endmodule
