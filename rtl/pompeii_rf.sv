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

  // RESULTS IN THE BAND
  // The results climb each column through both partitions' feedthrough to the band
  logic [11:0]  band_res_valid;
  logic [107:0] band_res_tag;
  logic [767:0] band_res_data;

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
      .res_valid   (band_res_valid),
      .res_tag     (band_res_tag),
      .res_data    (band_res_data),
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
    .res_valid      (band_res_valid),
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

  // COLUMN FEEDTHROUGH
  // Every top wire that crosses a partition runs through its feedthrough lanes, which the
  // partition's flow buffers. Scan enable is held constant in both modes and runs down the
  // channels, because a constant does not pass a partition's timing model. Northbound lanes: [255:0] the data of results A and B, [383:256] the
  // south cluster's slice data, [423:384] the tags and valids of A and B, [455:424] the south
  // cluster's miss lanes, then its stall request, idle flag, ring return and scan outputs. A is
  // the north cluster's result and B the south cluster's. Southbound lanes carry the north
  // cluster's operands through the south partition, and the south cluster's inputs from the
  // band through the north partition.
  localparam int FEED_NORTH = 461;
  localparam int FEED_SOUTH = 258;

  logic [FEED_NORTH-1:0] south_feed_north_in [3];
  logic [FEED_NORTH-1:0] south_feed_north_out [3];
  logic [FEED_NORTH-1:0] north_feed_north_in [3];
  logic [FEED_NORTH-1:0] north_feed_north_out [3];
  logic [FEED_SOUTH-1:0] south_feed_south_out [3];
  logic [FEED_SOUTH-1:0] north_feed_south_in [3];
  logic [FEED_SOUTH-1:0] north_feed_south_out [3];

  // South cluster's pins as the north partition's lanes carry them
  logic [127:0] south_slice_data [3];
  logic [1:0]   south_miss_valid [3];
  logic [17:0]  south_miss_tag [3];
  logic [7:0]   south_miss_group [3];
  logic [3:0]   south_miss_src [3];
  logic         south_stall_req [3];
  logic         south_idle [3];
  logic         south_ring_return [3];
  logic [1:0]   south_scan_out [3];
  logic [127:0] south_ret_data [3];
  logic [1:0]   south_grant_valid [3];
  logic [11:0]  south_grant_addr [3];
  logic [1:0]   south_ret_valid [3];
  logic [7:0]   south_ret_group [3];
  logic [3:0]   south_ret_src [3];
  logic [1:0]   south_sel_valid [3];
  logic [3:0]   south_sel_src_valid [3];
  logic [35:0]  south_sel_src_tag [3];
  logic [7:0]   south_sel_src_hint [3];
  logic         south_stall [3];
  logic         south_rc_flush [3];
  logic         south_cfg_rst_n [3];
  logic         south_cfg_shift [3];
  logic         south_cfg_update [3];
  logic         south_cfg_capture [3];
  logic         south_cfg_in [3];
  logic [1:0]   south_scan_in [3];
  logic         south_rst_n [3];
  logic [127:0] north_res_data [3];
  logic [17:0]  north_res_tag [3];
  logic [1:0]   north_res_valid [3];

  for (genvar column = 0; column < 3; column++) begin : gen_column
    localparam int S = column;
    localparam int N = column + 3;

    // Results enter the south partition from the ports below the column
    assign south_feed_north_in[column] = {37'd0,
                                          res_tag[18*S +: 18], res_valid[2*S +: 2],
                                          res_tag[18*N +: 18], res_valid[2*N +: 2],
                                          128'd0,
                                          res_data[128*S +: 128], res_data[128*N +: 128]};

    // The north cluster's own results arrive through the south partition
    assign north_res_data[column]  = south_feed_north_out[column][127:0];
    assign north_res_tag[column]   = south_feed_north_out[column][403:386];
    assign north_res_valid[column] = south_feed_north_out[column][385:384];

    assign north_feed_north_in[column] = {south_scan_out[column], south_ring_return[column],
                                          south_idle[column], south_stall_req[column],
                                          south_miss_src[column], south_miss_group[column],
                                          south_miss_tag[column], south_miss_valid[column],
                                          south_feed_north_out[column][423:384],
                                          south_slice_data[column],
                                          south_feed_north_out[column][255:0]};

    // Both clusters' results and the south cluster's outputs reach the band
    assign band_res_data[128*N +: 128] = north_feed_north_out[column][127:0];
    assign band_res_data[128*S +: 128] = north_feed_north_out[column][255:128];
    assign band_res_valid[2*N +: 2]    = north_feed_north_out[column][385:384];
    assign band_res_tag[18*N +: 18]    = north_feed_north_out[column][403:386];
    assign band_res_valid[2*S +: 2]    = north_feed_north_out[column][405:404];
    assign band_res_tag[18*S +: 18]    = north_feed_north_out[column][423:406];

    // The south cluster's inputs from the band, through the north partition
    assign north_feed_south_in[column] = {41'd0,
                                          core_rst_n, scan_in[2*S+3 -: 2], 1'b0,
                                          ring_forward[S], cfg_capture, cfg_update, cfg_shift,
                                          ring_rst_n, rc_flush[S], stall,
                                          sel_src_hint[8*S +: 8], sel_src_tag[36*S +: 36],
                                          sel_src_valid[4*S +: 4], sel_valid[2*S +: 2],
                                          ret_src[4*S +: 4], ret_group[8*S +: 8], ret_valid[2*S +: 2],
                                          grant_addr[12*S +: 12], grant_valid[2*S +: 2],
                                          ret_data[128*S +: 128]};

    assign south_ret_data[column]      = north_feed_south_out[column][127:0];
    assign south_grant_valid[column]   = north_feed_south_out[column][129:128];
    assign south_grant_addr[column]    = north_feed_south_out[column][141:130];
    assign south_ret_valid[column]     = north_feed_south_out[column][143:142];
    assign south_ret_group[column]     = north_feed_south_out[column][151:144];
    assign south_ret_src[column]       = north_feed_south_out[column][155:152];
    assign south_sel_valid[column]     = north_feed_south_out[column][157:156];
    assign south_sel_src_valid[column] = north_feed_south_out[column][161:158];
    assign south_sel_src_tag[column]   = north_feed_south_out[column][197:162];
    assign south_sel_src_hint[column]  = north_feed_south_out[column][205:198];
    assign south_stall[column]         = north_feed_south_out[column][206];
    assign south_rc_flush[column]      = north_feed_south_out[column][207];
    assign south_cfg_rst_n[column]     = north_feed_south_out[column][208];
    assign south_cfg_shift[column]     = north_feed_south_out[column][209];
    assign south_cfg_update[column]    = north_feed_south_out[column][210];
    assign south_cfg_capture[column]   = north_feed_south_out[column][211];
    assign south_cfg_in[column]        = north_feed_south_out[column][212];
    assign south_scan_in[column]       = north_feed_south_out[column][215:214];
    assign south_rst_n[column]         = north_feed_south_out[column][216];

    // The south cluster's outputs as the band sees them
    assign slice_data[128*S +: 128]      = north_feed_north_out[column][383:256];
    assign miss_valid[2*S +: 2]          = north_feed_north_out[column][425:424];
    assign miss_tag[18*S +: 18]          = north_feed_north_out[column][443:426];
    assign miss_group[8*S +: 8]          = north_feed_north_out[column][451:444];
    assign miss_src[4*S +: 4]            = north_feed_north_out[column][455:452];
    assign cluster_stall_req[S]          = north_feed_north_out[column][456];
    assign cluster_idle[S]               = north_feed_north_out[column][457];
    assign ring_return[S]                = north_feed_north_out[column][458];
    assign scan_out[2*S+3 -: 2]          = north_feed_north_out[column][460:459];

    // The north cluster's operands leave through the south partition
    assign opnd_data[256*N +: 256] = south_feed_south_out[column][255:0];
    assign opnd_valid[2*N +: 2]    = south_feed_south_out[column][257:256];
  end

  // BROADCAST FROM THE NORTH ROW TO THE SOUTH ROW
  // The south row passes nothing on, so its broadcast outputs stay open.
  logic [11:0]  relay_valid [3];
  logic [107:0] relay_tag [3];
  logic [767:0] relay_data [3];

  logic [255:0] north_opnd_data [3];
  logic [1:0]   north_opnd_valid [3];

  // verilator lint_off PINCONNECTEMPTY

  // CLUSTER 0, SOUTH ROW, COLUMN 0
  rf_cluster u_cluster0 (
    .clk             (cluster_clk[0]),
    .rst_n           (south_rst_n[0]),
    .cluster_id      (3'd0),
    .stall           (south_stall[0]),
    .sel_valid       (south_sel_valid[0]),
    .sel_src_valid   (south_sel_src_valid[0]),
    .sel_src_tag     (south_sel_src_tag[0]),
    .sel_src_hint    (south_sel_src_hint[0]),
    .res_valid       (res_valid[1:0]),
    .res_tag         (res_tag[17:0]),
    .res_data        (res_data[127:0]),
    .bcast_in_valid  (relay_valid[0]),
    .bcast_in_tag    (relay_tag[0]),
    .bcast_in_data   (relay_data[0]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .feed_north_in   (south_feed_north_in[0]),
    .feed_north_out  (south_feed_north_out[0]),
    .feed_south_in   ({north_opnd_valid[0], north_opnd_data[0]}),
    .feed_south_out  (south_feed_south_out[0]),
    .opnd_valid      (opnd_valid[1:0]),
    .opnd_data       (opnd_data[255:0]),
    .miss_valid      (south_miss_valid[0]),
    .miss_tag        (south_miss_tag[0]),
    .miss_group      (south_miss_group[0]),
    .miss_src        (south_miss_src[0]),
    .grant_valid     (south_grant_valid[0]),
    .grant_addr      (south_grant_addr[0]),
    .slice_data      (south_slice_data[0]),
    .ret_valid       (south_ret_valid[0]),
    .ret_group       (south_ret_group[0]),
    .ret_src         (south_ret_src[0]),
    .ret_data        (south_ret_data[0]),
    .stall_req       (south_stall_req[0]),
    .idle            (south_idle[0]),
    .rc_flush        (south_rc_flush[0]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (south_cfg_rst_n[0]),
    .cfg_shift       (south_cfg_shift[0]),
    .cfg_update      (south_cfg_update[0]),
    .cfg_capture     (south_cfg_capture[0]),
    .cfg_in          (south_cfg_in[0]),
    .cfg_out         (south_ring_return[0]),
    .scan_en         (scan_en),
    .scan_in         (south_scan_in[0]),
    .scan_out        (south_scan_out[0])
  );

  // CLUSTER 3, NORTH ROW, COLUMN 0
  rf_cluster u_cluster3 (
    .clk             (cluster_clk[3]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd3),
    .stall           (stall),
    .sel_valid       (sel_valid[7:6]),
    .sel_src_valid   (sel_src_valid[15:12]),
    .sel_src_tag     (sel_src_tag[143:108]),
    .sel_src_hint    (sel_src_hint[31:24]),
    .res_valid       (north_res_valid[0]),
    .res_tag         (north_res_tag[0]),
    .res_data        (north_res_data[0]),
    .bcast_in_valid  (bcast_valid[0]),
    .bcast_in_tag    (bcast_tag[0]),
    .bcast_in_data   (bcast_data[0]),
    .bcast_out_valid (relay_valid[0]),
    .bcast_out_tag   (relay_tag[0]),
    .bcast_out_data  (relay_data[0]),
    .feed_north_in   (north_feed_north_in[0]),
    .feed_north_out  (north_feed_north_out[0]),
    .feed_south_in   (north_feed_south_in[0]),
    .feed_south_out  (north_feed_south_out[0]),
    .opnd_valid      (north_opnd_valid[0]),
    .opnd_data       (north_opnd_data[0]),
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

  // CLUSTER 1, SOUTH ROW, COLUMN 1
  rf_cluster u_cluster1 (
    .clk             (cluster_clk[1]),
    .rst_n           (south_rst_n[1]),
    .cluster_id      (3'd1),
    .stall           (south_stall[1]),
    .sel_valid       (south_sel_valid[1]),
    .sel_src_valid   (south_sel_src_valid[1]),
    .sel_src_tag     (south_sel_src_tag[1]),
    .sel_src_hint    (south_sel_src_hint[1]),
    .res_valid       (res_valid[3:2]),
    .res_tag         (res_tag[35:18]),
    .res_data        (res_data[255:128]),
    .bcast_in_valid  (relay_valid[1]),
    .bcast_in_tag    (relay_tag[1]),
    .bcast_in_data   (relay_data[1]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .feed_north_in   (south_feed_north_in[1]),
    .feed_north_out  (south_feed_north_out[1]),
    .feed_south_in   ({north_opnd_valid[1], north_opnd_data[1]}),
    .feed_south_out  (south_feed_south_out[1]),
    .opnd_valid      (opnd_valid[3:2]),
    .opnd_data       (opnd_data[511:256]),
    .miss_valid      (south_miss_valid[1]),
    .miss_tag        (south_miss_tag[1]),
    .miss_group      (south_miss_group[1]),
    .miss_src        (south_miss_src[1]),
    .grant_valid     (south_grant_valid[1]),
    .grant_addr      (south_grant_addr[1]),
    .slice_data      (south_slice_data[1]),
    .ret_valid       (south_ret_valid[1]),
    .ret_group       (south_ret_group[1]),
    .ret_src         (south_ret_src[1]),
    .ret_data        (south_ret_data[1]),
    .stall_req       (south_stall_req[1]),
    .idle            (south_idle[1]),
    .rc_flush        (south_rc_flush[1]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (south_cfg_rst_n[1]),
    .cfg_shift       (south_cfg_shift[1]),
    .cfg_update      (south_cfg_update[1]),
    .cfg_capture     (south_cfg_capture[1]),
    .cfg_in          (south_cfg_in[1]),
    .cfg_out         (south_ring_return[1]),
    .scan_en         (scan_en),
    .scan_in         (south_scan_in[1]),
    .scan_out        (south_scan_out[1])
  );

  // CLUSTER 4, NORTH ROW, COLUMN 1
  rf_cluster u_cluster4 (
    .clk             (cluster_clk[4]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd4),
    .stall           (stall),
    .sel_valid       (sel_valid[9:8]),
    .sel_src_valid   (sel_src_valid[19:16]),
    .sel_src_tag     (sel_src_tag[179:144]),
    .sel_src_hint    (sel_src_hint[39:32]),
    .res_valid       (north_res_valid[1]),
    .res_tag         (north_res_tag[1]),
    .res_data        (north_res_data[1]),
    .bcast_in_valid  (bcast_valid[1]),
    .bcast_in_tag    (bcast_tag[1]),
    .bcast_in_data   (bcast_data[1]),
    .bcast_out_valid (relay_valid[1]),
    .bcast_out_tag   (relay_tag[1]),
    .bcast_out_data  (relay_data[1]),
    .feed_north_in   (north_feed_north_in[1]),
    .feed_north_out  (north_feed_north_out[1]),
    .feed_south_in   (north_feed_south_in[1]),
    .feed_south_out  (north_feed_south_out[1]),
    .opnd_valid      (north_opnd_valid[1]),
    .opnd_data       (north_opnd_data[1]),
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

  // CLUSTER 2, SOUTH ROW, COLUMN 2
  rf_cluster u_cluster2 (
    .clk             (cluster_clk[2]),
    .rst_n           (south_rst_n[2]),
    .cluster_id      (3'd2),
    .stall           (south_stall[2]),
    .sel_valid       (south_sel_valid[2]),
    .sel_src_valid   (south_sel_src_valid[2]),
    .sel_src_tag     (south_sel_src_tag[2]),
    .sel_src_hint    (south_sel_src_hint[2]),
    .res_valid       (res_valid[5:4]),
    .res_tag         (res_tag[53:36]),
    .res_data        (res_data[383:256]),
    .bcast_in_valid  (relay_valid[2]),
    .bcast_in_tag    (relay_tag[2]),
    .bcast_in_data   (relay_data[2]),
    .bcast_out_valid (),
    .bcast_out_tag   (),
    .bcast_out_data  (),
    .feed_north_in   (south_feed_north_in[2]),
    .feed_north_out  (south_feed_north_out[2]),
    .feed_south_in   ({north_opnd_valid[2], north_opnd_data[2]}),
    .feed_south_out  (south_feed_south_out[2]),
    .opnd_valid      (opnd_valid[5:4]),
    .opnd_data       (opnd_data[767:512]),
    .miss_valid      (south_miss_valid[2]),
    .miss_tag        (south_miss_tag[2]),
    .miss_group      (south_miss_group[2]),
    .miss_src        (south_miss_src[2]),
    .grant_valid     (south_grant_valid[2]),
    .grant_addr      (south_grant_addr[2]),
    .slice_data      (south_slice_data[2]),
    .ret_valid       (south_ret_valid[2]),
    .ret_group       (south_ret_group[2]),
    .ret_src         (south_ret_src[2]),
    .ret_data        (south_ret_data[2]),
    .stall_req       (south_stall_req[2]),
    .idle            (south_idle[2]),
    .rc_flush        (south_rc_flush[2]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (south_cfg_rst_n[2]),
    .cfg_shift       (south_cfg_shift[2]),
    .cfg_update      (south_cfg_update[2]),
    .cfg_capture     (south_cfg_capture[2]),
    .cfg_in          (south_cfg_in[2]),
    .cfg_out         (south_ring_return[2]),
    .scan_en         (scan_en),
    .scan_in         (south_scan_in[2]),
    .scan_out        (south_scan_out[2])
  );

  // CLUSTER 5, NORTH ROW, COLUMN 2
  rf_cluster u_cluster5 (
    .clk             (cluster_clk[5]),
    .rst_n           (core_rst_n),
    .cluster_id      (3'd5),
    .stall           (stall),
    .sel_valid       (sel_valid[11:10]),
    .sel_src_valid   (sel_src_valid[23:20]),
    .sel_src_tag     (sel_src_tag[215:180]),
    .sel_src_hint    (sel_src_hint[47:40]),
    .res_valid       (north_res_valid[2]),
    .res_tag         (north_res_tag[2]),
    .res_data        (north_res_data[2]),
    .bcast_in_valid  (bcast_valid[2]),
    .bcast_in_tag    (bcast_tag[2]),
    .bcast_in_data   (bcast_data[2]),
    .bcast_out_valid (relay_valid[2]),
    .bcast_out_tag   (relay_tag[2]),
    .bcast_out_data  (relay_data[2]),
    .feed_north_in   (north_feed_north_in[2]),
    .feed_north_out  (north_feed_north_out[2]),
    .feed_south_in   (north_feed_south_in[2]),
    .feed_south_out  (north_feed_south_out[2]),
    .opnd_valid      (north_opnd_valid[2]),
    .opnd_data       (north_opnd_data[2]),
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

  // verilator lint_on PINCONNECTEMPTY

endmodule
