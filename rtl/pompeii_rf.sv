// Pompeii-RF operand delivery block: six cluster partitions and the shared top logic.
module pompeii_rf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [11:0]   sel_valid,
  input  logic [23:0]   sel_src_valid,
  input  logic [215:0]  sel_src_tag,
  input  logic [47:0]   sel_src_hint,
  output logic          stall,
  input  logic [11:0]   res_valid,
  input  logic [107:0]  res_tag,
  input  logic [767:0]  res_data,
  output logic [11:0]   opnd_valid,
  output logic [1535:0] opnd_data,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          cfg_shift,
  input  logic          cfg_update,
  input  logic          cfg_capture,
  input  logic          cfg_in,
  output logic          cfg_out,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]   scan_in,          // chains 0 and 1 are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ring_rst_n;

  rf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  rf_reset_sync u_ring_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (ring_rst_n)
  );

  // STALL
  // Only flip-flops feed stall, because it crosses the die to the pin and
  // returns to every partition within the same cycle.
  logic [5:0] cluster_stall_req;
  logic       deadline;

  assign stall = |cluster_stall_req | deadline | ~core_rst_n;

  // RESULT BROADCAST
  // Each column has its own copy of the broadcast register above it. One copy for the whole band
  // missed the south row's bcast_in budget by 125 ps, because its nets spanned the three columns
  // ahead of the north row's feedthrough.
  logic [11:0]  bcast_valid [3];
  logic [107:0] bcast_tag [3];
  logic [767:0] bcast_data [3];

  for (genvar column = 0; column < 3; column++) begin : gen_broadcast
    top_broadcast u_broadcast (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .res_valid   (res_valid),
      .res_tag     (res_tag),
      .res_data    (res_data),
      .bcast_valid (bcast_valid[column]),
      .bcast_tag   (bcast_tag[column]),
      .bcast_data  (bcast_data[column])
    );
  end

  // MISS ARBITRATION
  logic [11:0]  miss_valid;
  logic [107:0] miss_tag;
  logic [47:0]  miss_group;
  logic [23:0]  miss_src;
  logic [5:0]   slice_disabled;
  logic [11:0]  grant_valid;
  logic [71:0]  grant_addr;
  logic [11:0]  lane_valid;
  logic [47:0]  lane_group;
  logic [23:0]  lane_src;
  logic [47:0]  lane_select;
  logic [5:0]   slice_busy;
  logic [15:0]  contention_count;

  top_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .miss_valid       (miss_valid),
    .miss_tag         (miss_tag),
    .miss_group       (miss_group),
    .miss_src         (miss_src),
    .slice_disabled   (slice_disabled),
    .grant_valid      (grant_valid),
    .grant_addr       (grant_addr),
    .lane_valid       (lane_valid),
    .lane_group       (lane_group),
    .lane_src         (lane_src),
    .lane_select      (lane_select),
    .slice_busy       (slice_busy),
    .deadline         (deadline),
    .contention_count (contention_count)
  );

  // RETURN CROSSBAR
  logic [767:0] slice_data;
  logic [11:0]  ret_valid;
  logic [47:0]  ret_group;
  logic [23:0]  ret_src;
  logic [767:0] ret_data;
  logic [5:0]   slice_reading;

  top_return_xbar u_return_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_group    (lane_group),
    .lane_src      (lane_src),
    .lane_select   (lane_select),
    .grant_valid   (grant_valid),
    .slice_data    (slice_data),
    .ret_valid     (ret_valid),
    .ret_group     (ret_group),
    .ret_src       (ret_src),
    .ret_data      (ret_data),
    .slice_reading (slice_reading)
  );

  // CLUSTER ENABLES
  logic [5:0] enable_shadow;
  logic       update_toggle;
  logic [5:0] cluster_idle;
  logic [5:0] cluster_clk;
  logic [5:0] rc_flush;
  logic [5:0] clock_running;

  top_enable u_enable (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .enable_shadow  (enable_shadow),
    .update_toggle  (update_toggle),
    .cluster_idle   (cluster_idle),
    .sel_valid      (sel_valid),
    .res_valid      (res_valid),
    .slice_busy     (slice_busy),
    .slice_reading  (slice_reading),
    .cluster_clk    (cluster_clk),
    .rc_flush       (rc_flush),
    .slice_disabled (slice_disabled),
    .clock_running  (clock_running)
  );

  // CONFIGURATION RING
  logic [5:0] ring_return;
  logic [5:0] ring_forward;

  top_ring u_ring (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (ring_rst_n),
    .cfg_shift        (cfg_shift),
    .cfg_update       (cfg_update),
    .cfg_capture      (cfg_capture),
    .cfg_in           (cfg_in),
    .cfg_out          (cfg_out),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clock_running    (clock_running),
    .contention_count (contention_count),
    .ring_return      (ring_return),
    .ring_forward     (ring_forward),
    .enable_shadow    (enable_shadow),
    .update_toggle    (update_toggle)
  );

  // SCAN
  assign scan_out[1:0] = 2'b00;

  // BROADCAST FROM THE NORTH ROW TO THE SOUTH ROW
  // The south row passes nothing on, so its broadcast outputs stay open.
  logic [11:0]  relay_valid [3];
  logic [107:0] relay_tag [3];
  logic [767:0] relay_data [3];

  // verilator lint_off PINCONNECTEMPTY

  // CLUSTER 0
  rf_cluster u_cluster0 (
    .clk             (cluster_clk[0]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd0),
    .stall           (stall),
    .sel_valid       (sel_valid[1:0]),
    .sel_src_valid   (sel_src_valid[3:0]),
    .sel_src_tag     (sel_src_tag[35:0]),
    .sel_src_hint    (sel_src_hint[7:0]),
    .res_valid       (res_valid[1:0]),
    .res_tag         (res_tag[17:0]),
    .res_data        (res_data[127:0]),
    .bcast_in_valid  (relay_valid[0]),
    .bcast_in_tag    (relay_tag[0]),
    .bcast_in_data   (relay_data[0]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .opnd_valid      (opnd_valid[1:0]),
    .opnd_data       (opnd_data[255:0]),
    .miss_valid      (miss_valid[1:0]),
    .miss_tag        (miss_tag[17:0]),
    .miss_group      (miss_group[7:0]),
    .miss_src        (miss_src[3:0]),
    .grant_valid     (grant_valid[1:0]),
    .grant_addr      (grant_addr[11:0]),
    .slice_data      (slice_data[127:0]),
    .ret_valid       (ret_valid[1:0]),
    .ret_group       (ret_group[7:0]),
    .ret_src         (ret_src[3:0]),
    .ret_data        (ret_data[127:0]),
    .stall_req       (cluster_stall_req[0]),
    .idle            (cluster_idle[0]),
    .rc_flush        (rc_flush[0]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[0]),
    .cfg_out         (ring_return[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  // CLUSTER 1
  rf_cluster u_cluster1 (
    .clk             (cluster_clk[1]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd1),
    .stall           (stall),
    .sel_valid       (sel_valid[3:2]),
    .sel_src_valid   (sel_src_valid[7:4]),
    .sel_src_tag     (sel_src_tag[71:36]),
    .sel_src_hint    (sel_src_hint[15:8]),
    .res_valid       (res_valid[3:2]),
    .res_tag         (res_tag[35:18]),
    .res_data        (res_data[255:128]),
    .bcast_in_valid  (relay_valid[1]),
    .bcast_in_tag    (relay_tag[1]),
    .bcast_in_data   (relay_data[1]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .opnd_valid      (opnd_valid[3:2]),
    .opnd_data       (opnd_data[511:256]),
    .miss_valid      (miss_valid[3:2]),
    .miss_tag        (miss_tag[35:18]),
    .miss_group      (miss_group[15:8]),
    .miss_src        (miss_src[7:4]),
    .grant_valid     (grant_valid[3:2]),
    .grant_addr      (grant_addr[23:12]),
    .slice_data      (slice_data[255:128]),
    .ret_valid       (ret_valid[3:2]),
    .ret_group       (ret_group[15:8]),
    .ret_src         (ret_src[7:4]),
    .ret_data        (ret_data[255:128]),
    .stall_req       (cluster_stall_req[1]),
    .idle            (cluster_idle[1]),
    .rc_flush        (rc_flush[1]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[1]),
    .cfg_out         (ring_return[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  // CLUSTER 2
  rf_cluster u_cluster2 (
    .clk             (cluster_clk[2]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd2),
    .stall           (stall),
    .sel_valid       (sel_valid[5:4]),
    .sel_src_valid   (sel_src_valid[11:8]),
    .sel_src_tag     (sel_src_tag[107:72]),
    .sel_src_hint    (sel_src_hint[23:16]),
    .res_valid       (res_valid[5:4]),
    .res_tag         (res_tag[53:36]),
    .res_data        (res_data[383:256]),
    .bcast_in_valid  (relay_valid[2]),
    .bcast_in_tag    (relay_tag[2]),
    .bcast_in_data   (relay_data[2]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .opnd_valid      (opnd_valid[5:4]),
    .opnd_data       (opnd_data[767:512]),
    .miss_valid      (miss_valid[5:4]),
    .miss_tag        (miss_tag[53:36]),
    .miss_group      (miss_group[23:16]),
    .miss_src        (miss_src[11:8]),
    .grant_valid     (grant_valid[5:4]),
    .grant_addr      (grant_addr[35:24]),
    .slice_data      (slice_data[383:256]),
    .ret_valid       (ret_valid[5:4]),
    .ret_group       (ret_group[23:16]),
    .ret_src         (ret_src[11:8]),
    .ret_data        (ret_data[383:256]),
    .stall_req       (cluster_stall_req[2]),
    .idle            (cluster_idle[2]),
    .rc_flush        (rc_flush[2]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[2]),
    .cfg_out         (ring_return[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // verilator lint_on PINCONNECTEMPTY

  // CLUSTER 3
  rf_cluster u_cluster3 (
    .clk             (cluster_clk[3]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd3),
    .stall           (stall),
    .sel_valid       (sel_valid[7:6]),
    .sel_src_valid   (sel_src_valid[15:12]),
    .sel_src_tag     (sel_src_tag[143:108]),
    .sel_src_hint    (sel_src_hint[31:24]),
    .res_valid       (res_valid[7:6]),
    .res_tag         (res_tag[71:54]),
    .res_data        (res_data[511:384]),
    .bcast_in_valid  (bcast_valid[0]),
    .bcast_in_tag    (bcast_tag[0]),
    .bcast_in_data   (bcast_data[0]),
    .bcast_out_valid (relay_valid[0]),
    .bcast_out_tag   (relay_tag[0]),
    .bcast_out_data  (relay_data[0]),
    .opnd_valid      (opnd_valid[7:6]),
    .opnd_data       (opnd_data[1023:768]),
    .miss_valid      (miss_valid[7:6]),
    .miss_tag        (miss_tag[71:54]),
    .miss_group      (miss_group[31:24]),
    .miss_src        (miss_src[15:12]),
    .grant_valid     (grant_valid[7:6]),
    .grant_addr      (grant_addr[47:36]),
    .slice_data      (slice_data[511:384]),
    .ret_valid       (ret_valid[7:6]),
    .ret_group       (ret_group[31:24]),
    .ret_src         (ret_src[15:12]),
    .ret_data        (ret_data[511:384]),
    .stall_req       (cluster_stall_req[3]),
    .idle            (cluster_idle[3]),
    .rc_flush        (rc_flush[3]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[3]),
    .cfg_out         (ring_return[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // CLUSTER 4
  rf_cluster u_cluster4 (
    .clk             (cluster_clk[4]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd4),
    .stall           (stall),
    .sel_valid       (sel_valid[9:8]),
    .sel_src_valid   (sel_src_valid[19:16]),
    .sel_src_tag     (sel_src_tag[179:144]),
    .sel_src_hint    (sel_src_hint[39:32]),
    .res_valid       (res_valid[9:8]),
    .res_tag         (res_tag[89:72]),
    .res_data        (res_data[639:512]),
    .bcast_in_valid  (bcast_valid[1]),
    .bcast_in_tag    (bcast_tag[1]),
    .bcast_in_data   (bcast_data[1]),
    .bcast_out_valid (relay_valid[1]),
    .bcast_out_tag   (relay_tag[1]),
    .bcast_out_data  (relay_data[1]),
    .opnd_valid      (opnd_valid[9:8]),
    .opnd_data       (opnd_data[1279:1024]),
    .miss_valid      (miss_valid[9:8]),
    .miss_tag        (miss_tag[89:72]),
    .miss_group      (miss_group[39:32]),
    .miss_src        (miss_src[19:16]),
    .grant_valid     (grant_valid[9:8]),
    .grant_addr      (grant_addr[59:48]),
    .slice_data      (slice_data[639:512]),
    .ret_valid       (ret_valid[9:8]),
    .ret_group       (ret_group[39:32]),
    .ret_src         (ret_src[19:16]),
    .ret_data        (ret_data[639:512]),
    .stall_req       (cluster_stall_req[4]),
    .idle            (cluster_idle[4]),
    .rc_flush        (rc_flush[4]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[4]),
    .cfg_out         (ring_return[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  // CLUSTER 5
  rf_cluster u_cluster5 (
    .clk             (cluster_clk[5]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd5),
    .stall           (stall),
    .sel_valid       (sel_valid[11:10]),
    .sel_src_valid   (sel_src_valid[23:20]),
    .sel_src_tag     (sel_src_tag[215:180]),
    .sel_src_hint    (sel_src_hint[47:40]),
    .res_valid       (res_valid[11:10]),
    .res_tag         (res_tag[107:90]),
    .res_data        (res_data[767:640]),
    .bcast_in_valid  (bcast_valid[2]),
    .bcast_in_tag    (bcast_tag[2]),
    .bcast_in_data   (bcast_data[2]),
    .bcast_out_valid (relay_valid[2]),
    .bcast_out_tag   (relay_tag[2]),
    .bcast_out_data  (relay_data[2]),
    .opnd_valid      (opnd_valid[11:10]),
    .opnd_data       (opnd_data[1535:1280]),
    .miss_valid      (miss_valid[11:10]),
    .miss_tag        (miss_tag[107:90]),
    .miss_group      (miss_group[47:40]),
    .miss_src        (miss_src[23:20]),
    .grant_valid     (grant_valid[11:10]),
    .grant_addr      (grant_addr[71:60]),
    .slice_data      (slice_data[767:640]),
    .ret_valid       (ret_valid[11:10]),
    .ret_group       (ret_group[47:40]),
    .ret_src         (ret_src[23:20]),
    .ret_data        (ret_data[767:640]),
    .stall_req       (cluster_stall_req[5]),
    .idle            (cluster_idle[5]),
    .rc_flush        (rc_flush[5]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .cfg_shift       (cfg_shift),
    .cfg_update      (cfg_update),
    .cfg_capture     (cfg_capture),
    .cfg_in          (ring_forward[5]),
    .cfg_out         (ring_return[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

endmodule
