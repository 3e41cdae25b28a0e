module pompeii_rf (clk, scan_en);
  input clk;
  input scan_en;
  rf_cluster u_cluster0 (.clk(clk), .scan_en(scan_en), .scan_enable(scan_en));
endmodule
