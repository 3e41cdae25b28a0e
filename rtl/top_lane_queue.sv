// Wait queue of one miss lane, oldest request at entry 0.
module top_lane_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       stall,
  input  logic       miss_valid,
  input  logic [8:0] miss_tag,
  input  logic [3:0] miss_group,
  input  logic [1:0] miss_src,
  input  logic       head_granted,
  output logic       head_valid,
  output logic [2:0] head_slice,
  output logic [5:0] head_addr,
  output logic [3:0] head_group,
  output logic [1:0] head_src,
  output logic [1:0] head_slack,
  output logic [5:0] pending_slices,
  output logic       deadline_due
);

  // Six entries, because a cluster that misses four times per group into a
  // contended slice adds a request in every non-stall cycle and in the stall
  // cycle after it, and the lowest-priority lanes then hold six requests.
  localparam int DEPTH = 6;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][1:0]  entry_slack;
  logic [DEPTH-1:0][14:0] entry_request;   // {tag, group, src}
  logic [14:0]            incoming;

  // HEAD
  assign incoming = {miss_tag, miss_group, miss_src};
  assign head_valid = entry_valid[0] | miss_valid;
  assign {head_slice, head_addr, head_group, head_src} = entry_valid[0] ? entry_request[0] : incoming;
  assign head_slack = entry_valid[0] ? entry_slack[0] : 2'd2;

  // NEXT STATE FOR EITHER GRANT OUTCOME
  // Both outcomes are prepared from the current state, so the grant, which
  // settles late in the cycle, only drives the last multiplexer level.
  function automatic logic [1:0] waited(input logic [1:0] slack, input logic stalled);
    return (stalled || slack == 2'd0) ? slack : slack - 2'd1;
  endfunction

  logic [DEPTH-1:0]      shifted_valid;
  logic [DEPTH-1:0][1:0] shifted_slack;
  logic [DEPTH-1:0]      write_granted;    // tail after a pop
  logic [DEPTH-1:0]      write_waiting;    // tail without a pop
  logic [DEPTH-1:0][1:0] slack_granted;
  logic [DEPTH-1:0][1:0] slack_waiting;
  logic [DEPTH-1:0]      near_deadline;
  logic                  due_granted;
  logic                  due_waiting;

  assign shifted_valid = entry_valid >> 1;
  assign shifted_slack = entry_slack >> 2;
  assign write_granted = {DEPTH{miss_valid & entry_valid[0]}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
  assign write_waiting = {DEPTH{miss_valid}} & ~entry_valid & {entry_valid[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slack_granted[i] = waited(write_granted[i] ? 2'd2 : shifted_slack[i], stall);
      slack_waiting[i] = waited(write_waiting[i] ? 2'd2 : entry_slack[i], stall);
      near_deadline[i] = entry_valid[i] && (entry_slack[i] == 2'd0 || (entry_slack[i] == 2'd1 && !stall));
    end
  end

  assign due_granted = |near_deadline[DEPTH-1:1];
  assign due_waiting = |near_deadline;

  // GRANT SELECT
  logic [DEPTH-2:0]      write_incoming;   // the last entry only ever takes the incoming request
  logic [DEPTH-1:0]      next_valid;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0][1:0] next_slack;

  assign write_incoming = head_granted ? write_granted[DEPTH-2:0] : write_waiting[DEPTH-2:0];
  assign next_valid = head_granted ? (shifted_valid | write_granted) : (entry_valid | write_waiting);
  assign entry_load = head_granted ? (shifted_valid | write_granted) : write_waiting;
  assign next_slack = head_granted ? slack_granted : slack_waiting;
  assign deadline_due = head_granted ? due_granted : due_waiting;

  // SLICES WAITED FOR
  logic [DEPTH-1:0][5:0] entry_slices;
  logic [5:0]            incoming_slices;

  assign incoming_slices = miss_valid ? 6'b000001 << miss_tag[8:6] : 6'b000000;

  always_comb begin
    pending_slices = incoming_slices;
    for (int i = 0; i < DEPTH; i++) begin
      pending_slices = pending_slices | entry_slices[i];
    end
  end

  // VALID AND SLACK
  logic lane_clk;

  rf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (head_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    entry_slack <= next_slack;
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [14:0] entry_next;
    logic [14:0] request_q;

    if (i == DEPTH - 1) begin : gen_last
      assign entry_next = incoming;
    end else begin : gen_inner
      assign entry_next = write_incoming[i] ? incoming : entry_request[i + 1];
    end

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q <= entry_next;
    end

    assign entry_request[i] = request_q;
    assign entry_slices[i] = entry_valid[i] ? 6'b000001 << request_q[14:12] : 6'b000000;
  end

endmodule
