// Late bypass capture of hinted sources, aligned with a one-cycle producer two or three groups ahead.
module cluster_late_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [2:0]   cluster_id,

  input  logic [1:0]   sel_valid,
  input  logic [3:0]   sel_src_valid,
  input  logic [35:0]  sel_src_tag,
  input  logic [7:0]   sel_src_hint,
  input  logic [3:0]   accept_group,     // number the accepted group takes in O1

  input  logic [1:0]   res_valid,
  input  logic [17:0]  res_tag,
  input  logic [127:0] res_data,

  input  logic [11:0]  bcast_valid,
  input  logic [107:0] bcast_tag,
  input  logic [767:0] bcast_data,
  input  logic [255:0] held_data,        // the group's operand values before the capture

  output logic [3:0]   capture_valid,    // hinted sources whose capture runs this cycle
  output logic [15:0]  capture_group,
  output logic [255:0] capture_data      // the value to write, the held one without a match
);

  localparam int DEPTH     = 8;
  localparam int OWN_HOLD  = 5;          // last stage that holds with the pipeline, own slice
  localparam int FAR_HOLD  = 4;          // the same for a register of another slice

  // TAG PIPELINES

  // Stage k follows the group through SEL and O1 to O(k) while the producer is still held with
  // it, and runs in real cycles once the producer has left, so the capture meets the result.
  logic [35:0] capture_tag;

  for (genvar q = 0; q < 4; q++) begin : g_source
    logic [DEPTH-1:0]   valid_q;
    logic [DEPTH-1:0]   valid_next;
    logic [DEPTH-1:0]   move;
    logic [9*DEPTH-1:0] tag_q;
    logic [4*DEPTH-1:0] group_q;
    logic               accept;

    assign accept = !stall && sel_valid[q/2] && sel_src_valid[q] && (sel_src_hint[2*q +: 2] == 2'b10);

    for (genvar k = 0; k < DEPTH; k++) begin : g_move
      logic own;
      logic held;

      assign own  = tag_q[9*k+6 +: 3] == cluster_id;
      assign held = stall && (k <= (own ? OWN_HOLD : FAR_HOLD));
      assign move[k] = valid_q[k] && !held;
    end

    // A held stage never has a mover behind it, because the stages ahead of the hold limit run
    // in real cycles for both kinds of register
    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        if (k == 0) begin
          valid_next[k] = accept || (valid_q[k] && !move[k]);
        end else begin
          valid_next[k] = move[k-1] || (valid_q[k] && !move[k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_next;
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
      logic       load;
      logic       stage_clk;
      logic [8:0] tag_in;
      logic [3:0] group_in;
      logic [8:0] stage_tag_q;
      logic [3:0] stage_group_q;

      if (k == 0) begin : g_first
        assign load     = accept;
        assign tag_in   = sel_src_tag[9*q +: 9];
        assign group_in = accept_group;
      end else begin : g_next
        assign load     = move[k-1];
        assign tag_in   = tag_q[9*(k-1) +: 9];
        assign group_in = group_q[4*(k-1) +: 4];
      end

      rf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_tag_q   <= tag_in;
        stage_group_q <= group_in;
      end

      assign tag_q[9*k +: 9]   = stage_tag_q;
      assign group_q[4*k +: 4] = stage_group_q;
    end

    assign capture_valid[q]         = valid_q[DEPTH-1];
    assign capture_tag[9*q +: 9]    = tag_q[9*(DEPTH-1) +: 9];
    assign capture_group[4*q +: 4]  = group_q[4*(DEPTH-1) +: 4];
  end

  // SECOND LEVEL

  logic [3:0]   bcast_hit;
  logic [255:0] bcast_pick_data;

  cluster_bcast_pick u_bcast_pick (
    .src_live    (capture_valid),
    .src_tag     (capture_tag),
    .bcast_valid (bcast_valid),
    .bcast_tag   (bcast_tag),
    .bcast_data  (bcast_data),
    .hit         (bcast_hit),
    .data        (bcast_pick_data)
  );

  // FIRST LEVEL

  // The own results arrive late, so their compare steers only the last mux level, as in CR. The
  // fallback to the held value sits ahead of it, so that no late match bit fans out to the
  // operand stages.
  logic [255:0] early_data;
  logic [3:0]   res_hit;
  logic [3:0]   miss;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      early_data[64*q +: 64] = bcast_hit[q] ? bcast_pick_data[64*q +: 64] : held_data[64*q +: 64];
    end
  end

  cluster_bypass u_bypass (
    .src_live   (capture_valid),
    .src_tag    (capture_tag),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .early_data (early_data),
    .early_miss (capture_valid & ~bcast_hit),
    .cr_data    (capture_data),
    .res_hit    (res_hit),
    .miss       (miss)
  );

endmodule
