// ============================================================================
// decoder_unit.sv : frame decoder and report writer
// ============================================================================

module decoder_unit
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  output bank_req_t   req,
  input  logic        ready,
  input  bank_rsp_t   rsp,

  input  logic        queue_commit,
  output logic        queue_release,
  output logic [11:0] queue_release_words,

  input  logic        ring_pop,
  output logic        ring_data_valid,
  output logic [31:0] ring_data,
  output logic [9:0]  ring_words,
  output logic        report_done
);

  localparam int PHR_SYMBOLS     = 21;
  localparam int BLOCK_DATA_BITS = 330;
  localparam int PARITY_BITS     = 48;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HEAD,
    S_SETUP,
    S_ROOM,
    S_COPY,
    S_FORWARD,
    S_TRACE,
    S_FINISH,
    S_COMMIT
  } state_t;

  typedef enum logic [2:0] {
    SEG_TAIL,
    SEG_PARITY,
    SEG_DATA,
    SEG_PHR_TAIL,
    SEG_PHR,
    SEG_DONE
  } segment_t;

  typedef enum logic [1:0] {
    PAUSE_NONE,
    PAUSE_APPLY,
    PAUSE_START,
    PAUSE_DECODE
  } pause_t;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_READ,
    APPLY_CAPTURE,
    APPLY_MODIFY,
    APPLY_WRITE
  } apply_t;

  // Bit k of a number weighs 2^k mod 3, which alternates 1, 2
  function automatic logic [1:0] modulo_three(logic [6:0] value);
    logic [3:0] weight;
    weight = 4'(value[0]) + 4'(value[2]) + 4'(value[4]) + 4'(value[6]) +
             4'({value[1], 1'b0}) + 4'({value[3], 1'b0}) + 4'({value[5], 1'b0});
    return 2'(weight % 4'd3);
  endfunction

  state_t state;

  // ==========================================================================
  // Record count and clock gate
  // ==========================================================================

  logic [8:0] records_pending;
  logic       record_take;
  logic       gate_enable;
  logic       dec_clk;
  logic       release_now;
  logic [7:0] record_words;

  logic       reset_done;

  assign record_take = (state == S_IDLE) && (records_pending != '0) && !soft_reset;

  // The gate stays open in reset, so that the gated flops see a clock edge
  // while rst_n is low even where it starts low with no falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign gate_enable = (state != S_IDLE) || (records_pending != '0) || soft_reset || !reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_pending <= '0;
    end else if (soft_reset) begin
      records_pending <= '0;
    end else begin
      records_pending <= records_pending + 9'(queue_commit) - 9'(record_take);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (dec_clk)
  );

  // The release pulse sits on the free-running clock, because the gated
  // clock stops in the cycle the unit returns to idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_release       <= 1'b0;
      queue_release_words <= '0;
    end else begin
      queue_release <= release_now;
      if (release_now) begin
        queue_release_words <= 12'(record_words);
      end
    end
  end

  // ==========================================================================
  // Report ring
  // ==========================================================================

  logic        ring_req_valid;
  logic        ring_req_write;
  logic [5:0]  ring_req_offset;
  logic [31:0] ring_req_data;
  logic        ring_ready;
  logic [31:0] ring_rdata;
  logic        ring_idle;
  logic [5:0]  report_words;

  // New ring requests wait for an empty request register, which keeps the
  // host's pop out of the decoder's own control paths.
  assign ring_idle = !ring_req_valid;

  report_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_pop        (ring_pop),
    .ring_data_valid (ring_data_valid),
    .ring_data       (ring_data),
    .ring_words      (ring_words),
    .report_done     (report_done),
    .access_valid    (ring_req_valid),
    .access_write    (ring_req_write),
    .access_offset   (ring_req_offset),
    .access_data     (ring_req_data),
    .access_ready    (ring_ready),
    .access_rdata    (ring_rdata),
    .commit          (release_now),
    .commit_words    (report_words)
  );

  // ==========================================================================
  // Frame setup
  // ==========================================================================

  logic [11:0] base;
  logic [6:0]  length;
  logic        header_valid;
  logic [2:0]  block_count;
  logic [8:0]  last_data_bits;
  logic [2:0]  first_phase;
  logic [5:0]  pad_mask;
  logic [10:0] symbol_last;

  logic [9:0]  payload_bits;
  logic [2:0]  setup_blocks;
  logic [9:0]  setup_skipped;
  logic [1:0]  length_phase;
  logic [12:0] next_base;

  assign payload_bits  = {length, 3'b000};
  assign setup_blocks  = 3'(length != '0) + 3'(length > 7'd41) + 3'(length > 7'd82) + 3'(length > 7'd123);
  assign length_phase  = modulo_three(length);
  assign next_base     = 13'(base) + 13'(record_words);

  always_comb begin
    case (setup_blocks)
      3'd2:    setup_skipped = 10'(BLOCK_DATA_BITS);
      3'd3:    setup_skipped = 10'(2 * BLOCK_DATA_BITS);
      3'd4:    setup_skipped = 10'(3 * BLOCK_DATA_BITS);
      default: setup_skipped = 10'd0;
    endcase
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count    <= '0;
      last_data_bits <= '0;
      first_phase    <= '0;
      pad_mask       <= '0;
      symbol_last    <= '0;
      report_words   <= '0;
      record_words   <= '0;
    end else if (soft_reset) begin
      block_count    <= '0;
      last_data_bits <= '0;
      first_phase    <= '0;
      pad_mask       <= '0;
      symbol_last    <= '0;
      report_words   <= '0;
      record_words   <= '0;
    end else begin
      if (state == S_SETUP) begin
        block_count    <= setup_blocks;
        last_data_bits <= 9'(payload_bits - setup_skipped);
        symbol_last    <= 11'(payload_bits) + 11'(PARITY_BITS) * 11'(setup_blocks) + 11'(PHR_SYMBOLS + 1);
        report_words   <= 6'd4 + 6'((8'(length) + 8'd3) >> 2);

        // The last data symbol holds 8P mod 6 bits (6 when zero)
        case (length_phase)
          2'd1: begin
            first_phase <= 3'd1;
            pad_mask    <= 6'b11_1100;
          end
          2'd2: begin
            first_phase <= 3'd3;
            pad_mask    <= 6'b11_0000;
          end
          default: begin
            first_phase <= 3'd5;
            pad_mask    <= 6'b00_0000;
          end
        endcase
      end

      // Four header words and three words for every 16 symbols
      record_words <= 8'd7 + 8'd3 * 8'(symbol_last[10:4]);
    end
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  bank_req_t   req_q;
  bank_rsp_t   rsp_q;
  logic        req_free;
  logic        issue_valid;
  logic        issue_write;
  logic [7:0]  issue_offset;
  logic [31:0] issue_data;
  logic [12:0] word_sum;
  logic [11:0] word_addr;
  logic        issue_accept;
  logic        read_accept;
  logic [2:0]  reads_in_flight;

  assign req          = req_q;
  assign req_free     = !req_q.valid || ready;
  assign issue_accept = req_free && issue_valid;
  assign read_accept  = issue_accept && !issue_write;

  // Frame queue word w sits in bank w mod 8, row 128 + w/8
  assign word_sum  = 13'(base) + 13'(issue_offset);
  assign word_addr = (word_sum >= 13'(QUEUE_WORDS)) ? 12'(word_sum - 13'(QUEUE_WORDS)) : word_sum[11:0];

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q           <= '0;
      rsp_q           <= '0;
      reads_in_flight <= '0;
    end else if (soft_reset) begin
      req_q           <= '0;
      rsp_q           <= '0;
      reads_in_flight <= '0;
    end else begin
      rsp_q           <= rsp;
      reads_in_flight <= reads_in_flight + 3'(read_accept) - 3'(rsp_q.valid);
      if (req_free) begin
        req_q.valid <= issue_valid;
        if (issue_valid) begin
          req_q.write <= issue_write;
          req_q.bank  <= word_addr[2:0];
          req_q.row   <= 9'd128 + 9'(word_addr[11:3]);
          req_q.data  <= issue_data;
        end
      end
    end
  end

  // ==========================================================================
  // Read buffers
  // ==========================================================================

  logic [2:0][31:0] prefetch;
  logic [1:0]       prefetch_count;
  logic [95:0]      group_bits;
  logic             group_valid;
  logic             group_finishing;
  logic             group_load;
  logic [7:0]       read_offset;
  logic             head_read;
  logic             forward_read;
  logic             trace_read;
  logic             trace_reads_done;
  logic [7:0]       trace_offset;
  logic             trace_read_high;

  // Forward passes fill three words (16 soft pairs), traceback two
  // (16 decision nibbles).
  assign group_load = ((state == S_FORWARD && prefetch_count == 2'd3) ||
                       (state == S_TRACE && prefetch_count == 2'd2)) &&
                      (!group_valid || group_finishing);

  assign head_read    = (state inside {S_HEAD, S_SETUP, S_ROOM, S_COPY}) && (read_offset < 8'd4);
  assign forward_read = (state == S_FORWARD) && (read_offset < record_words) &&
                        (3'(prefetch_count) + reads_in_flight < 3'd3);
  assign trace_read   = (state == S_TRACE) && !trace_reads_done &&
                        (3'(prefetch_count) + reads_in_flight < 3'd2);

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch       <= '0;
      prefetch_count <= '0;
      group_bits     <= '0;
      group_valid    <= 1'b0;
      header_valid   <= 1'b0;
      length         <= '0;
    end else if (soft_reset) begin
      prefetch       <= '0;
      prefetch_count <= '0;
      group_bits     <= '0;
      group_valid    <= 1'b0;
      header_valid   <= 1'b0;
      length         <= '0;
    end else begin
      if (rsp_q.valid) begin
        if (!header_valid) begin
          length       <= rsp_q.data[6:0];
          header_valid <= 1'b1;
        end else begin
          for (int entry = 0; entry < 3; entry++) begin
            if (prefetch_count == 2'(entry)) begin
              prefetch[entry] <= rsp_q.data;
            end
          end
          prefetch_count           <= prefetch_count + 2'd1;
        end
      end

      if (group_load) begin
        group_bits[63:0] <= {prefetch[1], prefetch[0]};
        if (state == S_FORWARD) begin
          group_bits[95:64] <= prefetch[2];
        end
        group_valid    <= 1'b1;
        prefetch_count <= '0;
      end else if (group_finishing) begin
        group_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          header_valid   <= 1'b0;
          prefetch_count <= '0;
        end
        S_COPY: begin
          if (ring_req_offset == 6'd3) begin
            prefetch_count <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  logic [3:0]  symbol_index;
  logic [10:0] symbol_count;
  logic        symbol_issue;
  logic        symbol_final;
  logic        symbol_restart;
  logic [5:0]  symbol_soft;
  logic        decision_valid;
  logic [3:0]  decisions;
  logic [4:0]  decision_tag;
  logic [63:0] decision_bits;
  logic [1:0]  half_full;
  logic [1:0][7:0] half_offset;
  logic        write_half;
  logic [7:0]  decide_offset;
  logic        forward_decided;
  logic        forward_done;
  logic [3:0]  trace_position;
  logic        trace_step;
  logic        trace_clear;
  logic        trace_bit;
  logic [3:0]  trace_nibble;

  assign symbol_issue = (state == S_FORWARD) && group_valid && !half_full[symbol_index[3]];
  assign symbol_final = symbol_count == symbol_last;
  assign symbol_soft  = group_bits[6 * symbol_index +: 6];
  assign forward_done = forward_decided && (half_full == '0) && req_free;

  // The PHR and the payload each start from state 0
  assign symbol_restart = (symbol_count == '0) || (symbol_count == 11'(PHR_SYMBOLS));

  always_comb begin
    group_finishing = 1'b0;
    if (state == S_FORWARD) begin
      group_finishing = symbol_issue && (symbol_index == 4'd15 || symbol_final);
    end else if (state == S_TRACE) begin
      group_finishing = trace_step && (trace_position == 4'd0);
    end
  end

  viterbi_decoder u_viterbi (
    .clk             (dec_clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .symbol_valid    (symbol_issue),
    .symbol_restart  (symbol_restart),
    .symbol_soft     (symbol_soft),
    .symbol_tag      ({symbol_final, symbol_index}),
    .decision_valid  (decision_valid),
    .decisions       (decisions),
    .decision_tag    (decision_tag),
    .trace_clear     (trace_clear),
    .trace_step      (trace_step),
    .trace_decisions (trace_nibble),
    .trace_bit       (trace_bit)
  );

  // Decisions of 8 symbols fill one word, written back over the soft values
  // of the same group, which have already been read.
  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index    <= '0;
      symbol_count    <= '0;
      decision_bits   <= '0;
      half_full       <= '0;
      half_offset     <= '0;
      write_half      <= 1'b0;
      decide_offset   <= '0;
      forward_decided <= 1'b0;
      trace_position  <= '0;
    end else if (soft_reset) begin
      symbol_index    <= '0;
      symbol_count    <= '0;
      decision_bits   <= '0;
      half_full       <= '0;
      half_offset     <= '0;
      write_half      <= 1'b0;
      decide_offset   <= '0;
      forward_decided <= 1'b0;
      trace_position  <= '0;
    end else begin
      if (state != S_FORWARD) begin
        symbol_index    <= '0;
        symbol_count    <= '0;
        half_full       <= '0;
        write_half      <= 1'b0;
        decide_offset   <= 8'd4;
        forward_decided <= 1'b0;
      end

      if (symbol_issue) begin
        symbol_index <= symbol_index + 4'd1;
        symbol_count <= symbol_count + 11'd1;
      end

      if (decision_valid) begin
        for (int symbol = 0; symbol < 16; symbol++) begin
          if (decision_tag[3:0] == 4'(symbol)) begin
            decision_bits[4 * symbol +: 4] <= decisions;
          end
        end
        if (decision_tag[2:0] == 3'd7 || decision_tag[4]) begin
          for (int half = 0; half < 2; half++) begin
            if (decision_tag[3] == 1'(half)) begin
              half_full[half]   <= 1'b1;
              half_offset[half] <= decide_offset + 8'(half);
            end
          end
        end
        if (decision_tag[3:0] == 4'd15 && !decision_tag[4]) begin
          decide_offset <= decide_offset + 8'd3;
        end
        if (decision_tag[4]) begin
          forward_decided <= 1'b1;
          trace_position  <= decision_tag[3:0];
        end
      end

      if (issue_accept && issue_write) begin
        for (int half = 0; half < 2; half++) begin
          if (write_half == 1'(half)) begin
            half_full[half] <= 1'b0;
          end
        end
        write_half            <= !write_half;
      end

      // Traceback steps through the group positions downwards
      if (trace_step) begin
        trace_position <= trace_position - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Request selection
  // ==========================================================================

  always_comb begin
    issue_valid  = 1'b0;
    issue_write  = 1'b0;
    issue_offset = read_offset;
    issue_data   = decision_bits[32 * write_half +: 32];

    if (state == S_FORWARD && half_full[write_half]) begin
      issue_valid  = 1'b1;
      issue_write  = 1'b1;
      issue_offset = half_offset[write_half];
    end else if (head_read || forward_read) begin
      issue_valid = 1'b1;
    end else if (trace_read) begin
      issue_valid  = 1'b1;
      issue_offset = trace_offset;
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset      <= '0;
      trace_offset     <= '0;
      trace_read_high  <= 1'b0;
      trace_reads_done <= 1'b0;
    end else if (soft_reset) begin
      read_offset      <= '0;
      trace_offset     <= '0;
      trace_read_high  <= 1'b0;
      trace_reads_done <= 1'b0;
    end else begin
      if (state == S_IDLE) begin
        read_offset <= '0;
      end else if (read_accept && (head_read || forward_read)) begin
        read_offset <= read_offset + 8'd1;
      end

      // Traceback reads both decision words of each group, last group first
      if (state == S_FORWARD) begin
        trace_offset     <= decide_offset;
        trace_read_high  <= 1'b0;
        trace_reads_done <= 1'b0;
      end else if (read_accept && trace_read) begin
        if (!trace_read_high) begin
          trace_offset    <= trace_offset + 8'd1;
          trace_read_high <= 1'b1;
        end else begin
          trace_read_high <= 1'b0;
          if (trace_offset == 8'd5) begin
            trace_reads_done <= 1'b1;
          end else begin
            trace_offset <= trace_offset - 8'd4;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Traceback and payload stream
  // ==========================================================================

  segment_t    segment;
  logic [8:0]  segment_count;
  logic [1:0]  block;
  logic        in_last_block;
  logic [9:0]  bit_index;
  logic [2:0]  phase;
  logic [4:0]  assembly;
  logic [30:0] pack;
  logic [18:0] phr;
  logic        pack_complete;
  logic        segment_end;
  logic        enter_phr_tail;
  logic        symbol_valid_q;
  logic [5:0]  symbol_q;
  logic        rs_pending;
  logic [9:0]  correction_base;
  logic        decoding_last_block;
  logic        decoding_first_block;

  assign trace_nibble  = group_bits[4 * trace_position +: 4];
  assign pack_complete = (segment == SEG_DATA) && (bit_index[4:0] == 5'd0);
  assign segment_end   = segment_count == 9'd1;
  assign trace_step    = (state == S_TRACE) && group_valid && !rs_pending && (segment != SEG_DONE) &&
                         (!pack_complete || ring_idle);

  // Both codes end in state 0, so the traceback restarts there for the PHR
  assign enter_phr_tail = trace_step && segment_end &&
                          ((segment == SEG_TAIL && block_count == '0) ||
                           (segment == SEG_DATA && block == '0));
  assign trace_clear    = (state == S_FORWARD) || enter_phr_tail;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment              <= SEG_TAIL;
      segment_count        <= '0;
      block                <= '0;
      in_last_block        <= 1'b0;
      bit_index            <= '0;
      phase                <= '0;
      assembly             <= '0;
      pack                 <= '0;
      phr                  <= '0;
      symbol_valid_q       <= 1'b0;
      symbol_q             <= '0;
      correction_base      <= '0;
      decoding_last_block  <= 1'b0;
      decoding_first_block <= 1'b0;
    end else if (soft_reset) begin
      segment              <= SEG_TAIL;
      segment_count        <= '0;
      block                <= '0;
      in_last_block        <= 1'b0;
      bit_index            <= '0;
      phase                <= '0;
      assembly             <= '0;
      pack                 <= '0;
      phr                  <= '0;
      symbol_valid_q       <= 1'b0;
      symbol_q             <= '0;
      correction_base      <= '0;
      decoding_last_block  <= 1'b0;
      decoding_first_block <= 1'b0;
    end else begin
      symbol_valid_q <= 1'b0;

      if (state == S_FORWARD) begin
        segment       <= SEG_TAIL;
        segment_count <= 9'd2;
        block         <= 2'(block_count - 3'd1);
        in_last_block <= 1'b1;
        bit_index     <= payload_bits - 10'd1;
        phase         <= 3'd5;
        assembly      <= '0;
        pack          <= '0;
      end else if (trace_step) begin
        segment_count <= segment_count - 9'd1;

        // Six-bit symbols, last-sent bit first
        if (segment == SEG_PARITY || segment == SEG_DATA) begin
          if (phase == 3'd0) begin
            symbol_valid_q <= 1'b1;
            symbol_q       <= {assembly, trace_bit};
            assembly       <= '0;
            phase          <= 3'd5;
          end else begin
            assembly <= {assembly[3:0], trace_bit};
            phase    <= phase - 3'd1;
          end
        end

        // Payload words, highest bit first
        if (segment == SEG_DATA) begin
          bit_index <= bit_index - 10'd1;
          if (pack_complete) begin
            pack <= '0;
          end else begin
            pack <= {pack[29:0], trace_bit};
          end
        end

        if (segment == SEG_PHR) begin
          phr <= {phr[17:0], trace_bit};
        end

        if (segment_end) begin
          case (segment)
            SEG_TAIL: begin
              if (block_count == '0) begin
                segment       <= SEG_PHR_TAIL;
                segment_count <= 9'd2;
              end else begin
                segment       <= SEG_PARITY;
                segment_count <= 9'(PARITY_BITS);
              end
            end
            SEG_PARITY: begin
              segment <= SEG_DATA;
              if (in_last_block) begin
                segment_count <= last_data_bits;
                phase         <= first_phase;
              end else begin
                segment_count <= 9'(BLOCK_DATA_BITS);
              end
            end
            SEG_DATA: begin
              correction_base      <= bit_index;
              decoding_last_block  <= in_last_block;
              decoding_first_block <= block == '0;
              in_last_block        <= 1'b0;
              if (block == '0) begin
                segment       <= SEG_PHR_TAIL;
                segment_count <= 9'd2;
              end else begin
                segment       <= SEG_PARITY;
                segment_count <= 9'(PARITY_BITS);
                block         <= block - 2'd1;
              end
            end
            SEG_PHR_TAIL: begin
              segment       <= SEG_PHR;
              segment_count <= 9'd19;
            end
            default: begin
              segment <= SEG_DONE;
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Reed-Solomon blocks
  // ==========================================================================

  pause_t          pause;
  apply_t          apply_step;
  logic            apply_final;
  logic [2:0]      apply_index;
  logic            apply_upper;
  logic [2:0]      list_count;
  logic [3:0][9:0] list_position;
  logic [3:0][5:0] list_value;
  logic [37:0]     apply_shifted;
  logic [31:0]     apply_mask;
  logic [5:0]      apply_word;
  logic            apply_done;
  logic            rs_error_valid;
  logic            rs_error_data;
  logic [5:0]      rs_error_index;
  logic [5:0]      rs_error_value;
  logic            rs_done;
  logic            rs_failed;
  logic [2:0]      rs_corrected;
  logic            any_block_failed;
  logic [7:0]      symbols_corrected;

  rs_decoder u_rs (
    .clk          (dec_clk),
    .rst_n        (rst_n),
    .soft_reset   (soft_reset),
    .symbol_valid (symbol_valid_q),
    .symbol       (symbol_q),
    .start        (pause == PAUSE_START),
    .pad_mask     (decoding_last_block ? pad_mask : 6'd0),
    .error_valid  (rs_error_valid),
    .error_data   (rs_error_data),
    .error_index  (rs_error_index),
    .error_value  (rs_error_value),
    .done         (rs_done),
    .failed       (rs_failed),
    .corrected    (rs_corrected)
  );

  // A correction is applied to the ring words once they are all written,
  // which for block b is at the end of block b-1 or, for block 0, straight
  // after its own decoding.
  assign apply_shifted = 38'(list_value[apply_index[1:0]]) << list_position[apply_index[1:0]][4:0];
  assign apply_mask    = apply_upper ? {26'd0, apply_shifted[37:32]} : apply_shifted[31:0];
  assign apply_word    = 6'd4 + 6'(list_position[apply_index[1:0]][9:5]) + 6'(apply_upper);
  assign apply_done    = (apply_step == APPLY_IDLE) && (apply_index == list_count);

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      pause             <= PAUSE_NONE;
      rs_pending        <= 1'b0;
      apply_step        <= APPLY_IDLE;
      apply_final       <= 1'b0;
      apply_index       <= '0;
      apply_upper       <= 1'b0;
      list_count        <= '0;
      list_position     <= '0;
      list_value        <= '0;
      any_block_failed  <= 1'b0;
      symbols_corrected <= '0;
    end else if (soft_reset) begin
      pause             <= PAUSE_NONE;
      rs_pending        <= 1'b0;
      apply_step        <= APPLY_IDLE;
      apply_final       <= 1'b0;
      apply_index       <= '0;
      apply_upper       <= 1'b0;
      list_count        <= '0;
      list_position     <= '0;
      list_value        <= '0;
      any_block_failed  <= 1'b0;
      symbols_corrected <= '0;
    end else begin
      if (state == S_HEAD) begin
        list_count        <= '0;
        any_block_failed  <= 1'b0;
        symbols_corrected <= '0;
      end

      if (trace_step && segment_end && segment == SEG_DATA) begin
        rs_pending  <= 1'b1;
        pause       <= PAUSE_APPLY;
        apply_final <= 1'b0;
      end

      case (pause)
        PAUSE_APPLY: begin
          case (apply_step)
            APPLY_IDLE: begin
              if (apply_index != list_count && ring_idle) begin
                apply_step <= APPLY_READ;
              end
            end
            APPLY_READ: begin
              if (ring_ready) begin
                apply_step <= APPLY_CAPTURE;
              end
            end
            APPLY_CAPTURE: begin
              apply_step <= APPLY_MODIFY;
            end
            APPLY_MODIFY: begin
              apply_step <= APPLY_WRITE;
            end
            default: begin
              if (ring_ready) begin
                apply_step <= APPLY_IDLE;
                if (!apply_upper && apply_shifted[37:32] != '0) begin
                  apply_upper <= 1'b1;
                end else begin
                  apply_upper <= 1'b0;
                  apply_index <= apply_index + 3'd1;
                end
              end
            end
          endcase

          if (apply_done) begin
            list_count  <= '0;
            apply_index <= '0;
            if (apply_final) begin
              pause      <= PAUSE_NONE;
              rs_pending <= 1'b0;
            end else begin
              pause <= PAUSE_START;
            end
          end
        end

        PAUSE_START: begin
          pause <= PAUSE_DECODE;
        end

        PAUSE_DECODE: begin
          if (rs_error_valid && rs_error_data) begin
            list_position[list_count[1:0]] <= correction_base + 10'(rs_error_index) * 10'd6;
            list_value[list_count[1:0]]    <= rs_error_value;
            list_count                     <= list_count + 3'd1;
          end
          if (rs_done) begin
            if (rs_failed) begin
              any_block_failed <= 1'b1;
              list_count       <= '0;
            end else begin
              symbols_corrected <= symbols_corrected + 8'(rs_corrected);
            end
            if (decoding_first_block) begin
              pause       <= PAUSE_APPLY;
              apply_final <= 1'b1;
            end else begin
              pause      <= PAUSE_NONE;
              rs_pending <= 1'b0;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic [6:0]  phr_length;
  logic        phr_corrected;
  logic        phr_failed;
  logic [31:0] report_head;
  logic        copy_step;

  secded_check u_secded (
    .phr       (phr),
    .length    (phr_length),
    .corrected (phr_corrected),
    .failed    (phr_failed)
  );

  // Header word j + 1 is copied once it has arrived in prefetch slot j
  assign copy_step = (state == S_COPY) && ring_idle && (ring_req_offset != 6'd3) &&
                     (ring_req_offset[1:0] < prefetch_count);

  assign report_head = {2'b00, report_words, 5'd0, phr_length != length, phr_failed, phr_corrected,
                        symbols_corrected, any_block_failed, length};

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req_valid  <= 1'b0;
      ring_req_write  <= 1'b0;
      ring_req_offset <= '0;
      ring_req_data   <= '0;
    end else if (soft_reset) begin
      ring_req_valid  <= 1'b0;
      ring_req_write  <= 1'b0;
      ring_req_offset <= '0;
      ring_req_data   <= '0;
    end else begin
      if (ring_req_valid && ring_ready) begin
        ring_req_valid <= 1'b0;
      end

      // Header words R1 to R3 are copies of H1 to H3
      if (copy_step) begin
        ring_req_valid  <= 1'b1;
        ring_req_write  <= 1'b1;
        ring_req_offset <= ring_req_offset + 6'd1;
        ring_req_data   <= prefetch[ring_req_offset[1:0]];
      end

      if (trace_step && pack_complete) begin
        ring_req_valid  <= 1'b1;
        ring_req_write  <= 1'b1;
        ring_req_offset <= 6'd4 + 6'(bit_index[9:5]);
        ring_req_data   <= {pack, trace_bit};
      end

      if (pause == PAUSE_APPLY) begin
        case (apply_step)
          APPLY_IDLE: begin
            if (apply_index != list_count && ring_idle) begin
              ring_req_valid  <= 1'b1;
              ring_req_write  <= 1'b0;
              ring_req_offset <= apply_word;
            end
          end
          APPLY_CAPTURE: begin
            ring_req_data <= ring_rdata;
          end
          APPLY_MODIFY: begin
            ring_req_valid <= 1'b1;
            ring_req_write <= 1'b1;
            ring_req_data  <= ring_req_data ^ apply_mask;
          end
          default: begin
          end
        endcase
      end

      if (state == S_FINISH && pause == PAUSE_NONE && ring_idle) begin
        ring_req_valid  <= 1'b1;
        ring_req_write  <= 1'b1;
        ring_req_offset <= '0;
        ring_req_data   <= report_head;
      end

      if (state == S_IDLE) begin
        ring_req_offset <= '0;
      end
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  assign release_now = (state == S_COMMIT) && ring_idle && !soft_reset;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      base  <= '0;
    end else if (soft_reset) begin
      state <= S_IDLE;
      base  <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (record_take) begin
            state <= S_HEAD;
          end
        end
        S_HEAD: begin
          if (header_valid) begin
            state <= S_SETUP;
          end
        end
        S_SETUP: begin
          state <= S_ROOM;
        end
        S_ROOM: begin
          if (11'(ring_words) + 11'(report_words) <= 11'(RING_WORDS)) begin
            state <= S_COPY;
          end
        end
        S_COPY: begin
          if (ring_req_offset == 6'd3) begin
            state <= S_FORWARD;
          end
        end
        S_FORWARD: begin
          if (forward_done) begin
            state <= S_TRACE;
          end
        end
        S_TRACE: begin
          if (segment == SEG_DONE) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (pause == PAUSE_NONE && ring_idle) begin
            state <= S_COMMIT;
          end
        end
        S_COMMIT: begin
          if (release_now) begin
            base  <= (next_base >= 13'(QUEUE_WORDS)) ? 12'(next_base - 13'(QUEUE_WORDS)) : next_base[11:0];
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
