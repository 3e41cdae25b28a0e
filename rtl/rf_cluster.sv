// Cluster partition: register cache, bypass, write buffer and main-file slice of one cluster.
module rf_cluster #(
  parameter int RC_ENTRIES = 12,
  parameter int FEED_NORTH = 461,
  parameter int FEED_SOUTH = 258
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   cluster_id,
  input  logic         stall,

  input  logic [1:0]   sel_valid,
  input  logic [3:0]   sel_src_valid,
  input  logic [35:0]  sel_src_tag,
  input  logic [7:0]   sel_src_hint,

  input  logic [1:0]   res_valid,
  input  logic [17:0]  res_tag,
  input  logic [127:0] res_data,

  input  logic [11:0]  bcast_in_valid,
  input  logic [107:0] bcast_in_tag,
  input  logic [767:0] bcast_in_data,
  output logic [11:0]  bcast_out_valid,
  output logic [107:0] bcast_out_tag,
  output logic [767:0] bcast_out_data,

  input  logic [FEED_NORTH-1:0] feed_north_in,    // south edge
  output logic [FEED_NORTH-1:0] feed_north_out,   // north edge
  input  logic [FEED_SOUTH-1:0] feed_south_in,    // north edge
  output logic [FEED_SOUTH-1:0] feed_south_out,   // south edge

  output logic [1:0]   opnd_valid,
  output logic [255:0] opnd_data,

  output logic [1:0]   miss_valid,
  output logic [17:0]  miss_tag,
  output logic [7:0]   miss_group,
  output logic [3:0]   miss_src,

  input  logic [1:0]   grant_valid,
  input  logic [11:0]  grant_addr,
  output logic [127:0] slice_data,

  input  logic [1:0]   ret_valid,
  input  logic [7:0]   ret_group,
  input  logic [3:0]   ret_src,
  input  logic [127:0] ret_data,

  output logic         stall_req,
  output logic         idle,
  input  logic         rc_flush,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_shift,
  input  logic         cfg_update,
  input  logic         cfg_capture,
  input  logic         cfg_in,
  output logic         cfg_out,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // BROADCAST FEEDTHROUGH

  assign bcast_out_valid = bcast_in_valid;
  assign bcast_out_tag   = bcast_in_tag;
  assign bcast_out_data  = bcast_in_data;

  // COLUMN FEEDTHROUGH

  // Top wires that cross the partition pass through it, so that the partition's flow gives them
  // repeaters. Which top signals use the lanes is the top's choice.
  assign feed_north_out = feed_north_in;
  assign feed_south_out = feed_south_in;

  // SELECT AND CR

  logic [1:0]   slot_valid;
  logic [3:0]   lookup_valid;
  logic [35:0]  lookup_tag;
  logic [7:0]   lookup_hint;
  logic [255:0] cr_data;
  logic [3:0]   cache_hit;
  logic [255:0] cache_data;
  logic [3:0]   next_group;
  logic [3:0]   o1_group;
  logic         excess_miss;
  logic [3:0]   count_bypass;
  logic [3:0]   count_cache;
  logic [3:0]   count_miss;
  logic         sel_empty_next;
  logic [3:0]   accept_group;
  logic [3:0]   capture_valid;
  logic [15:0]  capture_group;
  logic [255:0] held_data;
  logic [255:0] capture_data;

  cluster_select u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .sel_valid        (sel_valid),
    .sel_src_valid    (sel_src_valid),
    .sel_src_tag      (sel_src_tag),
    .sel_src_hint     (sel_src_hint),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_data         (res_data),
    .bcast_valid      (bcast_in_valid),
    .bcast_tag        (bcast_in_tag),
    .bcast_data       (bcast_in_data),
    .cache_hit        (cache_hit),
    .cache_data       (cache_data),
    .next_group       (next_group),
    .o1_group         (o1_group),
    .slot_valid       (slot_valid),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_hint      (lookup_hint),
    .cr_data          (cr_data),
    .miss_valid       (miss_valid),
    .miss_tag         (miss_tag),
    .miss_group       (miss_group),
    .miss_src         (miss_src),
    .excess_miss      (excess_miss),
    .count_bypass     (count_bypass),
    .count_cache      (count_cache),
    .count_miss       (count_miss),
    .sel_empty_next   (sel_empty_next)
  );

  // LATE BYPASS CAPTURE

  // An accepted group takes the number after the one that leaves SEL at the same edge
  assign accept_group = next_group + 4'(|slot_valid);

  cluster_late_capture u_late_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .cluster_id    (cluster_id),
    .sel_valid     (sel_valid),
    .sel_src_valid (sel_src_valid),
    .sel_src_tag   (sel_src_tag),
    .sel_src_hint  (sel_src_hint),
    .accept_group  (accept_group),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .bcast_valid   (bcast_in_valid),
    .bcast_tag     (bcast_in_tag),
    .bcast_data    (bcast_in_data),
    .held_data     (held_data),
    .capture_valid (capture_valid),
    .capture_group (capture_group),
    .capture_data  (capture_data)
  );

  // REGISTER CACHE AND USE PREDICTOR

  logic        rc_enable;
  logic        pred_enable;
  logic [11:0] bcast_used;

  cluster_use_predictor u_use_predictor (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .pred_enable (pred_enable),
    .train_valid (lookup_valid),
    .train_tag   (lookup_tag),
    .train_hint  (lookup_hint),
    .bcast_valid (bcast_in_valid),
    .bcast_tag   (bcast_in_tag),
    .bcast_used  (bcast_used)
  );

  cluster_reg_cache #(
    .RC_ENTRIES (RC_ENTRIES)
  ) u_reg_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .cluster_id   (cluster_id),
    .rc_enable    (rc_enable),
    .rc_flush     (rc_flush),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_hint  (lookup_hint),
    .bcast_valid  (bcast_in_valid),
    .bcast_tag    (bcast_in_tag),
    .bcast_data   (bcast_in_data),
    .bcast_used   (bcast_used),
    .hit          (cache_hit),
    .hit_data     (cache_data)
  );

  // OPERAND STAGES

  logic pipe_empty_next;

  cluster_operand_pipe u_operand_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .slot_valid      (slot_valid),
    .cr_data         (cr_data),
    .ret_valid       (ret_valid),
    .ret_group       (ret_group),
    .ret_src         (ret_src),
    .ret_data        (ret_data),
    .capture_valid   (capture_valid),
    .capture_group   (capture_group),
    .capture_data    (capture_data),
    .held_data       (held_data),
    .opnd_valid      (opnd_valid),
    .opnd_data       (opnd_data),
    .next_group      (next_group),
    .o1_group        (o1_group),
    .pipe_empty_next (pipe_empty_next)
  );

  // WRITE BUFFER AND MAIN-FILE SLICE

  logic         write_enable;
  logic [5:0]   write_addr;
  logic [63:0]  write_data;
  logic [1:0]   forward_hit;
  logic [127:0] forward_data;
  logic         high_water_next;
  logic         buffer_empty_next;
  logic [1:0]   read_enable;
  logic [11:0]  read_addr;
  logic [127:0] read_data;

  cluster_write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_addr        ({res_tag[14:9], res_tag[5:0]}),
    .res_data        (res_data),
    .grant_valid     (grant_valid),
    .grant_addr      (grant_addr),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .forward_hit     (forward_hit),
    .forward_data    (forward_data),
    .high_water_next (high_water_next),
    .empty_next      (buffer_empty_next)
  );

  rf_main_slice u_main_slice (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  cluster_slice_read u_slice_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_addr   (grant_addr),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .forward_hit  (forward_hit),
    .forward_data (forward_data),
    .slice_data   (slice_data)
  );

  // STALL REQUEST AND IDLE FLAG

  logic stall_req_next;
  logic idle_next;
  logic stall_req_q;
  logic idle_q;

  // Requests on the lanes and a set stall_req always come with a valid O1 or a full buffer after
  // the edge. The idle flag therefore checks only SEL, the operand stages and the write buffer.
  assign stall_req_next = rst_n && (excess_miss || high_water_next);
  assign idle_next      = sel_empty_next && pipe_empty_next && buffer_empty_next;

  always_ff @(posedge clk) begin
    stall_req_q <= stall_req_next;
    idle_q      <= idle_next;
  end

  assign stall_req = stall_req_q;
  assign idle      = idle_q;

  // COUNTERS AND RING

  logic        capture_take;
  logic [63:0] snapshot;

  cluster_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .count_cache  (count_cache),
    .count_bypass (count_bypass),
    .count_miss   (count_miss),
    .stall_req    (stall_req_q),
    .capture_take (capture_take),
    .snapshot     (snapshot)
  );

  cluster_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_shift    (cfg_shift),
    .cfg_update   (cfg_update),
    .cfg_capture  (cfg_capture),
    .cfg_in       (cfg_in),
    .cfg_out      (cfg_out),
    .rc_flush     (rc_flush),
    .snapshot     (snapshot),
    .capture_take (capture_take),
    .rc_enable    (rc_enable),
    .pred_enable  (pred_enable)
  );

  // SCAN

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
