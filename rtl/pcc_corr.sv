// -----------------------------------------------------------------------------
// pcc_corr.sv : autocorrelation and cross-correlation accumulators
// -----------------------------------------------------------------------------

module pcc_corr
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // sample t, started in cycle 1 of its period; lag l is fetched in the
  // clock l mod 8 after the start and accumulated 3 clocks later
  input  logic                          start,
  input  tap_t [NUM_TAPS+1:0]           hist,
  input  logic signed [COMP_W-1:0]      r_i,
  input  logic signed [COMP_W-1:0]      r_q,

  // hand-off registers
  input  logic                          ho_valid,
  input  logic                          ho_release,
  input  logic [$clog2(2*NUM_TAPS)-1:0] ho_sel,
  output acc_t                          ho_acc,

  output logic                          busy
);

  localparam int STEPS = 8;
  localparam int LANES = FIR_LANES;

  logic                     running;
  logic [2:0]               step;
  logic                     fetch_valid;
  logic [2:0]               fetch_step;
  logic                     mult_valid;
  logic [2:0]               mult_step;
  logic                     sum_valid;
  logic [2:0]               sum_step;

  // three real products per complex product, from
  //   Re = b.i (a.i + a.q) - a.q (b.i - b.q),  Im = b.i (a.i + a.q) + a.i (-b.i - b.q)
  logic signed [REF_W-1:0]  op_u_i;
  logic signed [REF_W-1:0]  op_u_q;
  logic signed [REF_W:0]    op_u_sum;
  logic signed [COMP_W-1:0] op_r_i;
  logic signed [COMP_W-1:0] op_r_q;
  logic signed [COMP_W:0]   op_r_sum;
  logic signed [REF_W-1:0]  lag_i [LANES];
  logic signed [REF_W+1:0]  lag_neg_sum [LANES];
  logic signed [REF_W:0]    lag_diff [LANES];
  tap_t [LANES-1:0]         lag_next;

  logic signed [32:0]       uu_common [LANES];
  logic signed [32:0]       uu_imag [LANES];
  logic signed [32:0]       uu_real [LANES];
  logic signed [28:0]       ru_common [LANES];
  logic signed [28:0]       ru_imag [LANES];
  logic signed [28:0]       ru_real [LANES];

  logic signed [27:0]       term_r_i [LANES];
  logic signed [27:0]       term_r_q [LANES];
  logic signed [27:0]       term_p_i [LANES];
  logic signed [27:0]       term_p_q [LANES];

  acc_t [NUM_TAPS-1:0]      acc_r;
  acc_t [NUM_TAPS-1:0]      acc_p;
  acc_t [LANES-1:0]         sum_r;
  acc_t [LANES-1:0]         sum_p;

  // ---------------------------------------------------------------------------
  // Fetch. All eight steps fall between the history shift that brings in
  // u(t) and the next one, so lag l is always hist[l + 1].
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lag_next[lane] = '0;
      for (int s = 0; s < STEPS; s++) begin
        if ((start ? 0 : int'(step)) == s && lane * STEPS + s < NUM_TAPS) begin
          lag_next[lane] = hist[lane * STEPS + s + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      step        <= '0;
      fetch_valid <= 1'b0;
      fetch_step  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lag_i[lane]       <= '0;
        lag_neg_sum[lane] <= '0;
        lag_diff[lane]    <= '0;
      end
    end else begin
      fetch_valid <= start || running;
      fetch_step  <= start ? 3'd0 : step;
      if (start) begin
        running  <= 1'b1;
        step     <= 3'd1;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          running <= 1'b0;
        end
      end
      if (start || running) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lag_i[lane]       <= lag_next[lane].i;
          // one bit wider than the other sums: -(-32768) - (-32768) is +65536
          lag_neg_sum[lane] <= -(REF_W+2)'(lag_next[lane].i) - (REF_W+2)'(lag_next[lane].q);
          lag_diff[lane]    <= (REF_W+1)'(lag_next[lane].i) - (REF_W+1)'(lag_next[lane].q);
        end
      end
    end
  end

  // Operands of a sample's correlation, clocked only at its start
  logic op_clk;

  pcc_clock_gate u_op_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_u_i   <= '0;
      op_u_q   <= '0;
      op_u_sum <= '0;
      op_r_i   <= '0;
      op_r_q   <= '0;
      op_r_sum <= '0;
    end else begin
      op_u_i   <= hist[1].i;
      op_u_q   <= hist[1].q;
      op_u_sum <= (REF_W+1)'(hist[1].i) + (REF_W+1)'(hist[1].q);
      op_r_i   <= r_i;
      op_r_q   <= r_q;
      op_r_sum <= (COMP_W+1)'(r_i) + (COMP_W+1)'(r_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_step  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        uu_common[lane] <= '0;
        uu_imag[lane]   <= '0;
        uu_real[lane]   <= '0;
        ru_common[lane] <= '0;
        ru_imag[lane]   <= '0;
        ru_real[lane]   <= '0;
      end
    end else begin
      mult_valid <= fetch_valid;
      mult_step  <= fetch_step;
      if (fetch_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          uu_common[lane] <= lag_i[lane] * op_u_sum;
          uu_imag[lane]   <= op_u_i * lag_neg_sum[lane];
          uu_real[lane]   <= op_u_q * lag_diff[lane];
          ru_common[lane] <= lag_i[lane] * op_r_sum;
          ru_imag[lane]   <= op_r_i * lag_neg_sum[lane];
          ru_real[lane]   <= op_r_q * lag_diff[lane];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Terms: each bracket summed exactly, then shifted once
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_step  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        term_r_i[lane] <= '0;
        term_r_q[lane] <= '0;
        term_p_i[lane] <= '0;
        term_p_q[lane] <= '0;
      end
    end else begin
      sum_valid <= mult_valid;
      sum_step  <= mult_step;
      if (mult_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          term_r_i[lane] <= 28'((34'(uu_common[lane]) - 34'(uu_real[lane])) >>> 5);
          term_r_q[lane] <= 28'((34'(uu_common[lane]) + 34'(uu_imag[lane])) >>> 5);
          term_p_i[lane] <= 28'((30'(ru_common[lane]) - 30'(ru_real[lane])) >>> 1);
          term_p_q[lane] <= 28'((30'(ru_common[lane]) + 30'(ru_imag[lane])) >>> 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators, held once the copy stage has read them, cleared by the release
  // ---------------------------------------------------------------------------

  // one adder per component and lane, on the accumulator of this step's lag
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_r[lane] = '0;
      sum_p[lane] = '0;
      for (int s = 0; s < STEPS; s++) begin
        if (lane * STEPS + s < NUM_TAPS && int'(sum_step) == s) begin
          sum_r[lane] = acc_r[lane * STEPS + s];
          sum_p[lane] = acc_p[lane * STEPS + s];
        end
      end
      sum_r[lane].i = sum_r[lane].i + ACC_W'(term_r_i[lane]);
      sum_r[lane].q = sum_r[lane].q + ACC_W'(term_r_q[lane]);
      sum_p[lane].i = sum_p[lane].i + ACC_W'(term_p_i[lane]);
      sum_p[lane].q = sum_p[lane].q + ACC_W'(term_p_q[lane]);
    end
  end

  // One gate for each tap, open in the tap's step and at the release
  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_acc
    logic acc_add;
    logic acc_load;
    logic acc_clk;
    acc_t acc_r_q;
    acc_t acc_p_q;

    assign acc_add  = sum_valid && int'(sum_step) == k % STEPS;
    assign acc_load = ho_release || acc_add;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (acc_load),
      .scan_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_r_q <= '0;
        acc_p_q <= '0;
      end else if (ho_release) begin
        acc_r_q <= '0;
        acc_p_q <= '0;
      end else begin
        acc_r_q <= sum_r[k / STEPS];
        acc_p_q <= sum_p[k / STEPS];
      end
    end

    assign acc_r[k] = acc_r_q;
    assign acc_p[k] = acc_p_q;

    // The copy stage reads R(k) at ho_sel = k and p(k) at NUM_TAPS + k, and
    // R(0) from the hand-off on, so neither may change from then on
    held_after_copy_read : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1) !(acc_add && ho_valid && int'(ho_sel) >= k)
    );
  end

  always_comb begin
    if (int'(ho_sel) < NUM_TAPS) begin
      ho_acc = acc_r[ho_sel];
    end else begin
      ho_acc = acc_p[int'(ho_sel) - NUM_TAPS];
    end
  end

  assign busy = start || running || fetch_valid || mult_valid || sum_valid || ho_release;

  // the release clears every accumulator, so no earlier sample may still be
  // on its way to them
  no_sample_across_release : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(ho_release && (running || fetch_valid || mult_valid || sum_valid))
  );

endmodule
