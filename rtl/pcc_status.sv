// -----------------------------------------------------------------------------
// pcc_status.sv : status beat merge and east launch
// -----------------------------------------------------------------------------

module pcc_status
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drop_valid,
  input  stat_beat_t  drop_beat,
  input  logic        solve_valid,
  input  stat_beat_t  solve_beat,

  output logic        e_stat_valid,
  output logic [63:0] e_stat_data
);

endmodule
