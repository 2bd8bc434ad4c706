// -----------------------------------------------------------------------------
// pcc_fir.sv : complex FIR, tap and history registers, estimate
// -----------------------------------------------------------------------------

module pcc_fir
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // taps from the store phase
  input  logic                     tap_valid,
  input  logic [2:0]               tap_word,
  input  logic [63:0]              tap_data,
  output tap_t [NUM_TAPS-1:0]      taps,

  // history: hist[k] is u(t + 1 - k) in the period of sample t, after cycle 0
  input  tap_t                     u_next,
  input  logic                     shift,
  output tap_t [NUM_TAPS+1:0]      hist,

  // estimate of sample t + 2, started in cycle 6 of the period of sample t
  input  logic                     start,
  output logic signed [COMP_W-1:0] est_i,
  output logic signed [COMP_W-1:0] est_q,

  output logic                     busy
);

  localparam int STEPS = 8;
  localparam int ACC_BITS = 38;

  logic                        running;
  logic [2:0]                  step;
  logic                        fetch_first;
  logic                        mult_valid;
  logic                        mult_first;
  logic                        acc_last;
  logic                        mult_last;
  logic                        fetch_last;
  logic                        fetch_valid;
  tap_t [FIR_LANES-1:0]        op_tap;
  tap_t [FIR_LANES-1:0]        op_ref;
  logic signed [31:0]          prod_ii [FIR_LANES];
  logic signed [31:0]          prod_qq [FIR_LANES];
  logic signed [31:0]          prod_iq [FIR_LANES];
  logic signed [31:0]          prod_qi [FIR_LANES];
  logic signed [ACC_BITS-1:0]  acc_i;
  logic signed [ACC_BITS-1:0]  acc_q;
  logic signed [ACC_BITS-1:0]  term_i;
  logic signed [ACC_BITS-1:0]  term_q;
  logic signed [ACC_BITS-1:0]  base_i;
  logic signed [ACC_BITS-1:0]  base_q;
  tap_t [NUM_TAPS+2:0]         ext;

  // ---------------------------------------------------------------------------
  // Taps
  // ---------------------------------------------------------------------------

  logic taps_clk;

  pcc_clock_gate u_taps_gate (
    .clk     (clk),
    .enable  (tap_valid),
    .scan_en (scan_en),
    .gclk    (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (k / 2 == int'(tap_word)) begin
          taps[k] <= tap_data[32 * (k % 2) +: 32];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  logic hist_clk;

  pcc_clock_gate u_hist_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist <= '0;
    end else begin
      hist <= {hist[NUM_TAPS:0], u_next};
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch: tap k on lane k div 8 in step k mod 8. Steps 0 to 2 fall before
  // the history shift at the end of cycle 0, so they read one place lower.
  // ---------------------------------------------------------------------------

  assign ext = {hist, u_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      step        <= '0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last  <= 1'b0;
      op_tap      <= '0;
      op_ref      <= '0;
    end else begin
      fetch_valid <= start || running;
      fetch_first <= start;
      fetch_last  <= running && step == 3'(STEPS - 1);
      if (start) begin
        running <= 1'b1;
        step    <= 3'd1;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          running <= 1'b0;
        end
      end
      for (int lane = 0; lane < FIR_LANES; lane++) begin
        for (int s = 0; s < STEPS; s++) begin
          if ((start ? 0 : int'(step)) == s) begin
            if (lane * STEPS + s < NUM_TAPS) begin
              op_tap[lane] <= taps[lane * STEPS + s];
              op_ref[lane] <= ext[lane * STEPS + s + (s >= 3 ? 1 : 0)];
            end else begin
              op_tap[lane] <= '0;
              op_ref[lane] <= '0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_first <= 1'b0;
      mult_last  <= 1'b0;
      for (int lane = 0; lane < FIR_LANES; lane++) begin
        prod_ii[lane] <= '0;
        prod_qq[lane] <= '0;
        prod_iq[lane] <= '0;
        prod_qi[lane] <= '0;
      end
    end else begin
      mult_valid <= fetch_valid;
      mult_first <= fetch_first;
      mult_last  <= fetch_last;
      if (fetch_valid) begin
        for (int lane = 0; lane < FIR_LANES; lane++) begin
          prod_ii[lane] <= op_tap[lane].i * op_ref[lane].i;
          prod_qq[lane] <= op_tap[lane].q * op_ref[lane].q;
          prod_iq[lane] <= op_tap[lane].i * op_ref[lane].q;
          prod_qi[lane] <= op_tap[lane].q * op_ref[lane].i;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate, starting from the rounding constant 2^17
  // ---------------------------------------------------------------------------

  always_comb begin
    term_i = '0;
    term_q = '0;
    for (int lane = 0; lane < FIR_LANES; lane++) begin
      term_i = term_i + ACC_BITS'(prod_ii[lane]) - ACC_BITS'(prod_qq[lane]);
      term_q = term_q + ACC_BITS'(prod_iq[lane]) + ACC_BITS'(prod_qi[lane]);
    end
  end

  assign base_i = mult_first ? ACC_BITS'(1 <<< 17) : acc_i;
  assign base_q = mult_first ? ACC_BITS'(1 <<< 17) : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i     <= '0;
      acc_q     <= '0;
      acc_last  <= 1'b0;
    end else begin
      acc_last  <= mult_last;
      if (mult_valid) begin
        acc_i <= base_i + term_i;
        acc_q <= base_q + term_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate: sat12 of the accumulator shifted right by 18
  // ---------------------------------------------------------------------------

  localparam logic signed [ACC_BITS-19:0] EST_MAX = 2047;
  localparam logic signed [ACC_BITS-19:0] EST_MIN = -2048;

  function automatic logic signed [COMP_W-1:0] sat_est(input logic signed [ACC_BITS-19:0] shifted);
    if (shifted > EST_MAX) begin
      return EST_MAX[COMP_W-1:0];
    end
    if (shifted < EST_MIN) begin
      return EST_MIN[COMP_W-1:0];
    end
    return shifted[COMP_W-1:0];
  endfunction

  logic est_clk;

  pcc_clock_gate u_est_gate (
    .clk     (clk),
    .enable  (acc_last),
    .scan_en (scan_en),
    .gclk    (est_clk)
  );

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_i <= '0;
      est_q <= '0;
    end else begin
      est_i <= sat_est(acc_i[ACC_BITS-1:18]);
      est_q <= sat_est(acc_q[ACC_BITS-1:18]);
    end
  end

  assign busy = start || running || fetch_valid || mult_valid || acc_last;

  // The estimate must hold from one sample's last product to the next, and
  // the taps' gate must open only with a tap word
  est_held_after_last : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !acc_last |=> $stable({est_i, est_q}) || {est_i, est_q} == '0
  );

  taps_clocked_only_with_word : assert property (
    @(posedge taps_clk) disable iff (rst_n !== 1'b1) tap_valid || scan_en
  );

endmodule
