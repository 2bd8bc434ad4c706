// -----------------------------------------------------------------------------
// pcc_passthru.sv : composite pass-through, subtract and residual energy
// -----------------------------------------------------------------------------

module pcc_passthru
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // north pins
  input  logic signed [COMP_W-1:0] n_comp_i,
  input  logic signed [COMP_W-1:0] n_comp_q,
  input  logic                     n_comp_valid,
  input  logic [31:0]              n_ts,

  // south pins
  output logic signed [COMP_W-1:0] s_comp_i,
  output logic signed [COMP_W-1:0] s_comp_q,
  output logic                     s_comp_valid,
  output logic [31:0]              s_ts,

  // sample in c0 and composite in c1, for the scheduler and correlators
  output logic                     c0_valid,
  output logic [31:0]              c0_ts,
  output logic signed [COMP_W-1:0] c1_i,
  output logic signed [COMP_W-1:0] c1_q,

  // subtract control for the sample in c1
  input  logic                     cancel,
  input  logic                     resid_en,
  input  logic signed [COMP_W-1:0] est_i,
  input  logic signed [COMP_W-1:0] est_q,

  // residual energy, cleared at the hand-off
  input  logic                     resid_clear,
  output logic [RESID_W-1:0]       resid_energy
);

  localparam logic signed [COMP_W:0] SAT_MAX = (1 <<< (COMP_W - 1)) - 1;
  localparam logic signed [COMP_W:0] SAT_MIN = -(1 <<< (COMP_W - 1));

  function automatic logic signed [COMP_W-1:0] sat12(input logic signed [COMP_W:0] value);
    if (value > SAT_MAX) begin
      return SAT_MAX[COMP_W-1:0];
    end
    if (value < SAT_MIN) begin
      return SAT_MIN[COMP_W-1:0];
    end
    return value[COMP_W-1:0];
  endfunction

  logic                     c1_valid;
  logic [31:0]              c1_ts;
  logic                     c2_valid;
  logic signed [COMP_W-1:0] c2_i;
  logic signed [COMP_W-1:0] c2_q;
  logic [31:0]              c2_ts;
  logic                     c2_resid;
  logic                     c3_valid;
  logic signed [COMP_W-1:0] c3_i;
  logic signed [COMP_W-1:0] c3_q;
  logic [31:0]              c3_ts;
  logic signed [COMP_W-1:0] c0_i;
  logic signed [COMP_W-1:0] c0_q;
  logic signed [COMP_W:0]   diff_i;
  logic signed [COMP_W:0]   diff_q;
  logic [2*COMP_W:0]        square_sum;
  logic                     square_valid;

  // ---------------------------------------------------------------------------
  // Valid chain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid     <= 1'b0;
      c1_valid     <= 1'b0;
      c2_valid     <= 1'b0;
      c3_valid     <= 1'b0;
      c2_resid     <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      c0_valid     <= n_comp_valid;
      c1_valid     <= c0_valid;
      c2_valid     <= c1_valid;
      c3_valid     <= c2_valid;
      c2_resid     <= c1_valid & resid_en;
      square_valid <= c2_resid;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers, each stage clocked only with its valid
  // ---------------------------------------------------------------------------

  // Each stage has its own gate, because synthesis infers none from an
  // enable that comes from a register on the scan-bypassed reset.
  logic c0_clk;
  logic c1_clk;
  logic c2_clk;
  logic c3_clk;

  pcc_clock_gate u_c0_gate (
    .clk     (clk),
    .enable  (n_comp_valid),
    .scan_en (scan_en),
    .gclk    (c0_clk)
  );

  pcc_clock_gate u_c1_gate (
    .clk     (clk),
    .enable  (c0_valid),
    .scan_en (scan_en),
    .gclk    (c1_clk)
  );

  pcc_clock_gate u_c2_gate (
    .clk     (clk),
    .enable  (c1_valid),
    .scan_en (scan_en),
    .gclk    (c2_clk)
  );

  pcc_clock_gate u_c3_gate (
    .clk     (clk),
    .enable  (c2_valid),
    .scan_en (scan_en),
    .gclk    (c3_clk)
  );

  assign diff_i = {c1_i[COMP_W-1], c1_i} - {est_i[COMP_W-1], est_i};
  assign diff_q = {c1_q[COMP_W-1], c1_q} - {est_q[COMP_W-1], est_q};

  always_ff @(posedge c0_clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_i  <= '0;
      c0_q  <= '0;
      c0_ts <= '0;
    end else begin
      c0_i  <= n_comp_i;
      c0_q  <= n_comp_q;
      c0_ts <= n_ts;
    end
  end

  always_ff @(posedge c1_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_i  <= '0;
      c1_q  <= '0;
      c1_ts <= '0;
    end else begin
      c1_i  <= c0_i;
      c1_q  <= c0_q;
      c1_ts <= c0_ts;
    end
  end

  always_ff @(posedge c2_clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_i  <= '0;
      c2_q  <= '0;
      c2_ts <= '0;
    end else begin
      c2_ts <= c1_ts;
      if (cancel) begin
        c2_i <= sat12(diff_i);
        c2_q <= sat12(diff_q);
      end else begin
        c2_i <= c1_i;
        c2_q <= c1_q;
      end
    end
  end

  always_ff @(posedge c3_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_i  <= '0;
      c3_q  <= '0;
      c3_ts <= '0;
    end else begin
      c3_i  <= c2_i;
      c3_q  <= c2_q;
      c3_ts <= c2_ts;
    end
  end

  assign s_comp_i     = c3_i;
  assign s_comp_q     = c3_q;
  assign s_comp_valid = c3_valid;
  assign s_ts         = c3_ts;

  // ---------------------------------------------------------------------------
  // Residual energy
  // ---------------------------------------------------------------------------

  logic square_clk;
  logic resid_clk;

  pcc_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (c2_resid),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  pcc_clock_gate u_resid_gate (
    .clk     (clk),
    .enable  (square_valid || resid_clear),
    .scan_en (scan_en),
    .gclk    (resid_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= '0;
    end else begin
      square_sum <= (2*COMP_W+1)'(c2_i * c2_i) + (2*COMP_W+1)'(c2_q * c2_q);
    end
  end

  always_ff @(posedge resid_clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_energy <= '0;
    end else if (resid_clear) begin
      resid_energy <= '0;
    end else begin
      resid_energy <= resid_energy + RESID_W'(square_sum);
    end
  end

endmodule
