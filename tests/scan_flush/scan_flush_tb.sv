// ============================================================================
// scan_flush_tb.sv : shift patterns through the four scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS      = 4;
  localparam real PERIOD_NS   = 40.0;
  localparam real INPUT_NS    = 5.0;
  localparam real STROBE_NS   = 30.0;
  localparam int  MARKER_BITS = 8;
  localparam int  TAIL_BITS   = 192;
  localparam int  MAX_BITS    = 16384;
  localparam int  SHOWN       = 8;

  // --------------------------------------------------------------------------
  // Chip in shift mode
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
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain is filled with 0011, then gets a marker and a pseudo-random
  // tail of its own, so that a wrong length or two crossed chains show up.
  int depth    [CHAINS];
  int invert   [CHAINS];
  int length   [CHAINS];
  bit pattern  [CHAINS][MAX_BITS];

  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'hACE1_0000 + 32'(chain) * 32'h1357;
    length[chain] = depth[chain] + MARKER_BITS + TAIL_BITS;
    for (int index = 0; index < length[chain]; index++) begin
      if (index < depth[chain]) begin
        pattern[chain][index] = (index % 4) >= 2;
      end else if (index < depth[chain] + MARKER_BITS) begin
        pattern[chain][index] = (8'b1110_0100 >> (index - depth[chain])) & 1'b1;
      end else begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][index] = state[0];
      end
    end
  endtask

  function automatic bit expected(input int chain, input int cycle);
    return pattern[chain][cycle - depth[chain]] ^ invert[chain][0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  bit observed [CHAINS][2*MAX_BITS];
  int cycles;
  int errors;

  initial begin
    smp_data  = '0;
    smp_clk   = 1'b0;
    smp_sync  = 1'b0;
    rst_n     = 1'b1;
    core_clk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_sclk  = 1'b0;
    spi_mosi  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    errors    = 0;
    cycles    = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("depth%0d=%%d", chain), depth[chain]) || depth[chain] < 1
          || depth[chain] + MARKER_BITS + TAIL_BITS > MAX_BITS) begin
        $display("SCAN_FLUSH ERROR no usable +depth%0d", chain);
        $display("SCAN_FLUSH FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      make_pattern(chain);
      if (depth[chain] + length[chain] > cycles) begin
        cycles = depth[chain] + length[chain];
      end
    end

    #(PERIOD_NS);

    // The chips' functional inputs toggle at random, with spi_cs_n held high,
    // and must not disturb the shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        smp_data[chain] = cycle < length[chain] ? pattern[chain][cycle] : 1'b0;
      end
      smp_data[29:CHAINS] = 26'($urandom);
      smp_sync = 1'($urandom);
      spi_mosi = 1'($urandom);
      #(PERIOD_NS / 2.0 - INPUT_NS);
      core_clk = 1'b0;
      #(STROBE_NS - PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS - STROBE_NS);
    end

    // Every bit must leave its chain exactly depth cycles after it entered
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int shown;
      mismatches = 0;
      shown = 0;
      for (int cycle = depth[chain]; cycle < depth[chain] + length[chain]; cycle++) begin
        if (observed[chain][cycle] != expected(chain, cycle)) begin
          mismatches++;
          if (shown < SHOWN) begin
            $display("SCAN_FLUSH MISMATCH chain %0d bit %0d: scan_out %0d, expected %0d",
                     chain, cycle - depth[chain], observed[chain][cycle], expected(chain, cycle));
            shown++;
          end
        end
      end
      $display("SCAN_FLUSH chain %0d: %0d bits through %0d shift cycles, %0d mismatches",
               chain, length[chain], depth[chain], mismatches);
      if (mismatches != 0) begin
        errors++;
        report_offset(chain);
      end
    end

    if (errors == 0) begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL");
    end
    $finish;
  end

  // A chain that shifts cleanly but at another length is named with it
  task automatic report_offset(input int chain);
    for (int offset = -16; offset <= 16; offset++) begin
      int wrong;
      int start;
      wrong = 0;
      start = depth[chain] + offset;
      if (offset == 0 || start < 0) begin
        continue;
      end
      for (int index = depth[chain]; index < length[chain]; index++) begin
        if (observed[chain][start + index] != (pattern[chain][index] ^ invert[chain][0])) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("SCAN_FLUSH chain %0d: marker and tail arrive after %0d shift cycles instead",
                 chain, start);
      end
    end
  endtask

endmodule
