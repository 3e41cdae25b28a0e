module slvt_heavy (clk, a, b, y, rdata);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;
  output [63:0] rdata;
  wire clk;
  wire [1:0] a;
  wire [1:0] b;
  wire [1:0] y;
  wire [63:0] rdata;
  wire [1:0] sum;
  wire [1:0] sum_buffered;
  wire one;
  wire zero;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  DECAPx4_ASAP7_75t_R decap_0 ();
  TIEHIx1_ASAP7_75t_SL tie_high (
    .H(one)
  );
  TIELOx1_ASAP7_75t_R tie_low (
    .L(zero)
  );
  XOR2xp5_ASAP7_75t_SL sum_0 (
    .A(a[0]),
    .B(b[0]),
    .Y(sum[0])
  );
  XOR2xp5_ASAP7_75t_SL sum_1 (
    .A(a[1]),
    .B(b[1]),
    .Y(sum[1])
  );
  BUFx2_ASAP7_75t_SL sum_buffer_0 (
    .A(sum[0]),
    .Y(sum_buffered[0])
  );
  BUFx2_ASAP7_75t_L sum_buffer_1 (
    .A(sum[1]),
    .Y(sum_buffered[1])
  );
  DFFHQNx1_ASAP7_75t_SL \y_reg[0]  (
    .CLK(clk),
    .D(sum_buffered[0]),
    .QN(y[0])
  );
  DFFHQNx1_ASAP7_75t_R \y_reg[1]  (
    .CLK(clk),
    .D(sum_buffered[1]),
    .QN(y[1])
  );
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(one),
    .raddr_in({ 4'h0, sum_buffered }),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(zero),
    .waddr_in(6'h00),
    .wdata_in({ 64{ zero } }),
    .wmask_in({ 32{ one, zero } })
  );
endmodule
