// ============================================================================
// corr_engine.sv : lag sums, reorder window and code register
// ============================================================================

module corr_engine
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  input  logic        start_full,
  input  logic        start_window,
  input  logic        start_readback,
  input  logic        stop,
  input  logic        start_acc,
  input  logic [8:0]  window_first_lag,
  output logic        busy,

  input  logic        write_valid,
  input  logic [5:0]  write_lag,
  input  logic [23:0] write_data,
  output logic        write_taken,
  output logic        write_idle,

  output bank_req_t   req_a,
  input  logic        ready_a,
  input  bank_rsp_t   rsp_a,
  output bank_req_t   req_b,
  input  logic        ready_b,
  input  bank_rsp_t   rsp_b,

  input  logic        drain_ready,
  output logic        lag_valid,
  output logic [23:0] lag_i,
  output logic [23:0] lag_q,
  output logic [8:0]  lag_index,
  output logic        lag_skip,
  output logic        lag_last,

  output logic        word_valid,
  output logic [23:0] word_data,
  output logic        word_last
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // LAGS must divide 128, so that the groups of one phase cover every lag
  // exactly once apart from a single repeated lag.
  localparam int LAGS          = CORR_LAGS;
  localparam int GROUPS        = 128 / LAGS;
  localparam int PASS_GROUPS   = 4 * GROUPS;
  localparam int WINDOW_LAGS   = (LAGS < 16) ? LAGS : 16;
  localparam int WINDOW_GROUPS = 64 / WINDOW_LAGS;
  localparam int HALF_BITS     = (WINDOW_LAGS < 16) ? 1 : 0;
  localparam int GROUP_BITS    = $clog2(PASS_GROUPS);
  localparam int OFFSET_BITS   = $clog2(GROUPS);
  localparam int TAP_BITS      = $clog2(LAGS);
  localparam int SEQ_BITS      = GROUP_BITS + 7;
  localparam int SLOTS         = 16;
  localparam int TAG_STAGES    = 5;

  // --------------------------------------------------------------------------
  // Preamble code
  // --------------------------------------------------------------------------

  function automatic logic [CODE_LENGTH-1:0] code_squares();
    logic [CODE_LENGTH-1:0] squares;
    squares = '0;
    for (int n = 1; n < CODE_LENGTH; n++) begin
      squares[(n * n) % CODE_LENGTH] = 1'b1;
    end
    return squares;
  endfunction

  localparam logic [CODE_LENGTH-1:0] SQUARES = code_squares();

  // Register entry i holds chip c[-i mod 127] after reset
  function automatic logic [CODE_LENGTH-1:0] reset_nonzero();
    logic [CODE_LENGTH-1:0] chips;
    chips = '1;
    chips[0] = 1'b0;
    return chips;
  endfunction

  function automatic logic [CODE_LENGTH-1:0] reset_negative();
    logic [CODE_LENGTH-1:0] chips;
    chips = '0;
    for (int i = 1; i < CODE_LENGTH; i++) begin
      chips[i] = !SQUARES[CODE_LENGTH - i];
    end
    return chips;
  endfunction

  localparam logic [CODE_LENGTH-1:0] CODE_NONZERO  = reset_nonzero();
  localparam logic [CODE_LENGTH-1:0] CODE_NEGATIVE = reset_negative();

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------

  function automatic logic [6:0] add_mod127(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    logic [7:0] wrapped;
    sum = {1'b0, a} + {1'b0, b};
    wrapped = sum + 8'd1;
    return wrapped[7] ? wrapped[6:0] : sum[6:0];
  endfunction

  // Issue order swaps the two low bits, so that both channels usually ask
  // for two words of one bank and a free bank serves both in one cycle.
  function automatic logic [6:0] issue_word(input logic [6:0] index);
    return {index[6:2], index[0], index[1]};
  endfunction

  function automatic bank_req_t accumulator_read(input logic acc, input logic [1:0] phase,
                                                 input logic [6:0] word);
    bank_req_t request;
    request = '0;
    request.valid = 1'b1;
    request.bank = {word[0], phase} + {2'b00, word == 7'd126};
    request.row = {2'b00, acc, word[6:1]};
    return request;
  endfunction

  function automatic bank_req_t window_access(input logic acc, input logic [5:0] lag,
                                              input logic write, input logic [23:0] data);
    bank_req_t request;
    request = '0;
    request.valid = 1'b1;
    request.write = write;
    request.bank = lag[2:0];
    request.row = {2'b00, acc, 3'b000, lag[5:3]};
    request.data = {8'd0, data};
    return request;
  endfunction

  // --------------------------------------------------------------------------
  // Pass mode
  // --------------------------------------------------------------------------

  logic any_start;
  logic flush;
  logic mode_full;
  logic mode_window;
  logic mode_readback;
  logic pass_acc;
  logic active;

  assign any_start = start_full | start_window | start_readback;
  assign flush = any_start | stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_full     <= 1'b0;
      mode_window   <= 1'b0;
      mode_readback <= 1'b0;
      pass_acc      <= 1'b0;
    end else if (soft_reset) begin
      mode_full     <= 1'b0;
      mode_window   <= 1'b0;
      mode_readback <= 1'b0;
      pass_acc      <= 1'b0;
    end else if (any_start) begin
      mode_full     <= start_full;
      mode_window   <= start_window;
      mode_readback <= start_readback;
      pass_acc      <= start_acc;
    end
  end

  // --------------------------------------------------------------------------
  // Code rotation
  // --------------------------------------------------------------------------

  logic                  cur_valid;
  logic                  cur_last;
  logic                  cur_pass_last;
  logic [31:0]           cur_word;
  logic [GROUP_BITS-1:0] cur_group;
  logic                  shadow_load;
  logic                  apply;
  logic                  shift;
  logic [6:0]            rotation;

  // The code turns once per applied word. A full pass holds it at the last
  // word of a group, which moves every tap on by one lag for the next group.
  assign apply = cur_valid & !mode_readback & !flush;
  assign shift = apply & !(mode_full & cur_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 7'd0;
    end else if (shift) begin
      rotation <= (rotation == 7'd126) ? 7'd0 : rotation + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue side
  // --------------------------------------------------------------------------

  logic                  issue_done;
  logic [GROUP_BITS-1:0] issue_group;
  logic [6:0]            issue_index;
  logic [1:0]            issue_phase;
  logic [6:0]            issue_start_word;
  logic [1:0]            window_phase;
  logic [6:0]            window_start_word;
  logic [6:0]            first_window_word;

  logic [GROUP_BITS-1:0] cons_group;
  logic [6:0]            cons_index;
  logic                  cons_done;
  logic [SEQ_BITS-1:0]   consume_seq;
  logic [SEQ_BITS-1:0]   issue_seq;
  logic [SEQ_BITS-1:0]   issue_ahead;
  logic                  room_one;
  logic                  room_two;

  logic [6:0]  word_one;
  logic [6:0]  word_two;
  logic [6:0]  address_one;
  logic [6:0]  address_two;
  logic        phantom_one;
  logic        phantom_two;
  logic [3:0]  slot_one;
  logic [3:0]  slot_two;
  bank_req_t   request_one;
  bank_req_t   request_two;
  bank_req_t   write_request;

  logic        free_a;
  logic        free_b;
  logic        can_issue;
  logic        issue_one;
  logic        issue_pair;
  logic        issue_side;
  logic        load_a;
  logic        load_b_pair;
  logic        load_b_single;
  logic        load_b_write;
  logic        issue_step;
  logic [7:0]  index_one;
  logic [7:0]  index_two;
  logic [7:0]  index_next;
  logic        group_end;
  logic        last_group;
  bank_req_t   next_a;
  bank_req_t   next_b_pair;
  bank_req_t   next_b_single;
  bank_req_t   next_b_write;
  bank_req_t   next_b;

  logic [GROUP_BITS-1:0] next_group;
  logic [1:0]            next_window_lag_phase;
  logic                  next_half;
  logic [2:0]            next_phase_sum;
  logic [6:0]            next_start_offset;

  // A window group starts at word k0 + rotation, so that adjacent taps give
  // the lags k0 to k0 + 15 of one phase.
  assign first_window_word = add_mod127(window_first_lag[8:2], rotation);

  // Words are numbered 128 to a group, and index 127 has no word. A word is
  // asked for while it lies fewer than 16 ahead of the next one consumed.
  assign consume_seq = {cons_group, cons_index};
  assign word_one    = issue_word(issue_index);
  assign word_two    = {word_one[6:2], 1'b1, word_one[0]};
  assign issue_seq   = {issue_group, word_one};
  assign issue_ahead = issue_seq - consume_seq;
  assign room_one    = issue_ahead < SEQ_BITS'(SLOTS);
  assign room_two    = issue_ahead < SEQ_BITS'(SLOTS - 2);
  assign slot_one    = word_one[3:0];
  assign slot_two    = word_two[3:0];
  assign phantom_one = !mode_readback & (word_one == 7'd127);
  assign phantom_two = word_two == 7'd127;

  assign address_one = add_mod127(issue_start_word, word_one);
  assign address_two = add_mod127(issue_start_word, word_two);

  always_comb begin
    if (mode_readback) begin
      request_one = window_access(pass_acc, word_one[5:0], 1'b0, 24'd0);
    end else begin
      request_one = accumulator_read(pass_acc, issue_phase, address_one);
    end
    request_two = accumulator_read(pass_acc, issue_phase, address_two);
    write_request = window_access(!pass_acc, write_lag, 1'b1, write_data);
  end

  // Channel B reads only in a full pass, and writes the window in a window
  // pass. Every candidate is formed before ready arrives, which only selects.
  assign free_a        = !req_a.valid | ready_a;
  assign free_b        = !req_b.valid | ready_b;
  assign can_issue     = active & !issue_done & !flush;
  assign issue_one     = can_issue & room_one;
  assign issue_pair    = issue_one & mode_full & !issue_index[0] & room_two;
  assign issue_side    = issue_one & mode_full;
  assign load_a        = free_a & issue_one;
  assign load_b_pair   = free_a & free_b & issue_pair;
  assign load_b_single = !free_a & free_b & issue_side;
  assign load_b_write  = mode_window & free_b & write_valid & !flush;
  assign write_taken   = load_b_write;
  assign write_idle    = !req_b.valid;

  always_comb begin
    next_a              = request_one;
    next_a.valid        = issue_one & !phantom_one;
    next_b_pair         = request_two;
    next_b_pair.valid   = issue_pair & !phantom_two;
    next_b_single       = request_one;
    next_b_single.valid = issue_side & !phantom_one;
    next_b_write        = write_request;
    next_b_write.valid  = write_valid & !flush;
    if (mode_window) begin
      next_b = next_b_write;
    end else if (free_a) begin
      next_b = next_b_pair;
    end else begin
      next_b = next_b_single;
    end
  end

  assign issue_step = load_a | load_b_single;
  assign index_one  = {1'b0, issue_index} + 8'd1;
  assign index_two  = {1'b0, issue_index} + 8'd2;
  assign index_next = load_b_pair ? index_two : index_one;
  assign group_end  = mode_readback ? index_next[6] : index_next[7];

  always_comb begin
    if (mode_full) begin
      last_group = issue_group == GROUP_BITS'(PASS_GROUPS - 1);
    end else if (mode_window) begin
      last_group = issue_group == GROUP_BITS'(WINDOW_GROUPS - 1);
    end else begin
      last_group = 1'b1;
    end
  end

  // Parameters of the next group. A window group whose phase wraps past 3
  // starts one word later, and the second half of a phase eight words later.
  assign next_group = issue_group + GROUP_BITS'(1);

  always_comb begin
    next_window_lag_phase = next_group[HALF_BITS +: 2];
    next_half             = (HALF_BITS == 1) ? next_group[0] : 1'b0;
    next_phase_sum        = {1'b0, window_phase} + {1'b0, next_window_lag_phase};
    next_start_offset     = {3'b000, next_half, 2'b00, next_phase_sum[2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_done        <= 1'b0;
      issue_group       <= '0;
      issue_index       <= 7'd0;
      issue_phase       <= 2'd0;
      issue_start_word  <= 7'd0;
      window_phase      <= 2'd0;
      window_start_word <= 7'd0;
    end else if (soft_reset) begin
      issue_done        <= 1'b0;
      issue_group       <= '0;
      issue_index       <= 7'd0;
      issue_phase       <= 2'd0;
      issue_start_word  <= 7'd0;
    end else if (any_start) begin
      issue_done        <= 1'b0;
      issue_group       <= '0;
      issue_index       <= 7'd0;
      window_phase      <= window_first_lag[1:0];
      window_start_word <= first_window_word;
      if (start_window) begin
        issue_phase      <= window_first_lag[1:0];
        issue_start_word <= first_window_word;
      end else begin
        issue_phase      <= 2'd0;
        issue_start_word <= 7'd0;
      end
    end else if (issue_step) begin
      if (group_end) begin
        issue_index <= 7'd0;
        if (last_group) begin
          issue_done <= 1'b1;
        end else begin
          issue_group <= next_group;
          if (mode_window) begin
            issue_phase      <= next_phase_sum[1:0];
            issue_start_word <= add_mod127(window_start_word, next_start_offset);
          end else begin
            issue_phase <= next_group[GROUP_BITS-1 -: 2];
          end
        end
      end else begin
        issue_index <= index_next[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel request registers
  // --------------------------------------------------------------------------

  // A refused request is held until granted even when its pass is abandoned.
  // It is then marked dead, and its data are dropped on return.
  logic       live_a;
  logic       live_b;
  logic [3:0] req_slot_a;
  logic [3:0] req_slot_b;
  logic       grant_a;
  logic       grant_b;

  assign grant_a = req_a.valid & ready_a;
  assign grant_b = req_b.valid & ready_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_a      <= '0;
      live_a     <= 1'b0;
      req_slot_a <= 4'd0;
    end else if (soft_reset) begin
      req_a      <= '0;
      live_a     <= 1'b0;
      req_slot_a <= 4'd0;
    end else if (free_a) begin
      req_a      <= next_a;
      live_a     <= issue_one;
      req_slot_a <= slot_one;
    end else if (flush) begin
      live_a <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_b      <= '0;
      live_b     <= 1'b0;
      req_slot_b <= 4'd0;
    end else if (soft_reset) begin
      req_b      <= '0;
      live_b     <= 1'b0;
      req_slot_b <= 4'd0;
    end else if (free_b) begin
      req_b      <= next_b;
      live_b     <= free_a ? issue_pair : issue_side;
      req_slot_b <= free_a ? slot_two : slot_one;
    end else if (flush) begin
      live_b <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Return tags
  // --------------------------------------------------------------------------

  // Reads return exactly five cycles after the grant, so the slot of each
  // read travels down a fixed delay line beside it.
  logic [TAG_STAGES-1:0] tag_valid_a;
  logic [TAG_STAGES-1:0] tag_valid_b;
  logic [3:0]            tag_slot_a [TAG_STAGES];
  logic [3:0]            tag_slot_b [TAG_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_a <= '0;
      tag_valid_b <= '0;
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_slot_a[stage] <= 4'd0;
        tag_slot_b[stage] <= 4'd0;
      end
    end else if (soft_reset | flush) begin
      tag_valid_a <= '0;
      tag_valid_b <= '0;
    end else begin
      tag_valid_a   <= {tag_valid_a[TAG_STAGES-2:0], grant_a & live_a};
      tag_valid_b   <= {tag_valid_b[TAG_STAGES-2:0], grant_b & live_b};
      tag_slot_a[0] <= req_slot_a;
      tag_slot_b[0] <= req_slot_b;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_slot_a[stage] <= tag_slot_a[stage-1];
        tag_slot_b[stage] <= tag_slot_b[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder window
  // --------------------------------------------------------------------------

  logic [31:0]      slot_data [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_from_a;
  logic [SLOTS-1:0] slot_from_b;
  logic [SLOTS-1:0] slot_write;
  logic             consume;
  logic             cons_gap;
  logic [3:0]       consume_slot;
  logic             cons_last_index;
  logic             cons_last_group;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] data;

    assign slot_from_a[slot] = tag_valid_a[TAG_STAGES-1] & (tag_slot_a[TAG_STAGES-1] == 4'(slot));
    assign slot_from_b[slot] = tag_valid_b[TAG_STAGES-1] & (tag_slot_b[TAG_STAGES-1] == 4'(slot));
    assign slot_write[slot]  = slot_from_a[slot] | slot_from_b[slot];

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 32'd0;
      end else if (slot_from_b[slot]) begin
        data <= rsp_b.data;
      end else begin
        data <= rsp_a.data;
      end
    end

    assign slot_data[slot] = data;
  end

  // One idle cycle after the last word of a group clears the lag sums, so
  // that no per-word clear sits in front of the adders.
  assign consume_slot    = consume_seq[3:0];
  assign consume         = active & !cons_done & !cons_gap & slot_valid[consume_slot];
  assign cons_last_index = mode_readback ? (cons_index == 7'd63) : (cons_index == 7'd126);

  always_comb begin
    if (mode_full) begin
      cons_last_group = cons_group == GROUP_BITS'(PASS_GROUPS - 1);
    end else if (mode_window) begin
      cons_last_group = cons_group == GROUP_BITS'(WINDOW_GROUPS - 1);
    end else begin
      cons_last_group = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (soft_reset | flush) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_write[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (consume && (consume_slot == 4'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cons_group <= '0;
      cons_index <= 7'd0;
      cons_done  <= 1'b0;
      cons_gap   <= 1'b0;
    end else if (soft_reset | flush) begin
      cons_group <= '0;
      cons_index <= 7'd0;
      cons_done  <= 1'b0;
      cons_gap   <= 1'b0;
    end else begin
      cons_gap <= consume & cons_last_index;
      if (consume) begin
        if (cons_last_index) begin
          cons_index <= 7'd0;
          if (cons_last_group) begin
            cons_done <= 1'b1;
          end else begin
            cons_group <= cons_group + GROUP_BITS'(1);
          end
        end else begin
          cons_index <= cons_index + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Consumed word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid     <= 1'b0;
      cur_last      <= 1'b0;
      cur_pass_last <= 1'b0;
      cur_group     <= '0;
      cur_word      <= 32'd0;
    end else begin
      cur_valid     <= consume & !soft_reset & !flush;
      cur_last      <= cons_last_index;
      cur_pass_last <= cons_last_index & cons_last_group;
      cur_group     <= cons_group;
      cur_word      <= slot_data[consume_slot];
    end
  end

  assign word_valid = cur_valid & mode_readback;
  assign word_data  = cur_word[23:0];
  assign word_last  = cur_last;

  // --------------------------------------------------------------------------
  // Code register
  // --------------------------------------------------------------------------

  logic                   code_clk;
  logic [CODE_LENGTH-1:0] code_nonzero;
  logic [CODE_LENGTH-1:0] code_negative;

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_nonzero  <= CODE_NONZERO;
      code_negative <= CODE_NEGATIVE;
    end else begin
      code_nonzero  <= {code_nonzero[CODE_LENGTH-2:0], code_nonzero[CODE_LENGTH-1]};
      code_negative <= {code_negative[CODE_LENGTH-2:0], code_negative[CODE_LENGTH-1]};
    end
  end

  // The chips for the next word are registered, so that the lag adders start
  // from flops. A full pass takes taps GROUPS apart, a window pass adjacent taps.
  logic                   window_next;
  logic [CODE_LENGTH-1:0] next_nonzero;
  logic [CODE_LENGTH-1:0] next_negative;
  logic [LAGS-1:0]        tap_nonzero;
  logic [LAGS-1:0]        tap_negative;

  assign window_next   = !soft_reset & (any_start ? start_window : mode_window);
  assign next_nonzero  = shift ? {code_nonzero[CODE_LENGTH-2:0], code_nonzero[CODE_LENGTH-1]} : code_nonzero;
  assign next_negative = shift ? {code_negative[CODE_LENGTH-2:0], code_negative[CODE_LENGTH-1]} : code_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_nonzero  <= '0;
      tap_negative <= '0;
    end else begin
      for (int tap = 0; tap < LAGS; tap++) begin
        if (window_next && (tap < WINDOW_LAGS)) begin
          tap_nonzero[tap]  <= next_nonzero[tap];
          tap_negative[tap] <= next_negative[tap];
        end else begin
          tap_nonzero[tap]  <= next_nonzero[tap * GROUPS];
          tap_negative[tap] <= next_negative[tap * GROUPS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag sums
  // --------------------------------------------------------------------------

  logic        sum_clk;
  logic        sum_clear;
  logic [23:0] sum_i [LAGS];
  logic [23:0] sum_q [LAGS];
  logic [23:0] word_i;
  logic [23:0] word_q;

  assign sum_clear = shadow_load | any_start;
  assign word_i    = {{8{cur_word[15]}}, cur_word[15:0]};
  assign word_q    = {{8{cur_word[31]}}, cur_word[31:16]};

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (apply | sum_clear),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  for (genvar tap = 0; tap < LAGS; tap++) begin : g_lag
    logic [23:0] term_i;
    logic [23:0] term_q;
    logic        carry;
    logic [23:0] lag_sum_i;
    logic [23:0] lag_sum_q;

    assign term_i = {24{tap_nonzero[tap]}} & (word_i ^ {24{tap_negative[tap]}});
    assign term_q = {24{tap_nonzero[tap]}} & (word_q ^ {24{tap_negative[tap]}});
    assign carry  = tap_nonzero[tap] & tap_negative[tap];

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_sum_i <= 24'd0;
        lag_sum_q <= 24'd0;
      end else if (sum_clear) begin
        lag_sum_i <= 24'd0;
        lag_sum_q <= 24'd0;
      end else begin
        lag_sum_i <= lag_sum_i + term_i + {23'd0, carry};
        lag_sum_q <= lag_sum_q + term_q + {23'd0, carry};
      end
    end

    assign sum_i[tap] = lag_sum_i;
    assign sum_q[tap] = lag_sum_q;
  end

  // --------------------------------------------------------------------------
  // Finished group
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] done_group;
  logic [6:0]            done_rotation;
  logic                  done_pass_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load    <= 1'b0;
      done_group     <= '0;
      done_rotation  <= 7'd0;
      done_pass_last <= 1'b0;
    end else if (soft_reset | flush) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= apply & cur_last;
      if (apply & cur_last) begin
        done_group     <= cur_group;
        done_rotation  <= rotation;
        done_pass_last <= cur_pass_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow and drain
  // --------------------------------------------------------------------------

  logic                draining;
  logic [TAP_BITS-1:0] drain_tap;
  logic [6:0]          drain_lag;
  logic [6:0]          drain_offset;
  logic                drain_step;
  logic                shadow_clk;
  logic [23:0]         shadow_i [LAGS];
  logic [23:0]         shadow_q [LAGS];
  logic [1:0]          done_phase;
  logic [1:0]          done_window_lag_phase;
  logic                done_half;
  logic [3:0]          window_tap;
  logic                window_skip;

  // Tap j of a full group gives lag k = j GROUPS - r, r being the rotation at
  // the first word, one above the rotation kept at the last word. Offset 127
  // is the lag that the first group of the phase has already given.
  assign drain_step = draining & (drain_ready | lag_skip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      drain_tap    <= '0;
      drain_lag    <= 7'd0;
      drain_offset <= 7'd0;
    end else if (soft_reset | flush) begin
      draining <= 1'b0;
    end else if (shadow_load) begin
      draining     <= 1'b1;
      drain_tap    <= '0;
      drain_lag    <= 7'd126 - done_rotation;
      drain_offset <= 7'(done_group[OFFSET_BITS-1:0]);
    end else if (drain_step) begin
      if (drain_tap == TAP_BITS'(LAGS - 1)) begin
        draining <= 1'b0;
      end
      drain_tap    <= drain_tap + TAP_BITS'(1);
      drain_lag    <= add_mod127(drain_lag, 7'(GROUPS));
      drain_offset <= drain_offset + 7'(GROUPS);
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | drain_step),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  for (genvar tap = 0; tap < LAGS; tap++) begin : g_shadow
    logic [23:0] next_i;
    logic [23:0] next_q;
    logic [23:0] held_i;
    logic [23:0] held_q;

    if (tap == LAGS - 1) begin : g_end
      assign next_i = 24'd0;
      assign next_q = 24'd0;
    end else begin : g_chain
      assign next_i = shadow_i[tap+1];
      assign next_q = shadow_q[tap+1];
    end

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_i <= 24'd0;
        held_q <= 24'd0;
      end else if (shadow_load) begin
        held_i <= sum_i[tap];
        held_q <= sum_q[tap];
      end else begin
        held_i <= next_i;
        held_q <= next_q;
      end
    end

    assign shadow_i[tap] = held_i;
    assign shadow_q[tap] = held_q;
  end

  // Lag of the drained value: 4k + phase in a full pass, w in a window pass
  assign done_phase            = done_group[GROUP_BITS-1 -: 2];
  assign done_window_lag_phase = done_group[HALF_BITS +: 2];
  assign done_half             = (HALF_BITS == 1) ? done_group[0] : 1'b0;
  assign window_tap            = 4'(drain_tap) + (done_half ? 4'(WINDOW_LAGS) : 4'd0);
  assign window_skip           = (LAGS > WINDOW_LAGS) && (drain_tap >= TAP_BITS'(WINDOW_LAGS));

  assign lag_valid = drain_step;
  assign lag_i     = shadow_i[0];
  assign lag_q     = shadow_q[0];
  assign lag_index = mode_window ? {3'b000, window_tap, done_window_lag_phase} : {drain_lag, done_phase};
  assign lag_skip  = mode_window ? window_skip : (drain_offset == 7'd127);
  assign lag_last  = done_pass_last & (drain_tap == TAP_BITS'(LAGS - 1));

  // --------------------------------------------------------------------------
  // Pass activity
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (soft_reset | stop) begin
      active <= 1'b0;
    end else if (any_start) begin
      active <= 1'b1;
    end else if (cons_done & !cur_valid & !shadow_load & !draining) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  tag_a_returns : assert property (@(posedge clk) disable iff (!rst_n) !tag_valid_a[TAG_STAGES-1] || rsp_a.valid);
  tag_b_returns : assert property (@(posedge clk) disable iff (!rst_n) !tag_valid_b[TAG_STAGES-1] || rsp_b.valid);
  drain_in_time : assert property (@(posedge clk) disable iff (!rst_n) !(shadow_load && draining));

endmodule
