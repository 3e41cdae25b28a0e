`timescale 1ns/1ps

module ring_crossing_tb;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int  LEAD_STEPS    = 16;      // sweep steps per core period
  localparam real LEAD_NUDGE_NS = 0.013;   // keeps the update edge off the core edges
  localparam int  SETTLE_RING   = 8;
  localparam int  HOLD_CYCLES   = 40;
  localparam int  REPORT_LIMIT  = 12;

  // CLOCKS AND RESETS
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // PARTITION SEGMENT
  // The root gate holds the partition clock low while it is closed.
  logic partition_running = 1'b1;
  logic partition_clk;
  logic flush             = 1'b0;
  logic cfg_shift  = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_in     = 1'b0;
  logic cfg_out;
  logic capture_take;
  logic rc_enable;
  logic pred_enable;

  assign partition_clk = clk & partition_running;

  cluster_ring u_cluster (
    .clk          (partition_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_shift    (cfg_shift),
    .cfg_update   (cfg_update),
    .cfg_capture  (1'b0),
    .cfg_in       (cfg_in),
    .cfg_out      (cfg_out),
    .rc_flush     (flush),
    .snapshot     (64'd0),
    .capture_take (capture_take),
    .rc_enable    (rc_enable),
    .pred_enable  (pred_enable)
  );

  // TOP ENABLES
  // The ring side is played here, so the shadow and the toggle are plain inputs.
  logic [5:0] enable_shadow = 6'h3f;
  logic       update_toggle = 1'b0;
  logic [5:0] cluster_clk;
  logic [5:0] rc_flush;
  logic [5:0] slice_disabled;
  logic [5:0] clock_running;

  top_enable u_enable (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stall          (1'b0),
    .enable_shadow  (enable_shadow),
    .update_toggle  (update_toggle),
    .cluster_idle   (6'h3f),
    .sel_valid      (12'd0),
    .res_valid      (12'd0),
    .slice_busy     (6'd0),
    .slice_reading  (6'd0),
    .cluster_clk    (cluster_clk),
    .rc_flush       (rc_flush),
    .slice_disabled (slice_disabled),
    .clock_running  (clock_running)
  );

  // RESULTS
  int cases;
  int failures;
  int cluster_failures;
  int top_failures;
  int window_cases;
  int stopped_cases;
  int stopped_failures;
  int checks;

  function automatic void report(string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("RING CROSSING FAIL %s", text);
  endfunction

  // RING CLOCK
  // Inputs change on the falling edge, and each call ends on one.
  task automatic ring_cycle();
    #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b1;
    #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
  endtask

  task automatic ring_reset();
    cfg_rst_n  = 1'b0;
    cfg_shift  = 1'b0;
    cfg_update = 1'b0;
    repeat (3) ring_cycle();
    cfg_rst_n = 1'b1;
    repeat (4) ring_cycle();
  endtask

  task automatic ring_shift(logic [63:0] bits);
    for (int i = 0; i < 64; i++) begin
      cfg_shift = 1'b1;
      cfg_in    = bits[i];
      ring_cycle();
    end
    cfg_shift = 1'b0;
    cfg_in    = 1'b0;
  endtask

  task automatic ring_update();
    cfg_update = 1'b1;
    ring_cycle();
    cfg_update = 1'b0;
    ring_cycle();
  endtask

  // Bit 0 is rc_enable and bit 1 pred_enable
  function automatic logic [63:0] segment(logic [1:0] fields);
    logic [63:0] bits;
    bits      = {$urandom(), $urandom()};
    bits[1:0] = fields;
    return bits;
  endfunction

  // CORE RESET
  // Both units take the synchronized core reset, so rst_n changes just after a core edge.
  task automatic core_reset_enter();
    @(posedge clk);
    #0.1 rst_n = 1'b0;
  endtask

  task automatic core_reset_leave();
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (16) @(posedge clk);
  endtask

  // UPDATE AT THE END OF A CORE RESET
  // The update edge U falls 'lead' before the first core edge after the reset. The new field
  // reaches the core 'skew' after U, later than the toggle. In the partition the shadow register
  // is forced to its old value for that time and then given the new one, because a released
  // variable keeps the forced value until its next assignment.
  task automatic update_at_release(bit top, real lead, real skew, logic [5:0] written);
    real        first_edge;
    real        update_edge;
    int         periods;
    logic [1:0] old_fields;

    // The first edge is at least 12 ns away, so the ring clock stays low for half a period before U
    periods     = $rtoi(($realtime + 12.0 - CLK_PERIOD_NS / 2.0) / CLK_PERIOD_NS) + 1;
    first_edge  = CLK_PERIOD_NS / 2.0 + periods * CLK_PERIOD_NS;
    update_edge = first_edge - lead;
    if (!top) cfg_update = 1'b1;
    old_fields = {u_cluster.pred_enable_shadow_q, u_cluster.rc_enable_shadow_q};

    fork
      begin
        #(first_edge - CLK_PERIOD_NS + 0.1 - $realtime);
        rst_n = 1'b1;
      end
    join_none

    #(update_edge - $realtime);
    cfg_clk = 1'b1;
    if (top) begin
      update_toggle = ~update_toggle;
      if (skew > 0.0) begin
        fork
          begin
            #(skew);
            enable_shadow = written;
          end
        join_none
      end else begin
        enable_shadow = written;
      end
    end else if (skew > 0.0) begin
      // Constant values, because Icarus evaluates the right side of a force only once
      if (old_fields[0]) force u_cluster.rc_enable_shadow_q = 1'b1;
      else               force u_cluster.rc_enable_shadow_q = 1'b0;
      if (old_fields[1]) force u_cluster.pred_enable_shadow_q = 1'b1;
      else               force u_cluster.pred_enable_shadow_q = 1'b0;
      fork
        begin
          #(skew);
          release u_cluster.rc_enable_shadow_q;
          release u_cluster.pred_enable_shadow_q;
          u_cluster.rc_enable_shadow_q   = written[0];
          u_cluster.pred_enable_shadow_q = written[1];
        end
      join_none
    end

    #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
    cfg_update = 1'b0;
  endtask

  // CHECKS
  // The copies must reach the written values and then hold them.
  task automatic expect_copies(string name, bit top, logic [5:0] written);
    string seen;
    string wanted;
    repeat (SETTLE_RING) ring_cycle();
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      @(negedge clk);
      if (top) begin
        seen   = $sformatf("clock_running %b", clock_running);
        wanted = $sformatf("clock_running %b", written);
      end else begin
        seen   = $sformatf("pred_enable %b rc_enable %b", pred_enable, rc_enable);
        wanted = $sformatf("pred_enable %b rc_enable %b", written[1], written[0]);
      end
      checks++;
      if (seen != wanted) begin
        report($sformatf("%s: reads %s, expected %s, %0d cycles after settling", name, seen, wanted, i));
        break;
      end
    end
  endtask

  function automatic string case_name(string unit, real lead, real skew, string old_value, string written);
    return $sformatf("%s, %s to %s, U %.3f ns before the first core edge, field %.3f ns behind the toggle",
                     unit, old_value, written, lead, skew);
  endfunction

  // PARTITION CASE
  // After the ring reset and the ring's own update the toggle is 1 and both fields are 1. A case
  // that writes 1 first issues two updates of the cleared shift register, so that the fields are
  // 0 and the toggle is 1 once more before the reset.
  task automatic cluster_case(bit field, real lead, real skew);
    string name;
    name = case_name("cluster_ring", lead, skew, $sformatf("%0d%0d", ~field, ~field), $sformatf("%0d%0d", field, field));
    cases++;
    rst_n = 1'b0;
    ring_reset();
    core_reset_leave();
    if (field) begin
      ring_update();
      ring_update();
      repeat (2) ring_cycle();
    end
    if (u_cluster.update_toggle_q !== 1'b1 || rc_enable !== ~field || pred_enable !== ~field) begin
      report($sformatf("%s: before the reset the toggle is %b and the copies %b%b", name,
                       u_cluster.update_toggle_q, pred_enable, rc_enable));
      return;
    end

    core_reset_enter();
    ring_shift(segment({field, field}));
    update_at_release(1'b0, lead, skew, {6{field}});
    if (u_cluster.update_toggle_q !== 1'b0 || u_cluster.rc_enable_shadow_q !== field ||
        u_cluster.pred_enable_shadow_q !== field) begin
      report($sformatf("%s: the update left toggle %b and shadow %b%b", name, u_cluster.update_toggle_q,
                       u_cluster.pred_enable_shadow_q, u_cluster.rc_enable_shadow_q));
      return;
    end
    expect_copies(name, 1'b0, {6{field}});
  endtask

  // STOPPED PARTITION
  // The copies hold 'held' when the clock stops. While it is stopped, one update writes
  // 'last_written', or two write 'first_written' and then 'last_written', so the toggle may end
  // where the partition last saw it. The flush in the first clocked cycle after the restart must
  // bring the copies to 'last_written'. Updates of 'held' before the stop set the toggle parity.
  task automatic stopped_case(logic [1:0] held, int settle_updates, int updates, logic [1:0] first_written,
                              logic [1:0] last_written);
    string name;
    logic  toggle_at_stop;
    if (updates == 2) begin
      name = $sformatf("cluster_ring stopped with copies %b and toggle %0d, updates to %b and %b", held,
                       settle_updates % 2 == 0, first_written, last_written);
    end else begin
      name = $sformatf("cluster_ring stopped with copies %b and toggle %0d, one update to %b", held,
                       settle_updates % 2 == 0, last_written);
    end
    cases++;
    stopped_cases++;
    rst_n = 1'b0;
    ring_reset();
    core_reset_leave();
    for (int i = 0; i < settle_updates; i++) begin
      ring_shift(segment(held));
      ring_update();
    end
    repeat (SETTLE_RING) ring_cycle();
    if ({pred_enable, rc_enable} !== held) begin
      report($sformatf("%s: before the stop the copies are %b%b", name, pred_enable, rc_enable));
      return;
    end
    toggle_at_stop = u_cluster.update_toggle_q;

    // Stop with the clock low, as the closed root gate leaves it
    @(negedge clk);
    partition_running = 1'b0;
    repeat (2) ring_cycle();

    if (updates == 2) begin
      ring_shift(segment(first_written));
      ring_update();
    end
    ring_shift(segment(last_written));
    ring_update();
    if ((u_cluster.update_toggle_q !== toggle_at_stop) != (updates % 2 == 1) ||
        {u_cluster.pred_enable_shadow_q, u_cluster.rc_enable_shadow_q} !== last_written) begin
      report($sformatf("%s: the updates left toggle %b and shadow %b%b", name, u_cluster.update_toggle_q,
                       u_cluster.pred_enable_shadow_q, u_cluster.rc_enable_shadow_q));
      return;
    end
    repeat (2) ring_cycle();

    // Restart with the flush high for the first clocked cycle only
    @(negedge clk);
    partition_running = 1'b1;
    flush             = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    expect_copies(name, 1'b0, {4'd0, last_written});
  endtask

  // TOP CASE
  task automatic top_case(logic [5:0] old_value, logic [5:0] written, real lead, real skew);
    string name;
    name = case_name("top_enable", lead, skew, $sformatf("%b", old_value), $sformatf("%b", written));
    cases++;
    rst_n         = 1'b0;
    update_toggle = 1'b0;
    enable_shadow = 6'h3f;
    repeat (2) ring_cycle();
    core_reset_leave();
    #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b1;
    enable_shadow = old_value;
    update_toggle = 1'b1;
    #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
    repeat (SETTLE_RING) ring_cycle();
    if (clock_running !== old_value) begin
      report($sformatf("%s: before the reset clock_running reads %b", name, clock_running));
      return;
    end

    core_reset_enter();
    repeat (4) ring_cycle();
    update_at_release(1'b1, lead, skew, written);
    expect_copies(name, 1'b1, written);
  endtask

  // SWEEP
  // Update edges from two core periods after the first edge to two before it, with no skew and
  // with the field late by a quarter, a half and three quarters of a core period.
  real skews [4];

  initial begin
    skews = '{0.0, 0.25 * CLK_PERIOD_NS, 0.5 * CLK_PERIOD_NS, 0.75 * CLK_PERIOD_NS};

    // Restart after a stop, with the toggle at 1 and at 0 when the clock stops
    begin
      int failures_before;
      failures_before = failures;
      stopped_case(2'b11, 0, 1, 2'b00, 2'b10);
      stopped_case(2'b00, 1, 1, 2'b00, 2'b11);
      stopped_case(2'b11, 0, 2, 2'b01, 2'b00);
      stopped_case(2'b11, 1, 2, 2'b00, 2'b10);
      stopped_case(2'b00, 1, 2, 2'b10, 2'b11);
      stopped_case(2'b01, 2, 2, 2'b00, 2'b10);
      stopped_case(2'b11, 0, 2, 2'b00, 2'b11);
      stopped_failures = failures - failures_before;
    end

    foreach (skews[s]) begin
      for (int step = -2 * LEAD_STEPS; step <= 2 * LEAD_STEPS; step++) begin
        real lead;
        int  failures_before;
        lead = step * CLK_PERIOD_NS / LEAD_STEPS + LEAD_NUDGE_NS;
        if (lead > 0.0 && lead < skews[s]) window_cases += 4;

        failures_before = failures;
        cluster_case(1'b0, lead, skews[s]);
        cluster_case(1'b1, lead, skews[s]);
        cluster_failures += failures - failures_before;

        failures_before = failures;
        top_case(6'b110100, 6'b011001, lead, skews[s]);
        top_case(6'b011001, 6'b110100, lead, skews[s]);
        top_failures += failures - failures_before;
      end
    end

    $display("ring crossing: %0d cases, %0d with the field sampled old and the toggle new at the first core edge, %0d restarts after a stop, %0d checks",
             cases, window_cases, stopped_cases, checks);
    if (window_cases == 0 || stopped_cases == 0 || checks == 0) report("the sweep reached no case of the window or no restart");
    if (failures == 0) begin
      $display("RING CROSSING PASS");
      $finish;
    end
    $display("RING CROSSING FAIL (%0d of %0d cases: cluster_ring %0d, top_enable %0d, restart after a stop %0d)",
             failures, cases, cluster_failures, top_failures, stopped_failures);
    $fatal(1);
  end

  // WATCHDOG
  // A hang prints no verdict, so the run counts as one that could not run, never as a rejection.
  initial begin
    #2ms;
    $fatal(1, "ring crossing watchdog: the sweep did not end");
  end

endmodule
