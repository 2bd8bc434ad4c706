// ------------------------------------------------------------------------------
// scan_shift_tb.sv : shift a marked pattern through every scan chain
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // The runner sets the chain count from the netlist's scan ports
`ifndef SCAN_CHAINS
  `define SCAN_CHAINS 12
`endif

  localparam int  CHAINS      = `SCAN_CHAINS;
  localparam int  CHECKED     = 40;
  localparam real PERIOD_NS   = 40.0;
  localparam int  MAX_ERRORS  = 20;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 1;
  logic        ctrl_rst_n = 1;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic        w_desc_tready;
  logic        w_ref_tready;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
    .e_reg_req     (1'b0),
    .e_reg_write   (1'b0),
    .e_reg_addr    (8'd0),
    .e_reg_wdata   (32'd0),
    .e_reg_ack     (e_reg_ack),
    .e_reg_rdata   (e_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // Bit k entering a chain: the marker 1110, the chain number in four bits,
  // then 0011 repeated. No shift of it by a whole number of clocks matches
  // itself or another chain's pattern over the checked bits.
  function automatic logic pattern(int chain, int index);
    logic [3:0] number;
    number = 4'(chain);
    if (index < 4)
      return index != 3;
    if (index < 8)
      return number[7 - index];
    return ((index - 8) % 4) >= 2;
  endfunction

  // ----------------------------------------------------------------------------
  // Chain lengths, inversions and clocks, from the netlist
  // ----------------------------------------------------------------------------

  int   length [CHAINS];
  logic inverted [CHAINS];
  bit   on_ctrl [CHAINS];
  int   errors;

  task automatic read_chains();
    string name;
    int    value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN ERROR no +length_%0d given", chain);
        $finish;
      end
      name = $sformatf("inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        value = 0;
      inverted[chain] = value != 0;
      name = $sformatf("ctrl_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        value = 0;
      on_ctrl[chain] = value != 0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // One domain's clock runs while the other's is held low, so that a flop of the
  // wrong domain in a chain stops it and shows as a mismatch.
  task automatic shift(input bit ctrl_domain);
    int clocks;
    int expected_index;
    logic expected;

    clocks = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_ctrl[chain] == ctrl_domain && length[chain] + CHECKED > clocks)
        clocks = length[chain] + CHECKED;

    for (int edge_count = 0; edge_count < clocks; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_ctrl[chain] == ctrl_domain)
          scan_in[chain] = pattern(chain, edge_count);
      #(PERIOD_NS / 2.0);
      if (ctrl_domain)
        ctrl_clk = 1;
      else
        core_clk = 1;
      #(PERIOD_NS / 2.0);
      ctrl_clk = 0;
      core_clk = 0;

      // After n clocks the chain's output holds the bit that entered n - length clocks ago.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ctrl[chain] != ctrl_domain)
          continue;
        expected_index = edge_count + 1 - length[chain];
        if (expected_index < 0 || expected_index >= CHECKED)
          continue;
        expected = pattern(chain, expected_index) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= MAX_ERRORS)
            $display("SCAN ERROR chain %0d clock %0d: scan_out %b, expected bit %0d of the pattern (%b)",
                     chain, edge_count + 1, scan_out[chain], expected_index, expected);
        end
      end
    end
  endtask

  initial begin
    read_chains();
    errors = 0;

    // Settle the test controls with both clocks low
    #(PERIOD_NS);
    shift(0);
    shift(1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d clock %s length %0d checked %0d", chain, on_ctrl[chain] ? "ctrl_clk" : "core_clk",
               length[chain], CHECKED);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
