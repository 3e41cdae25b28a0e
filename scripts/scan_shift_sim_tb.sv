// Shift testbench for the scan chains of the rf_cluster netlist, with scan_en held high.
`timescale 1ns / 1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire  [1:0] scan_out;

  int length [2];
  int extra = 64;
  bit done [2];

  rf_cluster dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The two clocks run at unrelated periods, so a flop of the wrong domain in a chain breaks it
  always #5 clk = !clk;
  always #7 cfg_clk = !cfg_clk;

  // CHAIN DRIVER AND MONITOR
  // The pattern bit driven after edge m must leave the chain after edge m + length, inverted once
  // for every scan flop because the scan flops have only an inverting output.
  task automatic run_chain(input int chain);
    bit pattern [$];
    logic [15:0] lfsr = 16'hace1 + 16'(chain);
    bit expected;
    int errors = 0;
    int checked = 0;
    int edges = 0;

    while (checked < length[chain] + extra) begin
      if (chain == 0) @(negedge clk);
      else @(negedge cfg_clk);
      if (edges >= length[chain]) begin
        expected = pattern[edges - length[chain]] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors < 5) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, edges - length[chain],
                     scan_out[chain], expected);
          end
          errors++;
        end
        checked++;
      end
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      scan_in[chain] = lfsr[0];
      pattern.push_back(lfsr[0]);
      edges++;
    end

    $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked, errors);
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL chain %0d", chain);
      $fatal(1);
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("chain0_length=%d", length[0]) || !$value$plusargs("chain1_length=%d", length[1])) begin
      $display("SCAN SHIFT FAIL: +chain0_length and +chain1_length are required");
      $fatal(1);
    end
    fork
      run_chain(0);
      run_chain(1);
    join
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #1;
    #(20.0 * (length[0] + length[1] + 1000) * 14);
    $display("SCAN SHIFT FAIL: time-out");
    $fatal(1);
  end

endmodule
