// -----------------------------------------------------------------------------
// pcc_reset_sync.sv : reset with asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module pcc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  pcc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_sync)
  );

  // scan drives every flop's reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
