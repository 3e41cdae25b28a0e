// Shift testbench for the scan chains of the rf_cluster or pompeii_rf netlist, with scan_en held high.
`timescale 1ns / 1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 2
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int wrong [CHAINS];
  int extra = 64;

`ifdef SCAN_TOP
  pompeii_rf dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rf_cluster dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // The two clocks run at unrelated periods, so a flop of the wrong domain in a chain breaks it
  always #5 clk = !clk;
  always #7 cfg_clk = !cfg_clk;

  // CHAIN DRIVER AND MONITOR
  // Even chains shift on clk and odd chains on cfg_clk. The pattern bit driven after edge m must
  // leave the chain after edge m + length, inverted once for every scan flop because the scan flops
  // have only an inverting output.
  task automatic run_chain(input int chain);
    bit pattern [$];
    logic [15:0] lfsr = 16'hace1 + 16'(chain);
    bit expected;
    int checked = 0;
    int edges = 0;

    while (checked < length[chain] + extra) begin
      if (chain % 2 == 0) @(negedge clk);
      else @(negedge cfg_clk);
      if (edges >= length[chain]) begin
        expected = pattern[edges - length[chain]] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 5) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, edges - length[chain],
                     scan_out[chain], expected);
          end
          wrong[chain]++;
        end
        checked++;
      end
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      scan_in[chain] = lfsr[0];
      pattern.push_back(lfsr[0]);
      edges++;
    end

    $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked, wrong[chain]);
  endtask

  initial begin
    int longest = 0;
    bit failed = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: +chain%0d_length is required", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Chains run side by side, and a failing chain lets the others finish
    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          fork
            automatic int index = chain;
            run_chain(index);
          join_none
        end
        wait fork;
      end
      begin
        #(4 * 14 * (longest + extra + 1000));
        $display("SCAN SHIFT FAIL: time-out");
        $fatal(1);
      end
    join_any

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        $display("SCAN SHIFT FAIL chain %0d", chain);
        failed = 1'b1;
      end
    end
    if (failed) $fatal(1);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
