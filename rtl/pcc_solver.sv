// -----------------------------------------------------------------------------
// pcc_solver.sv : normal-equation solver, derive and write-back
// -----------------------------------------------------------------------------

module pcc_solver
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // hand-off from the correlators
  input  logic                          ho_valid,
  input  burst_ctx_t                    ho_ctx,
  output logic [$clog2(2*NUM_TAPS)-1:0] ho_sel,
  input  acc_t                          ho_acc,
  output logic                          ho_release,

  // write-back to the stores
  output logic                          wb_req,
  output logic [5:0]                    wb_slot,
  output tap_t [NUM_TAPS-1:0]           wb_taps,
  output slot_record_t                  wb_record,
  input  logic                          wb_done,

  // status beat
  output logic                          stat_valid,
  output stat_beat_t                    stat_beat,

  // clock request for the solver domain
  output logic                          busy
);

  // ---------------------------------------------------------------------------
  // Stage hand-over
  // ---------------------------------------------------------------------------

  logic copy_full;
  logic copy_occupied;
  logic core_take;
  logic core_full;
  logic core_running;
  logic derive_take;
  logic derive_occupied;

  assign derive_take = core_full && !derive_occupied;
  assign core_take   = copy_full && !core_running && (!core_full || derive_take);
  assign busy        = ho_valid || copy_occupied || core_running || core_full || derive_occupied || stat_valid;

  // ---------------------------------------------------------------------------
  // Copy
  // ---------------------------------------------------------------------------

  logic [NUM_TAPS-1:1][35:0]  copy_rn;
  logic [NUM_TAPS-1:0][39:0]  copy_pn;
  logic [16:0]                copy_inv;
  tap_t [NUM_TAPS-1:0]        copy_taps;
  logic signed [DELAY_W-1:0]  copy_delay;
  logic [5:0]                 copy_slot;
  logic [7:0]                 copy_t0_low;
  logic [12:0]                copy_resid_power;
  logic                       copy_underflow;
  logic                       copy_slip;
  logic                       copy_adapt_en;
  logic                       copy_estimated;

  pcc_solver_copy u_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .ho_valid    (ho_valid),
    .ho_ctx      (ho_ctx),
    .ho_sel      (ho_sel),
    .ho_acc      (ho_acc),
    .ho_release  (ho_release),
    .take        (core_take),
    .full        (copy_full),
    .occupied    (copy_occupied),
    .rn          (copy_rn),
    .pn          (copy_pn),
    .inv         (copy_inv),
    .taps        (copy_taps),
    .delay       (copy_delay),
    .slot        (copy_slot),
    .t0_low      (copy_t0_low),
    .resid_power (copy_resid_power),
    .underflow   (copy_underflow),
    .slip        (copy_slip),
    .adapt_en    (copy_adapt_en),
    .estimated   (copy_estimated)
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  tap_t [NUM_TAPS-1:0]        core_taps;
  logic signed [DELAY_W-1:0]  core_delay;
  logic [5:0]                 core_slot;
  logic [7:0]                 core_t0_low;
  logic [12:0]                core_resid_power;
  logic                       core_underflow;
  logic                       core_slip;
  logic                       core_adapt_en;
  logic                       core_estimated;

  pcc_solver_core u_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .take             (core_take),
    .copy_rn          (copy_rn),
    .copy_pn          (copy_pn),
    .copy_inv         (copy_inv),
    .copy_taps        (copy_taps),
    .copy_delay       (copy_delay),
    .copy_slot        (copy_slot),
    .copy_t0_low      (copy_t0_low),
    .copy_resid_power (copy_resid_power),
    .copy_underflow   (copy_underflow),
    .copy_slip        (copy_slip),
    .copy_adapt_en    (copy_adapt_en),
    .copy_estimated   (copy_estimated),
    .release_result   (derive_take),
    .full             (core_full),
    .running          (core_running),
    .taps             (core_taps),
    .delay            (core_delay),
    .slot             (core_slot),
    .t0_low           (core_t0_low),
    .resid_power      (core_resid_power),
    .underflow        (core_underflow),
    .slip             (core_slip),
    .adapt_en         (core_adapt_en),
    .estimated        (core_estimated)
  );

  // ---------------------------------------------------------------------------
  // Derive, write-back and status
  // ---------------------------------------------------------------------------

  pcc_solver_derive u_derive (
    .clk              (clk),
    .rst_n            (rst_n),
    .take             (derive_take),
    .occupied         (derive_occupied),
    .core_taps        (core_taps),
    .core_delay       (core_delay),
    .core_slot        (core_slot),
    .core_t0_low      (core_t0_low),
    .core_resid_power (core_resid_power),
    .core_underflow   (core_underflow),
    .core_slip        (core_slip),
    .core_adapt_en    (core_adapt_en),
    .core_estimated   (core_estimated),
    .wb_req           (wb_req),
    .wb_slot          (wb_slot),
    .wb_taps          (wb_taps),
    .wb_record        (wb_record),
    .wb_done          (wb_done),
    .stat_valid       (stat_valid),
    .stat_beat        (stat_beat)
  );

endmodule
