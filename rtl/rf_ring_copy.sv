// Crossing of a ring segment's shadow fields into the core clock. Every field and the update
// toggle pass two-flop synchronizers; no core flip-flop samples a shadow register directly. The
// partitions and the top use it alike.
module rf_ring_copy #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '1   // of the field synchronizers
) (
  input  logic             clk,
  input  logic             rst_n,          // synchronized core reset
  input  logic [WIDTH-1:0] shadow,         // cfg_clk domain
  input  logic             update_toggle,  // cfg_clk domain
  input  logic             restart,        // the clock was stopped: copy again once the synchronizers refill
  output logic [WIDTH-1:0] fields,         // synchronized fields
  output logic             copy            // take fields into the core copies at the next edge
);

  logic toggle_synced;

  for (genvar i = 0; i < WIDTH; i++) begin : g_field_sync
    rf_sync #(
      .RESET_VALUE (RESET_VALUE[i])
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (shadow[i]),
      .sync_out (fields[i])
    );
  end

  rf_sync #(
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (update_toggle),
    .sync_out (toggle_synced)
  );

  // The copy is taken one cycle after a toggle change is seen, because a field written at the
  // same ring edge may leave its synchronizer a cycle after the toggle. After a core reset or a
  // stopped clock the synchronizers and the seen toggle hold old values, and an even number of
  // updates in between leaves no toggle change, so a reload copy is taken at the fourth edge, from
  // fields sampled at the second, which include every update whose toggle the first edge sampled.
  logic       toggle_seen_q;
  logic       copy_q;
  logic [2:0] reload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      copy_q        <= 1'b0;
      reload_q      <= 3'b100;
    end else begin
      toggle_seen_q <= toggle_synced;
      copy_q        <= (toggle_synced ^ toggle_seen_q) | reload_q[0];
      reload_q      <= restart ? 3'b100 : {1'b0, reload_q[2:1]};
    end
  end

  assign copy = copy_q;

endmodule
