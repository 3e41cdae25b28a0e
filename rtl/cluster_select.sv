// Select register and CR stage of the cluster's four sources, with the miss lanes.
module cluster_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic [1:0]   sel_valid,
  input  logic [3:0]   sel_src_valid,
  input  logic [35:0]  sel_src_tag,
  input  logic [7:0]   sel_src_hint,

  input  logic [1:0]   res_valid,
  input  logic [17:0]  res_tag,
  input  logic [127:0] res_data,

  input  logic [11:0]  bcast_valid,
  input  logic [107:0] bcast_tag,
  input  logic [767:0] bcast_data,

  input  logic [3:0]   cache_hit,
  input  logic [255:0] cache_data,

  input  logic [3:0]   next_group,       // number of the group entering O1
  input  logic [3:0]   o1_group,

  output logic [1:0]   slot_valid,
  output logic [3:0]   lookup_valid,
  output logic [35:0]  lookup_tag,
  output logic [7:0]   lookup_hint,
  output logic [255:0] cr_data,

  output logic [1:0]   miss_valid,
  output logic [17:0]  miss_tag,
  output logic [7:0]   miss_group,
  output logic [3:0]   miss_src,

  output logic         excess_miss,
  output logic [3:0]   count_bypass,
  output logic [3:0]   count_cache,
  output logic [3:0]   count_miss,
  output logic         sel_empty_next
);

  // SEL REGISTER

  logic       sel_control_enable;
  logic       sel_control_clk;
  logic [1:0] slot_valid_q;
  logic [1:0] slot_valid_next;

  assign sel_control_enable = !stall || !rst_n;

  rf_clock_gate u_sel_control_gate (
    .clk         (clk),
    .enable      (sel_control_enable),
    .test_enable (scan_en),
    .gated_clk   (sel_control_clk)
  );

  assign slot_valid_next = rst_n ? sel_valid : 2'b00;

  always_ff @(posedge sel_control_clk) begin
    slot_valid_q <= slot_valid_next;
  end

  logic [3:0]  src_valid_q;
  logic [35:0] src_tag_q;
  logic [7:0]  src_hint_q;

  // Capture sel_* straight from the pins, because they arrive late. Only the slot's clock gate
  // sees sel_valid.
  for (genvar s = 0; s < 2; s++) begin : g_sel_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [1:0]  valid_q;
    logic [17:0] tag_q;
    logic [3:0]  hint_q;

    assign slot_enable = !stall && sel_valid[s];

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      valid_q <= sel_src_valid[2*s +: 2];
      tag_q   <= sel_src_tag[18*s +: 18];
      hint_q  <= sel_src_hint[4*s +: 4];
    end

    assign src_valid_q[2*s +: 2] = valid_q;
    assign src_tag_q[18*s +: 18] = tag_q;
    assign src_hint_q[4*s +: 4]  = hint_q;
  end

  logic [3:0] src_live;
  logic [3:0] hinted_live;

  for (genvar q = 0; q < 4; q++) begin : g_live
    assign src_live[q]    = slot_valid_q[q/2] && src_valid_q[q];
    assign hinted_live[q] = src_live[q] && (src_hint_q[2*q +: 2] == 2'b10);
  end

  assign slot_valid   = slot_valid_q;
  assign lookup_valid = src_live;
  assign lookup_tag   = src_tag_q;
  assign lookup_hint  = src_hint_q;

  // SECOND-LEVEL BYPASS

  logic [3:0]   bcast_hit;
  logic [255:0] bcast_pick_data;

  cluster_bcast_pick u_bcast_pick (
    .src_live    (src_live),
    .src_tag     (src_tag_q),
    .bcast_valid (bcast_valid),
    .bcast_tag   (bcast_tag),
    .bcast_data  (bcast_data),
    .hit         (bcast_hit),
    .data        (bcast_pick_data)
  );

  // EARLY VALUE

  logic [255:0] early_data;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      early_data[64*q +: 64] = ({64{cache_hit[q] && !bcast_hit[q]}} & cache_data[64*q +: 64])
                             | bcast_pick_data[64*q +: 64];
    end
  end

  // FIRST-LEVEL BYPASS

  logic [3:0] early_miss;
  logic [3:0] res_hit;
  logic [3:0] miss;
  logic [3:0] bypass_hit;

  assign early_miss = src_live & ~hinted_live & ~bcast_hit & ~cache_hit;
  assign bypass_hit = src_live & (bcast_hit | res_hit | hinted_live);

  // The own results arrive late. Their compare is a module of its own, which steers only the
  // last mux level into O1 and the miss bits.
  cluster_bypass u_bypass (
    .src_live   (src_live),
    .src_tag    (src_tag_q),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .early_data (early_data),
    .early_miss (early_miss),
    .cr_data    (cr_data),
    .res_hit    (res_hit),
    .miss       (miss)
  );

  // MISS REQUESTS

  // Requests 0 and 1 take the lanes now, requests 2 and 3 wait in O1 for the stall cycle
  logic [3:0]  request_pick [4];         // request, source
  logic [3:0]  request_valid;
  logic [35:0] request_tag;
  logic [7:0]  request_src;
  logic [3:0]  earlier;                  // one-hot count of lower misses

  // A one-hot count keeps the late miss bits in AND-OR levels
  always_comb begin
    earlier = 4'b0001;
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < 4; n++) begin
        request_pick[n][q] = miss[q] && earlier[n];
      end
      if (miss[q]) begin
        earlier = {earlier[2:0], 1'b0};
      end
    end
  end

  always_comb begin
    request_tag = '0;
    request_src = '0;
    for (int n = 0; n < 4; n++) begin
      request_valid[n] = |request_pick[n];
      for (int q = 0; q < 4; q++) begin
        request_tag[9*n +: 9] = request_tag[9*n +: 9] | ({9{request_pick[n][q]}} & src_tag_q[9*q +: 9]);
        request_src[2*n +: 2] = request_src[2*n +: 2] | ({2{request_pick[n][q]}} & 2'(q));
      end
    end
  end

  // DEFERRED MISSES OF O1

  logic [1:0]  deferred_valid_q;
  logic [17:0] deferred_tag_q;
  logic [3:0]  deferred_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n || stall) begin
      deferred_valid_q <= 2'b00;
    end else begin
      deferred_valid_q <= request_valid[3:2];
    end
  end

  // The gates of the deferred and lane registers see only the early misses, because the
  // own-result compare settles too late for a gate enable
  logic       deferred_enable;
  logic       deferred_clk;
  logic [2:0] early_miss_count;

  assign early_miss_count = 3'(early_miss[0]) + 3'(early_miss[1]) + 3'(early_miss[2]) + 3'(early_miss[3]);
  assign deferred_enable  = !stall && (early_miss_count >= 3'd3);

  rf_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_enable),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_tag_q <= request_tag[35:18];
    deferred_src_q <= request_src[7:4];
  end

  // MISS LANES

  logic [1:0]  lane_valid_q;
  logic [1:0]  lane_valid_next;
  logic [17:0] lane_tag_q;
  logic [3:0]  lane_src_q;
  logic [3:0]  lane_group_q;             // both lanes always carry one group

  always_comb begin
    if (!rst_n) begin
      lane_valid_next = 2'b00;
    end else if (stall) begin
      lane_valid_next = deferred_valid_q;
    end else begin
      lane_valid_next = request_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    lane_valid_q <= lane_valid_next;
  end

  logic lane_enable;
  logic lane_clk;

  assign lane_enable = stall ? (|deferred_valid_q) : (|early_miss);

  rf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (stall) begin
      lane_tag_q   <= deferred_tag_q;
      lane_src_q   <= deferred_src_q;
      lane_group_q <= o1_group;
    end else begin
      lane_tag_q   <= request_tag[17:0];
      lane_src_q   <= request_src[3:0];
      lane_group_q <= next_group;
    end
  end

  assign miss_valid = lane_valid_q;
  assign miss_tag   = lane_tag_q;
  assign miss_src   = lane_src_q;
  assign miss_group = {lane_group_q, lane_group_q};

  // STATUS

  assign excess_miss    = !stall && ((miss[0] && miss[1] && (miss[2] || miss[3]))
                                  || (miss[2] && miss[3] && (miss[0] || miss[1])));
  assign count_bypass   = stall ? 4'b0000 : bypass_hit;
  assign count_cache    = stall ? 4'b0000 : (src_live & cache_hit & ~bypass_hit);
  assign count_miss     = stall ? 4'b0000 : miss;
  assign sel_empty_next = sel_control_enable ? !(|slot_valid_next) : !(|slot_valid_q);

endmodule
