// Use predictor that marks the broadcast results this cluster will read.
module cluster_use_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         pred_enable,

  input  logic [3:0]   train_valid,
  input  logic [35:0]  train_tag,
  input  logic [7:0]   train_hint,

  input  logic [11:0]  bcast_valid,
  input  logic [107:0] bcast_tag,
  output logic [11:0]  bcast_used
);

  localparam int COUNTERS = 64;
  localparam int GROUP_SIZE = 8;

  function automatic logic [5:0] counter_index(input logic [8:0] tag);
    return tag[5:0] ^ {tag[8:6], 3'b000};
  endfunction

  logic [COUNTERS-1:0] counter_used;     // upper bit of each counter

  // TRAINING

  // Hints 2'b01 and 2'b11 train, and bit 1 gives the direction
  logic [3:0]  train;
  logic [23:0] train_index;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      train[q]             = train_valid[q] && train_hint[2*q];
      train_index[6*q +: 6] = counter_index(train_tag[9*q +: 9]);
    end
  end

  // Lowest training source wins a counter
  logic [COUNTERS-1:0] update;
  logic [COUNTERS-1:0] update_up;

  always_comb begin
    update    = '0;
    update_up = '0;
    for (int q = 3; q >= 0; q--) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (train[q] && train_index[6*q +: 6] == 6'(c)) begin
          update[c]    = 1'b1;
          update_up[c] = train_hint[2*q+1];
        end
      end
    end
  end

  // COUNTERS

  for (genvar g = 0; g < COUNTERS / GROUP_SIZE; g++) begin : g_group
    logic                    group_enable;
    logic                    group_clk;
    logic [2*GROUP_SIZE-1:0] count_q;

    assign group_enable = !rst_n || (!stall && (|update[GROUP_SIZE*g +: GROUP_SIZE]));

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar n = 0; n < GROUP_SIZE; n++) begin : g_counter
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          count_q[2*n +: 2] <= 2'd2;
        end else if (update[GROUP_SIZE*g + n] && update_up[GROUP_SIZE*g + n]) begin
          count_q[2*n +: 2] <= (count_q[2*n +: 2] == 2'd3) ? 2'd3 : count_q[2*n +: 2] + 2'd1;
        end else if (update[GROUP_SIZE*g + n]) begin
          count_q[2*n +: 2] <= (count_q[2*n +: 2] == 2'd0) ? 2'd0 : count_q[2*n +: 2] - 2'd1;
        end
      end

      assign counter_used[GROUP_SIZE*g + n] = count_q[2*n+1];
    end
  end

  // LOOKUP

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      bcast_used[r] = bcast_valid[r] && (!pred_enable || counter_used[counter_index(bcast_tag[9*r +: 9])]);
    end
  end

endmodule
