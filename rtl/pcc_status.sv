// -----------------------------------------------------------------------------
// pcc_status.sv : status beat merge and east launch
// -----------------------------------------------------------------------------

module pcc_status
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drop_valid,
  input  stat_beat_t  drop_beat,
  input  logic        solve_valid,
  input  stat_beat_t  solve_beat,

  output logic        e_stat_valid,
  output logic [63:0] e_stat_data
);

  // A dropped beat is zero from bit 19 up, so only its low fields are kept.
  // When both beats come in one clock the solver's goes first, since its
  // descriptor is the older one, and the drop follows in the next clock.
  localparam int DROP_W = 19;

  logic              held_valid;
  logic [DROP_W-1:0] held_beat;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:DROP_W]  drop_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign drop_high = drop_beat[63:DROP_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      e_stat_valid <= 1'b0;
    end else begin
      held_valid   <= drop_valid && solve_valid;
      e_stat_valid <= held_valid || drop_valid || solve_valid;
    end
  end

  // The beat registers are clocked only when a beat moves. The gate is
  // placed by hand, because synthesis infers none from an enable that comes
  // from a register on the scan-bypassed reset.
  logic beat_clk;

  pcc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (held_valid || drop_valid || solve_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_beat   <= '0;
      e_stat_data <= '0;
    end else begin
      if (drop_valid && solve_valid) begin
        held_beat <= drop_beat[DROP_W-1:0];
      end

      if (held_valid) begin
        e_stat_data <= {{(64-DROP_W){1'b0}}, held_beat};
      end else if (solve_valid) begin
        e_stat_data <= solve_beat;
      end else begin
        e_stat_data <= {{(64-DROP_W){1'b0}}, drop_beat[DROP_W-1:0]};
      end
    end
  end

endmodule
