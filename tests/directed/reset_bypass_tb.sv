// -----------------------------------------------------------------------------
// reset_bypass_tb.sv : reset ports drive the flops directly in test mode
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_bypass_tb;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  real core_period_ns = 8.695;
  real ctrl_period_ns = 20.0;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic [11:0] n_comp_i = '0;
  logic [11:0] n_comp_q = '0;
  logic        n_comp_valid = 1'b0;
  logic [31:0] n_ts = '0;
  logic        e_reg_req = 1'b0;
  logic [7:0]  e_reg_addr = '0;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic        w_desc_tready;
  logic        w_ref_tready;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic [11:0] scan_out;

  int errors = 0;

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
    .e_reg_write   (1'b0),
    .e_reg_addr    (e_reg_addr),
    .e_reg_wdata   (32'd0),
    .e_reg_ack     (e_reg_ack),
    .e_reg_rdata   (e_reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b1),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #(ctrl_period_ns / 2.0) ctrl_clk = !ctrl_clk;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Started at a falling ctrl_clk edge; the acknowledge must come within 4 clocks.
  task automatic read_register(input logic [7:0] address, output logic [31:0] rdata);
    int clocks;

    e_reg_req = 1'b1;
    e_reg_addr = address;
    clocks = 0;
    do begin
      @(negedge ctrl_clk);
      clocks++;
    end while (e_reg_ack !== 1'b1 && clocks < 4);
    rdata = e_reg_rdata;
    if (e_reg_ack !== 1'b1)
      fail($sformatf("register %h: no e_reg_ack within 4 ctrl_clk clocks", address));
    @(negedge ctrl_clk);
    e_reg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    int          polls;

    // With test_mode high each domain leaves reset with its port, without the
    // synchronizer's two clocks.
    repeat (4) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    read_register(ADDR_ID, rdata);
    if (rdata[31:16] !== 16'h5043)
      fail($sformatf("ID reads %h in the first access after ctrl_rst_n", rdata));

    @(negedge core_clk);
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      @(negedge ctrl_clk);
      read_register(ADDR_STATUS, rdata);
      polls++;
    end while (rdata[0] !== 1'b1 && polls < 256);
    if (rdata[0] !== 1'b1)
      fail("core_ready not set after core_rst_n");

    // a sample passes in 4 clocks
    @(negedge core_clk);
    n_comp_valid = 1'b1;
    n_comp_i = 12'h123;
    n_comp_q = 12'h456;
    n_ts = 32'h0000_1000;
    @(negedge core_clk);
    n_comp_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    if (s_comp_valid !== 1'b1 || s_comp_i !== 12'h123 || s_ts !== 32'h0000_1000)
      fail("the sample does not leave the south pins 4 clocks later");

    // the port clears the south valid at once, between edges
    #1.0;
    core_rst_n = 1'b0;
    #0.5;
    if (s_comp_valid !== 1'b0)
      fail("s_comp_valid not cleared by core_rst_n between edges in test mode");
    @(negedge core_clk);
    core_rst_n = 1'b1;

    if (errors == 0)
      $display("DIRECTED PASS reset_bypass: both resets act directly with test_mode high");
    else
      $display("DIRECTED FAIL reset_bypass: %0d errors", errors);
    $finish;
  end

endmodule
