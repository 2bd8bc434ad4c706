// -----------------------------------------------------------------------------
// pcc_solver_derive.sv : delay, gain, phase, re-alignment and write-back
// -----------------------------------------------------------------------------

module pcc_solver_derive
  import pcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // solved taps from the core
  input  logic                      take,
  output logic                      occupied,
  input  tap_t [NUM_TAPS-1:0]       core_taps,
  input  logic signed [DELAY_W-1:0] core_delay,
  input  logic [5:0]                core_slot,
  input  logic [7:0]                core_t0_low,
  input  logic [12:0]               core_resid_power,
  input  logic                      core_underflow,
  input  logic                      core_slip,
  input  logic                      core_adapt_en,
  input  logic                      core_estimated,

  // write-back to the stores
  output logic                      wb_req,
  output logic [5:0]                wb_slot,
  output tap_t [NUM_TAPS-1:0]       wb_taps,
  output slot_record_t              wb_record,
  input  logic                      wb_done,

  // status beat
  output logic                      stat_valid,
  output stat_beat_t                stat_beat
);

  localparam int N       = NUM_TAPS;
  localparam int INDEX_W = $clog2(N);
  localparam int PAIRS   = (N + 1) / 2;

  // stage clocks after the take
  localparam int RATIO      = PAIRS + 2;
  localparam int DIVIDE_END = RATIO + 5;
  localparam int NEW_DELAY  = RATIO + 6;
  localparam int REALIGN    = NEW_DELAY + 1;
  localparam int PHASE      = RATIO + 14;

  // The re-alignment reads one node a clock from REALIGN + 1 and writes its
  // last tap in REALIGN + 4N + 2, which must come before wb_req.
  if (REALIGN + 4 * N + 2 > T_DERIVE - 1) begin : g_too_many_taps
    $error("re-alignment does not fit in T_DERIVE");
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic signed [DELAY_W-1:0] delay;
  logic [7:0]                t0_low;
  logic [12:0]               resid_power;
  logic                      underflow;
  logic                      slip;
  logic                      adapt_en;
  logic                      estimated;

  logic       running;
  logic [5:0] count;
  logic       write_back;
  logic       beat_now;

  // The beat of a burst that writes back goes out with wb_done, so that the
  // stage can take the next result in that clock without a second copy of
  // the beat fields.
  assign occupied   = running || (wb_req && !wb_done) || beat_now;
  assign write_back = estimated && adapt_en;
  assign stat_valid = beat_now || (wb_req && wb_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      count    <= '0;
      wb_req   <= 1'b0;
      beat_now <= 1'b0;
    end else begin
      beat_now <= 1'b0;
      if (take) begin
        running <= 1'b1;
        count   <= 6'd1;
      end else if (running) begin
        count <= count + 6'd1;
        if (count == 6'(T_DERIVE - 1)) begin
          running  <= 1'b0;
          wb_req   <= write_back;
          beat_now <= !write_back;
        end
      end
      if (wb_req && wb_done) begin
        wb_req <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      wb_slot     <= core_slot;
      delay       <= core_delay;
      t0_low      <= core_t0_low;
      resid_power <= core_resid_power;
      underflow   <= core_underflow;
      slip        <= core_slip;
      adapt_en    <= core_adapt_en;
      estimated   <= core_estimated;
    end
  end

  // ---------------------------------------------------------------------------
  // Taps and their read port
  // ---------------------------------------------------------------------------

  // The solved taps are held in the write-back register itself and the
  // re-alignment overwrites them in place. One port reads a pair of taps for
  // the scan, or one tap, zero outside 0 .. N - 1, for the phase and the
  // re-alignment.
  tap_t [N-1:0]       taps;
  logic signed [5:0]  read_index;
  tap_t [1:0]         pair;
  tap_t               single;
  logic               realign_write;
  logic [INDEX_W-1:0] realign_index;
  tap_t               realign_value;

  assign wb_taps = taps;

  for (genvar k = 0; k < N; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (take) begin
        taps[k] <= core_taps[k];
      end else if (realign_write && realign_index == INDEX_W'(k)) begin
        taps[k] <= realign_value;
      end
    end
  end

  always_comb begin
    pair = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (read_index[5:1] == 5'(p)) begin
        pair[0] = taps[2*p];
        if (2 * p + 1 < N) begin
          pair[1] = taps[(2*p+1) % N];
        end
      end
    end
    single = read_index[0] ? pair[1] : pair[0];
  end

  // ---------------------------------------------------------------------------
  // Magnitude scan: largest, first index, neighbours
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] magnitude(input tap_t tap);
    logic [15:0] abs_i;
    logic [15:0] abs_q;
    abs_i = tap.i[15] ? 16'(-tap.i) : tap.i;
    abs_q = tap.q[15] ? 16'(-tap.q) : tap.q;
    if (abs_i >= abs_q) begin
      return abs_i + (abs_q >> 1);
    end
    return abs_q + (abs_i >> 1);
  endfunction

  logic                      compare;
  logic [1:0][15:0]          mag;
  logic [15:0]               previous;
  logic [15:0]               best;
  logic [15:0]               minus;
  logic [15:0]               plus;
  logic                      want_plus;
  logic [INDEX_W-1:0]        kp;
  logic [INDEX_W-1:0]        index;

  assign compare = running && estimated && count >= 6'd2 && count <= 6'(PAIRS + 1);

  always_ff @(posedge clk) begin
    mag[0] <= magnitude(pair[0]);
    mag[1] <= magnitude(pair[1]);
  end

  // two taps a clock, the lower first
  logic [15:0]        next_best;
  logic [INDEX_W-1:0] next_kp;
  logic [15:0]        next_minus;
  logic [15:0]        next_plus;
  logic               next_want;
  logic [15:0]        next_previous;

  always_comb begin
    next_best     = best;
    next_kp       = kp;
    next_minus    = minus;
    next_plus     = plus;
    next_want     = want_plus;
    next_previous = previous;
    for (int h = 0; h < 2; h++) begin
      if (int'(index) + h < N) begin
        if (mag[h] > next_best) begin
          next_best  = mag[h];
          next_kp    = index + INDEX_W'(h);
          next_minus = next_previous;
          next_plus  = '0;
          next_want  = 1'b1;
        end else if (next_want) begin
          next_plus = mag[h];
          next_want = 1'b0;
        end
        next_previous = mag[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best      <= '0;
      kp        <= '0;
      minus     <= '0;
      plus      <= '0;
      want_plus <= 1'b1;
      previous  <= '0;
      index     <= '0;
    end else if (compare) begin
      best      <= next_best;
      kp        <= next_kp;
      minus     <= next_minus;
      plus      <= next_plus;
      want_plus <= next_want;
      previous  <= next_previous;
      index     <= index + INDEX_W'(2);
    end
  end

  // ---------------------------------------------------------------------------
  // Fraction q = floor(32 |m+ - m-| / (m- + m0 + m+))
  // ---------------------------------------------------------------------------

  logic        negative;
  logic [20:0] remainder;
  logic [21:0] divisor;
  logic [4:0]  q;
  logic [16:0] difference;

  assign difference = {1'b0, plus} - {1'b0, minus};

  always_ff @(posedge clk) begin
    if (running && count == 6'(RATIO)) begin
      negative  <= difference[16];
      remainder <= {difference[16] ? 16'(-difference) : difference[15:0], 5'b0};
      divisor   <= {4'b0, 18'(minus) + 18'(best) + 18'(plus)} << 4;
      q         <= '0;
    end else if (running && count > 6'(RATIO) && count <= 6'(DIVIDE_END)) begin
      divisor <= divisor >> 1;
      if (22'(remainder) >= divisor) begin
        remainder <= 21'(22'(remainder) - divisor);
        q         <= {q[3:0], 1'b1};
      end else begin
        q <= {q[3:0], 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // New delay
  // ---------------------------------------------------------------------------

  logic signed [DELAY_W-1:0] new_delay;
  logic signed [11:0]        correction;
  logic signed [11:0]        moved;

  always_comb begin
    correction = (12'($signed({1'b0, kp})) - 12'(CENTRE_TAP)) <<< 6;
    if (negative) begin
      correction = correction - 12'($signed({1'b0, q}));
    end else begin
      correction = correction + 12'($signed({1'b0, q}));
    end
    if (best == '0) begin
      correction = '0;
    end
    moved = 12'(delay) + correction;
  end

  always_ff @(posedge clk) begin
    if (running && count == 6'(NEW_DELAY)) begin
      if (moved > 12'sd511) begin
        new_delay <= 10'sd511;
      end else if (moved < -12'sd512) begin
        new_delay <= -10'sd512;
      end else begin
        new_delay <= moved[9:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Re-alignment by D' - D: whole part rounded up, fraction 64 - (ca mod 64)
  // ---------------------------------------------------------------------------

  // The correction lies in -287 .. 223, so the whole part is -4 .. 4 and a
  // read index -6 .. 12. Each new tap takes four clocks, one node a clock,
  // and is written over the old one in the clock after its last node. Taps
  // are visited upwards when the whole part is positive and downwards
  // otherwise, so a tap is never read after it has been written.
  logic signed [11:0] advance;
  logic signed [5:0]  whole;
  logic               descending;
  logic [5:0]         fraction;
  logic               realign_running;
  logic [1:0]         node_step;
  logic [INDEX_W-1:0] node_count;
  logic               first;
  logic               last;
  logic [1:0]         node;

  assign advance = 12'(new_delay) - 12'(delay);
  assign whole   = 6'((advance + 12'sd63) >>> 6);
  assign node    = descending ? 2'(3 - node_step) : node_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_running <= 1'b0;
      node_step       <= '0;
      node_count      <= '0;
      first           <= 1'b0;
      last            <= 1'b0;
      realign_write   <= 1'b0;
    end else begin
      first         <= realign_running && node_step == 2'd0;
      last          <= realign_running && node_step == 2'd3;
      realign_write <= last;
      if (running && write_back && count == 6'(REALIGN)) begin
        realign_running <= 1'b1;
        node_step       <= '0;
        node_count      <= '0;
      end else if (realign_running) begin
        node_step <= node_step + 2'd1;
        if (node_step == 2'd3) begin
          node_count <= node_count + INDEX_W'(1);
          if (node_count == INDEX_W'(N - 1)) begin
            realign_running <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && count == 6'(REALIGN)) begin
      descending    <= whole <= 6'sd0;
      fraction      <= 6'(-advance);
      realign_index <= (whole <= 6'sd0) ? INDEX_W'(N - 1) : '0;
    end else if (realign_write) begin
      realign_index <= descending ? realign_index - INDEX_W'(1) : realign_index + INDEX_W'(1);
    end
  end

  // read index: pairs for the scan, kp for the phase, then the nodes
  always_ff @(posedge clk) begin
    if (take) begin
      read_index <= '0;
    end else if (running && count < 6'(PAIRS)) begin
      read_index <= read_index + 6'sd2;
    end else if (running && count == 6'(RATIO)) begin
      read_index <= 6'($signed({1'b0, kp}));
    end else if (running && count == 6'(REALIGN)) begin
      read_index <= (whole <= 6'sd0) ? whole + 6'(N) : whole - 6'sd2;
    end else if (realign_running) begin
      if (node_step == 2'd3) begin
        read_index <= descending ? read_index + 6'sd2 : read_index - 6'sd2;
      end else begin
        read_index <= descending ? read_index - 6'sd1 : read_index + 6'sd1;
      end
    end
  end

  pcc_solver_realign u_realign (
    .clk        (clk),
    .fraction   (fraction),
    .node       (node),
    .operand    (single),
    .first      (first),
    .value      (realign_value)
  );

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  logic [9:0] cordic_phase;
  logic [9:0] phase;

  pcc_solver_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (running && estimated && count == 6'(RATIO + 1)),
    .tap   (single),
    .phase (cordic_phase)
  );

  always_ff @(posedge clk) begin
    if (running && count == 6'(PHASE)) begin
      phase <= (best == '0) ? '0 : cordic_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Record and beat
  // ---------------------------------------------------------------------------

  logic [11:0] gain;

  assign gain = {1'b0, best[15:5]};

  assign wb_record.zero        = '0;
  assign wb_record.phase       = phase;
  assign wb_record.gain        = gain;
  assign wb_record.used        = 1'b1;
  assign wb_record.resid_power = resid_power;
  assign wb_record.delay       = new_delay;

  assign stat_beat.resid_power         = resid_power;
  assign stat_beat.phase               = phase;
  assign stat_beat.gain                = gain;
  assign stat_beat.delay               = new_delay;
  assign stat_beat.flags.slip          = slip;
  assign stat_beat.flags.not_estimated = !estimated;
  assign stat_beat.flags.underflow     = underflow;
  assign stat_beat.flags.guard         = 1'b0;
  assign stat_beat.flags.late          = 1'b0;
  assign stat_beat.t0_low              = t0_low;
  assign stat_beat.slot                = wb_slot;

endmodule
