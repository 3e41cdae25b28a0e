// Read side of the main-file slice: macro read enables and the slice output register.
module cluster_slice_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   grant_valid,
  input  logic [11:0]  grant_addr,

  output logic [1:0]   read_enable,
  output logic [11:0]  read_addr,
  input  logic [127:0] read_data,

  input  logic [1:0]   forward_hit,
  input  logic [127:0] forward_data,

  output logic [127:0] slice_data
);

  // MACRO READ

  // Read only for grants
  assign read_enable = grant_valid;
  assign read_addr   = grant_addr;

  logic [1:0] read_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 2'b00;
    end else begin
      read_pending_q <= grant_valid;
    end
  end

  // SLICE OUTPUT REGISTER

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        out_clk;
    logic [63:0] out_q;

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending_q[p]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (forward_hit[p]) begin
        out_q <= forward_data[64*p +: 64];
      end else begin
        out_q <= read_data[64*p +: 64];
      end
    end

    assign slice_data[64*p +: 64] = out_q;
  end

endmodule
