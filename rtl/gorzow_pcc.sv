// -----------------------------------------------------------------------------
// gorzow_pcc.sv : paired-carrier canceller macro top
// -----------------------------------------------------------------------------

module gorzow_pcc
  import pcc_pkg::*;
(
  // west: clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // north: composite in
  input  logic [11:0] n_comp_i,
  input  logic [11:0] n_comp_q,
  input  logic        n_comp_valid,
  input  logic [31:0] n_ts,

  // south: composite out
  output logic [11:0] s_comp_i,
  output logic [11:0] s_comp_q,
  output logic        s_comp_valid,
  output logic [31:0] s_ts,

  // west: descriptor feed
  input  logic [63:0] w_desc_tdata,
  input  logic        w_desc_tvalid,
  output logic        w_desc_tready,

  // west: reference feed
  input  logic [31:0] w_ref_tdata,
  input  logic        w_ref_tvalid,
  input  logic        w_ref_tlast,
  output logic        w_ref_tready,

  // east: status
  output logic        e_stat_valid,
  output logic [63:0] e_stat_data,

  // east: register port
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        e_reg_req,
  input  logic        e_reg_write,
  input  logic [7:0]  e_reg_addr,
  input  logic [31:0] e_reg_wdata,
  output logic        e_reg_ack,
  output logic [31:0] e_reg_rdata,

  // east: test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;

  pcc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pcc_reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctrl_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  logic ref_clk;
  logic corr_clk;
  logic solver_clk;
  logic queue_clk;
  logic ref_enable;
  logic corr_enable;
  logic solver_enable;
  logic queue_enable;

  pcc_clock_gate u_gate_ref (
    .clk     (core_clk),
    .enable  (ref_enable),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  pcc_clock_gate u_gate_corr (
    .clk     (core_clk),
    .enable  (corr_enable),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  pcc_clock_gate u_gate_solver (
    .clk     (core_clk),
    .enable  (solver_enable),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  pcc_clock_gate u_gate_queue (
    .clk     (core_clk),
    .enable  (queue_enable),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  logic                          c0_valid;
  logic [31:0]                   c0_ts;
  logic signed [COMP_W-1:0]      c1_i;
  logic signed [COMP_W-1:0]      c1_q;
  logic                          cancel;
  logic                          resid_en;
  logic                          resid_clear;
  logic [RESID_W-1:0]            resid_energy;
  logic signed [COMP_W-1:0]      est_i;
  logic signed [COMP_W-1:0]      est_q;

  logic                          core_ready;
  logic                          cancel_en;
  logic                          adapt_en;

  logic                          ld_start;
  logic [5:0]                    ld_slot;
  logic                          ld_rec_valid;
  slot_record_t                  ld_rec;
  logic                          ld_tap_valid;
  logic [2:0]                    ld_tap_word;
  logic [63:0]                   ld_tap_data;
  logic                          ld_done;

  logic                          ip_load;
  logic [31:0]                   ip_load_t0;
  logic                          ip_fill_start;
  logic [5:0]                    ip_frac;
  logic                          ip_step;
  logic                          ip_stop;
  logic [31:0]                   ip_need_ts;
  logic                          rd_req;
  logic [31:0]                   rd_ts;
  logic                          rd_underflow;
  logic                          rd_valid;
  tap_t [3:0]                    rd_data;
  tap_t                          u_next;
  logic                          u_push;

  logic                          hist_shift;
  logic                          fir_start;
  logic                          corr_start;
  tap_t [NUM_TAPS-1:0]           fir_taps;
  tap_t [NUM_TAPS+1:0]           hist;

  logic                          pair_valid;
  logic [31:0]                   pair_t0;
  logic [3:0]                    pair_id;
  logic                          pair_dead;
  logic                          pair_hit;
  logic                          pair_after;
  logic                          abort_valid;
  logic [3:0]                    abort_id;
  logic                          limit_valid;
  logic [31:0]                   limit_ts;
  logic [3:0]                    active_id;
  logic                          active_paired;
  logic                          packet_held;
  logic [3:0]                    packet_id;

  logic                          ho_valid;
  burst_ctx_t                    ho_ctx;
  logic [$clog2(2*NUM_TAPS)-1:0] ho_sel;
  acc_t                          ho_acc;
  logic                          ho_release;

  logic                          wb_req;
  logic [5:0]                    wb_slot;
  tap_t [NUM_TAPS-1:0]           wb_taps;
  slot_record_t                  wb_record;
  logic                          wb_done;

  logic                          drop_valid;
  stat_beat_t                    drop_beat;
  logic                          solve_valid;
  stat_beat_t                    solve_beat;

  logic                          cfg_req;
  logic [1:0]                    cfg_data;
  logic                          cfg_ack;
  logic                          ind_req;
  logic                          ind_write;
  logic [2:0]                    ind_mem;
  logic [8:0]                    ind_word;
  logic [63:0]                   ind_wdata;
  logic                          ind_ack;
  logic [63:0]                   ind_rdata;
  logic                          ind_error;

  logic                          mem_req;
  logic                          mem_write;
  logic [2:0]                    mem_sel;
  logic [8:0]                    mem_word;
  logic [63:0]                   mem_wdata;
  logic                          mem_done;
  logic [63:0]                   mem_rdata;
  logic                          window_mem_req;
  logic                          window_mem_done;
  logic [31:0]                   window_mem_rdata;
  logic                          store_mem_req;
  logic                          store_mem_done;
  logic [63:0]                   store_mem_rdata;
  logic                          store_mem_wait;
  logic                          ready_seen;
  logic                          ready_rise;

  logic                          queue_busy;
  logic                          burst_busy;
  logic                          load_busy;
  logic                          refwin_busy;
  logic                          interp_busy;
  logic                          fir_busy;
  logic                          corr_busy;
  logic                          solver_busy;
  logic                          store_busy;

  // ---------------------------------------------------------------------------
  // Clock requests: a stopped domain must wake for every event that changes
  // its state, and every one-clock pulse it drives must see the next edge
  // ---------------------------------------------------------------------------

  assign queue_enable  = w_desc_tvalid || ready_rise || queue_busy;

  assign ref_enable    = w_ref_tvalid || ready_rise || refwin_busy || interp_busy || fir_busy
                         || burst_busy || window_mem_req || abort_valid;

  assign corr_enable   = corr_start || corr_busy || ho_release;

  assign solver_enable = solver_busy || store_busy || ho_valid || ho_release
                         || load_busy || ld_rec_valid || ld_tap_valid || ld_done
                         || store_mem_req || store_mem_wait || store_mem_done
                         || solve_valid || !core_ready;

  // ---------------------------------------------------------------------------
  // Indirect memory bus: banks 0 to 3 in the window, 4 and 5 in the store
  // ---------------------------------------------------------------------------

  assign window_mem_req = mem_req && !mem_sel[2];
  assign store_mem_req  = mem_req && mem_sel[2];
  assign mem_done       = window_mem_done || store_mem_done;
  assign mem_rdata      = window_mem_done ? {32'd0, window_mem_rdata} : store_mem_rdata;

  // both feeds' tready registers take the end of the initialization
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= core_ready;
    end
  end

  assign ready_rise = core_ready && !ready_seen;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      store_mem_wait <= 1'b0;
    end else if (store_mem_req) begin
      store_mem_wait <= 1'b1;
    end else if (store_mem_done) begin
      store_mem_wait <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Root domain: pass-through, scheduler, core register side, status
  // ---------------------------------------------------------------------------

  pcc_passthru u_passthru (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .n_comp_i     (n_comp_i),
    .n_comp_q     (n_comp_q),
    .n_comp_valid (n_comp_valid),
    .n_ts         (n_ts),
    .s_comp_i     (s_comp_i),
    .s_comp_q     (s_comp_q),
    .s_comp_valid (s_comp_valid),
    .s_ts         (s_ts),
    .c0_valid     (c0_valid),
    .c0_ts        (c0_ts),
    .c1_i         (c1_i),
    .c1_q         (c1_q),
    .cancel       (cancel),
    .resid_en     (resid_en),
    .est_i        (est_i),
    .est_q        (est_q),
    .resid_clear  (resid_clear),
    .resid_energy (resid_energy)
  );

  pcc_sched u_sched (
    .clk           (core_clk),
    .queue_clk     (queue_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .w_desc_tdata  (w_desc_tdata),
    .w_desc_tvalid (w_desc_tvalid),
    .w_desc_tready (w_desc_tready),
    .c0_valid      (c0_valid),
    .c0_ts         (c0_ts),
    .cancel        (cancel),
    .resid_en      (resid_en),
    .resid_clear   (resid_clear),
    .resid_energy  (resid_energy),
    .cancel_en     (cancel_en),
    .adapt_en      (adapt_en),
    .ld_start      (ld_start),
    .ld_slot       (ld_slot),
    .ld_rec_valid  (ld_rec_valid),
    .ld_rec        (ld_rec),
    .ld_done       (ld_done),
    .ip_load       (ip_load),
    .ip_load_t0    (ip_load_t0),
    .ip_fill_start (ip_fill_start),
    .ip_frac       (ip_frac),
    .ip_step       (ip_step),
    .ip_stop       (ip_stop),
    .ip_need_ts    (ip_need_ts),
    .hist_shift    (hist_shift),
    .fir_start     (fir_start),
    .corr_start    (corr_start),
    .fir_taps      (fir_taps),
    .pair_valid    (pair_valid),
    .pair_t0       (pair_t0),
    .pair_id       (pair_id),
    .pair_dead     (pair_dead),
    .pair_hit      (pair_hit),
    .pair_after    (pair_after),
    .abort_valid   (abort_valid),
    .abort_id      (abort_id),
    .limit_valid   (limit_valid),
    .limit_ts      (limit_ts),
    .active_id     (active_id),
    .active_paired (active_paired),
    .rd_underflow  (rd_underflow),
    .packet_held   (packet_held),
    .packet_id     (packet_id),
    .ho_valid      (ho_valid),
    .ho_ctx        (ho_ctx),
    .ho_release    (ho_release),
    .drop_valid    (drop_valid),
    .drop_beat     (drop_beat),
    .queue_busy    (queue_busy),
    .burst_busy    (burst_busy),
    .load_busy     (load_busy)
  );

  pcc_regs_core u_regs_core (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .cancel_en  (cancel_en),
    .adapt_en   (adapt_en),
    .ind_req    (ind_req),
    .ind_write  (ind_write),
    .ind_mem    (ind_mem),
    .ind_word   (ind_word),
    .ind_wdata  (ind_wdata),
    .ind_ack    (ind_ack),
    .ind_rdata  (ind_rdata),
    .ind_error  (ind_error),
    .mem_req    (mem_req),
    .mem_write  (mem_write),
    .mem_sel    (mem_sel),
    .mem_word   (mem_word),
    .mem_wdata  (mem_wdata),
    .mem_done   (mem_done),
    .mem_rdata  (mem_rdata)
  );

  pcc_status u_status (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .drop_valid   (drop_valid),
    .drop_beat    (drop_beat),
    .solve_valid  (solve_valid),
    .solve_beat   (solve_beat),
    .e_stat_valid (e_stat_valid),
    .e_stat_data  (e_stat_data)
  );

  // ---------------------------------------------------------------------------
  // Reference and FIR domain
  // ---------------------------------------------------------------------------

  pcc_refwin u_refwin (
    .clk           (ref_clk),
    .rst_n         (core_rst_sync_n),
    .core_ready    (core_ready),
    .w_ref_tdata   (w_ref_tdata),
    .w_ref_tvalid  (w_ref_tvalid),
    .w_ref_tlast   (w_ref_tlast),
    .w_ref_tready  (w_ref_tready),
    .pair_valid    (pair_valid),
    .pair_t0       (pair_t0),
    .pair_id       (pair_id),
    .pair_dead     (pair_dead),
    .pair_hit      (pair_hit),
    .pair_after    (pair_after),
    .abort_valid   (abort_valid),
    .abort_id      (abort_id),
    .packet_held   (packet_held),
    .packet_id     (packet_id),
    .limit_valid   (limit_valid),
    .limit_ts      (limit_ts),
    .active_id     (active_id),
    .active_paired (active_paired),
    .rd_req        (rd_req),
    .rd_ts         (rd_ts),
    .rd_underflow  (rd_underflow),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .mem_req       (window_mem_req),
    .mem_write     (mem_write),
    .mem_bank      (mem_sel[1:0]),
    .mem_word      (mem_word),
    .mem_wdata     (mem_wdata[31:0]),
    .mem_done      (window_mem_done),
    .mem_rdata     (window_mem_rdata),
    .busy          (refwin_busy)
  );

  pcc_interp u_interp (
    .clk        (ref_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .load       (ip_load),
    .load_t0    (ip_load_t0),
    .fill_start (ip_fill_start),
    .frac       (ip_frac),
    .step       (ip_step),
    .stop       (ip_stop),
    .need_ts    (ip_need_ts),
    .rd_req     (rd_req),
    .rd_ts      (rd_ts),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .u_out      (u_next),
    .u_push     (u_push),
    .busy       (interp_busy)
  );

  pcc_fir u_fir (
    .clk       (ref_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .tap_valid (ld_tap_valid),
    .tap_word  (ld_tap_word),
    .tap_data  (ld_tap_data),
    .taps      (fir_taps),
    .u_next    (u_next),
    .shift     (hist_shift || u_push),
    .hist      (hist),
    .start     (fir_start),
    .est_i     (est_i),
    .est_q     (est_q),
    .busy      (fir_busy)
  );

  // ---------------------------------------------------------------------------
  // Correlator domain
  // ---------------------------------------------------------------------------

  pcc_corr u_corr (
    .clk        (corr_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (corr_start),
    .hist       (hist),
    .r_i        (c1_i),
    .r_q        (c1_q),
    .ho_valid   (ho_valid),
    .ho_release (ho_release),
    .ho_sel     (ho_sel),
    .ho_acc     (ho_acc),
    .busy       (corr_busy)
  );

  // ---------------------------------------------------------------------------
  // Solver domain
  // ---------------------------------------------------------------------------

  pcc_solver u_solver (
    .clk        (solver_clk),
    .rst_n      (core_rst_sync_n),
    .ho_valid   (ho_valid),
    .ho_ctx     (ho_ctx),
    .ho_sel     (ho_sel),
    .ho_acc     (ho_acc),
    .ho_release (ho_release),
    .wb_req     (wb_req),
    .wb_slot    (wb_slot),
    .wb_taps    (wb_taps),
    .wb_record  (wb_record),
    .wb_done    (wb_done),
    .stat_valid (solve_valid),
    .stat_beat  (solve_beat),
    .busy       (solver_busy)
  );

  pcc_store u_store (
    .clk          (solver_clk),
    .rst_n        (core_rst_sync_n),
    .core_ready   (core_ready),
    .ld_start     (ld_start),
    .ld_slot      (ld_slot),
    .ld_rec_valid (ld_rec_valid),
    .ld_rec       (ld_rec),
    .ld_tap_valid (ld_tap_valid),
    .ld_tap_word  (ld_tap_word),
    .ld_tap_data  (ld_tap_data),
    .ld_done      (ld_done),
    .wb_req       (wb_req),
    .wb_slot      (wb_slot),
    .wb_taps      (wb_taps),
    .wb_record    (wb_record),
    .wb_done      (wb_done),
    .mem_req      (store_mem_req),
    .mem_write    (mem_write),
    .mem_sel      (mem_sel),
    .mem_word     (mem_word),
    .mem_wdata    (mem_wdata),
    .mem_done     (store_mem_done),
    .mem_rdata    (store_mem_rdata),
    .busy         (store_busy)
  );

  // ---------------------------------------------------------------------------
  // Control clock domain
  // ---------------------------------------------------------------------------

  pcc_regs u_regs (
    .clk         (ctrl_clk),
    .rst_n       (ctrl_rst_sync_n),
    .scan_en     (scan_en),
    .e_reg_req   (e_reg_req),
    .e_reg_write (e_reg_write),
    .e_reg_addr  (e_reg_addr),
    .e_reg_wdata (e_reg_wdata),
    .e_reg_ack   (e_reg_ack),
    .e_reg_rdata (e_reg_rdata),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .ind_req     (ind_req),
    .ind_write   (ind_write),
    .ind_mem     (ind_mem),
    .ind_word    (ind_word),
    .ind_wdata   (ind_wdata),
    .ind_ack     (ind_ack),
    .ind_rdata   (ind_rdata),
    .ind_error   (ind_error),
    .core_ready  (core_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
