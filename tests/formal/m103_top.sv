// Lane 7's queue against its mutant 103, fed as cluster 3's second miss lane feeds it.
module m103_top (
  input logic       clk,
  input logic       rst_n,          // core reset after its synchronizer
  input logic       stall_other,    // every other stall request
  input logic       two_misses,     // cluster 3's CR finds two misses or more
  input logic       four_misses,
  input logic       head_granted,
  input logic [8:0] miss_tag,
  input logic [3:0] miss_group,
  input logic [1:0] miss_src
);

  // CLUSTER 3 AND THE DEADLINE FLIP-FLOP

  // Lane register, deferred O1 miss and deadline flip-flop as in cluster_select and top_arbiter.
  // A deferred miss always comes with the cluster's own stall_req, so deferred_q stands for both.
  // Other lanes' deadlines and every other stall reason can only add stall cycles, and are free.
  logic lane_valid_q;
  logic deferred_q;
  logic deadline_q;
  logic stall;
  logic due_gold;

  assign stall = !rst_n || deferred_q || stall_other
`ifndef NO_DEADLINE_STALL
                 || deadline_q
`endif
                 ;

  always @(posedge clk) begin
    lane_valid_q <= rst_n && (stall ? deferred_q : two_misses);
    deferred_q   <= rst_n && !stall && four_misses;
    deadline_q   <= rst_n && due_gold;
  end

  // QUEUES

  logic       head_valid_gold, head_valid_mutant;
  logic [2:0] slice_gold, slice_mutant;
  logic [5:0] addr_gold, addr_mutant;
  logic [3:0] group_gold, group_mutant;
  logic [1:0] src_gold, src_mutant;
  logic [1:0] slack_gold, slack_mutant;
  logic [5:0] pending_gold, pending_mutant;
  logic       due_mutant;
  logic [5:0]  entry_valid;
  logic [11:0] entry_slack;

  top_lane_queue u_gold (
    .clk, .rst_n, .scan_en(1'b0), .stall, .miss_valid(lane_valid_q), .miss_tag, .miss_group, .miss_src,
    .head_granted, .head_valid(head_valid_gold), .head_slice(slice_gold), .head_addr(addr_gold),
    .head_group(group_gold), .head_src(src_gold), .head_slack(slack_gold), .pending_slices(pending_gold),
    .deadline_due(due_gold), .entry_valid, .entry_slack
  );

  lane_mutant u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .stall, .miss_valid(lane_valid_q), .miss_tag, .miss_group, .miss_src,
    .head_granted, .head_valid(head_valid_mutant), .head_slice(slice_mutant), .head_addr(addr_mutant),
    .head_group(group_mutant), .head_src(src_mutant), .head_slack(slack_mutant), .pending_slices(pending_mutant),
    .deadline_due(due_mutant)
  );

  // CLOCK AND INPUT TIMING

  (* gclk *) logic gclk;
  logic init = 1'b1;
  logic clk_q = 1'b0;

  always @(posedge gclk) begin
    init  <= 1'b0;
    clk_q <= clk;
  end

  always @(*) begin
    if (init) assume (!clk);
  end

  always @(posedge gclk) begin
    if (!init) begin
      assume (clk != $past(clk));
      if (!(clk && !clk_q)) assume (rst_n == $past(rst_n) && stall_other == $past(stall_other) &&
                                    two_misses == $past(two_misses) && four_misses == $past(four_misses) &&
                                    head_granted == $past(head_granted) && miss_tag == $past(miss_tag) &&
                                    miss_group == $past(miss_group) && miss_src == $past(miss_src));
    end
  end

  // ENVIRONMENT

  // Four misses include two, and the arbiter grants only a valid head
  always @(*) begin
    assume (!four_misses || two_misses);
    assume (!head_granted || head_valid_gold);
  end

  // CHECKS

  always @(*) begin
    assert (head_valid_gold == head_valid_mutant);
    assert (slice_gold == slice_mutant && addr_gold == addr_mutant);
    assert (group_gold == group_mutant && src_gold == src_mutant);
    assert (slack_gold == slack_mutant);
    assert (pending_gold == pending_mutant);
    assert (due_gold == due_mutant);

`ifndef NO_DEADLINE_STALL
    // Entries 4 and 5 are held only in stall cycles behind a head with slack 0, so they keep
    // their starting slack, and a seventh request never arrives
    if (entry_valid[4]) assert (entry_slack[9:8] == 2'd2);
    if (entry_valid[5]) assert (entry_slack[11:10] == 2'd2);
    if (entry_valid[5] && !head_granted) assert (!lane_valid_q);
`endif

    cover (rst_n && entry_valid[5] && !head_granted);
  end

endmodule
