// -----------------------------------------------------------------------------
// pcc_solver_copy.sv : solver copy stage, normalization and reciprocal
// -----------------------------------------------------------------------------

module pcc_solver_copy
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // hand-off from the correlators
  input  logic                          ho_valid,
  input  burst_ctx_t                    ho_ctx,
  output logic [$clog2(2*NUM_TAPS)-1:0] ho_sel,
  input  acc_t                          ho_acc,
  output logic                          ho_release,

  // to the core
  input  logic                          take,
  output logic                          full,
  output logic                          occupied,
  output logic [NUM_TAPS-1:1][35:0]     rn,
  output logic [NUM_TAPS-1:0][39:0]     pn,
  output logic [16:0]                   inv,
  output tap_t [NUM_TAPS-1:0]           taps,
  output logic signed [DELAY_W-1:0]     delay,
  output logic [5:0]                    slot,
  output logic [7:0]                    t0_low,
  output logic [12:0]                   resid_power,
  output logic                          underflow,
  output logic                          slip,
  output logic                          adapt_en,
  output logic                          estimated
);

  localparam int SEL_W   = $clog2(2 * NUM_TAPS);
  localparam int COUNT_W = $clog2(T_COPY);

  // ---------------------------------------------------------------------------
  // Leading one and residual power pseudo-float
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] top_one(input logic [ACC_W-1:0] value);
    logic [5:0] index;
    index = '0;
    for (int b = 0; b < ACC_W; b++) begin
      if (value[b]) begin
        index = 6'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [12:0] pseudo_float(input logic [RESID_W-1:0] energy);
    logic [5:0] top;
    logic [6:0] mantissa;
    top      = top_one(ACC_W'(energy));
    mantissa = 7'({energy, 7'b0} >> top);
    if (energy == '0) begin
      return '0;
    end
    return {top + 6'd1, mantissa};
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic                running;
  logic [COUNT_W-1:0]  count;
  logic                start;

  assign occupied = running || full;
  assign start    = ho_valid && (!occupied || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      full    <= 1'b0;
      count   <= '0;
    end else if (start) begin
      running <= 1'b1;
      full    <= 1'b0;
      count   <= COUNT_W'(1);
    end else if (running) begin
      count <= count + COUNT_W'(1);
      if (count == COUNT_W'(T_COPY - 1)) begin
        running <= 1'b0;
        full    <= 1'b1;
      end
    end else if (take) begin
      full <= 1'b0;
    end
  end

  // ho_sel stays at R(0) for clocks 0 and 1, so the shift is known before R(1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_sel     <= '0;
      ho_release <= 1'b0;
    end else begin
      ho_release <= running && count == COUNT_W'(2 * NUM_TAPS - 1);
      if (running && count < COUNT_W'(2 * NUM_TAPS)) begin
        ho_sel <= SEL_W'(count);
      end else begin
        ho_sel <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // ho_acc is taken as it comes: R(0) in clocks 0 and 1, then accumulator
  // l - 1 in clock l, so R(l) is written in clock l + 1 and p(l) in N + l + 1.
  logic [5:0] top_bit;

  always_ff @(posedge clk) begin
    if (start) begin
      top_bit <= top_one(ho_acc.i);
    end
  end

  always_ff @(posedge clk) begin
    if (running && count == COUNT_W'(1)) begin
      estimated <= ho_acc.i != '0 && !underflow && !slip;
    end
  end

  // value * 2^(15 - top_bit), exact, then saturated to 18 or 20 bits. The
  // product fits b bits exactly when the value fits b + top_bit - 15, so
  // saturation is found from the value's top significant bit and only the
  // low 20 bits of the shift are built.
  function automatic logic [37:0] normalize(input logic signed [ACC_W-1:0] value, input logic [5:0] top);
    logic [19:0]              shifted;
    logic [ACC_W-2:0]         magnitude;
    logic [5:0]               width;
    logic                     over_r;
    logic                     over_p;
    logic [17:0]              r;
    logic [19:0]              p;
    shifted   = 20'($signed({value, 15'b0}) >>> top);
    magnitude = value[ACC_W-2:0] ^ {(ACC_W - 1){value[ACC_W-1]}};
    width     = top_one(ACC_W'(magnitude));
    over_r    = magnitude != '0 && width >= top + 6'd2;
    over_p    = magnitude != '0 && width >= top + 6'd4;
    if (over_r) begin
      r = value[ACC_W-1] ? 18'h20000 : 18'h1ffff;
    end else begin
      r = shifted[17:0];
    end
    if (over_p) begin
      p = value[ACC_W-1] ? 20'h80000 : 20'h7ffff;
    end else begin
      p = shifted[19:0];
    end
    return {p, r};
  endfunction

  logic [37:0] norm_i;
  logic [37:0] norm_q;
  logic [35:0] norm_r;
  logic [39:0] norm_p;

  assign norm_i = normalize(ho_acc.i, top_bit);
  assign norm_q = normalize(ho_acc.q, top_bit);
  assign norm_r = {norm_q[17:0], norm_i[17:0]};
  assign norm_p = {norm_q[37:18], norm_i[37:18]};

  for (genvar l = 1; l < NUM_TAPS; l++) begin : g_rn
    always_ff @(posedge clk) begin
      if (running && count == COUNT_W'(l + 1)) begin
        rn[l] <= norm_r;
      end
    end
  end

  for (genvar l = 0; l < NUM_TAPS; l++) begin : g_pn
    always_ff @(posedge clk) begin
      if (running && count == COUNT_W'(NUM_TAPS + l + 1)) begin
        pn[l] <= norm_p;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal
  // ---------------------------------------------------------------------------

  // Rn(0) lies in 2^15 .. 2^16 - 1, so quotient bits 31:17 are zero and the
  // remainder after them is 2^14; 17 restoring steps then give floor(2^31 / Rn(0)).
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [16:0] doubled;

  assign doubled = {remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (running && count == COUNT_W'(1)) begin
      divisor   <= norm_i[15:0];
      remainder <= 16'h4000;
    end else if (running && count >= COUNT_W'(2) && count <= COUNT_W'(18)) begin
      if (doubled >= {1'b0, divisor}) begin
        remainder <= 16'(doubled - {1'b0, divisor});
        inv       <= {inv[15:0], 1'b1};
      end else begin
        remainder <= doubled[15:0];
        inv       <= {inv[15:0], 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      taps        <= ho_ctx.taps;
      delay       <= ho_ctx.delay;
      slot        <= ho_ctx.slot;
      t0_low      <= ho_ctx.t0[7:0];
      resid_power <= pseudo_float(ho_ctx.resid_energy);
      underflow   <= ho_ctx.underflow;
      slip        <= ho_ctx.slip;
      adapt_en    <= ho_ctx.adapt_en;
    end
  end

endmodule
