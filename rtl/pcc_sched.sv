// -----------------------------------------------------------------------------
// pcc_sched.sv : cadence, head rules, load, window and hand-off
// -----------------------------------------------------------------------------

module pcc_sched
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          queue_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          core_ready,

  // west: descriptor feed
  input  logic [63:0]                   w_desc_tdata,
  input  logic                          w_desc_tvalid,
  output logic                          w_desc_tready,

  // pass-through
  input  logic                          c0_valid,
  input  logic [31:0]                   c0_ts,
  output logic                          cancel,
  output logic                          resid_en,
  output logic                          resid_clear,
  input  logic [RESID_W-1:0]            resid_energy,

  // core copy of CTRL
  input  logic                          cancel_en,
  input  logic                          adapt_en,

  // store phase
  output logic                          ld_start,
  output logic [5:0]                    ld_slot,
  input  logic                          ld_rec_valid,
  // only the delay of the record is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_record_t                  ld_rec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          ld_done,

  // interpolator
  output logic                          ip_load,
  output logic [31:0]                   ip_load_t0,
  output logic                          ip_fill_start,
  output logic [5:0]                    ip_frac,
  output logic                          ip_step,
  output logic                          ip_stop,
  input  logic [31:0]                   ip_need_ts,

  // FIR and correlators
  output logic                          hist_shift,
  output logic                          fir_start,
  output logic                          corr_start,
  input  tap_t [NUM_TAPS-1:0]           fir_taps,

  // reference window
  output logic                          pair_valid,
  output logic [31:0]                   pair_t0,
  output logic [3:0]                    pair_id,
  output logic                          pair_dead,
  input  logic                          pair_hit,
  input  logic                          pair_after,
  output logic                          abort_valid,
  output logic [3:0]                    abort_id,
  output logic                          limit_valid,
  output logic [31:0]                   limit_ts,
  output logic [3:0]                    active_id,
  output logic                          active_paired,
  input  logic                          rd_underflow,
  input  logic                          packet_held,
  input  logic [3:0]                    packet_id,

  // hand-off to the solver
  output logic                          ho_valid,
  output burst_ctx_t                    ho_ctx,
  input  logic                          ho_release,

  // drop beats
  output logic                          drop_valid,
  output stat_beat_t                    drop_beat,

  // clock requests
  output logic                          queue_busy,
  output logic                          burst_busy,
  output logic                          load_busy
);

  localparam logic [1:0] PACKET_NONE    = 2'b00;
  localparam logic [1:0] PACKET_PAIRED  = 2'b01;
  localparam logic [1:0] PACKET_MISSING = 2'b10;
  localparam int         PT_W           = 14;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic [31:0] head_t0;
  logic [11:0] head_len_m1;
  logic [5:0]  head_slot;
  logic [3:0]  head_id;
  logic [1:0]  head_packet;
  logic        head_load;
  logic        head_drop;
  logic        burst_free;
  logic        target_valid;
  logic        target_is_head;
  logic [31:0] target_t0;
  logic [3:0]  target_id;
  logic        target_mark;
  logic [1:0]  target_packet;
  logic        loaded_held;
  logic [3:0]  loaded_id;
  logic        waiting_held;
  logic [3:0]  waiting_id;
  logic        queue_held;

  pcc_sched_queue u_queue (
    .clk            (queue_clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .w_desc_tdata   (w_desc_tdata),
    .w_desc_tvalid  (w_desc_tvalid),
    .w_desc_tready  (w_desc_tready),
    .head_valid     (head_valid),
    .head_t0        (head_t0),
    .head_len_m1    (head_len_m1),
    .head_slot      (head_slot),
    .head_id        (head_id),
    .head_packet    (head_packet),
    .head_load      (head_load),
    .head_drop      (head_drop),
    .burst_free     (burst_free),
    .loaded_held    (loaded_held),
    .loaded_id      (loaded_id),
    .waiting_held   (waiting_held),
    .waiting_id     (waiting_id),
    .packet_held    (packet_held),
    .packet_id      (packet_id),
    .target_valid   (target_valid),
    .target_is_head (target_is_head),
    .target_t0      (target_t0),
    .target_id      (target_id),
    .target_mark    (target_mark),
    .target_packet  (target_packet),
    .busy           (queue_held)
  );

  // ---------------------------------------------------------------------------
  // Cadence: cycle p of a period has cnt = p; a missing valid starts an empty
  // period when cnt wraps to 0
  // ---------------------------------------------------------------------------

  logic [2:0]  cnt;
  logic [2:0]  cnt_next;
  logic        cycle0;
  logic        seen_valid;
  logic        missed;
  logic        on_cadence;
  logic [31:0] expected_ts;
  logic        ts_match;

  assign cnt_next   = c0_valid ? 3'd1 : cnt + 3'd1;
  assign cycle0     = c0_valid || cnt == 3'd0;
  assign on_cadence = c0_valid && cnt == 3'd0 && seen_valid && !missed;
  assign ts_match   = on_cadence && c0_ts == expected_ts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt    <= '0;
      missed <= 1'b0;
    end else begin
      cnt <= cnt_next;
      if (c0_valid) begin
        missed <= 1'b0;
      end else if (cnt == 3'd0) begin
        missed <= 1'b1;
      end
    end
  end

  // The timestamp registers are clocked only with a sample. The gate is
  // placed by hand, because synthesis infers none from an enable that comes
  // from a register on the scan-bypassed reset.
  logic sample_clk;

  pcc_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (c0_valid),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid  <= 1'b0;
      expected_ts <= '0;
    end else begin
      seen_valid  <= 1'b1;
      expected_ts <= c0_ts + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Active burst
  // ---------------------------------------------------------------------------

  logic                      act_valid;
  logic [31:0]               act_t0;
  logic [11:0]               act_len_m1;
  logic [5:0]                act_slot;
  logic [3:0]                act_id;
  logic [1:0]                act_packet;
  logic                      act_cancel_en;
  logic                      act_adapt_en;
  logic                      act_rec;
  logic signed [DELAY_W-1:0] act_delay;
  logic                      act_ended;
  logic                      act_abort;
  logic                      act_underflow;
  logic                      act_slip;
  logic [1:0]                act_stage;
  logic signed [PT_W-1:0]    act_pt;
  logic                      loading;
  logic                      target_sel_active;

  logic signed [PT_W-1:0]    dint;
  logic signed [PT_W-1:0]    pt_now;
  logic signed [PT_W-1:0]    x_now;
  logic signed [PT_W-1:0]    pt_ahead;
  logic signed [PT_W-1:0]    x_ahead;
  logic signed [PT_W-1:0]    last_x;

  logic                      live;
  logic                      in_span;
  logic                      in_window;
  logic                      slip;
  logic                      normal_end;
  logic                      underflow_now;
  logic                      load_underflow;
  logic                      handoff;
  logic                      act_handoff;
  logic                      stage_due;
  logic                      period_end;

  // a burst that ended while the next one loaded waits here for its hand-off
  logic                      pend_valid;
  logic [31:0]               pend_t0;
  logic [5:0]                pend_slot;
  logic [3:0]                pend_id;
  logic signed [DELAY_W-1:0] pend_delay;
  logic                      pend_underflow;
  logic                      pend_slip;
  logic                      pend_adapt_en;
  logic [1:0]                pend_stage;
  tap_t [NUM_TAPS-1:0]       pend_taps;
  logic                      pend_due;
  logic                      pend_handoff;

  // The window has L samples, and one more when the delay has a fraction,
  // since the last transmitted sample then returns between two samples.
  assign dint   = PT_W'(act_delay >>> 6);
  assign last_x = PT_W'({1'b0, act_len_m1}) + PT_W'(act_delay[5:0] != 6'd0);

  // period offset t - T0 in cycle 0, where act_pt still holds the last period
  assign pt_now = act_pt + (cycle0 ? PT_W'(1) : PT_W'(0));
  assign x_now  = pt_now - dint;

  assign live      = act_valid && !act_ended;
  assign in_span   = live && (!act_rec || x_now <= last_x);
  assign in_window = live && act_rec && x_now >= 0 && x_now <= last_x;

  assign slip       = cycle0 && in_span && !ts_match;
  assign normal_end = cycle0 && in_window && ts_match && x_now == last_x;

  assign underflow_now  = live && rd_underflow;
  assign load_underflow = ld_start && head_packet != PACKET_PAIRED;

  // hand-off at the start of the second period after the end, or later if the
  // previous hand-off is still held
  assign period_end   = cnt == 3'd7 && !c0_valid;
  assign stage_due    = act_stage == 2'd2 || (act_stage == 2'd1 && period_end);
  assign pend_due     = pend_stage == 2'd2 || (pend_stage == 2'd1 && period_end);
  assign pend_handoff = pend_valid && pend_due && !ho_valid;
  assign act_handoff  = act_valid && act_ended && stage_due && !loading && !ho_valid
                        && !pend_valid;
  assign handoff      = pend_handoff || act_handoff;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_valid     <= 1'b0;
      act_t0        <= '0;
      act_len_m1    <= '0;
      act_slot      <= '0;
      act_id        <= '0;
      act_packet    <= '0;
      act_cancel_en <= 1'b0;
      act_adapt_en  <= 1'b0;
      act_rec       <= 1'b0;
      act_delay     <= '0;
      act_ended     <= 1'b0;
      act_abort     <= 1'b0;
      act_underflow <= 1'b0;
      act_slip      <= 1'b0;
      act_stage     <= '0;
      act_pt        <= '0;
      loading       <= 1'b0;
    end else begin
      // A valid in the load's own clock is the first of the span and off
      // cadence, so the burst slips there. After an underflow at the load,
      // that valid starts the first period after the end instead.
      if (ld_start) begin
        act_valid     <= 1'b1;
        act_t0        <= head_t0;
        act_len_m1    <= head_len_m1;
        act_slot      <= head_slot;
        act_id        <= head_id;
        act_packet    <= head_packet;
        act_cancel_en <= cancel_en;
        act_adapt_en  <= adapt_en;
        act_rec       <= 1'b0;
        act_ended     <= load_underflow || c0_valid;
        act_abort     <= load_underflow || c0_valid;
        act_underflow <= load_underflow;
        act_slip      <= c0_valid && !load_underflow;
        act_stage     <= {1'b0, c0_valid && load_underflow};
        act_pt        <= -PT_W'(LOAD_LEAD);
        loading       <= 1'b1;
      end else begin
        if (act_handoff) begin
          act_valid <= 1'b0;
        end
        if (ld_done) begin
          loading <= 1'b0;
        end
        if (ld_rec_valid) begin
          act_rec   <= 1'b1;
          act_delay <= ld_rec.delay;
        end
        if (act_valid && cycle0) begin
          act_pt <= pt_now;
        end
        if (slip || underflow_now) begin
          act_ended <= 1'b1;
          act_abort <= 1'b1;
        end
        if (slip) begin
          act_slip <= 1'b1;
        end
        if (underflow_now) begin
          act_underflow <= 1'b1;
        end
        if (normal_end) begin
          act_ended <= 1'b1;
        end
        if (act_ended && act_stage == 2'd0 && cycle0) begin
          act_stage <= 2'd1;
        end else if (act_ended && act_stage == 2'd1 && stage_due) begin
          act_stage <= 2'd2;
        end
        if (target_sel_active && pair_hit) begin
          act_packet <= PACKET_PAIRED;
        end else if (target_sel_active && pair_after) begin
          act_packet <= PACKET_MISSING;
        end
      end
    end
  end

  // The pending burst's context, clocked only when a burst is moved aside
  logic pend_load;
  logic pend_clk;

  assign pend_load = ld_start && act_valid;

  pcc_clock_gate u_pend_gate (
    .clk     (queue_clk),
    .enable  (pend_load),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_t0        <= '0;
      pend_slot      <= '0;
      pend_id        <= '0;
      pend_delay     <= '0;
      pend_underflow <= 1'b0;
      pend_slip      <= 1'b0;
      pend_adapt_en  <= 1'b0;
      pend_taps      <= '0;
    end else begin
      pend_t0        <= act_t0;
      pend_slot      <= act_slot;
      pend_id        <= act_id;
      pend_delay     <= act_delay;
      pend_underflow <= act_underflow;
      pend_slip      <= act_slip;
      pend_adapt_en  <= act_adapt_en;
      // the store phase overwrites the FIR's taps from the next clock on
      pend_taps      <= fir_taps;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_stage <= '0;
    end else if (pend_load) begin
      pend_valid <= 1'b1;
      pend_stage <= act_stage;
    end else begin
      if (pend_handoff) begin
        pend_valid <= 1'b0;
      end
      if (pend_valid && pend_stage == 2'd0 && cycle0) begin
        pend_stage <= 2'd1;
      end else if (pend_valid && pend_stage == 2'd1 && pend_due) begin
        pend_stage <= 2'd2;
      end
    end
  end

  // numbers the queue must not give again
  assign loaded_held  = act_valid;
  assign loaded_id    = act_id;
  assign waiting_held = pend_valid;
  assign waiting_id   = pend_id;

  // ---------------------------------------------------------------------------
  // Head rules, evaluated on the sample in c0 and applied in cycle 1
  // ---------------------------------------------------------------------------

  logic [12:0] guard_left;
  logic [31:0] prev_end;
  logic [31:0] lead;
  logic [31:0] guard_diff;
  logic        rule_guard;
  logic        rule_late;
  logic        rule_load;
  logic        drop_guard;
  logic        drop_late;
  logic        head_moves;
  logic        head_eval;
  logic        eval_wait;

  // The head leaves at the edge that ends a decision's clock. A valid
  // captured in that clock is judged in the next one, against the new head.
  assign head_moves = ld_start || drop_guard || drop_late;
  assign head_eval  = (c0_valid || eval_wait) && !head_moves;

  assign lead       = head_t0 - c0_ts;
  assign guard_diff = prev_end - head_t0;
  // The guard applies for L + 40 counted samples from the load instant's
  // sample, so a long idle time cannot turn the modulo comparison round.
  assign rule_guard = guard_left != 13'd0 && guard_diff != 32'd0 && !guard_diff[31];
  assign rule_late  = $signed(lead) < $signed(32'(LOAD_LEAD));
  assign rule_load  = lead == 32'(LOAD_LEAD);

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_start    <= 1'b0;
      drop_guard  <= 1'b0;
      drop_late   <= 1'b0;
      eval_wait   <= 1'b0;
      guard_left  <= '0;
      prev_end    <= '0;
    end else begin
      // No load while a burst waits for its hand-off: the head is then
      // dropped late on the next sample, with its status beat.
      ld_start   <= head_eval && head_valid && !rule_guard && !rule_late && rule_load && !pend_valid;
      drop_guard <= head_eval && head_valid && rule_guard;
      drop_late  <= head_eval && head_valid && !rule_guard && rule_late;
      eval_wait  <= (c0_valid || eval_wait) && head_moves;
      // a valid in the load's own clock is already counted
      if (ld_start) begin
        guard_left  <= 13'(head_len_m1) + (c0_valid ? 13'(GUARD_SAMPLES + LOAD_LEAD - 1)
                                                    : 13'(GUARD_SAMPLES + LOAD_LEAD));
        prev_end    <= head_t0 + 32'(head_len_m1) + 32'(GUARD_SAMPLES + 1);
      end else if (c0_valid && guard_left != 13'd0) begin
        guard_left  <= guard_left - 13'd1;
      end
    end
  end

  assign ld_slot   = head_slot;
  assign head_load = ld_start;
  assign head_drop = drop_guard || drop_late;

  assign drop_valid                   = head_drop;
  assign drop_beat.resid_power        = '0;
  assign drop_beat.phase              = '0;
  assign drop_beat.gain               = '0;
  assign drop_beat.delay              = '0;
  assign drop_beat.flags.slip         = 1'b0;
  assign drop_beat.flags.not_estimated = 1'b1;
  assign drop_beat.flags.underflow    = 1'b0;
  assign drop_beat.flags.guard        = drop_guard;
  assign drop_beat.flags.late         = drop_late;
  assign drop_beat.t0_low             = head_t0[7:0];
  assign drop_beat.slot               = head_slot;

  // a dropped descriptor's packet is discarded if already being written
  assign abort_valid = head_drop;
  assign abort_id    = head_id;

  // ---------------------------------------------------------------------------
  // Packet pairing: a loaded burst without a packet comes first, and the head
  // is not offered in the clock in which it leaves
  // ---------------------------------------------------------------------------

  assign target_sel_active = act_valid && act_packet == PACKET_NONE;

  always_comb begin
    if (target_sel_active) begin
      pair_valid = 1'b1;
      pair_t0    = act_t0;
      pair_id    = act_id;
      pair_dead  = act_abort;
    end else begin
      pair_valid = target_valid && !(target_is_head && (head_load || head_drop));
      pair_t0    = target_t0;
      pair_id    = target_id;
      pair_dead  = 1'b0;
    end
  end

  assign target_mark   = !target_sel_active && (pair_hit || pair_after);
  assign target_packet = pair_hit ? PACKET_PAIRED : PACKET_MISSING;

  // ---------------------------------------------------------------------------
  // Window limit and underflow context
  // ---------------------------------------------------------------------------

  always_comb begin
    if (live) begin
      limit_valid = 1'b1;
      limit_ts    = ip_need_ts;
    end else begin
      limit_valid = head_valid;
      limit_ts    = head_t0 - 32'(LOAD_LEAD);
    end
  end

  assign active_id     = act_id;
  assign active_paired = act_packet == PACKET_PAIRED && !act_abort;

  // ---------------------------------------------------------------------------
  // Per-sample decisions in cycle 0, for the sample moving into c1
  // ---------------------------------------------------------------------------

  // The correlators start in cycle 1, while c1 and hist[1] hold the sample
  // whatever the cadence, and fetch every lag before the next history shift.
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel     <= 1'b0;
      resid_en   <= 1'b0;
      corr_start <= 1'b0;
    end else begin
      cancel     <= cycle0 && in_window && ts_match && act_cancel_en;
      resid_en   <= cycle0 && in_window && ts_match;
      corr_start <= cycle0 && in_window && ts_match;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath pulses, registered one clock ahead for the next cycle's index
  // ---------------------------------------------------------------------------

  logic datapath_live;

  assign pt_ahead      = act_pt + ((cycle0 || cnt_next == 3'd0) ? PT_W'(1) : PT_W'(0));
  assign x_ahead       = pt_ahead - dint;
  assign datapath_live = act_valid && act_rec && !act_abort;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_step    <= 1'b0;
      hist_shift <= 1'b0;
      fir_start  <= 1'b0;
    end else begin
      ip_step    <= datapath_live && !act_ended && cnt_next == 3'd0
                    && x_ahead >= -PT_W'(1) && x_ahead <= last_x - PT_W'(2);
      hist_shift <= datapath_live && cnt_next == 3'd0
                    && x_ahead >= -PT_W'(1) && x_ahead <= last_x + PT_W'(1);
      fir_start  <= datapath_live && !act_ended && cnt_next == 3'd6
                    && x_ahead >= -PT_W'(2) && x_ahead <= last_x - PT_W'(2);
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolator control
  // ---------------------------------------------------------------------------

  assign ip_load       = ld_start;
  assign ip_load_t0    = head_t0;
  assign ip_fill_start = ld_rec_valid && live;
  assign ip_frac       = ld_rec.delay[5:0];
  assign ip_stop       = act_handoff || (act_valid && act_abort);

  // ---------------------------------------------------------------------------
  // Hand-off registers
  // ---------------------------------------------------------------------------

  assign resid_clear = handoff;
  assign burst_free  = handoff;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_valid <= 1'b0;
    end else if (handoff) begin
      ho_valid <= 1'b1;
    end else if (ho_release) begin
      ho_valid <= 1'b0;
    end
  end

  // The hand-off context, clocked only at a hand-off
  logic ho_clk;

  pcc_clock_gate u_ho_gate (
    .clk     (queue_clk),
    .enable  (handoff),
    .scan_en (scan_en),
    .gclk    (ho_clk)
  );

  always_ff @(posedge ho_clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_ctx <= '0;
    end else if (pend_handoff) begin
      ho_ctx.taps         <= pend_taps;
      ho_ctx.resid_energy <= resid_energy;
      ho_ctx.delay        <= pend_delay;
      ho_ctx.t0           <= pend_t0;
      ho_ctx.slot         <= pend_slot;
      ho_ctx.underflow    <= pend_underflow;
      ho_ctx.slip         <= pend_slip;
      ho_ctx.adapt_en     <= pend_adapt_en;
    end else begin
      ho_ctx.taps         <= fir_taps;
      ho_ctx.resid_energy <= resid_energy;
      ho_ctx.delay        <= act_delay;
      ho_ctx.t0           <= act_t0;
      ho_ctx.slot         <= act_slot;
      ho_ctx.underflow    <= act_underflow;
      ho_ctx.slip         <= act_slip;
      ho_ctx.adapt_en     <= act_adapt_en;
    end
  end

  assign burst_busy = ld_start || act_valid || pend_valid;
  assign load_busy  = ld_start || loading;

  // Everything but the cadence runs on the queue's clock. The request holds
  // it while a register here can still change: a loaded or waiting burst, a
  // held hand-off, a store answer, or a pulse that must fall again.
  assign queue_busy = queue_held || burst_busy || loading || ld_rec_valid || ld_done || ho_valid
                      || guard_left != 13'd0
                      || drop_guard || drop_late || eval_wait || cancel || resid_en
                      || ip_step || hist_shift || fir_start || corr_start;

  // a load finds the previous burst ended, and at most one waiting
  load_with_free_context : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(ld_start && ((act_valid && !act_ended) || pend_valid))
  );

  // The hand-off context must hold outside a hand-off
  ho_ctx_held_without_handoff : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !handoff |=> $stable(ho_ctx)
  );

endmodule
