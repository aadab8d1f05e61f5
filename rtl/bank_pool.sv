// ============================================================================
// bank_pool.sv : crossbar and eight two-port banks
// ============================================================================

module bank_pool
  import rx_pkg::*;
(
  input  logic                         clk,
  // Also disables the assertions during reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         soft_reset,

  input  bank_req_t [NUM_LANES-1:0]    lane_rd_req,
  output bank_rsp_t [NUM_LANES-1:0]    lane_rd_rsp,
  input  bank_req_t [NUM_LANES-1:0]    lane_wr_req,
  input  logic      [NUM_BANKS-1:0]    lane_rd_claim,
  input  logic      [NUM_BANKS-1:0]    lane_wr_claim,

  input  bank_req_t [NUM_CHANNELS-1:0] channel_req,
  output logic      [NUM_CHANNELS-1:0] channel_ready,
  output bank_rsp_t [NUM_CHANNELS-1:0] channel_rsp
);

  localparam int TAG_STAGES = 3;

  // ==========================================================================
  // Grant cycle
  // ==========================================================================

  logic [NUM_LANES-1:0]          lane_rd_valid;
  logic [NUM_LANES-1:0][2:0]     lane_rd_bank;
  logic [NUM_LANES-1:0]          lane_wr_valid;
  logic [NUM_LANES-1:0][2:0]     lane_wr_bank;
  logic [NUM_CHANNELS-1:0]       channel_valid;
  logic [NUM_CHANNELS-1:0][2:0]  channel_bank;
  logic [NUM_CHANNELS-1:0]       grant_a;
  logic [NUM_CHANNELS-1:0]       grant_b;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_rd_valid[lane] = lane_rd_req[lane].valid;
      lane_rd_bank[lane]  = lane_rd_req[lane].bank;
      lane_wr_valid[lane] = lane_wr_req[lane].valid;
      lane_wr_bank[lane]  = lane_wr_req[lane].bank;
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_valid[channel] = channel_req[channel].valid;
      channel_bank[channel]  = channel_req[channel].bank;
    end
  end

  // The lanes name the banks of their requests a cycle ahead, so the ports
  // that they hold are known from registers here at the start of the cycle.
  logic [NUM_BANKS-1:0] lane_a_busy;
  logic [NUM_BANKS-1:0] lane_b_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_busy <= '0;
      lane_b_busy <= '0;
    end else begin
      lane_a_busy <= lane_rd_claim;
      lane_b_busy <= lane_wr_claim;
    end
  end

  xbar_arbiter u_arbiter (
    .lane_a_busy   (lane_a_busy),
    .lane_b_busy   (lane_b_busy),
    .channel_valid (channel_valid),
    .channel_bank  (channel_bank),
    .grant_a       (grant_a),
    .grant_b       (grant_b)
  );

  // Nothing is accepted while the pipeline is being cleared
  assign channel_ready = (grant_a | grant_b) & {NUM_CHANNELS{~soft_reset}};

  // ==========================================================================
  // Crossbar input register
  // ==========================================================================

  logic [NUM_LANES-1:0]            rd_in_valid;
  logic [NUM_LANES-1:0][2:0]       rd_in_bank;
  logic [NUM_LANES-1:0][8:0]       rd_in_row;
  logic [NUM_LANES-1:0]            wr_in_valid;
  logic [NUM_LANES-1:0][2:0]       wr_in_bank;
  logic [NUM_LANES-1:0][8:0]       wr_in_row;
  logic [NUM_LANES-1:0][31:0]      wr_in_data;
  logic [NUM_CHANNELS-1:0]         ch_in_valid;
  logic [NUM_CHANNELS-1:0]         ch_in_write;
  logic [NUM_CHANNELS-1:0]         ch_in_port_b;
  logic [NUM_CHANNELS-1:0][2:0]    ch_in_bank;
  logic [NUM_CHANNELS-1:0][8:0]    ch_in_row;
  logic [NUM_CHANNELS-1:0][31:0]   ch_in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_in_valid <= '0;
      wr_in_valid <= '0;
      ch_in_valid <= '0;
    end else if (soft_reset) begin
      rd_in_valid <= '0;
      wr_in_valid <= '0;
      ch_in_valid <= '0;
    end else begin
      rd_in_valid <= lane_rd_valid;
      wr_in_valid <= lane_wr_valid;
      ch_in_valid <= grant_a | grant_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_in_bank   <= '0;
      rd_in_row    <= '0;
      wr_in_bank   <= '0;
      wr_in_row    <= '0;
      wr_in_data   <= '0;
      ch_in_write  <= '0;
      ch_in_port_b <= '0;
      ch_in_bank   <= '0;
      ch_in_row    <= '0;
      ch_in_data   <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        rd_in_bank[lane] <= lane_rd_req[lane].bank;
        rd_in_row[lane]  <= lane_rd_req[lane].row;
        wr_in_bank[lane] <= lane_wr_req[lane].bank;
        wr_in_row[lane]  <= lane_wr_req[lane].row;
        wr_in_data[lane] <= lane_wr_req[lane].data;
      end
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        ch_in_write[channel] <= channel_req[channel].write;
        ch_in_bank[channel]  <= channel_req[channel].bank;
        ch_in_row[channel]   <= channel_req[channel].row;
        ch_in_data[channel]  <= channel_req[channel].data;
      end
      ch_in_port_b <= grant_b;
    end
  end

  // ==========================================================================
  // Bank port select
  // ==========================================================================

  // The arbiter lets at most one request through to each bank port, so the
  // select is an AND-OR of the matching crossbar input registers.
  logic [NUM_BANKS-1:0]          port_a_valid;
  logic [NUM_BANKS-1:0]          port_a_write;
  logic [NUM_BANKS-1:0][8:0]     port_a_row;
  logic [NUM_BANKS-1:0][31:0]    port_a_data;
  logic [NUM_BANKS-1:0]          port_b_valid;
  logic [NUM_BANKS-1:0]          port_b_write;
  logic [NUM_BANKS-1:0][8:0]     port_b_row;
  logic [NUM_BANKS-1:0][31:0]    port_b_data;
  logic [NUM_BANKS-1:0]          port_a_clash;
  logic [NUM_BANKS-1:0]          port_b_clash;

  always_comb begin
    port_a_valid = '0;
    port_a_write = '0;
    port_a_row   = '0;
    port_a_data  = '0;
    port_b_valid = '0;
    port_b_write = '0;
    port_b_row   = '0;
    port_b_data  = '0;
    port_a_clash = '0;
    port_b_clash = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        logic rd_hit;
        logic wr_hit;
        rd_hit = rd_in_valid[lane] & (rd_in_bank[lane] == 3'(bank));
        wr_hit = wr_in_valid[lane] & (wr_in_bank[lane] == 3'(bank));
        port_a_clash[bank] |= port_a_valid[bank] & rd_hit;
        port_b_clash[bank] |= port_b_valid[bank] & wr_hit;
        port_a_valid[bank] |= rd_hit;
        port_a_row[bank]   |= {9{rd_hit}} & rd_in_row[lane];
        port_b_valid[bank] |= wr_hit;
        port_b_write[bank] |= wr_hit;
        port_b_row[bank]   |= {9{wr_hit}} & wr_in_row[lane];
        port_b_data[bank]  |= {32{wr_hit}} & wr_in_data[lane];
      end
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        logic ch_hit;
        logic a_hit;
        logic b_hit;
        ch_hit = ch_in_valid[channel] & (ch_in_bank[channel] == 3'(bank));
        a_hit  = ch_hit & ~ch_in_port_b[channel];
        b_hit  = ch_hit & ch_in_port_b[channel];
        port_a_clash[bank] |= port_a_valid[bank] & a_hit;
        port_b_clash[bank] |= port_b_valid[bank] & b_hit;
        port_a_valid[bank] |= a_hit;
        port_a_write[bank] |= a_hit & ch_in_write[channel];
        port_a_row[bank]   |= {9{a_hit}} & ch_in_row[channel];
        port_a_data[bank]  |= {32{a_hit}} & ch_in_data[channel];
        port_b_valid[bank] |= b_hit;
        port_b_write[bank] |= b_hit & ch_in_write[channel];
        port_b_row[bank]   |= {9{b_hit}} & ch_in_row[channel];
        port_b_data[bank]  |= {32{b_hit}} & ch_in_data[channel];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [NUM_BANKS-1:0][31:0] bank_a_rdata;
  logic [NUM_BANKS-1:0][31:0] bank_b_rdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pool_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .soft_reset (soft_reset),
      .a_valid    (port_a_valid[bank]),
      .a_write    (port_a_write[bank]),
      .a_row      (port_a_row[bank]),
      .a_data     (port_a_data[bank]),
      .a_rdata    (bank_a_rdata[bank]),
      .b_valid    (port_b_valid[bank]),
      .b_write    (port_b_write[bank]),
      .b_row      (port_b_row[bank]),
      .b_data     (port_b_data[bank]),
      .b_rdata    (bank_b_rdata[bank])
    );
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Each read's bank and port follow it at the centre while the bank
  // registers and the macro work, and select its return three cycles on.
  logic [TAG_STAGES-1:0][NUM_LANES-1:0]          rd_tag_valid;
  logic [TAG_STAGES-1:0][NUM_LANES-1:0][2:0]     rd_tag_bank;
  logic [TAG_STAGES-1:0][NUM_CHANNELS-1:0]       ch_tag_valid;
  logic [TAG_STAGES-1:0][NUM_CHANNELS-1:0]       ch_tag_port_b;
  logic [TAG_STAGES-1:0][NUM_CHANNELS-1:0][2:0]  ch_tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag_valid <= '0;
      ch_tag_valid <= '0;
    end else if (soft_reset) begin
      rd_tag_valid <= '0;
      ch_tag_valid <= '0;
    end else begin
      rd_tag_valid <= {rd_tag_valid[TAG_STAGES-2:0], rd_in_valid};
      ch_tag_valid <= {ch_tag_valid[TAG_STAGES-2:0], ch_in_valid & ~ch_in_write};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag_bank   <= '0;
      ch_tag_bank   <= '0;
      ch_tag_port_b <= '0;
    end else begin
      rd_tag_bank   <= {rd_tag_bank[TAG_STAGES-2:0], rd_in_bank};
      ch_tag_bank   <= {ch_tag_bank[TAG_STAGES-2:0], ch_in_bank};
      ch_tag_port_b <= {ch_tag_port_b[TAG_STAGES-2:0], ch_in_port_b};
    end
  end

  // ==========================================================================
  // Crossbar return register
  // ==========================================================================

  logic [NUM_LANES-1:0][31:0]    lane_return;
  logic [NUM_CHANNELS-1:0][31:0] channel_return;

  always_comb begin
    lane_return    = '0;
    channel_return = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        logic lane_sel;
        lane_sel = rd_tag_valid[TAG_STAGES-1][lane] & (rd_tag_bank[TAG_STAGES-1][lane] == 3'(bank));
        lane_return[lane] |= {32{lane_sel}} & bank_a_rdata[bank];
      end
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        logic ch_sel;
        logic a_sel;
        logic b_sel;
        ch_sel = ch_tag_valid[TAG_STAGES-1][channel] & (ch_tag_bank[TAG_STAGES-1][channel] == 3'(bank));
        a_sel  = ch_sel & ~ch_tag_port_b[TAG_STAGES-1][channel];
        b_sel  = ch_sel & ch_tag_port_b[TAG_STAGES-1][channel];
        channel_return[channel] |= ({32{a_sel}} & bank_a_rdata[bank]) | ({32{b_sel}} & bank_b_rdata[bank]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rd_rsp <= '0;
      channel_rsp <= '0;
    end else if (soft_reset) begin
      lane_rd_rsp <= '0;
      channel_rsp <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_rd_rsp[lane].valid <= rd_tag_valid[TAG_STAGES-1][lane];
        lane_rd_rsp[lane].data  <= lane_return[lane];
      end
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        channel_rsp[channel].valid <= ch_tag_valid[TAG_STAGES-1][channel];
        channel_rsp[channel].data  <= channel_return[channel];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lane positions of one word fall in five different banks
  logic lane_read_clash;
  logic lane_write_clash;

  always_comb begin
    lane_read_clash  = 1'b0;
    lane_write_clash = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int other = lane + 1; other < NUM_LANES; other++) begin
        lane_read_clash  |= lane_rd_valid[lane] & lane_rd_valid[other] & (lane_rd_bank[lane] == lane_rd_bank[other]);
        lane_write_clash |= lane_wr_valid[lane] & lane_wr_valid[other] & (lane_wr_bank[lane] == lane_wr_bank[other]);
      end
    end
  end

  // The registered claims match the requests they stand for
  logic [NUM_BANKS-1:0] lane_rd_banks;
  logic [NUM_BANKS-1:0] lane_wr_banks;

  always_comb begin
    lane_rd_banks = '0;
    lane_wr_banks = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_rd_banks |= NUM_BANKS'(lane_rd_valid[lane]) << lane_rd_bank[lane];
      lane_wr_banks |= NUM_BANKS'(lane_wr_valid[lane]) << lane_wr_bank[lane];
    end
  end

  lane_claims_match: assert property (@(posedge clk) disable iff (!rst_n) (lane_a_busy == lane_rd_banks) && (lane_b_busy == lane_wr_banks));
  lane_reads_apart: assert property (@(posedge clk) disable iff (!rst_n) !lane_read_clash);
  lane_writes_apart: assert property (@(posedge clk) disable iff (!rst_n) !lane_write_clash);
  bank_ports_single: assert property (@(posedge clk) disable iff (!rst_n) (port_a_clash == '0) && (port_b_clash == '0));

endmodule
