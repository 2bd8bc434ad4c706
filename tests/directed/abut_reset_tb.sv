// -----------------------------------------------------------------------------
// abut_reset_tb.sv : lone resets in a column of three instances
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module abut_reset_tb;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_STATUS  = 8'h08;
  localparam logic [31:0] FIRST_TS     = 32'h8000_1000;
  localparam int          SAMPLES      = 96;
  localparam int          RESET_SAMPLE = 20;

  real core_period_ns = 8.695;
  real ctrl_period_ns = 20.0;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  // ---------------------------------------------------------------------------
  // Column: a above b above c, south pins on the neighbour's north pins
  // ---------------------------------------------------------------------------

  logic [2:0]  core_rst_n = '0;
  logic [2:0]  ctrl_rst_n = '0;
  logic [2:0]  e_reg_req = '0;
  logic [7:0]  e_reg_addr = '0;
  logic [2:0]  e_reg_ack;
  logic [31:0] e_reg_rdata [3];
  logic [63:0] w_desc_tdata [3];
  logic [2:0]  w_desc_tvalid = '0;
  logic [2:0]  w_desc_tready;
  logic [2:0]  w_ref_tready;
  logic [2:0]  e_stat_valid;
  logic [63:0] e_stat_data [3];
  logic [11:0] scan_out [3];

  logic [11:0] comp_i [4];
  logic [11:0] comp_q [4];
  logic [3:0]  comp_valid;
  logic [31:0] ts [4];

  for (genvar k = 0; k < 3; k++) begin : g_column
    gorzow_pcc dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n[k]),
      .n_comp_i      (comp_i[k]),
      .n_comp_q      (comp_q[k]),
      .n_comp_valid  (comp_valid[k]),
      .n_ts          (ts[k]),
      .s_comp_i      (comp_i[k + 1]),
      .s_comp_q      (comp_q[k + 1]),
      .s_comp_valid  (comp_valid[k + 1]),
      .s_ts          (ts[k + 1]),
      .w_desc_tdata  (w_desc_tdata[k]),
      .w_desc_tvalid (w_desc_tvalid[k]),
      .w_desc_tready (w_desc_tready[k]),
      .w_ref_tdata   (32'd0),
      .w_ref_tvalid  (1'b0),
      .w_ref_tlast   (1'b0),
      .w_ref_tready  (w_ref_tready[k]),
      .e_stat_valid  (e_stat_valid[k]),
      .e_stat_data   (e_stat_data[k]),
      .ctrl_clk      (ctrl_clk),
      .ctrl_rst_n    (ctrl_rst_n[k]),
      .e_reg_req     (e_reg_req[k]),
      .e_reg_write   (1'b0),
      .e_reg_addr    (e_reg_addr),
      .e_reg_wdata   (32'd0),
      .e_reg_ack     (e_reg_ack[k]),
      .e_reg_rdata   (e_reg_rdata[k]),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (12'd0),
      .scan_out      (scan_out[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #(ctrl_period_ns / 2.0) ctrl_clk = !ctrl_clk;

  int  errors = 0;
  bit  monitor_on = 0;
  realtime core_edge_at;
  realtime ctrl_edge_at;

  always @(posedge core_clk) core_edge_at = $realtime;
  always @(posedge ctrl_clk) ctrl_edge_at = $realtime;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // ---------------------------------------------------------------------------
  // Outputs of a change only in the time step of their clock's rising edge
  // ---------------------------------------------------------------------------

  always @(comp_i[1] or comp_q[1] or comp_valid[1] or ts[1] or w_desc_tready[0] or w_ref_tready[0]
           or e_stat_valid[0] or e_stat_data[0]) begin
    if (monitor_on && $realtime != core_edge_at)
      fail("a core_clk output of instance a changes between core_clk edges");
  end

  always @(e_reg_ack[0] or e_reg_rdata[0]) begin
    if (monitor_on && $realtime != ctrl_edge_at)
      fail("e_reg_ack or e_reg_rdata of instance a changes between ctrl_clk edges");
  end

  // ---------------------------------------------------------------------------
  // Every sample that b captures is one that a was given, whole
  // ---------------------------------------------------------------------------

  logic [55:0] sent [$];
  int          captured = 0;

  always @(posedge core_clk) begin
    logic [55:0] seen;
    bit          found;

    if (monitor_on && comp_valid[0] === 1'b1)
      sent.push_back({ts[0], comp_q[0], comp_i[0]});
    if (monitor_on && comp_valid[1] === 1'b1) begin
      seen = {ts[1], comp_q[1], comp_i[1]};
      found = 0;
      while (sent.size() > 0 && !found) begin
        found = (sent.pop_front() == seen);
      end
      if (!found)
        fail($sformatf("b captures timestamp %h, data %h %h, which a never passed", ts[1], comp_q[1], comp_i[1]));
      captured++;
    end
    for (int k = 1; k < 3; k++) begin
      if (monitor_on && e_stat_valid[k] === 1'b1)
        fail($sformatf("instance %0d sends status %h before its descriptor's load instant", k, e_stat_data[k]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic read_id(input int k);
    e_reg_req[k] = 1'b1;
    e_reg_addr = ADDR_ID;
    do @(negedge ctrl_clk); while (e_reg_ack[k] !== 1'b1);
    @(negedge ctrl_clk);
    e_reg_req[k] = 1'b0;
  endtask

  // descriptor for instance k: T0, 50 samples, slot 3
  task automatic send_descriptor(input int k, input logic [31:0] t0);
    w_desc_tdata[k] = {14'd0, 6'd3, 12'd49, t0};
    w_desc_tvalid[k] = 1'b1;
    do @(posedge core_clk); while (w_desc_tready[k] !== 1'b1);
    #1;
    w_desc_tvalid[k] = 1'b0;
  endtask

  logic [11:0] sample_i;
  logic [11:0] sample_q;

  initial begin
    comp_valid[0] = 1'b0;
    comp_i[0] = '0;
    comp_q[0] = '0;
    ts[0] = '0;
    w_desc_tdata = '{default: '0};
    repeat (4) @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = '1;
    ctrl_rst_n = '1;
    wait (g_column[0].dut.core_ready && g_column[1].dut.core_ready && g_column[2].dut.core_ready);
    repeat (4) @(posedge core_clk);

    send_descriptor(1, FIRST_TS + 32'h100);
    send_descriptor(2, FIRST_TS + 32'h200);
    @(negedge core_clk);
    monitor_on = 1;

    fork
      // composite on cadence into a
      for (int n = 0; n < SAMPLES; n++) begin
        sample_i = 12'(n * 37 + 5);
        sample_q = 12'(n * 91 + 11);
        @(negedge core_clk);
        comp_valid[0] = 1'b1;
        comp_i[0] = sample_i;
        comp_q[0] = sample_q;
        ts[0] = FIRST_TS + n;
        @(negedge core_clk);
        comp_valid[0] = 1'b0;
        repeat (6) @(negedge core_clk);
      end

      // core_rst_n of a alone, 8.5 ns after the edge at which a's s_comp_valid rose
      begin
        repeat (RESET_SAMPLE) @(posedge comp_valid[1]);
        #(core_period_ns - 0.195);
        core_rst_n[0] = 1'b0;
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n[0] = 1'b1;
      end

      // ctrl_rst_n of a alone, 7 ns after the ctrl_clk edge of an acknowledge
      begin
        repeat (40) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        fork
          read_id(0);
          begin
            @(posedge e_reg_ack[0]);
            #7.0;
            ctrl_rst_n[0] = 1'b0;
            repeat (2) @(posedge ctrl_clk);
            @(negedge ctrl_clk);
            ctrl_rst_n[0] = 1'b1;
          end
        join_any
        disable fork;
        e_reg_req[0] = 1'b0;
      end
    join

    repeat (16) @(negedge core_clk);
    monitor_on = 0;
    if (captured < SAMPLES / 2)
      fail($sformatf("b captured only %0d samples", captured));
    if (errors == 0)
      $display("DIRECTED PASS abut_reset: %0d samples through a, the reset of each domain at mid-clock", captured);
    else
      $display("DIRECTED FAIL abut_reset: %0d errors", errors);
    $finish;
  end

endmodule
