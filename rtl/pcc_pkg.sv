// -----------------------------------------------------------------------------
// pcc_pkg.sv : sizes, formats and hand-off types of gorzow_pcc
// -----------------------------------------------------------------------------

package pcc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int NUM_TAPS      = 6;
  localparam int CENTRE_TAP    = NUM_TAPS / 2;
  localparam int FIR_LANES     = (NUM_TAPS + 7) / 8;
  localparam int TAP_WORDS     = (NUM_TAPS + 1) / 2;
  localparam int QUEUE_DEPTH   = 8;
  localparam int NUM_SLOTS     = 64;
  localparam int WINDOW_SIZE   = 2048;
  localparam int GUARD_SAMPLES = 24;
  localparam int LOAD_LEAD     = 16;
  localparam int SWEEPS        = 4;
  localparam int SCAN_CHAINS   = 12;

  // smallest lane count with 4N (ceil((N-1)/LS) + 2) <= 160
  function automatic int solver_lanes(input int taps);
    for (int lanes = 1; lanes < taps; lanes++) begin
      if (4 * taps * ((taps - 1 + lanes - 1) / lanes + 2) <= 160) begin
        return lanes;
      end
    end
    return taps - 1;
  endfunction

  localparam int SOLVER_LANES = solver_lanes(NUM_TAPS);
  localparam int UPDATE_CLOCKS = (NUM_TAPS - 1 + SOLVER_LANES - 1) / SOLVER_LANES + 2;

  // ---------------------------------------------------------------------------
  // Solver stage clocks
  // ---------------------------------------------------------------------------

  localparam int T_COPY   = (2 * NUM_TAPS + 2 > 20) ? 2 * NUM_TAPS + 2 : 20;
  localparam int T_CORE   = (NUM_TAPS + SOLVER_LANES - 1) / SOLVER_LANES + 3
                            + SWEEPS * NUM_TAPS * UPDATE_CLOCKS;
  localparam int T_DERIVE = 48;
  localparam int T_WB     = TAP_WORDS + 1;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam int COMP_W  = 12;
  localparam int REF_W   = 16;
  localparam int TAP_W   = 16;
  localparam int ACC_W   = 40;
  localparam int DELAY_W = 10;
  localparam int RESID_W = 36;

  typedef struct packed {
    logic signed [TAP_W-1:0] q;
    logic signed [TAP_W-1:0] i;
  } tap_t;

  typedef struct packed {
    logic signed [ACC_W-1:0] q;
    logic signed [ACC_W-1:0] i;
  } acc_t;

  // status flags, in beat order (bit 14 upwards)
  typedef struct packed {
    logic slip;
    logic not_estimated;
    logic underflow;
    logic guard;
    logic late;
  } stat_flags_t;

  // burst context handed to the solver with the accumulators
  typedef struct packed {
    tap_t [NUM_TAPS-1:0]        taps;
    logic [RESID_W-1:0]         resid_energy;
    logic signed [DELAY_W-1:0]  delay;
    logic [31:0]                t0;
    logic [5:0]                 slot;
    logic                       underflow;
    logic                       slip;
    logic                       adapt_en;
  } burst_ctx_t;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MEM_TAP  = 3'd4;
  localparam logic [2:0] MEM_SLOT = 3'd5;

  typedef struct packed {
    logic [17:0]               zero;
    logic [9:0]                phase;
    logic [11:0]               gain;
    logic                      used;
    logic [12:0]               resid_power;
    logic signed [DELAY_W-1:0] delay;
  } slot_record_t;

  typedef struct packed {
    logic [12:0]               resid_power;
    logic [9:0]                phase;
    logic [11:0]               gain;
    logic signed [DELAY_W-1:0] delay;
    stat_flags_t               flags;
    logic [7:0]                t0_low;
    logic [5:0]                slot;
  } stat_beat_t;

endpackage
