// -----------------------------------------------------------------------------
// pcc_solver_lane.sv : four registered multipliers of one solver lane
// -----------------------------------------------------------------------------

module pcc_solver_lane (
  input  logic               clk,
  input  logic               enable,

  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  input  logic signed [19:0] a2,
  input  logic signed [17:0] b2,
  input  logic signed [19:0] a3,
  input  logic signed [17:0] b3,

  output logic signed [34:0] p0,
  output logic signed [34:0] p1,
  output logic signed [36:0] p2,
  output logic signed [36:0] p3
);

  // The b operand is a tap (16 bits) or the reciprocal (at most 2^16), so
  // each product fits one bit less than the full width.
  always_ff @(posedge clk) begin
    if (enable) begin
      p0 <= 35'(a0 * b0);
      p1 <= 35'(a1 * b1);
      p2 <= 37'(a2 * b2);
      p3 <= 37'(a3 * b3);
    end
  end

endmodule
