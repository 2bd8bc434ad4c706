// -----------------------------------------------------------------------------
// pcc_reset_sync.sv : reset asserted and released on clock edges
// -----------------------------------------------------------------------------

module pcc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // The second stage has no clear, so the reset also asserts at a clock
  // edge. Every register, and so every output, then changes only after an
  // edge, and an abutted neighbour never captures a sample half cleared.
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // scan drives every flop's reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
