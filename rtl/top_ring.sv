// Top segment of the configuration ring and its core-side capture.
module top_ring (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,          // synchronized to cfg_clk
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,
  input  logic        cfg_in,
  output logic        cfg_out,
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset
  input  logic        scan_en,
  input  logic [5:0]  clock_running,      // core domain
  input  logic [15:0] contention_count,   // core domain
  input  logic [5:0]  ring_return,        // cfg_out of partitions 0 to 5
  output logic [5:0]  ring_forward,       // cfg_in of partitions 0 to 5
  output logic [5:0]  enable_shadow,
  output logic        update_toggle
);

  // UPDATE AFTER RING RESET
  // The first cycle after a ring reset updates with the defaults, so the core
  // copies follow the reset whatever the parity of the toggle before it.
  logic auto_update_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      auto_update_q <= 1'b1;
    end else begin
      auto_update_q <= 1'b0;
    end
  end

  // CAPTURE HANDSHAKE
  // The same handshake as the partitions': a capture pending at a core reset is dropped, and the
  // ring loads only on a change of the acknowledge while its capture is pending.
  logic        capture_load;
  logic        take;
  logic [21:0] snapshot_q;

  rf_ring_capture u_capture (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_shift   (cfg_shift),
    .cfg_capture (cfg_capture),
    .load        (capture_load),
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (take)
  );

  logic snapshot_clk;

  rf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (take) begin
      snapshot_q <= {contention_count, clock_running};
    end
  end

  // SHIFT REGISTER
  logic [21:0] shift_q;
  logic        shift_clk;

  rf_clock_gate u_shift_gate (
    .clk         (cfg_clk),
    .enable      (cfg_shift | capture_load | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // The snapshot is stable here, because the core changes it only on the next capture
  always_ff @(posedge shift_clk) begin
    if (!cfg_rst_n) begin
      shift_q <= '0;
    end else if (capture_load) begin
      shift_q <= snapshot_q;
    end else begin
      shift_q <= {cfg_in, shift_q[21:1]};
    end
  end

  // SHADOW ENABLES AND UPDATE TOGGLE
  logic shadow_clk;

  rf_clock_gate u_shadow_gate (
    .clk         (cfg_clk),
    .enable      (cfg_update | auto_update_q | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!cfg_rst_n) begin
      enable_shadow <= '1;
      update_toggle <= 1'b0;
    end else if (auto_update_q) begin
      enable_shadow <= '1;
      update_toggle <= ~update_toggle;
    end else begin
      enable_shadow <= shift_q[5:0];
      update_toggle <= ~update_toggle;
    end
  end

  // RING ROUTING
  assign ring_forward = {ring_return[4:0], shift_q[0]};
  assign cfg_out = ring_return[5] & cfg_rst_n;

endmodule
