// -----------------------------------------------------------------------------
// pcc_solver_core.sv : scaling by the reciprocal and Gauss-Seidel sweeps
// -----------------------------------------------------------------------------

module pcc_solver_core
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // copy stage result
  input  logic                          take,
  input  logic [NUM_TAPS-1:1][35:0]     copy_rn,
  input  logic [NUM_TAPS-1:0][39:0]     copy_pn,
  input  logic [16:0]                   copy_inv,
  input  tap_t [NUM_TAPS-1:0]           copy_taps,
  input  logic signed [DELAY_W-1:0]     copy_delay,
  input  logic [5:0]                    copy_slot,
  input  logic [7:0]                    copy_t0_low,
  input  logic [12:0]                   copy_resid_power,
  input  logic                          copy_underflow,
  input  logic                          copy_slip,
  input  logic                          copy_adapt_en,
  input  logic                          copy_estimated,

  // solved taps, held until the derive stage takes them
  input  logic                          release_result,
  output logic                          full,
  output logic                          running,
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

  localparam int N = NUM_TAPS;
  localparam int U = UPDATE_CLOCKS;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Six multipliers: a full lane of four takes one complex product a clock
  // and a half lane of two takes one in two clocks, real part of M first.
  // Update i issues for U clocks. The full lane takes places d = 1 .. U
  // (tap i + d) and the half lane the places above, ending in the clock
  // before the last. In the last clock the half lane scales p(i + 1) by the
  // reciprocal for the next update. The previous update is rounded in the
  // second clock, which the products of tap i - 1 follow.
  localparam int HALF_PLACES = N - 1 - U;
  localparam int HALF_START  = U - 1 - 2 * HALF_PLACES;
  localparam int UPDATES     = SWEEPS * N;
  localparam int SWEEP_START = T_CORE - 2 - U * UPDATES;
  localparam int SWEEP_END   = SWEEP_START + U * UPDATES;
  localparam int PRE         = SWEEP_START - 1;
  localparam int COUNT_W     = $clog2(T_CORE);
  localparam int STEP_W      = $clog2(U);
  localparam int INDEX_W     = $clog2(N);

  function automatic int full_place(input int step);
    return (step + 1 < N) ? step + 1 : 0;
  endfunction

  function automatic int half_place(input int step);
    if (step >= HALF_START && step < U - 1) begin
      return U + 1 + (step - HALF_START) / 2;
    end
    return 0;
  endfunction

  // The taps turn at the end of the second clock of every update.
  function automatic int tap_position(input int step, input int place);
    return (step < 2) ? place + 1 : place;
  endfunction

  // Before the sweeps the reciprocal scales Rn(d) into Rs(d) in clocks
  // 1 .. PRE, three slots a clock: two on the full lane, one on the half
  // lane, which takes p(0) first. Each Rs(d) is written two clocks after
  // its slot and must be ready for its first product, while copy_rn[d]
  // still holds (the copy stage overwrites it at the end of clock d + 1).
  function automatic int deadline(input int place);
    int need;
    if (place <= U) begin
      need = SWEEP_START + place - 1;
    end else begin
      need = SWEEP_START + HALF_START + 2 * (place - U - 1);
    end
    return (need - 2 < place + 1) ? need - 2 : place + 1;
  endfunction

  function automatic int pre_slot(input int item);
    int found;
    int next;
    found = 2;
    next = 0;
    for (int limit = 1; limit <= PRE; limit++) begin
      for (int place = 1; place < N; place++) begin
        if (((deadline(place) < PRE) ? deadline(place) : PRE) == limit) begin
          if (next == 2) begin
            next++;
          end
          if (place == item) begin
            found = next;
          end
          next++;
        end
      end
    end
    return found;
  endfunction

  function automatic bit schedule_fits();
    bit fits;
    fits = HALF_PLACES >= 0 && HALF_START >= 0 && PRE >= 1 && 3 * PRE >= N;
    for (int place = 1; place < N; place++) begin
      fits = fits && pre_slot(place) / 3 + 1 <= deadline(place);
    end
    if (HALF_PLACES > 0) begin
      fits = fits && HALF_START + 2 * HALF_PLACES - 2 >= 2;
    end else begin
      fits = fits && N - 2 >= 2;
    end
    return fits;
  endfunction

  if (!schedule_fits()) begin : g_no_schedule
    $error("solver core schedule does not fit NUM_TAPS");
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [COUNT_W-1:0] count;
  logic [STEP_W-1:0]  step;
  logic [INDEX_W-1:0] row;

  logic               running_next;
  logic [COUNT_W-1:0] count_next;
  logic [STEP_W-1:0]  step_next;
  logic [INDEX_W-1:0] row_next;
  logic               pre_next;
  logic               sweep_next;

  always_comb begin
    running_next = take || (running && count != COUNT_W'(T_CORE - 1));
    count_next   = take ? COUNT_W'(1) : count + COUNT_W'(1);
    step_next    = step;
    row_next     = row;
    if (take) begin
      step_next = '0;
      row_next  = '0;
    end else if (running && count >= COUNT_W'(SWEEP_START)) begin
      if (step == STEP_W'(U - 1)) begin
        step_next = '0;
        row_next  = (row == INDEX_W'(N - 1)) ? '0 : row + INDEX_W'(1);
      end else begin
        step_next = step + STEP_W'(1);
      end
    end
    pre_next   = running_next && count_next <= COUNT_W'(PRE);
    sweep_next = running_next && count_next >= COUNT_W'(SWEEP_START) && count_next < COUNT_W'(SWEEP_END);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      full    <= 1'b0;
      count   <= '0;
      step    <= '0;
      row     <= '0;
    end else begin
      running <= running_next;
      count   <= running_next ? count_next : '0;
      step    <= step_next;
      row     <= row_next;
      if (running && count == COUNT_W'(T_CORE - 1)) begin
        full <= 1'b1;
      end else if (release_result) begin
        full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand selects, registered one clock ahead of the multipliers
  // ---------------------------------------------------------------------------

  // M(i, k) is conj(Rs(d)) while i + d < N and Rs(N - d) once k wraps below i
  function automatic int matrix_index(input int index, input int place);
    return (index + place < N) ? place : N - place;
  endfunction

  logic              pre;
  logic              sweep;
  logic [N-1:1]      pre_full0;
  logic [N-1:1]      pre_full1;
  logic [N-1:1]      pre_half;
  logic [N-1:1]      full_r;
  logic [N-1:0]      full_h;
  logic              full_conj;
  logic [N-1:1]      half_r_i;
  logic [N-1:1]      half_r_q;
  logic [N-1:0]      half_h;
  logic              half_second;
  logic              half_conj;
  logic              half_scale;
  logic [N-1:0]      half_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre         <= 1'b0;
      sweep       <= 1'b0;
      pre_full0   <= '0;
      pre_full1   <= '0;
      pre_half    <= '0;
      full_r      <= '0;
      full_h      <= '0;
      full_conj   <= 1'b0;
      half_r_i    <= '0;
      half_r_q    <= '0;
      half_h      <= '0;
      half_second <= 1'b0;
      half_conj   <= 1'b0;
      half_scale  <= 1'b0;
      half_p      <= '0;
    end else begin
      pre         <= pre_next;
      sweep       <= sweep_next;
      full_conj   <= 1'b0;
      half_second <= 1'b0;
      half_conj   <= 1'b0;
      half_scale  <= 1'b0;
      for (int d = 1; d < N; d++) begin
        pre_full0[d] <= pre_next && int'(count_next) - 1 == pre_slot(d) / 3 && pre_slot(d) % 3 == 0;
        pre_full1[d] <= pre_next && int'(count_next) - 1 == pre_slot(d) / 3 && pre_slot(d) % 3 == 1;
        pre_half[d]  <= pre_next && int'(count_next) - 1 == pre_slot(d) / 3 && pre_slot(d) % 3 == 2;
        full_r[d]    <= 1'b0;
        half_r_i[d]  <= 1'b0;
        half_r_q[d]  <= 1'b0;
      end
      full_h <= '0;
      half_h <= '0;
      half_p <= '0;
      if (pre_next && int'(count_next) - 1 == pre_slot(0) / 3) begin
        half_scale <= 1'b1;
        half_p[0]  <= 1'b1;
      end
      for (int s = 0; s < U; s++) begin
        if (sweep_next && step_next == STEP_W'(s)) begin
          if (full_place(s) != 0) begin
            full_r[matrix_index(int'(row_next), full_place(s))] <= 1'b1;
            full_h[tap_position(s, full_place(s))]              <= 1'b1;
            full_conj <= int'(row_next) + full_place(s) < N;
          end
          if (half_place(s) != 0) begin
            if ((s - HALF_START) % 2 == 0) begin
              half_r_i[matrix_index(int'(row_next), half_place(s))] <= 1'b1;
            end else begin
              half_r_q[matrix_index(int'(row_next), half_place(s))] <= 1'b1;
            end
            half_h[tap_position(s, half_place(s))] <= 1'b1;
            half_second <= (s - HALF_START) % 2 == 1;
            half_conj   <= int'(row_next) + half_place(s) < N;
          end
          if (s == U - 1) begin
            half_scale                          <= 1'b1;
            half_p[(int'(row_next) + 1) % N]    <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------------------

  // rs holds Rs(d) as {Q, I}, scaled straight from the copy stage. ps holds
  // pn(l) unscaled: ps(i) is scaled once per update into next_p. The taps
  // turn at every round, so h[i + d] sits at place d from the third clock
  // of update i and at place d + 1 before. They are loaded one place back
  // and turned once before the first update to match.
  logic [N-1:1][35:0] rs;
  logic [N-1:0][39:0] ps;
  logic [16:0]        inv;
  logic [39:0]        next_p;

  always_ff @(posedge clk) begin
    if (take) begin
      ps          <= copy_pn;
      inv         <= copy_inv;
      delay       <= copy_delay;
      slot        <= copy_slot;
      t0_low      <= copy_t0_low;
      resid_power <= copy_resid_power;
      underflow   <= copy_underflow;
      slip        <= copy_slip;
      adapt_en    <= copy_adapt_en;
      estimated   <= copy_estimated;
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------

  logic [35:0]        full_m;
  logic [31:0]        full_tap;
  logic [35:0]        pre_m0;
  logic [35:0]        pre_m1;
  logic [17:0]        half_a_r;
  logic [31:0]        half_tap;
  logic [39:0]        half_pn;
  logic [35:0]        pre_mh;
  logic signed [17:0] a0;
  logic signed [17:0] a1;
  logic signed [17:0] a2;
  logic signed [17:0] a3;
  logic signed [19:0] a4;
  logic signed [19:0] a5;
  logic signed [17:0] b0;
  logic signed [17:0] b1;
  logic signed [17:0] b4;
  logic signed [17:0] b5;
  logic signed [17:0] b_inv;

  always_comb begin
    full_m   = '0;
    full_tap = '0;
    pre_m0   = '0;
    pre_m1   = '0;
    half_a_r = '0;
    half_tap = '0;
    half_pn  = '0;
    pre_mh   = '0;
    for (int d = 1; d < N; d++) begin
      full_m   = full_m | ({36{full_r[d]}} & rs[d]);
      pre_m0   = pre_m0 | ({36{pre_full0[d]}} & copy_rn[d]);
      pre_m1   = pre_m1 | ({36{pre_full1[d]}} & copy_rn[d]);
      pre_mh   = pre_mh | ({36{pre_half[d]}} & copy_rn[d]);
      half_a_r = half_a_r | ({18{half_r_i[d]}} & rs[d][17:0]) | ({18{half_r_q[d]}} & rs[d][35:18]);
    end
    for (int k = 0; k < N; k++) begin
      full_tap = full_tap | ({32{full_h[k]}} & taps[k]);
      half_tap = half_tap | ({32{half_h[k]}} & taps[k]);
      half_pn  = half_pn | ({40{half_p[k]}} & ps[k]);
    end
    b_inv = $signed({1'b0, inv});
    a0    = $signed(full_m[17:0] | pre_m0[17:0]);
    a1    = $signed(full_m[35:18] | pre_m0[35:18]);
    a2    = $signed(full_m[17:0] | pre_m1[17:0]);
    a3    = $signed(full_m[35:18] | pre_m1[35:18]);
    a4    = $signed(20'($signed(half_a_r)) | 20'($signed(pre_mh[17:0])) | half_pn[19:0]);
    a5    = $signed(20'($signed(half_a_r)) | 20'($signed(pre_mh[35:18])) | half_pn[39:20]);
    b0    = pre ? b_inv : 18'($signed(full_tap[15:0]));
    b1    = pre ? b_inv : 18'($signed(full_tap[31:16]));
    // the second half takes the taps crossed, so each product keeps its sum
    if (pre || half_scale) begin
      b4 = b_inv;
      b5 = b_inv;
    end else if (half_second) begin
      b4 = 18'($signed(half_tap[31:16]));
      b5 = 18'($signed(half_tap[15:0]));
    end else begin
      b4 = 18'($signed(half_tap[15:0]));
      b5 = 18'($signed(half_tap[31:16]));
    end
  end

  // The b operand is a tap (16 bits) or the reciprocal (at most 2^16), so
  // each product fits one bit less than the full width.
  logic signed [34:0] p0;
  logic signed [34:0] p1;
  logic signed [34:0] p2;
  logic signed [34:0] p3;
  logic signed [36:0] p4;
  logic signed [36:0] p5;

  // Unselected operands are zero, so the products need no enable.
  always_ff @(posedge clk) begin
    p0 <= 35'(a0 * b0);
    p1 <= 35'(a1 * b1);
    p2 <= 35'(a2 * b1);
    p3 <= 35'(a3 * b0);
    p4 <= 37'(a4 * b4);
    p5 <= 37'(a5 * b5);
  end

  // ---------------------------------------------------------------------------
  // Product clock controls
  // ---------------------------------------------------------------------------

  logic               product_first;
  logic               product_conj;
  logic               product_half;
  logic               product_second;
  logic               product_half_conj;
  logic               product_scale;
  logic [PRE:1]       product_pre;
  logic               round_tap;
  logic               turn_only;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first     <= 1'b0;
      product_conj      <= 1'b0;
      product_half      <= 1'b0;
      product_second    <= 1'b0;
      product_half_conj <= 1'b0;
      product_scale     <= 1'b0;
      product_pre       <= '0;
      round_tap         <= 1'b0;
      turn_only         <= 1'b0;
    end else begin
      product_first     <= sweep && step == '0;
      product_conj      <= full_conj;
      product_half      <= half_h != '0;
      product_second    <= half_second;
      product_half_conj <= half_conj;
      product_scale     <= half_scale;
      for (int c = 1; c <= PRE; c++) begin
        product_pre[c] <= pre && int'(count) == c;
      end
      round_tap <= running_next && count_next >= COUNT_W'(SWEEP_START + U + 1) && step_next == STEP_W'(1);
      turn_only <= running_next && count_next == COUNT_W'(SWEEP_START + 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling write-back
  // ---------------------------------------------------------------------------

  function automatic logic [17:0] scale_r(input logic [34:0] product);
    logic signed [18:0] rounded;
    rounded = 19'(($signed(product) + 35'sd32768) >>> 16);
    if (rounded > 19'sd131071) begin
      return 18'h1ffff;
    end
    if (rounded < -19'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  function automatic logic [19:0] scale_p(input logic [36:0] product);
    logic signed [20:0] rounded;
    rounded = 21'(($signed(product) + 37'sd32768) >>> 16);
    if (rounded > 21'sd524287) begin
      return 20'h7ffff;
    end
    if (rounded < -21'sd524288) begin
      return 20'h80000;
    end
    return rounded[19:0];
  endfunction

  for (genvar d = 1; d < N; d++) begin : g_rs
    localparam int SLOT = pre_slot(d);
    always_ff @(posedge clk) begin
      if (product_pre[SLOT/3+1]) begin
        if (SLOT % 3 == 0) begin
          rs[d] <= {scale_r(p1), scale_r(p0)};
        end else if (SLOT % 3 == 1) begin
          rs[d] <= {scale_r(p3), scale_r(p2)};
        end else begin
          rs[d] <= {scale_r(35'(p5)), scale_r(35'(p4))};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_scale) begin
      next_p <= {scale_p(p5), scale_p(p4)};
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // |ps| < 2^19 and each of the N - 1 complex products has parts below
  // 2^33, so the sums stay within 38 bits.
  logic signed [37:0] acc_i;
  logic signed [37:0] acc_q;
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic signed [37:0] half_i;
  logic signed [37:0] half_q;

  always_comb begin
    half_i = '0;
    half_q = '0;
    if (product_half) begin
      if (!product_second || product_half_conj) begin
        half_i = 38'(p4);
      end else begin
        half_i = -38'(p4);
      end
      if (product_second && product_half_conj) begin
        half_q = -38'(p5);
      end else begin
        half_q = 38'(p5);
      end
    end
    if (product_conj) begin
      sum_i = 38'(p0) + 38'(p1) + half_i;
      sum_q = 38'(p2) - 38'(p3) + half_q;
    end else begin
      sum_i = 38'(p0) - 38'(p1) + half_i;
      sum_q = 38'(p2) + 38'(p3) + half_q;
    end
  end

  // The accumulators run free: every update starts from p(i), and outside
  // the sweeps their value is never read.
  always_ff @(posedge clk) begin
    if (product_first) begin
      acc_i <= 38'($signed({next_p[19:0], 14'b0})) - sum_i;
      acc_q <= 38'($signed({next_p[39:20], 14'b0})) - sum_q;
    end else begin
      acc_i <= acc_i - sum_i;
      acc_q <= acc_q - sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Round and turn
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_tap_value(input logic signed [37:0] value);
    logic signed [22:0] rounded;
    rounded = 23'((value + 38'sd16384) >>> 15);
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -23'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  tap_t solved;

  assign solved.i = round_tap_value(acc_i);
  assign solved.q = round_tap_value(acc_q);

  for (genvar k = 0; k < N; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (take) begin
        taps[k] <= copy_taps[(k + N - 1) % N];
      end else if (round_tap || turn_only) begin
        if (k < N - 1) begin
          taps[k] <= taps[k+1];
        end else if (round_tap) begin
          taps[k] <= solved;
        end else begin
          taps[k] <= taps[0];
        end
      end
    end
  end

endmodule
