// Event counters of the cluster and the snapshot read over the ring.
module cluster_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  count_cache,
  input  logic [3:0]  count_bypass,
  input  logic [3:0]  count_miss,
  input  logic        stall_req,

  input  logic        capture_take,
  output logic [63:0] snapshot
);

  // EVENTS

  // Register the CR events first to keep the adders off the bypass path
  logic [3:0] cache_q;
  logic [3:0] bypass_q;
  logic [3:0] miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_q  <= 4'd0;
      bypass_q <= 4'd0;
      miss_q   <= 4'd0;
    end else begin
      cache_q  <= count_cache;
      bypass_q <= count_bypass;
      miss_q   <= count_miss;
    end
  end

  function automatic logic [2:0] ones(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  // Cache hits, bypass hits, misses and stall_req cycles, in ring order
  logic [3:0][2:0] increment;

  assign increment[0] = ones(cache_q);
  assign increment[1] = ones(bypass_q);
  assign increment[2] = ones(miss_q);
  assign increment[3] = {2'b00, stall_req};

  // COUNTERS

  logic [3:0][15:0] count;

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [15:0] count_q;

    assign counter_enable = !rst_n || (increment[c] != 3'd0);

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= 16'd0;
      end else begin
        count_q <= count_q + {13'd0, increment[c]};
      end
    end

    assign count[c] = count_q;
  end

  // SNAPSHOT

  logic        snapshot_clk;
  logic [63:0] snapshot_q;

  rf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= count;
  end

  assign snapshot = snapshot_q;

endmodule
