// Ring segment against its mutant 92, with both clocks free.
module m92_top (
  input wire        clk,
  input wire        rst_n,
  input wire        cfg_clk,
  input wire        cfg_rst_n,
  input wire        cfg_shift,
  input wire        cfg_update,
  input wire        cfg_capture,
  input wire        cfg_in,
  input wire        rc_flush,
  input wire [63:0] snapshot
);
  wire out_gold, out_mutant, take_gold, take_mutant;
  wire rc_gold, rc_mutant, pred_gold, pred_mutant;

  ring_gold u_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_shift(cfg_shift), .cfg_update(cfg_update), .cfg_capture(cfg_capture), .cfg_in(cfg_in),
    .cfg_out(out_gold), .rc_flush(rc_flush), .snapshot(snapshot), .capture_take(take_gold),
    .rc_enable(rc_gold), .pred_enable(pred_gold)
  );

  ring_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_shift(cfg_shift), .cfg_update(cfg_update), .cfg_capture(cfg_capture), .cfg_in(cfg_in),
    .cfg_out(out_mutant), .rc_flush(rc_flush), .snapshot(snapshot), .capture_take(take_mutant),
    .rc_enable(rc_mutant), .pred_enable(pred_mutant)
  );

  // EDGE TRACKING

  (* gclk *) wire gclk;
  reg       init = 1;
  reg       cfg_clk_q = 0;
  reg       clk_q = 0;
  reg       cfg_rst_q = 0;       // cfg_rst_n at the last cfg_clk edge
  reg [2:0] since_capture = 7;   // cfg_clk edges since a capture, saturating

  wire cfg_edge  = cfg_clk && !cfg_clk_q;
  wire core_edge = clk && !clk_q;

  always @(posedge gclk) begin
    init      <= 0;
    cfg_clk_q <= cfg_clk;
    clk_q     <= clk;
    if (cfg_edge) begin
      cfg_rst_q     <= cfg_rst_n;
      since_capture <= cfg_capture ? 0 : (since_capture == 7 ? 7 : since_capture + 1);
    end
  end

  // ASSUMPTIONS

  always @(*) begin
    if (init) assume (!cfg_rst_n && !rst_n && !cfg_clk && !clk);
  end

  always @(posedge gclk) begin
    if (!init) begin
      if (!cfg_edge) assume (cfg_rst_n == $past(cfg_rst_n) && cfg_shift == $past(cfg_shift) &&
                             cfg_update == $past(cfg_update) && cfg_capture == $past(cfg_capture) &&
                             cfg_in == $past(cfg_in));
      if (!core_edge) assume (rst_n == $past(rst_n) && rc_flush == $past(rc_flush) && snapshot == $past(snapshot));
    end
  end

  always @(*) begin
    assume (cfg_shift + cfg_update + cfg_capture <= 1);
    if (cfg_rst_n && !cfg_rst_q) assume (!cfg_shift && !cfg_update);
`ifndef FIRST_EDGE_CAPTURE
    if (cfg_rst_n && !cfg_rst_q) assume (!cfg_capture);
`endif
    if (since_capture < 3) assume (!cfg_shift);
  end

  // CHECKS

  always @(*) begin
    if (!init) begin
      cover (cfg_rst_n && take_gold);
      cover (cfg_rst_n && out_gold);
      assert (out_gold == out_mutant);
      assert (take_gold == take_mutant);
      assert (rc_gold == rc_mutant && pred_gold == pred_mutant);
    end
  end
endmodule
