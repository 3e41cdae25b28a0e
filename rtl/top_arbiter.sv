// Miss arbitration for the two read ports of each main-file slice.
module top_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [11:0]  miss_valid,
  input  logic [107:0] miss_tag,
  input  logic [47:0]  miss_group,
  input  logic [23:0]  miss_src,
  input  logic [5:0]   slice_disabled,
  output logic [11:0]  grant_valid,        // slice s port p at bit 2s+p
  output logic [71:0]  grant_addr,
  output logic [11:0]  lane_valid,
  output logic [47:0]  lane_group,
  output logic [23:0]  lane_src,
  output logic [47:0]  lane_select,        // {slice, port} per lane
  output logic [5:0]   slice_busy,
  output logic         deadline,
  output logic [15:0]  contention_count
);

  // LANE QUEUES
  logic [11:0] head_valid;
  logic [35:0] head_slice;
  logic [71:0] head_addr;
  logic [47:0] head_group;
  logic [23:0] head_src;
  logic [23:0] head_slack;
  logic [71:0] lane_pending;
  logic [11:0] lane_due;
  logic [11:0] lane_granted;
  logic [7:0]  slice_off;
  logic [11:0] head_zero;

  // Slices 6 and 7 do not exist, so their requests are answered with zero like a disabled slice
  assign slice_off = {2'b11, slice_disabled};

  for (genvar l = 0; l < 12; l++) begin : gen_lane
    top_lane_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .stall          (stall),
      .miss_valid     (miss_valid[l]),
      .miss_tag       (miss_tag[9*l +: 9]),
      .miss_group     (miss_group[4*l +: 4]),
      .miss_src       (miss_src[2*l +: 2]),
      .head_granted   (lane_granted[l]),
      .head_valid     (head_valid[l]),
      .head_slice     (head_slice[3*l +: 3]),
      .head_addr      (head_addr[6*l +: 6]),
      .head_group     (head_group[4*l +: 4]),
      .head_src       (head_src[2*l +: 2]),
      .head_slack     (head_slack[2*l +: 2]),
      .pending_slices (lane_pending[6*l +: 6]),
      .deadline_due   (lane_due[l])
    );

    assign head_zero[l] = head_valid[l] & slice_off[head_slice[3*l +: 3]];
  end

  // ORDER OF THE LANE HEADS
  // Lane m comes before lane l when its slack is lower, or equal with m < l.
  logic [11:0]  head_request;
  logic [143:0] same_slice;                // lane l, lane m at bit 12l+m
  logic [143:0] slack_first;

  assign head_request = head_valid & ~head_zero;

  for (genvar l = 0; l < 12; l++) begin : gen_row
    for (genvar m = 0; m < l; m++) begin : gen_pair
      logic same;
      logic lower_first;

      assign same = head_slice[3*m +: 3] == head_slice[3*l +: 3];
      assign lower_first = head_slack[2*m +: 2] <= head_slack[2*l +: 2];
      assign same_slice[12*l+m] = same;
      assign same_slice[12*m+l] = same;
      assign slack_first[12*l+m] = lower_first;
      assign slack_first[12*m+l] = ~lower_first;
    end

    assign same_slice[12*l+l] = 1'b0;
    assign slack_first[12*l+l] = 1'b0;
  end

  // LANE GRANTS
  // A lane gets a port when fewer than two requests for its slice come before
  // it, and port 1 when exactly one does. Every lane is ranked at once, which
  // keeps the grant a few gates behind the heads.
  function automatic logic at_least_two(input logic [11:0] value);
    logic [5:0] any2;
    logic [5:0] two2;
    logic [2:0] any4;
    logic [2:0] two4;
    for (int i = 0; i < 6; i++) begin
      any2[i] = value[2*i] | value[2*i+1];
      two2[i] = value[2*i] & value[2*i+1];
    end
    for (int i = 0; i < 3; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      two4[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    return (|two4) | (any4[0] & any4[1]) | (any4[0] & any4[2]) | (any4[1] & any4[2]);
  endfunction

  logic [11:0] lane_port;
  logic [11:0] lane_port1;

  for (genvar l = 0; l < 12; l++) begin : gen_rank
    logic [11:0] ahead;

    assign ahead = head_request & same_slice[12*l +: 12] & slack_first[12*l +: 12];
    assign lane_port[l] = head_request[l] & ~at_least_two(ahead);
    assign lane_port1[l] = |ahead;
  end

  assign lane_granted = lane_port | head_zero;

  // GRANT REGISTER
  logic [11:0] grant_next;

  for (genvar s = 0; s < 6; s++) begin : gen_slice
    logic [11:0] on_slice;
    logic [11:0] port0_lane;
    logic [11:0] port1_lane;
    logic [5:0]  addr0;
    logic [5:0]  addr1;
    logic        addr_clk;
    logic [11:0] addr_q;

    for (genvar l = 0; l < 12; l++) begin : gen_lane_slice
      assign on_slice[l] = head_slice[3*l +: 3] == 3'(s);
    end

    assign port0_lane = lane_port & ~lane_port1 & on_slice;
    assign port1_lane = lane_port & lane_port1 & on_slice;
    assign grant_next[2*s] = |port0_lane;
    assign grant_next[2*s+1] = |port1_lane;

    // read addresses
    always_comb begin
      addr0 = '0;
      addr1 = '0;
      for (int l = 0; l < 12; l++) begin
        addr0 = addr0 | ({6{port0_lane[l]}} & head_addr[6*l +: 6]);
        addr1 = addr1 | ({6{port1_lane[l]}} & head_addr[6*l +: 6]);
      end
    end

    // Port 1 of a slice is granted only together with port 0
    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_next[2*s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= {addr1, addr0};
    end

    assign grant_addr[12*s +: 12] = addr_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant_next;
    end
  end

  // LANE GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_granted;
    end
  end

  for (genvar l = 0; l < 12; l++) begin : gen_lane_grant
    logic       lane_clk;
    logic [3:0] group_q;
    logic [1:0] src_q;
    logic [3:0] select_q;

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_granted[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // A zero answer selects slice 7, which the return crossbar never matches
    always_ff @(posedge lane_clk) begin
      group_q <= head_group[4*l +: 4];
      src_q <= head_src[2*l +: 2];
      select_q <= head_zero[l] ? 4'b1110 : {head_slice[3*l +: 3], lane_port1[l]};
    end

    assign lane_group[4*l +: 4] = group_q;
    assign lane_src[2*l +: 2] = src_q;
    assign lane_select[4*l +: 4] = select_q;
  end

  // DEADLINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadline <= 1'b0;
    end else begin
      deadline <= |lane_due;
    end
  end

  // CONTENTION STALL COUNTER
  logic count_clk;

  rf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (deadline | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      contention_count <= '0;
    end else begin
      contention_count <= contention_count + 16'd1;
    end
  end

  // SLICES IN USE
  for (genvar s = 0; s < 6; s++) begin : gen_busy
    logic pending;

    always_comb begin
      pending = 1'b0;
      for (int l = 0; l < 12; l++) begin
        pending = pending | lane_pending[6*l + s];
      end
    end

    assign slice_busy[s] = (pending & ~slice_disabled[s]) | grant_valid[2*s] | grant_valid[2*s+1];
  end

endmodule
