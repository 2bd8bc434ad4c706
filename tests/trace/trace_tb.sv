// ------------------------------------------------------------------------------
// trace_tb.sv : testbench top tracing the functional outputs per clock edge
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module trace_tb;

  gorzow_pcc_tb bench ();

  int     trace;
  longint core_edges;
  longint ctrl_edges;

  // ----------------------------------------------------------------------------
  // Trace file
  // ----------------------------------------------------------------------------

  initial begin
    string path;

    if (!$value$plusargs("trace=%s", path)) begin
      $display("TRACE ERROR no +trace=FILE given");
      $finish;
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("TRACE ERROR cannot write %s", path);
      $finish;
    end
    $timeformat(-12, 0, "", 0);
    $fwrite(trace, "ports core_clk s_comp_valid s_comp_i s_comp_q s_ts w_desc_tready w_ref_tready e_stat_valid e_stat_data\n");
    $fwrite(trace, "ports ctrl_clk e_reg_ack e_reg_rdata\n");
  end

  // The end line marks a complete trace, so a run cut short is seen.
  final begin
    if (trace != 0) begin
      $fwrite(trace, "end %0d %0d %t\n", core_edges, ctrl_edges, $realtime);
      $fclose(trace);
    end
  end

  // ----------------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------------

  // A line holds the values from just before its edge, as a receiving flop
  // takes them. Every output is registered and the bench moves its inputs on
  // falling edges, so a value read at the edge is that of the clock before.
  always @(posedge bench.core_clk) begin
    core_edges++;
    if (trace != 0)
      $fwrite(trace, "core_clk %0d %t %h %h %h %h %h %h %h %h\n", core_edges, $realtime,
              bench.dut.s_comp_valid, bench.dut.s_comp_i, bench.dut.s_comp_q, bench.dut.s_ts,
              bench.dut.w_desc_tready, bench.dut.w_ref_tready,
              bench.dut.e_stat_valid, bench.dut.e_stat_data);
  end

  always @(posedge bench.ctrl_clk) begin
    ctrl_edges++;
    if (trace != 0)
      $fwrite(trace, "ctrl_clk %0d %t %h %h\n", ctrl_edges, $realtime,
              bench.dut.e_reg_ack, bench.dut.e_reg_rdata);
  end

endmodule
