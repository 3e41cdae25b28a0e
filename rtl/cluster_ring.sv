// Ring segment of the cluster and its crossings into the core clock domain.
module cluster_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,
  input  logic        cfg_in,
  output logic        cfg_out,

  input  logic        rc_flush,
  input  logic [63:0] snapshot,
  output logic        capture_take,
  output logic        rc_enable,
  output logic        pred_enable
);

  // CAPTURE HANDSHAKE, RING SIDE

  logic capture_toggle_q;
  logic capture_pending_q;
  logic ack_sync;
  logic ack_seen_q;
  logic ack_toggle_q;
  logic load_snapshot;

  rf_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_toggle_q),
    .sync_out (ack_sync)
  );

  // A shift abandons a pending capture, because a late acknowledge must not overwrite shifted bits
  assign load_snapshot = capture_pending_q && (ack_sync != ack_seen_q);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      capture_toggle_q  <= 1'b0;
      capture_pending_q <= 1'b0;
      ack_seen_q        <= 1'b0;
    end else begin
      capture_toggle_q  <= capture_toggle_q ^ cfg_capture;
      capture_pending_q <= cfg_capture || (capture_pending_q && !load_snapshot && !cfg_shift);
      ack_seen_q        <= ack_sync;
    end
  end

  // SHIFT REGISTER

  logic        shift_enable;
  logic        shift_clk;
  logic [63:0] shift_q;

  assign shift_enable = !cfg_rst_n || cfg_shift || load_snapshot;

  rf_clock_gate u_shift_gate (
    .clk         (cfg_clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!cfg_rst_n) begin
      shift_q <= 64'd0;
    end else if (load_snapshot) begin
      shift_q <= snapshot;
    end else begin
      shift_q <= {cfg_in, shift_q[63:1]};
    end
  end

  assign cfg_out = shift_q[0];

  // SHADOW FIELDS

  logic ring_ready_q;
  logic shadow_enable;
  logic shadow_clk;
  logic rc_enable_shadow_q;
  logic pred_enable_shadow_q;
  logic update_toggle_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_ready_q <= 1'b0;
    end else begin
      ring_ready_q <= 1'b1;
    end
  end

  // Issue one update of the defaults in the first cycle after a ring reset, because the core may
  // still hold older fields
  assign shadow_enable = !cfg_rst_n || !ring_ready_q || cfg_update;

  rf_clock_gate u_shadow_gate (
    .clk         (cfg_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!cfg_rst_n) begin
      rc_enable_shadow_q   <= 1'b1;
      pred_enable_shadow_q <= 1'b1;
      update_toggle_q      <= 1'b0;
    end else if (!ring_ready_q) begin
      rc_enable_shadow_q   <= 1'b1;
      pred_enable_shadow_q <= 1'b1;
      update_toggle_q      <= !update_toggle_q;
    end else begin
      rc_enable_shadow_q   <= shift_q[0];
      pred_enable_shadow_q <= shift_q[1];
      update_toggle_q      <= !update_toggle_q;
    end
  end

  // CORE COPIES

  logic update_sync;
  logic update_seen_q;
  logic reload_q;
  logic copy_fields;
  logic rc_enable_q;
  logic pred_enable_q;

  rf_sync u_update_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (update_toggle_q),
    .sync_out (update_sync)
  );

  // The shadow fields hold still whenever the synchronized toggle, a flush or the end of a core
  // reset copies them
  assign copy_fields = (update_sync != update_seen_q) || rc_flush || reload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen_q <= 1'b0;
      reload_q      <= 1'b1;
      rc_enable_q   <= 1'b1;
      pred_enable_q <= 1'b1;
    end else begin
      update_seen_q <= update_sync;
      reload_q      <= 1'b0;
      if (copy_fields) begin
        rc_enable_q   <= rc_enable_shadow_q;
        pred_enable_q <= pred_enable_shadow_q;
      end
    end
  end

  assign rc_enable   = rc_enable_q;
  assign pred_enable = pred_enable_q;

  // CAPTURE HANDSHAKE, CORE SIDE
  // The ring reset, not the core reset, clears this side, so that a core reset never changes the
  // acknowledge. During a core reset the core side follows the request toggle without answering
  // it, and a capture pending then is dropped. The ring reset reaches the core clock through its
  // own synchronizer.

  logic ring_reset_sync_n;
  logic capture_sync;
  logic capture_seen_q;

  rf_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cfg_rst_n),
    .sync_out (ring_reset_sync_n)
  );

  // The request toggle is zero through a ring reset, so this synchronizer needs no reset
  rf_sync u_capture_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (capture_toggle_q),
    .sync_out (capture_sync)
  );

  assign capture_take = rst_n && (capture_sync != capture_seen_q);

  always_ff @(posedge clk) begin
    if (!ring_reset_sync_n) begin
      capture_seen_q <= 1'b0;
      ack_toggle_q   <= 1'b0;
    end else begin
      capture_seen_q <= capture_sync;
      ack_toggle_q   <= ack_toggle_q ^ capture_take;
    end
  end

endmodule
