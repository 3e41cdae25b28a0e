// Reset synchronizer: asserts at once, releases after two clock edges.
module rf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,   // raw pin, asynchronous
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // Plain flops with an asynchronous clear, because the kit's scan flops have no reset pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_out_n = sync_q;

endmodule
