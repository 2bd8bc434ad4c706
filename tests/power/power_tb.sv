// ------------------------------------------------------------------------------
// power_tb.sv : top-level testbench with a switching-activity dump window
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

  gorzow_pcc_tb bench ();

  // The timer takes activity from cell pins, so the dump goes one level into
  // the cells. It starts at the window, since the timer counts time from the
  // first dump, and the run ends with the window.
  initial begin
    string vcd;
    real   start_ns;
    real   window_ns;

    if (!$value$plusargs("vcd=%s", vcd) || !$value$plusargs("window_start_ns=%f", start_ns) ||
        !$value$plusargs("window_ns=%f", window_ns)) begin
      $display("POWER ERROR +vcd, +window_start_ns and +window_ns are needed");
      $finish;
    end

    #(start_ns);
    $dumpfile(vcd);
    $dumpvars(2, bench.dut);
    $display("POWER WINDOW start %0.1f ns", $realtime);
    #(window_ns);
    $dumpflush;
    $display("POWER WINDOW end %0.1f ns", $realtime);
    $finish;
  end

endmodule
