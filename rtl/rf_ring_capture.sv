// Capture handshake of a ring segment: a request toggle from the ring clock to the core clock and
// an acknowledge toggle back, both on two-flop synchronizers. The partitions and the top use it
// alike.
module rf_ring_capture (
  input  logic cfg_clk,
  input  logic cfg_rst_n,     // synchronized to cfg_clk
  input  logic cfg_shift,
  input  logic cfg_capture,
  output logic load,          // ring clock: load the snapshot into the shift register
  input  logic clk,
  input  logic rst_n,         // synchronized core reset
  output logic take           // core clock: take the snapshot
);

  // RING SIDE

  logic capture_toggle_q;
  logic capture_pending_q;
  logic ack_toggle_q;
  logic ack_sync;
  logic ack_seen_q;

  rf_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_toggle_q),
    .sync_out (ack_sync)
  );

  // A shift abandons a pending capture, because a late acknowledge must not overwrite shifted bits
  assign load = capture_pending_q && (ack_sync != ack_seen_q);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      capture_toggle_q  <= 1'b0;
      capture_pending_q <= 1'b0;
      ack_seen_q        <= 1'b0;
    end else begin
      capture_toggle_q  <= capture_toggle_q ^ cfg_capture;
      capture_pending_q <= cfg_capture || (capture_pending_q && !load && !cfg_shift);
      ack_seen_q        <= ack_sync;
    end
  end

  // CORE SIDE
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

  assign take = rst_n && (capture_sync != capture_seen_q);

  always_ff @(posedge clk) begin
    if (!ring_reset_sync_n) begin
      capture_seen_q <= 1'b0;
      ack_toggle_q   <= 1'b0;
    end else begin
      capture_seen_q <= capture_sync;
      ack_toggle_q   <= ack_toggle_q ^ take;
    end
  end

endmodule
