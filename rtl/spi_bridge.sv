// ============================================================================
// spi_bridge.sv : core side of the SPI register bridge
// ============================================================================

module spi_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        ack_toggle,
  output logic [31:0] read_data,

  output logic        access_start,
  output logic        access_write,
  output logic [6:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  logic req_sync;
  logic req_seen;
  logic busy;
  logic accept;
  logic finish;

  sync_bit u_sync_req_toggle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign accept = !busy && (req_sync != req_seen);

  // The held command is stable from before the toggle changed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen     <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (accept) begin
      req_seen     <= req_sync;
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_data;
    end
  end

  // --------------------------------------------------------------------------
  // Access and acknowledge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      access_start <= 1'b0;
      finish       <= 1'b0;
      read_data    <= '0;
    end else begin
      access_start <= accept;
      finish       <= access_done;
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (access_done && !access_write) begin
        read_data <= access_rdata;
      end
    end
  end

  // The acknowledge toggles a cycle after read_data is loaded, so the SCLK
  // side never captures it while it changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (finish) begin
      ack_toggle <= !ack_toggle;
    end
  end

endmodule
