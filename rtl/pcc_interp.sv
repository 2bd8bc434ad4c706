// -----------------------------------------------------------------------------
// pcc_interp.sv : four-tap, 64-phase fractional-delay interpolator
// -----------------------------------------------------------------------------

module pcc_interp
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // burst set-up from the scheduler
  input  logic        load,
  input  logic [31:0] load_t0,
  input  logic        fill_start,
  input  logic [5:0]  frac,
  input  logic        step,
  input  logic        stop,

  // oldest reference sample still needed
  output logic [31:0] need_ts,

  // window reads
  output logic        rd_req,
  output logic [31:0] rd_ts,
  input  logic        rd_valid,
  input  tap_t [3:0]  rd_data,

  // aligned reference: u_out is the next value, u_push shifts it into the history
  output tap_t        u_out,
  output logic        u_push,

  output logic        busy
);

  localparam int COEF_W = 16;

  // ---------------------------------------------------------------------------
  // Lagrange weights, exact: coef = floor(16384 w + 1/2) with s = -f/64
  // ---------------------------------------------------------------------------

  function automatic int floor_div(input longint num, input longint den);
    longint quotient;
    quotient = num / den;
    if ((num % den != 0) && ((num < 0) != (den < 0))) begin
      quotient = quotient - 1;
    end
    return int'(quotient);
  endfunction

  function automatic logic signed [COEF_W-1:0] lagrange(input longint f, input longint m);
    longint num;
    longint den;
    num = 1;
    den = 1;
    for (longint j = 0; j < 4; j++) begin
      if (j != m) begin
        num = num * (-f - 64 * (j - 2));
        den = den * (m - j);
      end
    end
    // 16384 / 64^3 = 1/16, then round half up as floor((2 num + 16 den) / (32 den))
    return COEF_W'(floor_div(2 * num + 16 * den, 32 * den));
  endfunction

  function automatic logic [64*4*COEF_W-1:0] coef_table();
    logic [64*4*COEF_W-1:0] table_bits;
    for (int f = 0; f < 64; f++) begin
      for (int m = 0; m < 4; m++) begin
        table_bits[(4 * f + m) * COEF_W +: COEF_W] = lagrange(longint'(f), longint'(m));
      end
    end
    return table_bits;
  endfunction

  localparam logic [64*4*COEF_W-1:0] COEF_TABLE = coef_table();

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic        active;
  logic [3:0]  fill_left;
  logic        fill_wait;
  logic [2:0]  issue_gap;
  logic [5:0]  rd_pipe;
  logic        q_phase;
  logic        sum_i_valid;
  logic        sum_q_valid;
  logic        fill_issue;

  logic signed [COEF_W-1:0] coef [4];
  logic signed [REF_W-1:0]  xq [4];
  logic signed [31:0]       product [4];
  logic signed [33:0]       product_sum;

  // a fill read every second clock, since the four multipliers take I then Q
  assign fill_issue = active && fill_left != 0 && !fill_wait && issue_gap == 0;
  assign rd_req     = fill_issue || (active && step);
  assign rd_ts      = need_ts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      need_ts    <= '0;
      fill_left  <= '0;
      fill_wait  <= 1'b0;
      issue_gap  <= '0;
    end else begin
      if (issue_gap != 0) begin
        issue_gap <= issue_gap - 3'd1;
      end
      if (load) begin
        active     <= 1'b1;
        need_ts    <= load_t0 + 32'(CENTRE_TAP - NUM_TAPS - 1);
        fill_left  <= 4'(NUM_TAPS);
        fill_wait  <= 1'b1;
      end else if (stop) begin
        active     <= 1'b0;
        fill_left  <= '0;
        fill_wait  <= 1'b0;
      end else begin
        if (fill_start) begin
          fill_wait <= 1'b0;
        end
        if (rd_req) begin
          need_ts <= need_ts + 32'd1;
        end
        if (fill_issue) begin
          fill_left <= fill_left - 4'd1;
          issue_gap <= 3'd1;
        end
      end
    end
  end

  // Weights of the burst's fraction, clocked only when a fill starts
  logic coef_load;
  logic coef_clk;

  assign coef_load = fill_start && !load && !stop;

  pcc_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (coef_load),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        coef[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        coef[m] <= COEF_TABLE[{frac, 2'(m), 4'd0} +: COEF_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply and round: I in the clock the data arrive, Q in the next
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe     <= '0;
      q_phase     <= 1'b0;
      sum_i_valid <= 1'b0;
      sum_q_valid <= 1'b0;
    end else begin
      // fill values except the last go into the history when complete
      rd_pipe     <= {rd_pipe[4:0], fill_issue && fill_left != 4'd1};
      q_phase     <= rd_valid;
      sum_i_valid <= rd_valid;
      sum_q_valid <= q_phase;
    end
  end

  // Products in the two clocks of each read, the Q input held from the first
  logic xq_clk;
  logic product_load;
  logic product_clk;

  assign product_load = rd_valid || q_phase;

  pcc_clock_gate u_xq_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (xq_clk)
  );

  pcc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge xq_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        xq[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        xq[m] <= rd_data[m].q;
      end
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        product[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        product[m] <= coef[m] * (rd_valid ? rd_data[m].i : xq[m]);
      end
    end
  end

  // Interpolated sample, I and Q each clocked in its own sum clock
  logic out_load;
  logic out_clk;

  assign out_load = sum_i_valid || sum_q_valid;

  pcc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_out <= '0;
    end else begin
      if (sum_i_valid) begin
        u_out.i <= round_sat(product_sum);
      end
      if (sum_q_valid) begin
        u_out.q <= round_sat(product_sum);
      end
    end
  end

  assign product_sum = 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);

  function automatic logic signed [REF_W-1:0] round_sat(input logic signed [33:0] sum);
    logic signed [33:0] rounded;
    rounded = (sum + 34'sd8192) >>> 14;
    if (rounded > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -34'sd32768) begin
      return 16'sh8000;
    end
    return rounded[REF_W-1:0];
  endfunction

  assign u_push = rd_pipe[5];

  assign busy = active || rd_pipe != 0 || q_phase || sum_i_valid || sum_q_valid;

  // The Q input and the products must hold between reads, and the output's
  // gate must open only with a sum. The reset value is accepted too, since
  // the assertion's clock stops with the domain across a core reset.
  xq_held_without_read : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !rd_valid
      |=> $stable({xq[0], xq[1], xq[2], xq[3]}) || {xq[0], xq[1], xq[2], xq[3]} == '0
  );

  product_held_between_reads : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !product_load
      |=> $stable({product[0], product[1], product[2], product[3]})
          || {product[0], product[1], product[2], product[3]} == '0
  );

  out_clocked_only_with_sum : assert property (
    @(posedge out_clk) disable iff (rst_n !== 1'b1) out_load || scan_en
  );

endmodule
