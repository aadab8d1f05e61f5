// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real         CORE_NS       = 8.695;
  localparam real         SMP_NS        = 10.016;
  localparam real         SCLK_NS       = 40.0;
  localparam int          RESET_SCLKS   = 6;
  localparam int          IDLE_CYCLES   = 400;
  localparam int          AFTER_CYCLES  = 100;
  localparam int          READ_EDGES    = 48;
  localparam logic [31:0] ID_VALUE      = 32'h4C525801;
  localparam real         WATCHDOG_NS   = 60000.0;

  // Every register that holds state, after ID. REPORT_DATA pops the ring and
  // MEM_DATA returns bank words, which no reset clears, so both are left out.
  localparam int          REGISTERS     = 10;
  localparam logic [7*REGISTERS-1:0] ADDRESSES = {
    7'h10, 7'h0A, 7'h09, 7'h07, 7'h06, 7'h05, 7'h04, 7'h03, 7'h02, 7'h01
  };

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------

  logic [29:0] smp_data;
  logic        smp_clk;
  logic        smp_sync;
  logic        rst_n;
  logic        core_clk;
  wire         irq;
  logic        spi_cs_n;
  logic        spi_sclk;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;
  wire  [3:0]  scan_out;

  lanyard_rx dut (
    .smp_data  (smp_data),
    .smp_clk   (smp_clk),
    .smp_sync  (smp_sync),
    .rst_n     (rst_n),
    .core_clk  (core_clk),
    .irq       (irq),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and sample bus
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = !core_clk;
  end

  // The sample clock starts a third of a period late, so that no edge meets
  // a core edge at time zero.
  initial begin
    smp_clk = 1'b0;
    #(SMP_NS / 3.0);
    forever #(SMP_NS / 2.0) smp_clk = !smp_clk;
  end

  // Sample words change on the falling edge, half a period from the capture
  initial begin
    smp_data = 30'h0;
    smp_sync = 1'b0;
    forever begin
      @(negedge smp_clk);
      smp_data = $urandom;
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  logic checking;
  int   unknown_count;
  int   samples;

  task automatic check_outputs(input string where);
    if (irq !== 1'b0 && irq !== 1'b1) begin
      $display("XCHECK X irq=%b at %0.3f ns (%s)", irq, $realtime, where);
      unknown_count++;
    end
    if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
      $display("XCHECK X spi_miso=%b at %0.3f ns (%s)", spi_miso, $realtime, where);
      unknown_count++;
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
        $display("XCHECK X scan_out[%0d]=%b at %0.3f ns (%s)", chain, scan_out[chain], $realtime, where);
        unknown_count++;
      end
    end
    samples++;
  endtask

  // Outputs are sampled in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core cycle");
    end
  end

  // --------------------------------------------------------------------------
  // SPI read
  // --------------------------------------------------------------------------

  logic [READ_EDGES-1:0] miso_bits;

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [READ_EDGES-1:0] mosi_bits;
    mosi_bits = {1'b1, address, 40'b0};
    miso_bits = '0;

    spi_mosi = mosi_bits[READ_EDGES-1];
    spi_cs_n = 1'b0;
    #(SCLK_NS / 2.0);

    for (int edge_index = 0; edge_index < READ_EDGES; edge_index++) begin
      spi_sclk = 1'b1;
      miso_bits[READ_EDGES-1-edge_index] = spi_miso;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        $display("XCHECK X spi_miso=%b at rising SCLK edge %0d, %0.3f ns", spi_miso, edge_index + 1, $realtime);
        unknown_count++;
      end
      #(SCLK_NS / 2.0);
      spi_sclk = 1'b0;
      if (edge_index < READ_EDGES - 1) begin
        spi_mosi = mosi_bits[READ_EDGES-2-edge_index];
      end
      #(SCLK_NS / 2.0);
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = miso_bits[31:0];
    #(SCLK_NS);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] id_read;
  logic [31:0] register_read;
  int          errors;

  initial begin
    checking      = 1'b0;
    unknown_count = 0;
    samples       = 0;
    errors        = 0;
    rst_n         = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    spi_cs_n      = 1'b1;
    spi_sclk      = 1'b0;
    spi_mosi      = 1'b0;

    // SCLK runs during reset with the chip deselected, then idles low
    repeat (RESET_SCLKS) begin
      #(SCLK_NS / 2.0) spi_sclk = 1'b1;
      #(SCLK_NS / 2.0) spi_sclk = 1'b0;
    end

    @(posedge core_clk);
    #(CORE_NS / 4.0);
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge core_clk);

    spi_read(7'h00, id_read);
    $display("XCHECK ID read 0x%08h", id_read);
    if (id_read !== ID_VALUE) begin
      $display("XCHECK ERROR ID read 0x%08h, expected 0x%08h", id_read, ID_VALUE);
      errors++;
    end
    if (miso_bits[READ_EDGES-1:32] !== '0) begin
      $display("XCHECK ERROR MISO not low in the command and dummy bits: %b", miso_bits[READ_EDGES-1:32]);
      errors++;
    end

    for (int index = 0; index < REGISTERS; index++) begin
      spi_read(ADDRESSES[7*index +: 7], register_read);
      $display("XCHECK register 0x%02h read 0x%08h", ADDRESSES[7*index +: 7], register_read);
    end

    repeat (AFTER_CYCLES) @(posedge core_clk);

    $display("XCHECK %0d output samples, %0d unknown", samples, unknown_count);
    if (samples == 0 || unknown_count != 0 || errors != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK ERROR watchdog at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
