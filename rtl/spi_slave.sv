// ============================================================================
// spi_slave.sv : SPI mode 0 slave, SCLK side of the register bridge
// ============================================================================

module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Transfer reset
  // --------------------------------------------------------------------------

  logic arm_set_n;
  logic armed;
  logic transfer_rst_n;

  // The transfer flops leave reset only on a fall of spi_cs_n. spi_cs_n
  // high sets armed, rst_n clears it while spi_cs_n is low (the cell's set
  // wins), and the data input holds it on every edge. A transfer cut by
  // rst_n thus stays in reset until spi_cs_n has risen and fallen, while
  // one that starts as rst_n rises finds armed set. The scan pins are
  // rewired onto a chain after placement.
  assign arm_set_n = !(spi_cs_n && !test_mode);

  sg13g2_sdfbbp_1 u_armed (
    .CLK     (spi_clk),
    .D       (armed),
    .SCD     (armed),
    .SCE     (test_mode),
    .RESET_B (pad_rst_n),
    .SET_B   (arm_set_n),
    .Q       (armed),
    .Q_N     ()
  );

  // In shift mode spi_cs_n and armed are blocked, so that a tester holding
  // spi_cs_n high, or a pattern shifted through armed, resets nothing.
  assign transfer_rst_n = pad_rst_n && (test_mode || (armed && !spi_cs_n));

  // --------------------------------------------------------------------------
  // Bit counter and shift register
  // --------------------------------------------------------------------------

  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        cmd_read;
  logic [6:0]  cmd_addr;
  logic        command_edge;
  logic        write_edge;
  logic        load_edge;
  logic [31:0] shift_next;
  logic [31:0] read_hold;

  assign command_edge = (bit_count == 6'd7);
  assign write_edge   = (bit_count == 6'd39) && !cmd_read;
  assign load_edge    = (bit_count == 6'd15) && cmd_read;
  assign shift_next   = {shift[30:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift     <= '0;
      cmd_read  <= 1'b0;
      cmd_addr  <= '0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end

      // A read reuses the shift register for its data bits
      shift <= load_edge ? read_hold : shift_next;

      if (command_edge) begin
        cmd_read <= shift_next[7];
        cmd_addr <= shift_next[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle and held command
  // --------------------------------------------------------------------------

  // These survive spi_cs_n so that a write ended right after its last edge
  // still reaches the core
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_data   <= '0;
    end else if (command_edge && shift_next[7]) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b0;
      req_addr   <= shift_next[6:0];
    end else if (write_edge) begin
      req_toggle <= !req_toggle;
      req_write  <= 1'b1;
      req_addr   <= cmd_addr;
      req_data   <= shift_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic ack_seen;

  sync_bit u_sync_ack_toggle (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // read_data is held in the core from before the acknowledge toggles
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      ack_seen  <= 1'b0;
      read_hold <= '0;
    end else if (ack_sync != ack_seen) begin
      ack_seen  <= ack_sync;
      read_hold <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // MISO launch
  // --------------------------------------------------------------------------

  logic data_window;
  logic miso;

  assign data_window = cmd_read && (bit_count >= 6'd16) && (bit_count < 6'd48);

  always_ff @(negedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= data_window && shift[31];
    end
  end

  assign spi_miso = miso;

endmodule
