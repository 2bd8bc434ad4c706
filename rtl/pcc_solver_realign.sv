// -----------------------------------------------------------------------------
// pcc_solver_realign.sv : interpolator table and re-alignment accumulators
// -----------------------------------------------------------------------------

module pcc_solver_realign
  import pcc_pkg::*;
(
  input  logic       clk,

  // operand and coefficient, one clock ahead of their product
  input  logic [5:0] fraction,
  input  logic [1:0] node,
  input  tap_t       operand,

  input  logic       first,
  output tap_t       value
);

  // ---------------------------------------------------------------------------
  // Coefficient table
  // ---------------------------------------------------------------------------

  // cubic Lagrange weights on nodes -2 .. 1 at -f/64, times 2^14, rounded
  // half up in exact integer arithmetic
  function automatic logic [15:0] lagrange(input int f, input int m);
    int numerator;
    int denominator;
    int quotient;
    numerator   = 1;
    denominator = 1;
    for (int j = 0; j < 4; j++) begin
      if (j != m) begin
        numerator   = numerator * (-f - 64 * (j - 2));
        denominator = denominator * (m - j);
      end
    end
    numerator   = numerator + 8 * denominator;
    denominator = 16 * denominator;
    if (denominator < 0) begin
      numerator   = -numerator;
      denominator = -denominator;
    end
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) begin
      quotient = quotient - 1;
    end
    return 16'(quotient);
  endfunction

  // The nodes are symmetric about -1/2, so row 64 - f is row f reversed and
  // only rows 0 .. 32 are held. Rows above 32 are zero and never read.
  function automatic logic [256*16-1:0] build_table();
    logic [256*16-1:0] rows;
    rows = '0;
    for (int f = 0; f <= 32; f++) begin
      for (int m = 0; m < 4; m++) begin
        rows[(f * 4 + m) * 16 +: 16] = lagrange(f, m);
      end
    end
    return rows;
  endfunction

  localparam logic [256*16-1:0] COEF_TABLE = build_table();

  logic [5:0] row;
  logic [1:0] column;

  assign row    = (fraction > 6'd32) ? 6'(7'd64 - 7'(fraction)) : fraction;
  assign column = (fraction > 6'd32) ? ~node : node;

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic signed [15:0] coef;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;

  always_ff @(posedge clk) begin
    coef      <= COEF_TABLE[{row, column} * 16 +: 16];
    operand_i <= operand.i;
    operand_q <= operand.q;
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate, I and Q side by side
  // ---------------------------------------------------------------------------

  // A row's weights sum to at most 20,480 in magnitude, so four products and
  // the rounding constant stay below 2^30.
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;

  // The operands and accumulators run free. A sum is read only in the
  // clock after its last node, before it is overwritten.
  always_ff @(posedge clk) begin
    acc_i <= (first ? 32'sd8192 : acc_i) + 32'(coef * operand_i);
    acc_q <= (first ? 32'sd8192 : acc_q) + 32'(coef * operand_q);
  end

  // ---------------------------------------------------------------------------
  // Round
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_part(input logic signed [31:0] total);
    logic signed [17:0] rounded;
    rounded = 18'(total >>> 14);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign value.i = round_part(acc_i);
  assign value.q = round_part(acc_q);

endmodule
