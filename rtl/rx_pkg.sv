// ============================================================================
// rx_pkg.sv : shared sizes and bus types
// ============================================================================

package rx_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int CORR_LAGS     = 16;
  localparam int BLOCK_SYMBOLS = 44;
  localparam int CODE_LENGTH   = 127;
  localparam int SYMBOL_CHIPS  = 508;
  localparam int NUM_LANES     = 5;
  localparam int NUM_BANKS     = 8;
  localparam int NUM_CHANNELS  = 5;
  localparam int QUEUE_WORDS   = 3072;
  localparam int RING_WORDS    = 512;

  // ---------------------------------------------------------------- carrier search
  localparam int BIN_STEP      = 751;
  localparam int MAX_BINS      = 13;

  // ---------------------------------------------------------------- crossbar channels
  localparam int CH_CORR_A = 0;
  localparam int CH_CORR_B = 1;
  localparam int CH_DEMOD  = 2;
  localparam int CH_DEC    = 3;
  localparam int CH_HOST   = 4;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  bank;
    logic [8:0]  row;
    logic [31:0] data;
  } bank_req_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } bank_rsp_t;

  // ---------------------------------------------------------------- soft reset copies
  localparam int RESET_CAPTURE = 0;
  localparam int RESET_SEARCH  = 1;
  localparam int RESET_LANES   = 2;
  localparam int RESET_CORR    = 3;
  localparam int RESET_DEMOD   = 4;
  localparam int RESET_DEC     = 5;
  localparam int RESET_POOL    = 6;
  localparam int RESET_COPIES  = 7;

  // ---------------------------------------------------------------- sample stream
  typedef struct packed {
    logic signed [6:0] i;
    logic signed [6:0] q;
  } sample_t;

  typedef struct packed {
    logic          valid;
    logic [39:0]   chip_count;
    logic [8:0]    position;
    sample_t [4:0] samples;
    logic [23:0]   freq;
  } stream_t;

endpackage
