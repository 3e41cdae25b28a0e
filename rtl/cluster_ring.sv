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

  // CAPTURE HANDSHAKE

  logic load_snapshot;

  rf_ring_capture u_capture (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_shift   (cfg_shift),
    .cfg_capture (cfg_capture),
    .load        (load_snapshot),
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (capture_take)
  );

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
  // A flush follows every restart of the partition's clock, so it reloads the copies as a core reset
  // does, and updates written while the partition was stopped take effect.

  logic [1:0] fields_synced;
  logic       copy_fields;
  logic       rc_enable_q;
  logic       pred_enable_q;

  rf_ring_copy #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .shadow        ({pred_enable_shadow_q, rc_enable_shadow_q}),
    .update_toggle (update_toggle_q),
    .restart       (rc_flush),
    .fields        (fields_synced),
    .copy          (copy_fields)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_enable_q   <= 1'b1;
      pred_enable_q <= 1'b1;
    end else if (copy_fields) begin
      rc_enable_q   <= fields_synced[0];
      pred_enable_q <= fields_synced[1];
    end
  end

  assign rc_enable   = rc_enable_q;
  assign pred_enable = pred_enable_q;

endmodule
