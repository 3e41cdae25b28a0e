// Cluster enables, disable interlock and partition root clock gates.
module top_enable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [5:0]  enable_shadow,      // cfg_clk domain
  input  logic        update_toggle,      // cfg_clk domain
  input  logic [5:0]  cluster_idle,
  input  logic [11:0] sel_valid,
  input  logic [11:0] res_valid,
  input  logic [5:0]  slice_busy,
  input  logic [5:0]  slice_reading,
  output logic [5:0]  cluster_clk,
  output logic [5:0]  rc_flush,
  output logic [5:0]  slice_disabled,
  output logic [5:0]  clock_running
);

  // ENABLE CROSSING AND COPY ON UPDATE
  logic [5:0] enable_synced;
  logic       copy_q;
  logic [5:0] enable_q;
  logic [5:0] enable_next;

  rf_ring_copy #(
    .WIDTH       (6),
    .RESET_VALUE (6'h3f)
  ) u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .shadow        (enable_shadow),
    .update_toggle (update_toggle),
    .restart       (1'b0),
    .fields        (enable_synced),
    .copy          (copy_q)
  );

  assign enable_next = copy_q ? enable_synced : enable_q;

  logic copy_clk;

  rf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      enable_q <= '1;
    end else begin
      enable_q <= enable_synced;
    end
  end

  // INTERLOCK
  // Select inputs count only when stall is low, because the scheduler may
  // drive anything on them in a stall cycle. The interlock decides in one
  // cycle whether the gate is open in the next: a root gate is clocked the
  // partition's tree latency ahead of the top's registers, so its enable
  // comes from a register and not from the select and result inputs of the
  // same cycle.
  logic [5:0] closing;
  logic [5:0] gate_open_q;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic traffic;
      traffic = ((sel_valid[2*c] | sel_valid[2*c+1]) & ~stall) | res_valid[2*c] | res_valid[2*c+1];
      closing[c] = ~enable_q[c] & cluster_idle[c] & ~traffic & ~slice_busy[c] & ~slice_reading[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open_q <= '1;
    end else begin
      gate_open_q <= ~closing;
    end
  end

  assign clock_running = gate_open_q;

  // ROOT CLOCK GATES
  for (genvar c = 0; c < 6; c++) begin : gen_root
    rf_clock_gate u_root_gate (
      .clk         (clk),
      .enable      (gate_open_q[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk[c])
    );
  end

  // DISABLED STATUS AND FLUSH
  // A slice counts as disabled for reads in every cycle in which its gate is
  // closed. A partition that lost clock edges has missed broadcast
  // invalidations, so its cache is flushed in the first cycle in which its
  // gate is open again.
  logic [5:0] slept_q;
  logic [5:0] flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_disabled <= '0;
      slept_q <= '0;
      flush_q <= '0;
      rc_flush <= '0;
    end else begin
      slice_disabled <= closing;
      slept_q <= (slept_q | closing) & ~enable_next;
      flush_q <= (slept_q | closing) & enable_next;
      rc_flush <= flush_q;
    end
  end

endmodule
