module ungated_bank (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire clk;
  wire [3:0] d;
  wire [3:0] q;
  wire bank_clk;

  BUFx2_ASAP7_75t_R bank_clock_buffer (
    .A(clk),
    .Y(bank_clk)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (
    .CLK(bank_clk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (
    .CLK(bank_clk),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \q_reg[2]  (
    .CLK(bank_clk),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L \q_reg[3]  (
    .CLK(clk),
    .D(d[3]),
    .QN(q[3])
  );
endmodule

module clock_gate_ungated (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire clk;
  wire enable;
  wire scan_en;
  wire [9:0] d;
  wire [9:0] q;
  wire gated_clk;
  wire gated_clk_buffered;
  wire gated_clk_inverted;
  wire gated_clk_restored;
  wire \low_bank.clk ;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_R gated_buffer (
    .A(gated_clk),
    .Y(gated_clk_buffered)
  );
  INVx2_ASAP7_75t_R gated_inverter (
    .A(gated_clk),
    .Y(gated_clk_inverted)
  );
  CKINVDCx5p33_ASAP7_75t_R gated_restore (
    .A(gated_clk_inverted),
    .Y(gated_clk_restored)
  );
  DFFHQNx1_ASAP7_75t_R \gated_q_reg[0]  (
    .CLK(gated_clk_buffered),
    .D(d[8]),
    .QN(q[8])
  );
  DFFHQNx1_ASAP7_75t_R \gated_q_reg[1]  (
    .CLK(gated_clk_restored),
    .D(d[9]),
    .QN(q[9])
  );
  assign \low_bank.clk  = clk;
  ungated_bank low_bank (
    .clk(\low_bank.clk ),
    .d(d[3:0]),
    .q(q[3:0])
  );
  ungated_bank high_bank (
    .clk(clk),
    .d({ d[7:5], 1'h0 }),
    .q(q[7:4])
  );
endmodule
