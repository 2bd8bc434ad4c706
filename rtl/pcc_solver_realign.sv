// -----------------------------------------------------------------------------
// pcc_solver_realign.sv : tap re-alignment with the interpolator table
// -----------------------------------------------------------------------------

module pcc_solver_realign
  import pcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic [5:0]          phase,
  input  logic signed [5:0]   shift,
  input  tap_t [NUM_TAPS-1:0] taps,
  output logic                write,
  output logic [$clog2(NUM_TAPS)-1:0] write_index,
  output logic                write_q,
  output logic [15:0]         write_value
);

  localparam int N       = NUM_TAPS;
  localparam int INDEX_W = $clog2(N);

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

  function automatic logic [64*64-1:0] build_table();
    logic [64*64-1:0] rows;
    for (int f = 0; f < 64; f++) begin
      for (int m = 0; m < 4; m++) begin
        rows[(f * 4 + m) * 16 +: 16] = lagrange(f, m);
      end
    end
    return rows;
  endfunction

  localparam logic [64*64-1:0] COEF_TABLE = build_table();

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic                      running;
  logic [INDEX_W-1:0]        count;
  logic                      component;
  logic                      sum;
  logic [3:0][15:0]          coef;
  logic signed [5:0]         offset;
  logic                      descending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      count     <= '0;
      component <= 1'b0;
      sum       <= 1'b0;
    end else begin
      sum <= running;
      if (load) begin
        running   <= 1'b1;
        count     <= '0;
        component <= 1'b0;
      end else if (running) begin
        if (count == INDEX_W'(N - 1)) begin
          count     <= '0;
          component <= 1'b1;
          running   <= !component;
        end else begin
          count <= count + INDEX_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      coef       <= COEF_TABLE[phase * 64 +: 64];
      offset     <= shift;
      descending <= shift <= 6'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Operands: one component of taps k + offset - 2 .. k + offset + 1
  // ---------------------------------------------------------------------------

  // The taps are re-aligned in place, all I parts and then all Q parts. A
  // part written two steps back is already new when read, so the order runs
  // away from the parts still to be read: upwards when the offset is
  // positive, downwards otherwise.
  logic [INDEX_W-1:0] tap;
  logic [3:0][15:0]   operand;

  assign tap = descending ? INDEX_W'(N - 1) - count : count;

  always_ff @(posedge clk) begin
    if (running) begin
      for (int m = 0; m < 4; m++) begin
        operand[m] <= '0;
        for (int p = 0; p < N; p++) begin
          if (int'(tap) + int'(offset) - 2 + m == p) begin
            operand[m] <= component ? taps[p].q : taps[p].i;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_index <= tap;
    write_q     <= component;
  end

  // ---------------------------------------------------------------------------
  // Multiply, sum and round
  // ---------------------------------------------------------------------------

  logic signed [32:0] total;
  logic signed [18:0] rounded;

  always_comb begin
    total = 33'sd8192;
    for (int m = 0; m < 4; m++) begin
      total = total + 33'($signed(coef[m]) * $signed(operand[m]));
    end
    rounded = 19'(total >>> 14);
    if (rounded > 19'sd32767) begin
      write_value = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      write_value = 16'h8000;
    end else begin
      write_value = rounded[15:0];
    end
  end

  assign write = sum;

endmodule
