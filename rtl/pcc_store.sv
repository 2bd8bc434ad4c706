// -----------------------------------------------------------------------------
// pcc_store.sv : tap and slot stores, arbitration and initialization
// -----------------------------------------------------------------------------

module pcc_store
  import pcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                core_ready,

  // load store phase, from the scheduler
  input  logic                ld_start,
  input  logic [5:0]          ld_slot,
  output logic                ld_rec_valid,
  output slot_record_t        ld_rec,
  output logic                ld_tap_valid,
  output logic [2:0]          ld_tap_word,
  output logic [63:0]         ld_tap_data,
  output logic                ld_done,

  // write-back, from the solver
  input  logic                wb_req,
  input  logic [5:0]          wb_slot,
  input  tap_t [NUM_TAPS-1:0] wb_taps,
  input  slot_record_t        wb_record,
  output logic                wb_done,

  // indirect access, memories 4 and 5
  input  logic                mem_req,
  input  logic                mem_write,
  input  logic [2:0]          mem_sel,
  input  logic [8:0]          mem_word,
  input  logic [63:0]         mem_wdata,
  output logic                mem_done,
  output logic [63:0]         mem_rdata,

  // clock request
  output logic                busy
);

endmodule
