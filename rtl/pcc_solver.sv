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

endmodule
