// Gate-level run of the top-level testbench that dumps the design's activity from its figure window.
`timescale 1ps/1ps

module power_activity;

  pompeii_rf_tb bench ();

  // The simulator ignores $dumpoff, so the dump runs on to the end of the run and the log gives
  // the closing time at which the file is cut.
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) file = "activity.vcd";
    $dumpfile(file);
    wait (bench.win_active);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW OPEN %0d ps", $time);
    wait (!bench.win_active);
    $dumpflush;
    $display("POWER WINDOW CLOSE %0d ps", $time);
  end

endmodule
