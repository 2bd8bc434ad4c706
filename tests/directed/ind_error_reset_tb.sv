// -----------------------------------------------------------------------------
// ind_error_reset_tb.sv : refused command cut by a core reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ind_error_reset_tb;

  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_IND_ADDR = 8'h0C;
  localparam logic [7:0] ADDR_IND_CMD  = 8'h18;
  localparam int         POLL_LIMIT    = 64;

  // memory 7, word 200: refused by the core
  localparam logic [31:0] REFUSED_ADDR = 32'h0000_70C8;

  real core_period_ns = 8.695;
  real ctrl_period_ns = 20.0;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        e_reg_req = 1'b0;
  logic        e_reg_write = 1'b0;
  logic [7:0]  e_reg_addr = '0;
  logic [31:0] e_reg_wdata = '0;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;
  logic        w_desc_tready;
  logic        w_ref_tready;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic [11:0] scan_out;

  int errors = 0;
  int trials = 0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  gorzow_pcc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .n_comp_i      (12'd0),
    .n_comp_q      (12'd0),
    .n_comp_valid  (1'b0),
    .n_ts          (32'd0),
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
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #(ctrl_period_ns / 2.0) ctrl_clk = !ctrl_clk;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // Started at a falling ctrl_clk edge; returns at the falling edge after the
  // acknowledge, with the request low again.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int clocks;

    e_reg_req = 1'b1;
    e_reg_write = write;
    e_reg_addr = address;
    e_reg_wdata = write ? wdata : 32'h0;
    clocks = 0;
    do begin
      @(negedge ctrl_clk);
      clocks++;
      if (clocks > 32) begin
        $error("register %h: no e_reg_ack", address);
        $finish;
      end
    end while (e_reg_ack !== 1'b1);
    rdata = e_reg_rdata;
    @(negedge ctrl_clk);
    e_reg_req = 1'b0;
    e_reg_write = 1'b0;
    e_reg_addr = '0;
    e_reg_wdata = '0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 4 * POLL_LIMIT);
    if (status[0] !== 1'b1) begin
      $error("core_ready not set");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One trial: IND_CMD to memory 7, core_rst_n cut DELAY ns after the command's
  // acknowledge, for WIDTH core clocks; the command must end with ind_error
  // ---------------------------------------------------------------------------

  task automatic trial(input real delay_ns, input int width);
    logic [31:0] unused;
    logic [31:0] status;
    int          polls;

    register_access(1'b1, ADDR_IND_ADDR, REFUSED_ADDR, unused);
    fork
      register_access(1'b1, ADDR_IND_CMD, 32'h0, unused);
      begin
        @(posedge e_reg_ack);
        #(delay_ns);
        core_rst_n = 1'b0;
        repeat (width) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join

    polls = 0;
    do begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < POLL_LIMIT);
    trials++;
    if (status[1] !== 1'b0 || status[2] !== 1'b1) begin
      errors++;
      $display("ERROR: reset %0.1f ns after the acknowledge for %0d clocks: ind_busy %b ind_error %b",
               delay_ns, width, status[1], status[2]);
    end
    wait_core_ready();
  endtask

  initial begin
    repeat (4) @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    repeat (4) @(negedge ctrl_clk);
    wait_core_ready();

    for (int width = 1; width <= 6; width++) begin
      for (int step = 0; step <= 40; step++) begin
        trial(5.0 * step, width);
      end
    end

    if (errors == 0)
      $display("DIRECTED PASS ind_error_reset: %0d trials", trials);
    else
      $display("DIRECTED FAIL ind_error_reset: %0d of %0d trials", errors, trials);
    $finish;
  end

endmodule
