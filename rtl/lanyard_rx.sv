// ============================================================================
// lanyard_rx.sv : chip top with pad ring
// ============================================================================

module lanyard_rx (
  input  wire [29:0] smp_data,
  input  wire        smp_clk,
  input  wire        smp_sync,
  input  wire        rst_n,
  input  wire        core_clk,
  output wire        irq,
  input  wire        spi_cs_n,
  input  wire        spi_sclk,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [3:0]  scan_out
);

  // The pads' supply pins are left open here and joined by the flow's global
  // connections.

  // ------------------------------------------------------------------------
  // Core-side nets
  // ------------------------------------------------------------------------

  wire [29:0] in_smp_data;
  wire        in_smp_clk;
  wire        in_smp_sync;
  wire        in_rst_n;
  wire        in_core_clk;
  wire        out_irq;
  wire        in_spi_cs_n;
  wire        in_spi_sclk;
  wire        in_spi_mosi;
  wire        out_spi_miso;
  wire        in_test_mode;
  wire        in_scan_en;
  wire [3:0]  out_scan_out;
  wire [29:0] core_smp_data;
  wire        core_smp_sync;

  // ------------------------------------------------------------------------
  // South edge: sample bus
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_smp_data_0  (.pad(smp_data[0]),  .p2c(in_smp_data[0]));
  sg13g2_IOPadIn      u_pad_smp_data_1  (.pad(smp_data[1]),  .p2c(in_smp_data[1]));
  sg13g2_IOPadIn      u_pad_smp_data_2  (.pad(smp_data[2]),  .p2c(in_smp_data[2]));
  sg13g2_IOPadIn      u_pad_smp_data_3  (.pad(smp_data[3]),  .p2c(in_smp_data[3]));
  sg13g2_IOPadIn      u_pad_smp_data_4  (.pad(smp_data[4]),  .p2c(in_smp_data[4]));
  sg13g2_IOPadIn      u_pad_smp_data_5  (.pad(smp_data[5]),  .p2c(in_smp_data[5]));
  sg13g2_IOPadIn      u_pad_smp_data_6  (.pad(smp_data[6]),  .p2c(in_smp_data[6]));
  sg13g2_IOPadIn      u_pad_smp_data_7  (.pad(smp_data[7]),  .p2c(in_smp_data[7]));
  sg13g2_IOPadIn      u_pad_smp_data_8  (.pad(smp_data[8]),  .p2c(in_smp_data[8]));
  sg13g2_IOPadIn      u_pad_smp_data_9  (.pad(smp_data[9]),  .p2c(in_smp_data[9]));
  sg13g2_IOPadIn      u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(in_smp_data[10]));
  sg13g2_IOPadIn      u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(in_smp_data[11]));
  sg13g2_IOPadIn      u_pad_smp_data_12 (.pad(smp_data[12]), .p2c(in_smp_data[12]));
  sg13g2_IOPadIn      u_pad_smp_data_13 (.pad(smp_data[13]), .p2c(in_smp_data[13]));
  sg13g2_IOPadIn      u_pad_smp_data_14 (.pad(smp_data[14]), .p2c(in_smp_data[14]));
  sg13g2_IOPadIn      u_pad_smp_clk     (.pad(smp_clk),      .p2c(in_smp_clk));
  sg13g2_IOPadIn      u_pad_smp_sync    (.pad(smp_sync),     .p2c(in_smp_sync));
  sg13g2_IOPadIn      u_pad_smp_data_15 (.pad(smp_data[15]), .p2c(in_smp_data[15]));
  sg13g2_IOPadIn      u_pad_smp_data_16 (.pad(smp_data[16]), .p2c(in_smp_data[16]));
  sg13g2_IOPadIn      u_pad_smp_data_17 (.pad(smp_data[17]), .p2c(in_smp_data[17]));
  sg13g2_IOPadIn      u_pad_smp_data_18 (.pad(smp_data[18]), .p2c(in_smp_data[18]));
  sg13g2_IOPadIn      u_pad_smp_data_19 (.pad(smp_data[19]), .p2c(in_smp_data[19]));
  sg13g2_IOPadIn      u_pad_smp_data_20 (.pad(smp_data[20]), .p2c(in_smp_data[20]));
  sg13g2_IOPadIn      u_pad_smp_data_21 (.pad(smp_data[21]), .p2c(in_smp_data[21]));
  sg13g2_IOPadIn      u_pad_smp_data_22 (.pad(smp_data[22]), .p2c(in_smp_data[22]));
  sg13g2_IOPadIn      u_pad_smp_data_23 (.pad(smp_data[23]), .p2c(in_smp_data[23]));
  sg13g2_IOPadIn      u_pad_smp_data_24 (.pad(smp_data[24]), .p2c(in_smp_data[24]));
  sg13g2_IOPadIn      u_pad_smp_data_25 (.pad(smp_data[25]), .p2c(in_smp_data[25]));
  sg13g2_IOPadIn      u_pad_smp_data_26 (.pad(smp_data[26]), .p2c(in_smp_data[26]));
  sg13g2_IOPadIn      u_pad_smp_data_27 (.pad(smp_data[27]), .p2c(in_smp_data[27]));
  sg13g2_IOPadIn      u_pad_smp_data_28 (.pad(smp_data[28]), .p2c(in_smp_data[28]));
  sg13g2_IOPadIn      u_pad_smp_data_29 (.pad(smp_data[29]), .p2c(in_smp_data[29]));

  // ------------------------------------------------------------------------
  // North edge: reset, clock, SPI and interrupt
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_rst_n       (.pad(rst_n),        .p2c(in_rst_n));
  sg13g2_IOPadIn      u_pad_core_clk    (.pad(core_clk),     .p2c(in_core_clk));
  sg13g2_IOPadOut16mA u_pad_irq         (.pad(irq),          .c2p(out_irq));
  sg13g2_IOPadIn      u_pad_spi_cs_n    (.pad(spi_cs_n),     .p2c(in_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_sclk    (.pad(spi_sclk),     .p2c(in_spi_sclk));
  sg13g2_IOPadIn      u_pad_spi_mosi    (.pad(spi_mosi),     .p2c(in_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad(spi_miso),     .c2p(out_spi_miso));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n3     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n4     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n5     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n3     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n4     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n5     ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1   ();

  // ------------------------------------------------------------------------
  // West edge: test
  // ------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_test_mode   (.pad(test_mode),    .p2c(in_test_mode));
  // scan_en has no load until the chains are stitched, so keep its pad
  (* keep *)
  sg13g2_IOPadIn      u_pad_scan_en     (.pad(scan_en),      .p2c(in_scan_en));
  sg13g2_IOPadOut16mA u_pad_scan_out_0  (.pad(scan_out[0]),  .c2p(out_scan_out[0]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w2     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w2     ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1   ();

  // ------------------------------------------------------------------------
  // East edge: scan outputs
  // ------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_scan_out_1  (.pad(scan_out[1]),  .c2p(out_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2  (.pad(scan_out[2]),  .c2p(out_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3  (.pad(scan_out[3]),  .c2p(out_scan_out[3]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1     ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e2     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e1     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e2     ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1   ();

  // ------------------------------------------------------------------------
  // Shift-mode hold on the sample inputs
  // ------------------------------------------------------------------------

  sample_delay u_sample_delay (
    .test_mode (in_test_mode),
    .data_in   ({in_smp_sync, in_smp_data}),
    .data_out  ({core_smp_sync, core_smp_data})
  );

  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------

  rx_core u_core (
    .core_clk  (in_core_clk),
    .smp_clk   (in_smp_clk),
    .spi_sclk  (in_spi_sclk),
    .rst_n     (in_rst_n),
    .test_mode (in_test_mode),
    .scan_en   (in_scan_en),
    .smp_data  (core_smp_data),
    .smp_sync  (core_smp_sync),
    .spi_cs_n  (in_spi_cs_n),
    .spi_mosi  (in_spi_mosi),
    .spi_miso  (out_spi_miso),
    .irq       (out_irq),
    .scan_out  (out_scan_out)
  );

endmodule

