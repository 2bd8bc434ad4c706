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

  // Each update issues its first products in the count that rounds the
  // previous one, which never needs the tap being rounded, so fewer lanes
  // than SOLVER_LANES give the same count count. Scaling must still end
  // before the sweeps start.
  function automatic int lane_count();
    int lanes;
    lanes = (N - 1 + UPDATE_CLOCKS - 2) / (UPDATE_CLOCKS - 1);
    while ((N + lanes - 1) / lanes > (N + SOLVER_LANES - 1) / SOLVER_LANES + 1) begin
      lanes++;
    end
    return lanes;
  endfunction

  localparam int LANES        = lane_count();
  localparam int ISSUE        = (N - 1 + LANES - 1) / LANES;
  localparam int SCALE        = (N + LANES - 1) / LANES;
  localparam int GROUPS       = (ISSUE > SCALE) ? ISSUE : SCALE;
  localparam int SWEEP_START  = T_CORE - 1 - 4 * N * UPDATE_CLOCKS;
  localparam int LAST_ISSUE   = T_CORE - 3;
  localparam int COUNT_W      = $clog2(T_CORE);
  localparam int GROUP_W      = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int UPDATE_W     = $clog2(UPDATE_CLOCKS);
  localparam int INDEX_W      = $clog2(N);

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [COUNT_W-1:0]  count;
  logic [UPDATE_W-1:0] step;
  logic [INDEX_W-1:0]  row;

  logic [COUNT_W-1:0]  count_next;
  logic [UPDATE_W-1:0] step_next;
  logic [INDEX_W-1:0]  row_next;
  logic                running_next;
  logic                sweep_next;
  logic [GROUP_W-1:0]  group_next;

  always_comb begin
    running_next = take || (running && count != COUNT_W'(T_CORE - 1));
    count_next   = take ? COUNT_W'(1) : count + COUNT_W'(1);
    step_next    = step;
    row_next     = row;
    if (take) begin
      step_next = '0;
      row_next  = '0;
    end else if (running && count >= COUNT_W'(SWEEP_START)) begin
      if (step == UPDATE_W'(UPDATE_CLOCKS - 1)) begin
        step_next = '0;
        row_next  = (row == INDEX_W'(N - 1)) ? '0 : row + INDEX_W'(1);
      end else begin
        step_next = step + UPDATE_W'(1);
      end
    end
    sweep_next = running_next && count_next >= COUNT_W'(SWEEP_START);
    if (count_next <= COUNT_W'(SCALE)) begin
      group_next = GROUP_W'(count_next - COUNT_W'(1));
    end else begin
      group_next = GROUP_W'(step_next);
    end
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
  // Pipeline control: issue, product, round
  // ---------------------------------------------------------------------------

  logic                         issue_scale;
  logic                         issue_sweep;
  logic [GROUP_W-1:0]           issue_group;
  logic [LANES-1:0]             issue_wrap;
  logic [LANES-1:0][GROUPS-1:0] issue_direct;
  logic [LANES-1:0][GROUPS-1:0] issue_wrapped;
  logic [GROUPS-1:0]            issue_tap;
  logic [GROUPS-1:0]            issue_p;
  logic                         product_scale;
  logic                         product_sweep;
  logic                         product_first;
  logic [GROUP_W-1:0]           product_group;
  logic [LANES-1:0]             product_wrap;
  logic                         round_tap;
  logic                         turn_only;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_scale   <= 1'b0;
      issue_sweep   <= 1'b0;
      issue_group   <= '0;
      issue_wrap    <= '0;
      issue_direct  <= '0;
      issue_wrapped <= '0;
      issue_tap     <= '0;
      issue_p       <= '0;
      product_scale <= 1'b0;
      product_sweep <= 1'b0;
      product_first <= 1'b0;
      product_group <= '0;
      product_wrap  <= '0;
      round_tap     <= 1'b0;
      turn_only     <= 1'b0;
    end else begin
      issue_scale   <= running_next && count_next <= COUNT_W'(SCALE);
      issue_sweep   <= sweep_next && count_next <= COUNT_W'(LAST_ISSUE) && step_next < UPDATE_W'(ISSUE);
      issue_group   <= group_next;
      for (int j = 0; j < LANES; j++) begin
        issue_wrap[j] <= sweep_next && int'(row_next) + int'(group_next) * LANES + j + 1 >= N;
        for (int t = 0; t < GROUPS; t++) begin
          issue_direct[j][t]  <= running_next && group_next == GROUP_W'(t) &&
                                 !(sweep_next && int'(row_next) + t * LANES + j + 1 >= N);
          issue_wrapped[j][t] <= sweep_next && group_next == GROUP_W'(t) &&
                                 int'(row_next) + t * LANES + j + 1 >= N;
        end
      end
      for (int t = 0; t < GROUPS; t++) begin
        issue_tap[t] <= sweep_next && group_next == GROUP_W'(t);
        issue_p[t]   <= running_next && count_next <= COUNT_W'(SCALE) && group_next == GROUP_W'(t);
      end
      product_scale <= issue_scale;
      product_sweep <= issue_sweep;
      product_first <= issue_sweep && issue_group == '0;
      product_group <= issue_group;
      product_wrap  <= issue_wrap;
      round_tap     <= sweep_next && count_next >= COUNT_W'(SWEEP_START + UPDATE_CLOCKS) && step_next == '0;
      turn_only     <= running_next && count_next == COUNT_W'(SWEEP_START);
    end
  end

  // ---------------------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------------------

  // rs holds Rn(d) and then Rs(d) as {Q, I}. ps holds pn(l) and then ps(l),
  // and turns one place per update so that ps(i) is ps[0] during update i.
  // The taps turn at every round, so h[i + d] sits at place d during update
  // i, but at place d + 1 in its first clock, which rounds update i - 1.
  // They are loaded one place back and turned once before the first update
  // to match.
  logic [N-1:1][35:0] rs;
  logic [N-1:0][39:0] ps;
  logic [16:0]        inv;

  always_ff @(posedge clk) begin
    if (take) begin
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
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][34:0] lane_p0;
  logic [LANES-1:0][34:0] lane_p1;
  logic [LANES-1:0][36:0] lane_p2;
  logic [LANES-1:0][36:0] lane_p3;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [GROUPS-1:0][35:0] r_direct;
    logic [GROUPS-1:0][35:0] r_wrapped;
    logic [GROUPS-1:0][31:0] h_place;
    logic [GROUPS-1:0][39:0] p_place;

    for (genvar t = 0; t < GROUPS; t++) begin : g_group
      localparam int D = t * LANES + j + 1;
      localparam int L = t * LANES + j;
      localparam int PLACE = (t == 0) ? D + 1 : D;
      if (D < N) begin : g_r
        assign r_direct[t]  = rs[D];
        assign r_wrapped[t] = rs[N-D];
        assign h_place[t]   = taps[PLACE];
      end else begin : g_r_none
        assign r_direct[t]  = '0;
        assign r_wrapped[t] = '0;
        assign h_place[t]   = '0;
      end
      if (L < N) begin : g_p
        assign p_place[t] = ps[L];
      end else begin : g_p_none
        assign p_place[t] = '0;
      end
    end

    // operands are picked by registered one-hot selects to keep the
    // multipliers' inputs early
    logic [35:0]        r_sel;
    logic [31:0]        h_sel;
    logic [39:0]        p_sel;
    logic signed [17:0] b_i;
    logic signed [17:0] b_q;
    logic signed [19:0] a2;
    logic signed [19:0] a3;

    always_comb begin
      r_sel = '0;
      h_sel = '0;
      p_sel = '0;
      for (int t = 0; t < GROUPS; t++) begin
        r_sel = r_sel | ({36{issue_direct[j][t]}} & r_direct[t]) | ({36{issue_wrapped[j][t]}} & r_wrapped[t]);
        h_sel = h_sel | ({32{issue_tap[t]}} & h_place[t]);
        p_sel = p_sel | ({40{issue_p[t]}} & p_place[t]);
      end
      b_i = 18'($signed(h_sel[15:0])) | ({18{issue_scale}} & {1'b0, inv});
      b_q = 18'($signed(h_sel[31:16])) | ({18{issue_scale}} & {1'b0, inv});
      a2  = $signed(p_sel[19:0]) | ({20{!issue_scale}} & 20'($signed(r_sel[17:0])));
      a3  = $signed(p_sel[39:20]) | ({20{!issue_scale}} & 20'($signed(r_sel[35:18])));
    end

    pcc_solver_lane u_lane (
      .clk    (clk),
      .enable (issue_scale || issue_sweep),
      .a0     ($signed(r_sel[17:0])),
      .b0     (b_i),
      .a1     ($signed(r_sel[35:18])),
      .b1     (b_q),
      .a2     (a2),
      .b2     (b_q),
      .a3     (a3),
      .b3     (b_i),
      .p0     (lane_p0[j]),
      .p1     (lane_p1[j]),
      .p2     (lane_p2[j]),
      .p3     (lane_p3[j])
    );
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

  for (genvar d = 1; d < N; d++) begin : g_rw
    localparam int LANE  = (d - 1) % LANES;
    localparam int GROUP = (d - 1) / LANES;
    always_ff @(posedge clk) begin
      if (take) begin
        rs[d] <= copy_rn[d];
      end else if (product_scale && product_group == GROUP_W'(GROUP)) begin
        rs[d] <= {scale_r(lane_p1[LANE]), scale_r(lane_p0[LANE])};
      end
    end
  end

  for (genvar l = 0; l < N; l++) begin : g_pw
    localparam int LANE  = l % LANES;
    localparam int GROUP = l / LANES;
    always_ff @(posedge clk) begin
      if (take) begin
        ps[l] <= copy_pn[l];
      end else if (product_scale && product_group == GROUP_W'(GROUP)) begin
        ps[l] <= {scale_p(lane_p3[LANE]), scale_p(lane_p2[LANE])};
      end else if (round_tap) begin
        ps[l] <= ps[(l + 1) % N];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // M(i, k) is conj(Rs(d)) for k > i and Rs(N - d) once k wraps below i
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int j = 0; j < LANES; j++) begin
      if (product_wrap[j]) begin
        sum_i = sum_i + 40'($signed(lane_p0[j])) - 40'($signed(lane_p1[j]));
        sum_q = sum_q + 40'($signed(lane_p2[j])) + 40'($signed(lane_p3[j]));
      end else begin
        sum_i = sum_i + 40'($signed(lane_p0[j])) + 40'($signed(lane_p1[j]));
        sum_q = sum_q + 40'($signed(lane_p2[j])) - 40'($signed(lane_p3[j]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_sweep) begin
      if (product_first) begin
        acc_i <= 40'($signed({ps[0][19:0], 14'b0})) - sum_i;
        acc_q <= 40'($signed({ps[0][39:20], 14'b0})) - sum_q;
      end else begin
        acc_i <= acc_i - sum_i;
        acc_q <= acc_q - sum_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round and turn
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_tap_value(input logic signed [39:0] value);
    logic signed [24:0] rounded;
    rounded = 25'((value + 40'sd16384) >>> 15);
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -25'sd32768) begin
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
