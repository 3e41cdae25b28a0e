// Registered broadcast of the twelve results, the second bypass level.
(* keep_hierarchy *)
module top_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  res_valid,
  input  logic [107:0] res_tag,
  input  logic [767:0] res_data,
  output logic [11:0]  bcast_valid,
  output logic [107:0] bcast_tag,
  output logic [767:0] bcast_data
);

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= '0;
    end else begin
      bcast_valid <= res_valid;
    end
  end

  // TAG AND DATA
  for (genvar r = 0; r < 12; r++) begin : gen_result
    logic        result_clk;
    logic [8:0]  tag_q;
    logic [63:0] data_q;

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_valid[r] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      tag_q <= res_tag[9*r +: 9];
      data_q <= res_data[64*r +: 64];
    end

    assign bcast_tag[9*r +: 9] = tag_q;
    assign bcast_data[64*r +: 64] = data_q;
  end

endmodule
