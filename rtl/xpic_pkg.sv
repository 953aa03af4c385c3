// -----------------------------------------------------------------------------
// xpic_pkg.sv : parameters, formats and types of the canceller
// -----------------------------------------------------------------------------

package xpic_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int LANES       = 4;
  localparam int SOLVE_LANES = LANES / 2;

  // ---------------------------------------------------------------------------
  // Sample, tap and symbol formats
  // ---------------------------------------------------------------------------

  localparam int SAMPLE_W   = 12;
  localparam int TAP_W      = 16;
  localparam int TAP_FRAC   = 13;
  localparam int SYMBOL_W   = 16;
  localparam int RING       = 2048;
  localparam int RING_W     = 11;
  localparam int TIME_W     = 32;
  localparam int TAPS       = 48;
  localparam int PATH_TAPS  = 12;
  localparam int WIN_OFFSET = -4;

  // ---------------------------------------------------------------------------
  // Burst timing in symbols
  // ---------------------------------------------------------------------------

  localparam int UW_LEN    = 64;
  localparam int DECIDE    = 448;
  localparam int DESC_LEAD = 576;
  localparam int MAX_LEN   = 512;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  localparam int DESC_START_LSB  = 0;
  localparam int DESC_FRAME_LSB  = 24;
  localparam int DESC_UW_LSB     = 26;
  localparam int DESC_LENGTH_LSB = 28;
  localparam int DESC_ID_LSB     = 38;

  // ---------------------------------------------------------------------------
  // Pair record, aligner to solve to filter
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic              h_valid;
    logic              v_valid;
    logic [TIME_W-1:0] h_start;
    logic [TIME_W-1:0] v_start;
    logic [9:0]        h_length;
    logic [9:0]        v_length;
    logic [13:0]       h_id;
    logic [13:0]       v_id;
    logic [1:0]        h_uw;
    logic [1:0]        v_uw;
  } pair_t;

  // ---------------------------------------------------------------------------
  // Clock-gating regions
  // ---------------------------------------------------------------------------

  localparam int REGION_CAPTURE = 0;
  localparam int REGION_SOLVE   = 1;
  localparam int REGION_FILTER  = 2;
  localparam int REGION_OUTPUT  = 3;
  localparam int REGIONS        = 4;

endpackage
