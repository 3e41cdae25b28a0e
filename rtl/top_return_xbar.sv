// Return crossbar from the slice output registers to the miss lanes.
module top_return_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  lane_valid,
  input  logic [47:0]  lane_group,
  input  logic [23:0]  lane_src,
  input  logic [47:0]  lane_select,
  input  logic [11:0]  grant_valid,
  input  logic [767:0] slice_data,         // slice s port p at [128s+64p +: 64]
  output logic [11:0]  ret_valid,
  output logic [47:0]  ret_group,
  output logic [23:0]  ret_src,
  output logic [767:0] ret_data,
  output logic [5:0]   slice_reading
);

  // LANE VALID PIPELINE
  logic [11:0] valid_e3;
  logic [11:0] valid_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= '0;
      valid_e4 <= '0;
      ret_valid <= '0;
    end else begin
      valid_e3 <= lane_valid;
      valid_e4 <= valid_e3;
      ret_valid <= valid_e4;
    end
  end

  // LANES
  for (genvar l = 0; l < 12; l++) begin : gen_lane
    logic        e3_clk;
    logic        e4_clk;
    logic        ret_clk;
    logic [9:0]  read_e3;                  // {group, src, select}
    logic [9:0]  read_e4;
    logic [3:0]  select_e4;
    logic [63:0] selected;
    logic [3:0]  group_q;
    logic [1:0]  src_q;
    logic [63:0] data_q;

    rf_clock_gate u_e3_gate (
      .clk         (clk),
      .enable      (lane_valid[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
      read_e3 <= {lane_group[4*l +: 4], lane_src[2*l +: 2], lane_select[4*l +: 4]};
    end

    rf_clock_gate u_e4_gate (
      .clk         (clk),
      .enable      (valid_e3[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (e4_clk)
    );

    always_ff @(posedge e4_clk) begin
      read_e4 <= read_e3;
    end

    // 12:1 select
    assign select_e4 = read_e4[3:0];

    always_comb begin
      selected = '0;
      for (int k = 0; k < 12; k++) begin
        selected = selected | ({64{select_e4 == 4'(k)}} & slice_data[64*k +: 64]);
      end
    end

    rf_clock_gate u_ret_gate (
      .clk         (clk),
      .enable      (valid_e4[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (ret_clk)
    );

    always_ff @(posedge ret_clk) begin
      group_q <= read_e4[9:6];
      src_q <= read_e4[5:4];
      data_q <= selected;
    end

    assign ret_group[4*l +: 4] = group_q;
    assign ret_src[2*l +: 2] = src_q;
    assign ret_data[64*l +: 64] = data_q;
  end

  // PORTS IN THE MACRO READ
  // The slice output register holds while its partition clock is stopped, so
  // a read needs the partition clock only up to E4.
  logic [11:0] port_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_e3 <= '0;
    end else begin
      port_e3 <= grant_valid;
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_reading[s] = port_e3[2*s] | port_e3[2*s+1];
    end
  end

endmodule
