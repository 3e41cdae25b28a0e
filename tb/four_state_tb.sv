`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real CFG_HALF_NS = 5.0;
  localparam real CFG_PHASE_NS = 0.31;    // keeps ring edges off the core clock edges
  localparam real DRIVE_NS = 0.1;         // inputs change this long after the edge

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = !cfg_clk;
  end

  // REPORTING

  longint cycle = 0;
  longint checked = 0;
  int     unknowns = 0;
  bit     checking = 1'b0;
  int     deliveries = 0;                 // slots with opnd_valid high
  int     stall_cycles = 0;               // after the core reset
  int     misses = 0;                     // lanes with a miss request
  int     reads = 0;                      // slice ports read

  always @(posedge clk) cycle++;

  task automatic report_unknown(input string name, input string value);
    if (unknowns < 20) begin
      $display("UNKNOWN at %0.3f ns, cycle %0d: %s = %s", $realtime, cycle, name, value);
    end
    unknowns++;
  endtask

  task automatic finish_run();
    $display("ACTIVITY %0d deliveries, %0d stall cycles, %0d misses, %0d slice reads", deliveries,
             stall_cycles, misses, reads);
    if (checked == 0) begin
      $display("FOUR STATE FAIL: no cycle was checked");
    end else if (unknowns != 0) begin
      $display("FOUR STATE FAIL: %0d unknown outputs in %0d checked cycles", unknowns, checked);
    end else begin
      $display("FOUR STATE PASS: %0d checked cycles", checked);
    end
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #(DRIVE_NS);
  endtask

  // Register number of the index-th result of a unit, in the unit's own slice
  function automatic logic [8:0] register_of(input int unit, input int index);
    return {3'(unit / 2), 6'(2 * index + unit % 2)};
  endfunction

  // rf_cluster alone with FOUR_STATE_CLUSTER defined, else pompeii_rf
`ifdef FOUR_STATE_CLUSTER

  // PARTITION PORTS
  localparam logic [2:0] CLUSTER = 3'd2;

  logic         rst_n = 1'b0;
  logic         stall;
  logic [1:0]   sel_valid = '0;
  logic [3:0]   sel_src_valid = '0;
  logic [35:0]  sel_src_tag = '0;
  logic [7:0]   sel_src_hint = '0;
  logic [1:0]   res_valid;
  logic [17:0]  res_tag;
  logic [127:0] res_data;
  logic [11:0]  bcast_in_valid = '0;
  logic [107:0] bcast_in_tag = '0;
  logic [767:0] bcast_in_data = '0;
  logic [11:0]  bcast_out_valid;
  logic [107:0] bcast_out_tag;
  logic [767:0] bcast_out_data;
  logic [1:0]   opnd_valid;
  logic [255:0] opnd_data;
  logic [1:0]   miss_valid;
  logic [17:0]  miss_tag;
  logic [7:0]   miss_group;
  logic [3:0]   miss_src;
  logic [1:0]   grant_valid = '0;
  logic [11:0]  grant_addr = '0;
  logic [127:0] slice_data;
  logic [1:0]   ret_valid;
  logic [7:0]   ret_group;
  logic [3:0]   ret_src;
  logic [127:0] ret_data;
  logic         stall_req;
  logic         idle;
  logic         rc_flush = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_shift = 1'b0;
  logic         cfg_update = 1'b0;
  logic         cfg_capture = 1'b0;
  logic         cfg_in = 1'b0;
  logic         cfg_out;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  rf_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cluster_id      (CLUSTER),
    .stall           (stall),
    .sel_valid       (sel_valid),
    .sel_src_valid   (sel_src_valid),
    .sel_src_tag     (sel_src_tag),
    .sel_src_hint    (sel_src_hint),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_tag    (bcast_in_tag),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_tag   (bcast_out_tag),
    .bcast_out_data  (bcast_out_data),
    .opnd_valid      (opnd_valid),
    .opnd_data       (opnd_data),
    .miss_valid      (miss_valid),
    .miss_tag        (miss_tag),
    .miss_group      (miss_group),
    .miss_src        (miss_src),
    .grant_valid     (grant_valid),
    .grant_addr      (grant_addr),
    .slice_data      (slice_data),
    .ret_valid       (ret_valid),
    .ret_group       (ret_group),
    .ret_src         (ret_src),
    .ret_data        (ret_data),
    .stall_req       (stall_req),
    .idle            (idle),
    .rc_flush        (rc_flush),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (cfg_in),
    .cfg_out         (cfg_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // TOP SIDE OF THE PARTITION
  // The top's stall is the OR of registered requests, so the partition's own flop stands in for it.
  assign stall = !rst_n || stall_req;

  // Twelve results a cycle, of which units 2c and 2c+1 are the partition's own
  logic [11:0]  unit_valid = '0;
  logic [107:0] unit_tag = '0;
  logic [767:0] unit_data = '0;

  always @(posedge clk) begin
    bcast_in_valid <= unit_valid;
    bcast_in_tag   <= unit_tag;
    bcast_in_data  <= unit_data;
  end

  assign res_valid = unit_valid[2*CLUSTER +: 2];
  assign res_tag   = unit_tag[18*CLUSTER +: 18];
  assign res_data  = unit_data[128*CLUSTER +: 128];

  // Returns four cycles after the request is seen, like an uncontended read through the top
  logic [3:0][1:0] ret_valid_pipe = '0;
  logic [3:0][7:0] ret_group_pipe = '0;
  logic [3:0][3:0] ret_src_pipe = '0;
  logic [1:0]      grant_valid_d1 = '0;
  logic [1:0]      slice_expected = '0;    // a grant two cycles ago, so slice_data is defined

  always @(posedge clk) begin
    ret_valid_pipe <= {ret_valid_pipe[2:0], miss_valid};
    ret_group_pipe <= {ret_group_pipe[2:0], miss_group};
    ret_src_pipe   <= {ret_src_pipe[2:0], miss_src};
    grant_valid_d1 <= grant_valid;
    slice_expected <= grant_valid_d1;
  end

  assign ret_valid = ret_valid_pipe[3];
  assign ret_group = ret_group_pipe[3];
  assign ret_src   = ret_src_pipe[3];
  assign ret_data  = {32'h7e7a_0001, 24'd0, ret_group_pipe[3], 32'h7e7a_0000, 28'd0, ret_src_pipe[3]};

  // check_outputs() comes from the output table of scripts/four_state_sim.py
  `include "four_state_checks.svh"

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      checked++;
      for (int i = 0; i < 2; i++) begin
        deliveries += (opnd_valid[i] === 1'b1);
        misses += (miss_valid[i] === 1'b1);
        reads += (slice_expected[i] === 1'b1);
      end
      stall_cycles += (rst_n && stall === 1'b1);
    end
  end

  // STIMULUS

  initial begin
    int q;
    int source_unit;

    // Both resets act for three ring cycles before checking starts
    ring_cycles(3);
    core_cycles(2);
    checking = 1'b1;
    core_cycles(8);

    @(posedge cfg_clk);
    #(DRIVE_NS) cfg_rst_n = 1'b1;
    core_cycles(4);
    rst_n = 1'b1;

    // Idle, including the ring's own update after its reset
    ring_cycles(5);
    core_cycles(10);

    // Results: four registers for each unit, two per slice and cycle
    for (int index = 0; index < 4; index++) begin
      for (int unit = 0; unit < 12; unit++) begin
        unit_valid[unit] = 1'b1;
        unit_tag[9*unit +: 9] = register_of(unit, index);
        unit_data[64*unit +: 64] = {16'hda7a, 8'(unit), 8'(index), 32'(cycle)};
      end
      core_cycles(1);
    end
    unit_valid = '0;
    core_cycles(4);

    // Operations: own, other and cached registers, a few sources without a read, and cycles
    // with four misses, which raise stall_req
    for (int step = 0; step < 12; step++) begin
      for (int slot = 0; slot < 2; slot++) begin
        sel_valid[slot] = 1'b1;
        for (int k = 0; k < 2; k++) begin
          q = 2 * slot + k;
          source_unit = (step < 4) ? 2 * CLUSTER + k : (3 * step + q) % 12;
          sel_src_valid[q] = ((step + q) % 5) != 0;
          sel_src_tag[9*q +: 9] = register_of(source_unit, (step + slot) % 4);
          sel_src_hint[2*q +: 2] = 2'(step + q);
        end
      end
      core_cycles(1);
    end
    sel_valid = '0;
    sel_src_valid = '0;

    // Reads of the own slice on both ports
    for (int index = 0; index < 4; index++) begin
      grant_valid = 2'b11;
      grant_addr = {6'(2 * index + 1), 6'(2 * index)};
      core_cycles(1);
    end
    grant_valid = '0;
    core_cycles(2);
    rc_flush = 1'b1;
    core_cycles(1);
    rc_flush = 1'b0;
    core_cycles(20);

    // Ring: capture, shift the segment out, update
    ring_cycles(1);
    cfg_capture = 1'b1;
    ring_cycles(1);
    cfg_capture = 1'b0;
    ring_cycles(4);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      cfg_shift = 1'b1;
      cfg_in = 1'b1;
      ring_cycles(1);
    end
    cfg_shift = 1'b0;
    ring_cycles(2);
    cfg_update = 1'b1;
    ring_cycles(1);
    cfg_update = 1'b0;
    ring_cycles(4);
    core_cycles(10);

    finish_run();
  end

`else

  // TOP PORTS
  logic          rst_n = 1'b0;
  logic [11:0]   sel_valid = '0;
  logic [23:0]   sel_src_valid = '0;
  logic [215:0]  sel_src_tag = '0;
  logic [47:0]   sel_src_hint = '0;
  logic          stall;
  logic [11:0]   res_valid = '0;
  logic [107:0]  res_tag = '0;
  logic [767:0]  res_data = '0;
  logic [11:0]   opnd_valid;
  logic [1535:0] opnd_data;
  logic          cfg_rst_n = 1'b0;
  logic          cfg_shift = 1'b0;
  logic          cfg_update = 1'b0;
  logic          cfg_capture = 1'b0;
  logic          cfg_in = 1'b0;
  logic          cfg_out;
  logic          scan_en = 1'b0;
  logic [13:0]   scan_in = '0;
  logic [13:0]   scan_out;

  pompeii_rf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sel_valid     (sel_valid),
    .sel_src_valid (sel_src_valid),
    .sel_src_tag   (sel_src_tag),
    .sel_src_hint  (sel_src_hint),
    .stall         (stall),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .opnd_valid    (opnd_valid),
    .opnd_data     (opnd_data),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_shift     (cfg_shift),
    .cfg_update    (cfg_update),
    .cfg_capture   (cfg_capture),
    .cfg_in        (cfg_in),
    .cfg_out       (cfg_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // check_outputs() comes from the output table of scripts/four_state_sim.py
  `include "four_state_checks.svh"

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      checked++;
      // Misses and grants are internal at this level
      for (int i = 0; i < 12; i++) begin
        deliveries += (opnd_valid[i] === 1'b1);
        misses += (dut.miss_valid[i] === 1'b1);
        reads += (dut.grant_valid[i] === 1'b1);
      end
      stall_cycles += (rst_n && stall === 1'b1);
    end
  end

  // STIMULUS

  initial begin
    int j;

    // Both resets act for three ring cycles before checking starts
    ring_cycles(3);
    core_cycles(2);
    checking = 1'b1;
    core_cycles(8);

    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;

    // Idle, including the ring's own update after its reset
    ring_cycles(6);
    core_cycles(10);

    // Results: four registers for each unit, two per slice and cycle
    for (int index = 0; index < 4; index++) begin
      for (int unit = 0; unit < 12; unit++) begin
        res_valid[unit] = 1'b1;
        res_tag[9*unit +: 9] = register_of(unit, index);
        res_data[64*unit +: 64] = {16'hda7a, 8'(unit), 8'(index), 32'(cycle)};
      end
      core_cycles(1);
    end
    res_valid = '0;
    core_cycles(4);

    // Operations on every slot, mostly misses, so the lanes queue and stall rises. Selects
    // refused by a stall are not presented again, which only thins the traffic.
    for (int step = 0; step < 12; step++) begin
      for (int slot = 0; slot < 12; slot++) begin
        sel_valid[slot] = ((step + slot) % 3) != 0;
        for (int k = 0; k < 2; k++) begin
          j = 2 * slot + k;
          sel_src_valid[j] = ((step + j) % 5) != 0;
          sel_src_tag[9*j +: 9] = register_of((3 * step + j) % 12, (step + slot) % 4);
          sel_src_hint[2*j +: 2] = 2'(step + j);
        end
      end
      core_cycles(1);
    end
    sel_valid = '0;
    sel_src_valid = '0;
    core_cycles(40);

    // Ring: capture, shift ones through the top segment and partition 0, update
    ring_cycles(1);
    cfg_capture = 1'b1;
    ring_cycles(1);
    cfg_capture = 1'b0;
    ring_cycles(4);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      cfg_shift = 1'b1;
      cfg_in = 1'b1;
      ring_cycles(1);
    end
    cfg_shift = 1'b0;
    ring_cycles(2);
    cfg_update = 1'b1;
    ring_cycles(1);
    cfg_update = 1'b0;
    ring_cycles(4);

    // A few operations after the update
    for (int step = 0; step < 4; step++) begin
      sel_valid = 12'hfff;
      for (int j = 0; j < 24; j++) begin
        sel_src_valid[j] = 1'b1;
        sel_src_tag[9*j +: 9] = register_of((j + step) % 12, step);
      end
      core_cycles(1);
    end
    sel_valid = '0;
    sel_src_valid = '0;
    core_cycles(30);

    finish_run();
  end

`endif

endmodule
