// ============================================================================
// reg_file.sv : host registers, report readout and memory access
// ============================================================================

module reg_file
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [6:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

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

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_DET_THRESH  = 7'h03;
  localparam logic [6:0] ADDR_FP_THRESH   = 7'h04;
  localparam logic [6:0] ADDR_CARRIER     = 7'h05;
  localparam logic [6:0] ADDR_WORD_COUNT  = 7'h06;
  localparam logic [6:0] ADDR_RING_LEVEL  = 7'h07;
  localparam logic [6:0] ADDR_REPORT_DATA = 7'h08;
  localparam logic [6:0] ADDR_BLINKS      = 7'h09;
  localparam logic [6:0] ADDR_EVENTS      = 7'h0A;
  localparam logic [6:0] ADDR_BINS        = 7'h0B;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h10;
  localparam logic [6:0] ADDR_MEM_DATA    = 7'h11;

  localparam logic [31:0] CHIP_ID = 32'h4C52_5801;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    MEM_GRANT,
    MEM_WAIT,
    RING_WAIT
  } state_t;

  state_t state;
  logic   host_write;
  logic   host_read;
  logic   report_ready;
  logic   mem_access;
  logic   mem_refused;
  logic   ring_access;
  logic   ring_refused;
  logic   simple_done;
  logic   soft_reset;

  assign host_write   = access_start && access_write;
  assign host_read    = access_start && !access_write;
  assign report_ready = (ring_words != '0);
  assign mem_access   = access_start && (access_addr == ADDR_MEM_DATA);
  assign mem_refused  = mem_access && soft_reset;
  assign ring_access  = host_read && (access_addr == ADDR_REPORT_DATA);
  assign ring_refused = ring_access && !report_ready;
  assign simple_done  = access_start && !(mem_access && !soft_reset) && !(ring_access && report_ready);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic        irq_enable;
  logic [2:0]  soft_count;
  logic [2:0]  soft_count_next;
  logic        soft_start;
  logic        refused;
  logic [11:0] mem_addr;

  // Writing soft_reset as 1 starts a pulse of four cycles. It is blocked in
  // shift mode so that a shifted pattern resets nothing.
  assign soft_start      = host_write && (access_addr == ADDR_CTRL) && access_wdata[2] && !test_mode;
  assign soft_count_next = soft_start ? 3'd4
                         : (soft_count != 3'd0) ? soft_count - 3'd1
                         : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en           <= 1'b0;
      rx_enable            <= 1'b0;
      irq_enable           <= 1'b0;
      detect_threshold     <= 8'h18;
      first_path_threshold <= 5'h08;
    end else if (host_write) begin
      case (access_addr)
        ADDR_CTRL: begin
          capture_en <= access_wdata[0];
          rx_enable  <= access_wdata[1];
          irq_enable <= access_wdata[3];
        end
        ADDR_DET_THRESH: begin
          detect_threshold <= access_wdata[7:0];
        end
        ADDR_FP_THRESH: begin
          first_path_threshold <= access_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= '0;
    end else begin
      soft_count <= soft_count_next;
    end
  end

  // The pulse is registered once here and once for each unit, so that every
  // copy drives a tree inside its own unit. Each copy is a kept register of
  // its own, because synthesis would otherwise merge the copies into one.
  logic soft_reset_next;

  assign soft_reset_next = (soft_count_next != 3'd0);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= soft_reset_next;
    end
  end

  for (genvar unit = 0; unit < RESET_COPIES; unit++) begin : g_unit_reset
    logic copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= soft_reset_next;
      end
    end

    assign unit_soft_reset[unit] = copy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_write <= 1'b0;
    end else begin
      carrier_write <= host_write && (access_addr == ADDR_CARRIER);
    end
  end

  // The bridge holds the write data until the next access
  assign carrier_write_data = access_wdata[23:0];

  // --------------------------------------------------------------------------
  // Search bin_value
  // --------------------------------------------------------------------------

  // BINS reads back as written. The search takes 0 as 1 and 14 to 15 as 13.
  logic [3:0] bin_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_value        <= 4'd1;
      bins_write  <= 1'b0;
      search_bins <= 4'd1;
    end else begin
      bins_write <= host_write && (access_addr == ADDR_BINS);
      if (host_write && (access_addr == ADDR_BINS)) begin
        bin_value <= access_wdata[3:0];
      end
      if (bin_value == 4'd0) begin
        search_bins <= 4'd1;
      end else if (bin_value > 4'(MAX_BINS)) begin
        search_bins <= 4'(MAX_BINS);
      end else begin
        search_bins <= bin_value;
      end
    end
  end

  // An access never meets another, so a refusal and a STATUS read are never
  // in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (mem_refused || ring_refused) begin
      refused <= 1'b1;
    end else if (host_read && (access_addr == ADDR_STATUS)) begin
      refused <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && report_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [15:0] reports_written;
  logic [15:0] frames_dropped;
  logic [15:0] detections;
  logic [15:0] sfd_timeouts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_written <= '0;
      frames_dropped  <= '0;
      detections      <= '0;
      sfd_timeouts    <= '0;
    end else begin
      if (report_done) begin
        reports_written <= reports_written + 16'd1;
      end
      if (count_drop) begin
        frames_dropped <= frames_dropped + 16'd1;
      end
      if (count_detect) begin
        detections <= detections + 16'd1;
      end
      if (count_sfd_timeout) begin
        sfd_timeouts <= sfd_timeouts + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report ring and bank access
  // --------------------------------------------------------------------------

  logic mem_request;
  logic mem_write;
  logic mem_grant;

  assign mem_grant = (state == MEM_GRANT) && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      mem_request <= 1'b0;
      mem_write   <= 1'b0;
      ring_pop    <= 1'b0;
    end else begin
      ring_pop <= 1'b0;
      case (state)
        IDLE: begin
          if (mem_access && !soft_reset) begin
            state       <= MEM_GRANT;
            mem_request <= 1'b1;
            mem_write   <= access_write;
          end else if (ring_access && report_ready) begin
            state    <= RING_WAIT;
            ring_pop <= 1'b1;
          end
        end
        MEM_GRANT: begin
          if (ready && mem_write) begin
            state       <= IDLE;
            mem_request <= 1'b0;
          end else if (ready) begin
            state       <= MEM_WAIT;
            mem_request <= 1'b0;
          end
        end
        MEM_WAIT: begin
          if (rsp.valid) begin
            state <= IDLE;
          end
        end
        RING_WAIT: begin
          if (ring_data_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (host_write && (access_addr == ADDR_MEM_ADDR)) begin
      mem_addr <= access_wdata[11:0];
    end else if (mem_grant) begin
      mem_addr <= mem_addr + 12'd1;
    end
  end

  // The request fields come straight from flops that hold still while the
  // request waits: mem_addr and the bridge's write data
  assign req.valid = mem_request;
  assign req.write = mem_write;
  assign req.bank  = mem_addr[2:0];
  assign req.row   = mem_addr[11:3];
  assign req.data  = access_wdata;

  // --------------------------------------------------------------------------
  // Read data and completion
  // --------------------------------------------------------------------------

  logic [31:0] register_data;

  always_comb begin
    case (access_addr)
      ADDR_ID:          register_data = CHIP_ID;
      ADDR_CTRL:        register_data = {28'd0, irq_enable, 1'b0, rx_enable, capture_en};
      ADDR_STATUS:      register_data = {28'd0, report_ready, demod_busy, soft_reset, refused};
      ADDR_DET_THRESH:  register_data = {24'd0, detect_threshold};
      ADDR_FP_THRESH:   register_data = {27'd0, first_path_threshold};
      ADDR_CARRIER:     register_data = {8'd0, carrier_freq};
      ADDR_WORD_COUNT:  register_data = word_count;
      ADDR_RING_LEVEL:  register_data = {22'd0, ring_words};
      ADDR_BLINKS:      register_data = {frames_dropped, reports_written};
      ADDR_EVENTS:      register_data = {sfd_timeouts, detections};
      ADDR_BINS:        register_data = {28'd0, bin_value};
      ADDR_MEM_ADDR:    register_data = {20'd0, mem_addr};
      default:          register_data = 32'd0;
    endcase
  end

  // A refused REPORT_DATA or MEM_DATA read completes at once and returns 0,
  // which the default above gives for both addresses
  always_comb begin
    access_done  = 1'b0;
    access_rdata = register_data;
    case (state)
      IDLE: begin
        access_done = simple_done;
      end
      MEM_GRANT: begin
        access_done = ready && mem_write;
      end
      // The bridge's read_data register is the port return register
      MEM_WAIT: begin
        access_done  = rsp.valid;
        access_rdata = rsp.data;
      end
      RING_WAIT: begin
        access_done  = ring_data_valid;
        access_rdata = ring_data;
      end
    endcase
  end

endmodule
