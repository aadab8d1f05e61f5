// ============================================================================
// demod_writer.sv : frame record writes into the frame queue
// ============================================================================

module demod_writer
  import rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              begin_data,
  input  logic [11:0]       head,

  input  logic              symbol_valid,
  input  logic              symbol_last,
  input  logic signed [2:0] soft_c0,
  input  logic signed [2:0] soft_c1,

  input  logic              header_enable,
  input  logic [3:0][31:0]  header,

  output bank_req_t         req,
  input  logic              ready,

  output logic              overrun,
  output logic              done
);

  typedef enum logic [1:0] {
    COLLECT,
    PAD,
    DRAIN,
    HEADER
  } state_t;

  state_t state;

  // ==========================================================================
  // Group of 16 symbols in three words
  // ==========================================================================

  // Symbol i of a group takes bits 6i+5 to 6i. Words 0, 1 and 2 are complete
  // after symbols 5, 10 and 15, and a waiting word is overwritten by the
  // next group about ten symbols later, so at most two may wait. A third
  // drops the frame (overrun).
  logic [95:0] group;
  logic [3:0]  index;
  logic [1:0]  pending;
  logic [1:0]  emit_word;
  logic        insert;
  logic [5:0]  insert_bits;
  logic        word_complete;
  logic        request_free;
  logic        emit_soft;
  logic        emit_header;
  logic        request_valid;
  logic        request_last;
  logic [2:0]  request_bank;
  logic [8:0]  request_row;
  logic [31:0] request_data;

  assign request_free  = ~request_valid | ready;
  assign insert        = ((state == COLLECT) & symbol_valid) | ((state == PAD) & (pending != 2'd2));
  assign insert_bits   = (state == COLLECT) ? {soft_c1, soft_c0} : 6'd0;
  assign word_complete = insert & ((index == 4'd5) | (index == 4'd10) | (index == 4'd15));
  assign emit_soft     = (pending != 2'd0) & request_free;
  assign overrun       = (pending == 2'd2) & word_complete & ~emit_soft;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (clear) begin
      index <= '0;
    end else if (insert) begin
      index <= index + 4'd1;
    end
  end

  // Every bit of a word is written before the word goes out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (insert) begin
      for (int symbol = 0; symbol < 16; symbol++) begin
        if (index == 4'(symbol)) begin
          group[6 * symbol +: 6] <= insert_bits;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      emit_word <= '0;
    end else if (clear) begin
      pending   <= '0;
      emit_word <= '0;
    end else begin
      pending <= pending + 2'(word_complete) - 2'(emit_soft);
      if (emit_soft) begin
        emit_word <= (emit_word == 2'd2) ? 2'd0 : emit_word + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The last group is padded with zero symbols, then the header goes once
  // the timestamp is in.
  logic [1:0] header_word;
  logic       header_sent;

  assign emit_header = (state == HEADER) & request_free & header_enable & ~header_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= COLLECT;
      header_word <= '0;
      header_sent <= 1'b0;
    end else if (clear) begin
      state       <= COLLECT;
      header_word <= '0;
      header_sent <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (symbol_valid && symbol_last) begin
            state <= (index == 4'd15) ? DRAIN : PAD;
          end
        end
        PAD: begin
          if (insert && (index == 4'd15)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pending == 2'd0) begin
            state <= HEADER;
          end
        end
        default: begin
          if (emit_header) begin
            header_word <= header_word + 2'd1;
            header_sent <= header_word == 2'd3;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // Frame queue word w sits in bank w mod 8, row 128 + w/8
  logic [11:0] pointer;
  logic [11:0] pointer_next;
  logic [12:0] pointer_start;

  assign pointer_next  = (pointer == 12'(QUEUE_WORDS - 1)) ? 12'd0 : pointer + 12'd1;
  assign pointer_start = 13'(head) + 13'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (begin_data) begin
      pointer <= (pointer_start >= 13'(QUEUE_WORDS)) ? 12'(pointer_start - 13'(QUEUE_WORDS)) : pointer_start[11:0];
    end else if ((state == DRAIN) && (pending == 2'd0)) begin
      pointer <= head;
    end else if (emit_soft || emit_header) begin
      pointer <= pointer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
    end else if (clear) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
    end else if (request_free) begin
      request_valid <= emit_soft | emit_header;
      request_last  <= emit_header & (header_word == 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_bank <= '0;
      request_row  <= '0;
      request_data <= '0;
    end else if (request_free) begin
      request_bank <= pointer[2:0];
      request_row  <= 9'd128 + 9'(pointer[11:3]);
      request_data <= emit_header ? header[header_word] : group[32 * emit_word +: 32];
    end
  end

  always_comb begin
    req       = '0;
    req.valid = request_valid;
    req.write = 1'b1;
    req.bank  = request_bank;
    req.row   = request_row;
    req.data  = request_data;
  end

  assign done = request_valid & ready & request_last;

endmodule
