// ------------------------------------------------------------------------------
// reset_xcheck_tb.sv : no unknown control output after each reset
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real CTRL_PERIOD_NS = 20.0;
  localparam int  INIT_CLOCKS    = 700;
  localparam int  ACK_LIMIT      = 8;
  localparam int  SHOWN          = 20;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 1;
  logic        ctrl_rst_n = 1;
  logic [11:0] n_comp_i = '0;
  logic [11:0] n_comp_q = '0;
  logic        n_comp_valid = 0;
  logic [31:0] n_ts = 32'h1000_0000;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic        w_desc_tready;
  logic        w_ref_tready;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic        e_reg_req = 0;
  logic        e_reg_write = 0;
  logic [7:0]  e_reg_addr = '0;
  logic [31:0] e_reg_wdata = '0;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;

  gorzow_pcc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .n_comp_i      (n_comp_i),
    .n_comp_q      (n_comp_q),
    .n_comp_valid  (n_comp_valid),
    .n_ts          (n_ts),
    .s_comp_i      (s_comp_i),
    .s_comp_q      (s_comp_q),
    .s_comp_valid  (s_comp_valid),
    .s_ts          (s_ts),
    .w_desc_tdata  (64'd0),
    .w_desc_tvalid (1'b0),
    .w_desc_tready (w_desc_tready),
    .w_ref_tdata   (32'd0),
    .w_ref_tvalid  (1'b0),
    .w_ref_tlast   (1'b0),
    .w_ref_tready  (w_ref_tready),
    .e_stat_valid  (e_stat_valid),
    .e_stat_data   (e_stat_data),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .e_reg_req     (e_reg_req),
    .e_reg_write   (e_reg_write),
    .e_reg_addr    (e_reg_addr),
    .e_reg_wdata   (e_reg_wdata),
    .e_reg_ack     (e_reg_ack),
    .e_reg_rdata   (e_reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ----------------------------------------------------------------------------
  // Clocks and north samples
  // ----------------------------------------------------------------------------

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ctrl_clk starts off the core grid so that its edges drift across core_clk
  initial begin
    #2.5;
    forever #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;
  end

  // One known sample every 8 clocks, through every reset
  int core_count = 0;
  always @(negedge core_clk) begin
    core_count++;
    n_comp_valid = core_count % 8 == 0;
    if (n_comp_valid) begin
      n_ts = n_ts + 1;
      n_comp_i = n_ts[11:0] ^ 12'h5a5;
      n_comp_q = ~n_ts[11:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  string phase = "";
  bit    core_checks = 0;
  bit    ctrl_checks = 0;
  int    core_clocks = 0;
  int    ctrl_clocks = 0;
  int    unknowns = 0;
  int    total_unknowns = 0;

  function automatic void unknown(string what);
    unknowns++;
    total_unknowns++;
    if (total_unknowns <= SHOWN)
      $display("XCHECK UNKNOWN phase %s at %0.1f ns: %s", phase, $realtime, what);
  endfunction

  // Outputs are sampled half a clock after the launching edge
  always @(negedge core_clk) begin
    if (core_checks) begin
      core_clocks++;
      if ($isunknown(s_comp_valid))
        unknown("s_comp_valid");
      if ($isunknown(w_desc_tready))
        unknown("w_desc_tready");
      if ($isunknown(w_ref_tready))
        unknown("w_ref_tready");
      if ($isunknown(e_stat_valid))
        unknown("e_stat_valid");
      if (s_comp_valid === 1'b1 && $isunknown({s_ts, s_comp_q, s_comp_i}))
        unknown($sformatf("south sample ts %h q %h i %h", s_ts, s_comp_q, s_comp_i));
      if (e_stat_valid === 1'b1 && $isunknown(e_stat_data))
        unknown($sformatf("status beat %h", e_stat_data));
    end
  end

  // e_reg_rdata is zero outside an acknowledge, so it is checked in every clock.
  always @(negedge ctrl_clk) begin
    if (ctrl_checks) begin
      ctrl_clocks++;
      if ($isunknown(e_reg_ack))
        unknown("e_reg_ack");
      if ($isunknown(e_reg_rdata))
        unknown($sformatf("e_reg_rdata %h", e_reg_rdata));
    end
  end

  // ----------------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------------

  task automatic read_register(input logic [7:0] addr);
    int waited;
    @(negedge ctrl_clk);
    e_reg_req = 1;
    e_reg_write = 0;
    e_reg_addr = addr;
    waited = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
    end while (e_reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (e_reg_ack !== 1'b1)
      unknown($sformatf("no acknowledge of a read of 0x%02h", addr));
    else
      $display("XCHECK READ phase %s addr 0x%02h data 0x%08h", phase, addr, e_reg_rdata);
    e_reg_req = 0;
    e_reg_addr = '0;
    @(negedge ctrl_clk);
  endtask

  task automatic read_registers();
    for (int addr = 'h00; addr <= 'h20; addr += 4)
      if (addr != 'h18)
        read_register(8'(addr));
  endtask

  task automatic end_phase();
    $display("XCHECK PHASE %s core_clocks %0d ctrl_clocks %0d unknown %0d", phase, core_clocks, ctrl_clocks,
             unknowns);
    core_clocks = 0;
    ctrl_clocks = 0;
    unknowns = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Each phase is checked from two clocks after its reset asserts, since the
  // assertion is asynchronous and every output must already be known by then.
  initial begin
    phase = "both";
    #1.0;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    repeat (2) @(negedge core_clk);
    core_checks = 1;
    repeat (2) @(negedge ctrl_clk);
    ctrl_checks = 1;
    repeat (8) @(negedge ctrl_clk);
    ctrl_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (INIT_CLOCKS) @(negedge core_clk);
    read_registers();
    end_phase();

    phase = "core";
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1;
    repeat (INIT_CLOCKS) @(negedge core_clk);
    read_registers();
    end_phase();

    phase = "ctrl";
    @(negedge ctrl_clk);
    ctrl_rst_n = 0;
    repeat (10) @(negedge ctrl_clk);
    ctrl_rst_n = 1;
    repeat (20) @(negedge ctrl_clk);
    read_registers();
    repeat (100) @(negedge core_clk);
    end_phase();

    if (total_unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown values", total_unknowns);
    $finish;
  end

endmodule
