`timescale 1ns/1ps
// Self-checking top-level testbench of pompeii_rf, scored by the reference model.
module pompeii_rf_tb;
  import rf_ref_pkg::*;

  // DESIGN PORTS
  logic          clk;
  logic          rst_n;
  logic [11:0]   sel_valid;
  logic [23:0]   sel_src_valid;
  logic [215:0]  sel_src_tag;
  logic [47:0]   sel_src_hint;
  logic          stall;
  logic [11:0]   res_valid;
  logic [107:0]  res_tag;
  logic [767:0]  res_data;
  logic [11:0]   opnd_valid;
  logic [1535:0] opnd_data;
  logic          cfg_clk;
  logic          cfg_rst_n;
  logic          cfg_shift;
  logic          cfg_update;
  logic          cfg_capture;
  logic          cfg_in;
  logic          cfg_out;
  logic          scan_en;
  logic [13:0]   scan_in;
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

  // RUN SETTINGS
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS  = 0.31;   // keeps ring edges off the core clock edges

  string  test;
  int     seed;
  real    period_ns;
  longint max_cycles;

  // TRAFFIC MODES
  localparam int MODE_NONE   = 0;
  localparam int MODE_FULL   = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_BURST  = 3;
  localparam int MODE_DRILL  = 4;
  localparam int MODE_DIST   = 5;
  localparam int MODE_DROP   = 6;

  localparam int MISS_SPREAD = 0;
  localparam int MISS_RANDOM = 1;
  localparam int MISS_HOT    = 2;
  localparam int MISS_DRAIN  = 3;

  localparam int DRILL_IDLE    = 0;
  localparam int DRILL_RESULTS = 1;
  localparam int DRILL_LOOKUP  = 2;

  // Distance classes, from the arrival T of the result a source means to
  // read to its acceptance S
  localparam int ROLE_NONE       = 0;
  localparam int ROLE_OWN8       = 1;   // hinted, S-T = -8, producing cluster
  localparam int ROLE_ANY7       = 2;   // hinted, S-T = -7
  localparam int ROLE_OWN1       = 3;   // unhinted, S-T = -1, producing cluster
  localparam int ROLE_ZERO       = 4;   // unhinted, S-T = 0
  localparam int ROLE_LATER      = 5;   // unhinted, S-T of 1 or more
  localparam int ROLE_OUT_OTHER8 = 6;   // hinted outside rule R7 from here on
  localparam int ROLE_OUT_WINDOW = 7;
  localparam int ROLE_OUT_OWN1   = 8;
  localparam int ROLE_OUT_ZERO   = 9;
  localparam int ROLE_OUT_LATER  = 10;
  localparam int ROLE_OUT_OWN7   = 11;  // own -7 held in O5, replayed
  localparam int ROLES           = 12;

  localparam string ROLE_NAME [ROLES] = '{"none", "own -8", "any -7", "own -1", "0", "later",
                                         "other -8", "window", "hinted -1", "hinted 0", "hinted later", "own -7 replayed"};
  localparam string BIN_NAME [8] = '{"own -8", "own -7", "other -7", "own -1", "own 0", "other 0", "own later", "other later"};
  localparam string CAUSE_NAME [3] = '{"excess", "contention", "high-water"};

  // Entries left at use count 2 before a double insertion, lower index first
  localparam int DRILL_PAIRS [12][2] = '{'{0, 2}, '{8, 9}, '{1, 2}, '{3, 8}, '{2, 6}, '{6, 8},
                                         '{0, 1}, '{4, 10}, '{5, 11}, '{7, 8}, '{2, 3}, '{9, 11}};

  rf_ref     model;
  longint    cyc;
  bit        checks_on;
  bit        rst_level;
  longint    reset_release_cycle;

  int        mode;
  bit [5:0]  issue_mask;
  bit [5:0]  result_mask;
  bit [5:0]  read_mask;
  bit [5:0]  quiet_mask;
  bit        quiet_results;
  // Power cases: a result port whose valid is low holds its tag and data, as an idle execution
  // unit's output register does; the other runs drive random words there
  bit        hold_invalid_results;
  bit        stray_on_stall;
  bit        stray_in_reset;
  int        issue_pct;
  int        src_pct;
  int        res_pct;
  int        w_bypass1;
  int        w_bypass2;
  int        w_cache;
  int        w_miss;
  int        w_any;
  int        miss_mode;
  int        hot_slice;
  int        hot_pct;
  int        force_misses;
  int        pool;
  bit        tight_reuse;
  bit        miss_budget_on;
  bit        probe_on;
  int        probe_cluster;
  int        burst_want [CLUSTERS];
  int        slice_boost [CLUSTERS];
  int        rewrite_pct;

  // Directed reads: registers rewritten while a cache was off, and own
  // results that a cache still running by its old fields would hold
  bit          stale_on;
  int          stale_cluster;
  longint      stale_from;
  longint      stale_to;
  rf_tag_list  stale_list;
  int          stale_reads;
  bit          ghost_on;
  int          ghost_cluster;
  int          ghost_reads;
  int          ghost_train;
  int          ghost_groups;

  // Registers the planner prefers to rewrite and each cluster prefers to read
  logic [8:0] prefer_write [$];
  rf_tag_list prefer_read [CLUSTERS];

  // Results planned for the next cycle and driven in this one
  bit          plan_v  [UNITS];
  logic [8:0]  plan_t  [UNITS];
  logic [63:0] plan_d  [UNITS];
  logic [11:0]  drive_rv;
  logic [107:0] drive_rt;
  logic [767:0] drive_rd;

  // Group under construction
  bit          b_slot [2];
  bit          b_src  [4];
  logic [8:0]  b_tag  [4];
  logic [1:0]  b_hint [4];
  bit          b_miss [4];
  int          b_role [4];
  longint      b_target [4];
  bit          b_exempt [4];
  rf_booking   b_booking [4];
  int          miss_budget [CLUSTERS];

  // Cache drill: the step asked of the next core cycle and its settings
  int          drill_step;
  int          drill_results;
  int          drill_unit;
  int          drill_phase;
  int          drill_entry [CLUSTERS][4];
  int          drill_fresh [CLUSTERS][4];
  logic [1:0]  drill_hint  [CLUSTERS][4];
  bit          drill_miss  [CLUSTERS][4];
  logic [8:0]  drill_new   [CLUSTERS][2];
  int          drill_probes;
  int          drill_pairs_set;
  int          drill_fresh_hits;

  // Figures and watchdogs
  bit        win_active;
  bit        win_full_load;
  bit [5:0]  win_clusters;
  longint    win_start;
  longint    win_end;
  real       win_start_ns;
  real       win_end_ns;
  longint    win_accepted;
  longint    win_reads;
  longint    win_stalls;
  longint    stall_cycles;
  longint    stall_run;
  longint    full_load_errors;
  bit        after_reset;
  int        first_cycle_accesses;

  // Hinted traffic: results promised to waiting readers, the latest hinted
  // reader of each register, and what the groups of this cycle read and train
  rf_booking   bookings [$];
  int          hint_seq [REGS];
  bit          built_plain [REGS];
  bit          built_train [64];
  int          hint_pct;
  int          outside_pct;                // share of hinted picks that read a value CR finds, outside rule R7
  bit          hints_paused;
  bit          strip_booked_training;
  longint      win_hinted;

  // Results of the last 64 cycles, and the operands seen in this one
  longint        past_cycle [64];
  bit            past_v [64][UNITS];
  logic [8:0]    past_t [64][UNITS];
  logic [63:0]   past_d [64][UNITS];
  logic [11:0]   seen_valid;
  logic [1535:0] seen_data;
  rf_group       seen_group [CLUSTERS];

  // Distance run: stall events, refused hinted reads and probes
  int          fresh_next [CLUSTERS];
  int          excess_left;
  int          excess_cluster;
  int          hot_left;
  int          hot_clusters;
  int          high_phase;
  int          high_slice;
  int          high_len;
  int          high_count;
  bit          tight_on;
  bit          own7_on;
  int          replayed_own7;
  int          quiet_run;                  // cycles since the last stall
  bit          gaps_on;
  bit          outside_on;
  bit          steer_on;                   // readers steered around a stall event
  int          steer_slice;                // slice of a contention event, which no later reader reads
  rf_group     refused_producer [CLUSTERS];
  int          dist_bins [8][3][3];
  int          role_seen [ROLES];
  longint      intent_checked;
  int          chain_links;
  int          tight_booked;
  int          split_pairs;
  int          refused_hinted;
  int          replanned;
  int          invalid_hinted;

  // Core reset with hinted groups in flight, with the step of the drill (1
  // fill, 2 armed, 3 after the reset, 0 done) and the register the dropped group reads
  int          drop_cluster;
  int          drop_phase;
  int          drop_fill;
  int          drop_groups;
  logic [8:0]  drop_tag;
  longint      drop_armed_at;
  longint      drop_release;
  longint      reset_began;
  int          drops_checked;

  // Captures in flight at a disable, a gate closing and a ring reset
  int          race_open;
  int          gate_open_cycles;
  longint      ring_reset_captures;

  // Cache cleared in mid-traffic: the cluster and the reads that must now miss
  bit          rc_window_on;
  int          rc_window_cluster;
  bit          cold_on;
  bit          cold_keep;      // registers the cluster still caches are not written
  int          cold_cluster;
  int          cold_groups;

  // Counters trained across a core reset: the step since the first cycle
  // that accepts again, and the registers each cluster reads and writes
  bit          train_on;
  int          train_step;
  logic [8:0]  train_read [CLUSTERS];
  logic [8:0]  train_write [CLUSTERS];
  int          train_groups;

  // Field steps taken by ring updates in mid-traffic
  int          field_steps;

  // RING STATE
  logic [RING_BITS-1:0] ring_now;
  logic [RING_BITS-1:0] ring_known;
  typedef struct packed {
    logic [CLUSTERS-1:0][63:0] part;
    logic [15:0]               cont;
    longint                    cycle;
    longint                    stalls;
  } snapshot_t;

  snapshot_t            hist [$];
  real                  hist_ns [$];                // edge that ends each recorded cycle
  real                  request_ns;                 // cfg_clk edge that takes the capture request
  int                   rec_left;
  bit                   cap_on [CLUSTERS];
  bit                   status_expect [CLUSTERS];   // enabled status the next capture must read
  logic [63:0]          cap_part [CLUSTERS];
  logic [15:0]          cap_cont;
  longint               cap_cycle;
  longint               cap_stalls;
  int                   captures_checked;
  int                   patterns_checked;
  int                   dropped_checked;

  // UTILITIES
  function automatic logic [63:0] counters_word(part_counters_t v);
    return {v.stall_req, v.miss, v.bypass, v.hit};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit chance(int pct);
    return ($urandom() % 100) < pct;
  endfunction

  // The workload keeps half of the predictor counters high and half low
  function automatic bit hot_index(logic [8:0] p);
    int index;
    index = pred_index(p);
    return index[3] == 1'b0;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // OUTPUT CHECKS
  function automatic void check_outputs(logic stall_seen, logic [11:0] valid_seen, logic [1535:0] data_seen);
    if (stall_seen !== model.stall_expected()) begin
      bench_fail("stall", $sformatf("cycle %0d: stall is %b, expected %b", cyc, stall_seen, model.stall_expected()));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      rf_group g;
      g = model.delivered(c);
      for (int k = 0; k < 2; k++) begin
        int s;
        bit expect_valid;
        s = 2 * c + k;
        expect_valid = (g != null) && g.slot_valid[k];
        if (valid_seen[s] !== expect_valid) begin
          if (expect_valid) begin
            bench_fail("delivery", $sformatf("cycle %0d: slot %0d misses the delivery of operation %0d accepted in cycle %0d",
                                             cyc, s, g.op_id[k], g.accept_cycle));
          end else begin
            bench_fail("delivery", $sformatf("cycle %0d: slot %0d raises opnd_valid with no operation due", cyc, s));
          end
          continue;
        end
        if (!expect_valid) continue;
        for (int o = 0; o < 2; o++) begin
          int          q;
          int          j;
          logic [63:0] expect_value;
          q = 2 * k + o;
          j = 2 * s + o;
          expect_value = g.src_valid[q] ? g.value[q] : 64'd0;
          if (g.src_valid[q] && g.role[q] != ROLE_NONE) check_intent(g, q);
          if (g.src_valid[q] && !g.known[q]) continue;
          if (data_seen[64 * j +: 64] !== expect_value) begin
            bench_fail("operand", $sformatf("cycle %0d: source %0d (register %0d, %s, accepted %0d, CR %0d) is %h, expected %h",
                                            cyc, j, g.tag[q], g.kind[q].name(), g.accept_cycle, g.cr_cycle,
                                            data_seen[64 * j +: 64], expect_value));
          end
        end
        if (win_active) begin
          for (int o = 0; o < 2; o++) begin
            win_reads  += g.src_valid[2 * k + o];
            win_hinted += g.src_valid[2 * k + o] && g.hint[2 * k + o] == 2'b10;
          end
        end
      end
    end
  endfunction

  // The value of result tag p in cycle t, from the results driven
  function automatic bit past_value(longint t, logic [8:0] p, output logic [63:0] value);
    int slot;
    bit found;
    value = '0;
    found = 0;
    if (t < 0 || t > cyc) return 0;
    slot = int'(t % 64);
    if (past_cycle[slot] != t) return 0;
    for (int r = 0; r < UNITS; r++) begin
      if (past_v[slot][r] && past_t[slot][r] == p) begin
        value = past_d[slot][r];
        found = 1;
      end
    end
    return found;
  endfunction

  // The table of distances, applied to what the model expects: a served
  // source carries the value of the result it was placed to read, and a
  // hinted source outside rule R7 carries what its CR found, else zero
  function automatic void check_intent(rf_group g, int q);
    logic [63:0] want;
    bit          found;
    bit          own;
    int          role;
    longint      aim;
    string       text;
    role  = g.role[q];
    aim   = promised(g.booking[q]) ? g.booking[q].at : g.target[q];
    found = past_value(aim, g.tag[q], want);
    own   = int'(g.tag[q][8:6]) == g.cluster;
    text  = $sformatf("cycle %0d: cluster %0d source %0d (%s, register %0d, accepted %0d, result %0d, %s)",
                      cyc, g.cluster, q, ROLE_NAME[role], g.tag[q], g.accept_cycle, aim, g.kind[q].name());
    intent_checked++;
    role_seen[role]++;
    if (role >= ROLE_OUT_OTHER8) begin

      // Outside rule R7 the source keeps what its CR found: the result once
      // it was visible there, else an older value or zero
      bit visible;
      visible = aim >= 0 && g.cr_cycle >= aim + ((own || role == ROLE_OUT_OWN1) ? 0 : 1);
      if (g.kind[q] == SRC_LATE1 || g.kind[q] == SRC_LATE2) begin
        bench_fail("distance", $sformatf("%s is captured", text));
      end else if (g.cr_kind[q] == SRC_ZERO) begin
        if (g.value[q] !== '0) bench_fail("distance", $sformatf("%s expects %h where its CR found nothing", text, g.value[q]));
      end else if (visible) begin
        if (!found || g.value[q] !== want) bench_fail("distance", $sformatf("%s expects %h, the result holds %h", text, g.value[q], want));
      end else if (found && g.value[q] === want) begin
        bench_fail("distance", $sformatf("%s expects the value of a result its CR could not see", text));
      end
      if (g.cr_cycle == g.accept_cycle + 1 &&
          ((role == ROLE_OUT_OWN1 && g.cr_kind[q] != SRC_BYPASS1) || (role == ROLE_OUT_ZERO && g.cr_kind[q] != SRC_BYPASS2))) begin
        bench_fail("distance", $sformatf("%s finds %s in CR", text, g.cr_kind[q].name()));
      end
    end else if (!found) begin
      bench_fail("distance", $sformatf("%s names no result", text));
    end else if (g.value[q] !== want) begin
      bench_fail("distance", $sformatf("%s expects %h, the result holds %h", text, g.value[q], want));
    end
    if (role == ROLE_OWN8 && g.kind[q] != SRC_LATE1) bench_fail("distance", $sformatf("%s is not taken from the first level at its capture", text));
    if (role == ROLE_ANY7 && g.kind[q] != SRC_LATE2) bench_fail("distance", $sformatf("%s is not taken from the second level at its capture", text));
    count_bin(g, q, role, own);
  endfunction

  // Readers by class, cause and number of stall cycles of that cause
  // between acceptance and capture
  function automatic void count_bin(rf_group g, int q, int role, bit own);
    int group;
    int count [3];
    case (role)
      ROLE_OWN8:  group = 0;
      ROLE_ANY7:  group = own ? 1 : 2;
      ROLE_OWN1:  group = 3;
      ROLE_ZERO:  group = own ? 4 : 5;
      ROLE_LATER: group = own ? 6 : 7;
      default:    return;
    endcase
    count[0] = g.stall_excess;
    count[1] = g.stall_contention;
    count[2] = g.stall_high;
    for (int cause = 0; cause < 3; cause++) begin
      if (count[cause] >= 1 && count[cause] <= 3) dist_bins[group][cause][count[cause] - 1]++;
    end
  endfunction

  // A hinted reader of its own slice at -7 has its producer three groups
  // ahead, which a stall while the reader is in O5 no longer holds. Its
  // capture then misses the result, so the scheduler replays it and the
  // delivered source is checked as one outside rule R7.
  function automatic void replay_own7(logic stall_seen);
    if (stall_seen !== 1'b1) return;
    for (int c = 0; c < CLUSTERS; c++) begin
      rf_group g;
      g = model.pipe[c][5];
      if (g == null) continue;
      for (int q = 0; q < 4; q++) begin
        if (!g.src_valid[q] || !g.hinted[q] || g.captured[q] || g.role[q] != ROLE_ANY7 || int'(g.tag[q][8:6]) != c) continue;
        g.role[q]   = ROLE_OUT_OWN7;
        g.exempt[q] = 1;
        replayed_own7++;
      end
    end
  endfunction

  // Figures, full-load conditions and watchdogs of one cycle
  function automatic void observe(logic stall_seen, logic [11:0] sel_seen);
    if (model.last_reset) begin
      if (!after_reset) reset_began = cyc;
      stall_run = 0;
      quiet_run = 0;
      after_reset = 1;
      return;
    end
    if (after_reset) begin
      after_reset = 0;
      if (!stall_seen && sel_seen != 0 && drive_rv != 0) first_cycle_accesses++;
    end
    if (stall_seen) begin
      stall_cycles++;
      stall_run++;
      quiet_run = 0;
    end else begin
      stall_run = 0;
      quiet_run++;
    end
    if (stall_run > 300) begin
      bench_fail("watchdog", $sformatf("cycle %0d: stall has been high for 300 cycles", cyc));
      stall_run = 0;
    end
    if (win_active) begin
      if (stall_seen) win_stalls++;
      else win_accepted += $countones(sel_seen);
    end
  endfunction

  // Full load: every enabled cluster misses exactly twice, every macro is read
  // on both ports and written, in every cycle of the window
  function automatic void check_full_load();
    if (!win_active || !win_full_load) return;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!win_clusters[c]) continue;
      if (!model.cr_done[c] || model.misses_per_cluster[c] != 2 || model.grants_per_slice[c] != 2 ||
          model.drained_per_slice[c] != 1) begin
        full_load_errors++;
        if (full_load_errors <= 5) begin
          bench_fail("workload", $sformatf("cycle %0d: cluster %0d CR %0b misses %0d, slice %0d grants %0d drains %0d",
                                           cyc, c, model.cr_done[c], model.misses_per_cluster[c], c,
                                           model.grants_per_slice[c], model.drained_per_slice[c]));
        end
      end
    end
  endfunction

  function automatic void record_counters();
    snapshot_t snap;
    if (rec_left <= 0) return;
    rec_left--;
    for (int c = 0; c < CLUSTERS; c++) snap.part[c] = counters_word(model.counters(c));
    snap.cont   = model.cnt_contention;
    snap.cycle  = cyc;
    snap.stalls = stall_cycles;
    hist.push_back(snap);
    hist_ns.push_back($realtime + period_ns / 2.0);
  endfunction

  // PLANNING OF RESULTS
  function automatic bit planned(logic [8:0] p);
    for (int r = 0; r < UNITS; r++) begin
      if (plan_v[r] && plan_t[r] == p) return 1;
    end
    return 0;
  endfunction

  function automatic bit planned_by_other(int c, logic [8:0] p);
    for (int r = 0; r < UNITS; r++) begin
      if (r / 2 != c && plan_v[r] && plan_t[r] == p) return 1;
    end
    return 0;
  endfunction

  function automatic bit planned_own(int c, logic [8:0] p);
    return (plan_v[2 * c] && plan_t[2 * c] == p) || (plan_v[2 * c + 1] && plan_t[2 * c + 1] == p);
  endfunction

  // A training hint moves a counter across the used threshold
  function automatic bit crosses(int c, int index, logic [1:0] hint);
    return (hint == 2'b11 && model.pred[c][index] == 2'd1) || (hint == 2'b01 && model.pred[c][index] == 2'd2);
  endfunction

  // A group held in SEL by this cycle's stall has its CR next cycle. Its
  // training must not move the used mark of a result arriving then, because
  // the insertion would then depend on whether it sees the old or new count.
  function automatic bit training_conflict(logic [8:0] p);
    if (model.stall_expected()) return 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rf_group g;
      g = model.pipe[c][0];
      if (g == null) continue;
      for (int q = 0; q < 4; q++) begin
        if (g.src_valid[q] && pred_index(g.tag[q]) == pred_index(p) && crosses(c, pred_index(p), g.hint[q])) return 1;
      end
    end
    return 0;
  endfunction

  // BOOKED RESULTS
  // A hinted reader is aligned with a one-cycle producer two groups ahead in
  // its own cluster or three in another, whose result is then promised: it
  // arrives one cycle after the producer's operands leave. Full-load traffic
  // has no stalls and promises its fixed pattern by cycle instead.
  function automatic rf_booking booking_at(longint t, int d);
    rf_booking b;
    b = null;
    foreach (bookings[k]) begin
      if (!promised(b) && !present(bookings[k].producer) && bookings[k].at == t && bookings[k].unit / 2 == d) b = bookings[k];
    end
    return b;
  endfunction

  function automatic rf_booking booking_of(rf_group g);
    rf_booking b;
    b = null;
    foreach (bookings[k]) begin
      if (!promised(b) && bookings[k].producer == g) b = bookings[k];
    end
    return b;
  endfunction

  // The group in stage k (SEL is 0) during this cycle. After an edge with
  // stall low it has moved on one stage in the model.
  function automatic rf_group stage_now(int c, int k, bit held);
    rf_group g;
    g = null;
    if (k + int'(!held) <= 8) g = model.pipe[c][k + int'(!held)];
    return g;
  endfunction

  // A promised write that has not arrived by the next cycle, which no new
  // reader of the register's present value may outlast
  function automatic bit booked_later(logic [8:0] p);
    foreach (bookings[k]) begin
      if (bookings[k].tag == p && (bookings[k].at < 0 || bookings[k].at > cyc + 1)) return 1;
    end
    return 0;
  endfunction

  function automatic bit booked_index(int index);
    foreach (bookings[k]) begin
      if (pred_index(bookings[k].tag) == index) return 1;
    end
    return 0;
  endfunction

  function automatic bit trains(logic [1:0] hint);
    return hint == 2'b11 || hint == 2'b01;
  endfunction

  // Register p may be promised to the result of a producer accepted in
  // accepting cycle 'seq' once no unhinted reader of its present value waits
  // and every hinted one was accepted no later than seq + 1: its capture then
  // falls before the new result whatever stalls follow (rule R2). No group
  // that may have its CR with the result may train its predictor counter.
  function automatic bit can_book(logic [8:0] p, int seq);
    if (p >= REGS) return 0;
    if (!model.cfg_on[int'(p[8:6])] || model.reg_readers[p] != 0 || built_plain[p] || hint_seq[p] > seq + 1) return 0;
    if (rc_window_on && model.pred_used(rc_window_cluster, p)) return 0;
    if (cold_keep && model.in_cache(cold_cluster, p)) return 0;
    for (int q = 0; q < 4; q++) begin
      if (b_src[q] && b_hint[q] != 2'b10 && b_tag[q] == p) return 0;
    end
    foreach (bookings[k]) begin
      if (bookings[k].tag == p && bookings[k].seq >= seq) return 0;
    end

    // Only stalls can hold a group's CR until the result, and only traffic
    // that trains its predictors beside stalls needs these checks
    if (!strip_booked_training) return 1;
    if (built_train[pred_index(p)]) return 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rf_group g;
      g = model.pipe[c][0];
      if (g == null) continue;
      for (int q = 0; q < 4; q++) begin
        if (g.src_valid[q] && trains(g.hint[q]) && pred_index(g.tag[q]) == pred_index(p)) return 0;
      end
    end
    return 1;
  endfunction

  function automatic rf_booking book(logic [8:0] p, longint t, int u, int seq);
    rf_booking b;
    b = new(t, u, p);
    b.seq = seq;
    foreach (bookings[k]) begin
      if (bookings[k].tag == p) b.previous = bookings[k];
    end
    bookings.push_back(b);
    return b;
  endfunction

  // The producer's promised result, booked now if need be on a register of
  // its slice
  function automatic rf_booking book_producer(rf_group g, bit tight);
    rf_booking b;
    b = null;
    if (g != null) b = booking_of(g);
    if (present(g) && !promised(b) && !hints_paused) b = new_booking(g, tight);
    return b;
  endfunction

  // In the distance run, where 'tight' allows, the register that the
  // cluster's previous group writes, else the next free one
  function automatic rf_booking new_booking(rf_group g, bit tight);
    rf_booking b;
    int        d;
    int        slot;
    int        reuse;
    bit        allowed;
    b = null;
    d = g.cluster;
    slot = g.seq % 2;
    if (!g.slot_valid[slot]) slot = 1 - slot;
    allowed = result_mask[d] && model.cfg_on[d] && !(high_phase != 0 && d == high_slice) && g.slot_valid[slot];
    reuse = -1;
    if (allowed && tight) begin
      foreach (bookings[k]) begin
        if (present(bookings[k].producer) && bookings[k].producer.cluster == d && bookings[k].seq == g.seq - 1 &&
            can_book(bookings[k].tag, g.seq)) reuse = int'(bookings[k].tag);
      end
    end
    if (reuse >= 0) begin
      tight_booked++;
      b = book(9'(reuse), -1, 2 * d + slot, g.seq);
    end else if (allowed) begin
      int base;
      base = (mode == MODE_DIST) ? fresh_next[d] : int'($urandom() % 64);
      for (int a = 0; a < 64 && !promised(b); a++) begin
        logic [8:0] p;
        p = 9'(d * 64 + (base + a) % 64);
        if (can_book(p, g.seq)) b = book(p, -1, 2 * d + slot, g.seq);
      end
      if (mode == MODE_DIST) fresh_next[d] = (fresh_next[d] + 1) % 64;
    end
    if (b != null) begin
      b.producer = g;
      b.slot     = slot;
    end
    return b;
  endfunction

  // A hinted reader of b accepted in accepting cycle 'seq'. A later booking
  // of the register needs the reader no later than one cycle after its producer.
  function automatic bit read_hinted(rf_booking b, int seq);
    if (b == null) return 0;
    foreach (bookings[k]) begin
      if (bookings[k].tag == b.tag && bookings[k].seq > b.seq && seq > bookings[k].seq + 1) return 0;
    end
    if (seq > hint_seq[b.tag]) hint_seq[b.tag] = seq;
    return 1;
  endfunction

  // Promised results of the next cycle. A producer's result is the sum of
  // its two operands plus one.
  function automatic void plan_booked();
    for (int k = bookings.size() - 1; k >= 0; k--) begin
      if (bookings[k].at >= 0 && bookings[k].at <= cyc) bookings.delete(k);
    end
    foreach (bookings[k]) begin
      rf_booking b;
      int        c;
      int        s;
      b = bookings[k];
      c = b.unit / 2;
      if (present(b.producer) ? seen_group[c] != b.producer : b.at != cyc + 1) continue;
      b.at = cyc + 1;
      if (model.reg_readers[b.tag] != 0 || planned(b.tag) || training_conflict(b.tag) || plan_v[b.unit]) begin
        bench_fail("bench", $sformatf("cycle %0d: promised result of register %0d on unit %0d cannot be driven safely (readers %0d, planned %b, training %b, unit taken %b)",
                                      cyc + 1, b.tag, b.unit, model.reg_readers[b.tag], planned(b.tag), training_conflict(b.tag), plan_v[b.unit]));
      end
      plan_one(b.unit, b.tag);
      s = 2 * c + b.slot;
      if (present(b.producer) && seen_valid[s]) begin
        plan_d[b.unit] = seen_data[64 * (2 * s) +: 64] + seen_data[64 * (2 * s + 1) +: 64] + 64'd1;
        chain_links++;
      end
      if (promised(b.previous) && b.previous.seq == b.seq - 1 && b.previous.at >= 0 && b.at - b.previous.at >= 2) split_pairs++;
    end
  endfunction

  function automatic bit write_ok(logic [8:0] p);
    return model.reg_readers[p] == 0 && !planned(p) && !training_conflict(p) && !booked_later(p) &&
           model.reg_hint_pending[p] == 0 && !(rc_window_on && model.pred_used(rc_window_cluster, p)) &&
           !(cold_keep && model.in_cache(cold_cluster, p)) && !model.drop_waiting(p);
  endfunction

  function automatic void plan_one(int u, logic [8:0] p);
    plan_v[u] = 1;
    plan_t[u] = p;
    plan_d[u] = random_word();
  endfunction

  function automatic int pick_result_reg(int d);
    int base;
    if (rewrite_pct > 0) begin
      if (chance(rewrite_pct)) begin
        for (int k = model.wb_size(d) - 1; k >= 0; k--) begin
          if (write_ok(model.wb_tag(d, k))) return int'(model.wb_tag(d, k));
        end
      end
    end
    foreach (prefer_write[k]) begin
      if (int'(prefer_write[k][8:6]) == d && write_ok(prefer_write[k])) begin
        logic [8:0] p;
        p = prefer_write[k];
        prefer_write.delete(k);
        return int'(p);
      end
    end
    if (tight_reuse) begin
      for (int a = 0; a < pool; a++) begin
        logic [8:0] p;
        p = 9'(d * 64 + a);
        if (write_ok(p) && model.reg_last_delivery[p] == cyc && model.reg_written_at[p] < cyc) return int'(p);
      end
    end
    base = $urandom() % pool;
    for (int i = 0; i < pool; i++) begin
      logic [8:0] p;
      p = 9'(d * 64 + (base + i) % pool);
      if (write_ok(p)) return int'(p);
    end
    return -1;
  endfunction

  function automatic void plan_full();
    for (int d = 0; d < CLUSTERS; d++) begin
      logic [8:0] p;
      if (!result_mask[d] || !model.cfg_on[d] || plan_v[2 * d] || plan_v[2 * d + 1]) continue;
      p = 9'(d * 64 + int'((cyc + 1) % 64));
      if (write_ok(p) && model.burst_ok(d, 1)) plan_one(2 * d + int'((cyc + 1) % 2), p);
    end
  endfunction

  function automatic void plan_random();
    for (int d = 0; d < CLUSTERS; d++) begin
      int want;
      int booked;
      if (!result_mask[d] || !model.cfg_on[d]) continue;
      booked = int'(plan_v[2 * d]) + int'(plan_v[2 * d + 1]);
      want = 0;
      if (mode == MODE_BURST) begin
        want = burst_want[d];
      end else begin
        for (int k = 0; k < 2; k++) want += int'(chance(slice_boost[d] > 0 ? 100 : res_pct));
      end
      if (mode != MODE_BURST || !model.burst_allowed[d]) begin
        while (want > 0 && !model.burst_ok(d, want)) want--;
      end
      // The entry that drains at the edge is not refilled there
      if (!model.wb_overflow_ok[d]) begin
        while (want > 0 && model.wb_size(d) + want > WB_DEPTH) want--;
      end

      // A promised result takes the place of one of the slice's results
      if (booked > 0) begin
        if (want > booked && booked < 2) begin
          int p;
          p = pick_result_reg(d);
          if (p >= 0) plan_one(plan_v[2 * d] ? 2 * d + 1 : 2 * d, 9'(p));
        end
        continue;
      end
      for (int k = 0; k < want; k++) begin
        int p;
        int u;
        p = pick_result_reg(d);
        if (p < 0) break;
        u = (want == 2) ? 2 * d + k : 2 * d + int'($urandom() % 2);
        plan_one(u, 9'(p));
      end
    end
  endfunction

  // Results of reset cycles, which the block must not accept
  function automatic void plan_stray();
    for (int d = 0; d < CLUSTERS; d++) begin
      logic [8:0] p;
      if (!result_mask[d]) continue;
      p = 9'(d * 64 + int'($urandom() % 64));
      if (!planned(p)) plan_one(2 * d + int'($urandom() % 2), p);
      if (model.reg_readable[p]) begin
        for (int c = 0; c < CLUSTERS; c++) prefer_read[c].push(p);
      end
    end
  endfunction

  // Write-buffer high water in the distance run. No result of the slice is
  // promised meanwhile, so extra results alone set its level: up to nine
  // entries, ten for high_len edges (stall in the cycle after each), then
  // down again.
  function automatic void plan_dist();
    int d;
    int level;
    int want;
    if (high_phase == 0) return;
    d = high_slice;
    level = model.wb_size(d);
    if (high_phase == 1) begin
      bit waiting;
      waiting = level > 1;
      foreach (bookings[k]) begin
        if (bookings[k].unit / 2 == d) waiting = 1;
      end
      if (!waiting) high_phase = 2;
      return;
    end
    level = (level > 0 ? level - 1 : 0) + int'(plan_v[2 * d]) + int'(plan_v[2 * d + 1]);
    want = (high_phase == 2) ? WB_HIGH - 1 : (high_phase == 3) ? WB_HIGH : 0;
    for (int u = 2 * d; u <= 2 * d + 1 && level < want; u++) begin
      int p;
      if (plan_v[u]) continue;
      p = pick_result_reg(d);
      if (p < 0) break;
      plan_one(u, 9'(p));
      level++;
    end
    if (high_phase == 2 && level >= WB_HIGH - 1) begin
      high_phase = 3;
    end else if (high_phase == 3 && level >= WB_HIGH) begin
      high_count++;
      if (high_count == high_len) high_phase = 4;
    end else if (high_phase == 4 && model.wb_size(d) <= 1) begin
      high_phase = 0;
    end
  endfunction

  function automatic void plan_results();
    for (int r = 0; r < UNITS; r++) plan_v[r] = 0;
    if (model.in_reset()) begin
      if (stray_in_reset) plan_stray();

      // The reset drops every producer in flight with its promised result
      bookings.delete();
      return;
    end
    plan_booked();
    plan_train();
    if (quiet_results) return;
    for (int d = 0; d < CLUSTERS; d++) begin
      if (slice_boost[d] > 0) slice_boost[d]--;
    end
    case (mode)
      MODE_FULL:   plan_full();
      MODE_RANDOM: plan_random();
      MODE_BURST:  plan_random();
      MODE_DRILL:  plan_drill();
      MODE_DIST:   plan_dist();
      MODE_DROP:   plan_drop();
      default: ;
    endcase
  endfunction

  // SOURCE SELECTION
  // Each pick targets the CR evaluation in the next cycle. The model state
  // after this cycle's edge is exactly what that evaluation will see.
  function automatic bit readable_slice(int d);
    return read_mask[d] && !model.slice_off[d];
  endfunction

  function automatic bit read_ok(int c, logic [8:0] p);
    return p < REGS && readable_slice(int'(p[8:6])) && !planned_by_other(c, p) &&
           (model.reg_readable[p] || planned_own(c, p)) && !booked_later(p);
  endfunction

  function automatic int pick_bypass(int c, int own_pct);
    logic [8:0] found [$];
    if (chance(own_pct)) begin
      for (int u = 2 * c; u <= 2 * c + 1; u++) begin
        if (plan_v[u] && readable_slice(int'(plan_t[u][8:6])) && !booked_later(plan_t[u])) found.push_back(plan_t[u]);
      end
    end
    if (found.size() == 0) begin
      for (int r = 0; r < UNITS; r++) begin
        if (model.bc_v[r] && read_ok(c, model.bc_t[r])) found.push_back(model.bc_t[r]);
      end
    end
    if (found.size() == 0) return -1;
    return int'(found[$urandom() % found.size()]);
  endfunction

  function automatic int pick_cache(int c);
    logic [8:0] found [$];
    if (!model.cfg_rc[c]) return -1;
    for (int e = 0; e < RC_ENTRIES; e++) begin
      logic [8:0] p;
      p = model.rc_tag[c][e];
      if (model.rc_valid[c][e] && read_ok(c, p) && !model.in_broadcast(p) && !planned(p)) found.push_back(p);
    end
    if (found.size() == 0) return -1;
    return int'(found[$urandom() % found.size()]);
  endfunction

  // A register of slice d that misses in cluster c. With 'robust', only one
  // that cluster c did not insert when it was last written, and recent
  // enough that it is not rewritten before its reader completes.
  function automatic int pick_miss(int c, int d, bit robust);
    int base;
    if (d < 0 || !readable_slice(d)) return -1;
    base = $urandom() % 64;
    for (int i = 0; i < 64; i++) begin
      logic [8:0] p;
      p = 9'(d * 64 + (base + i) % 64);
      if (!model.reg_readable[p] || planned(p) || model.in_broadcast(p) || booked_later(p)) continue;
      if (model.cfg_rc[c] && model.in_cache(c, p)) continue;
      if (robust && (model.reg_inserted[c][p] || model.reg_written_at[p] < cyc - 48)) continue;
      return int'(p);
    end
    return -1;
  endfunction

  // A register whose newest result was dropped at a full buffer, which
  // cluster c would read from the main file, or -1
  function automatic int pick_dropped(int c, int d);
    foreach (model.drop_log[k]) begin
      logic [8:0] p;
      p = model.drop_log[k];
      if ((d >= 0 && int'(p[8:6]) != d) || !readable_slice(int'(p[8:6])) || !model.reg_readable[p] || planned(p) ||
          model.in_broadcast(p) || booked_later(p)) continue;
      if (model.cfg_rc[c] && model.in_cache(c, p)) continue;
      return int'(p);
    end
    return -1;
  endfunction

  // Misses timed so that the macro captures the address on the edge where the
  // newest buffer entry of that register drains, or while it still waits.
  // A register whose newest result was dropped at a full buffer comes first.
  function automatic int pick_miss_drain(int c, int d);
    int target;
    if (d >= 0 && pick_dropped(c, d) >= 0) return pick_dropped(c, d);
    target = model.stall_expected() ? 3 : 2;
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < model.wb_size(d); k++) begin
        logic [8:0] p;
        p = model.wb_tag(d, k);
        if (step == 0 && k != target) continue;
        if (step == 1 && k < target) continue;
        if (model.wb_newest(p) != k || !model.reg_readable[p] || planned(p) || model.in_broadcast(p) || booked_later(p)) continue;
        if (model.cfg_rc[c] && model.in_cache(c, p)) continue;
        if (!readable_slice(d)) continue;
        return int'(p);
      end
    end
    return pick_miss(c, d, 0);
  endfunction

  function automatic int pick_any(int c);
    // Entries of a slice that is off wait for it to return
    for (int n = prefer_read[c].size(); n > 0; n--) begin
      logic [8:0] p;
      p = prefer_read[c].take();
      if (read_ok(c, p) && model.reg_readable[p]) return int'(p);
      if (!readable_slice(int'(p[8:6]))) prefer_read[c].push(p);
    end
    for (int attempt = 0; attempt < 24; attempt++) begin
      logic [8:0] p;
      int d;
      d = $urandom() % CLUSTERS;
      if (!readable_slice(d)) continue;
      p = 9'(d * 64 + int'($urandom() % (pool < 64 && chance(70) ? pool : 64)));
      if (read_ok(c, p) && model.reg_readable[p]) return int'(p);
    end
    return -1;
  endfunction

  function automatic int readable_count();
    int n;
    n = 0;
    for (int d = 0; d < CLUSTERS; d++) n += readable_slice(d);
    return n;
  endfunction

  function automatic int readable_nth(int k);
    for (int d = 0; d < CLUSTERS; d++) begin
      if (readable_slice(d)) begin
        if (k == 0) return d;
        k--;
      end
    end
    return -1;
  endfunction

  function automatic int miss_slice(int c, int k);
    int n;
    int d;
    n = readable_count();
    if (n == 0) return -1;
    case (miss_mode)
      MISS_SPREAD: d = readable_nth(int'((c + 1 + k + cyc) % n));
      MISS_HOT:    d = (chance(hot_pct) && readable_slice(hot_slice)) ? hot_slice : readable_nth(int'($urandom() % n));
      MISS_DRAIN: begin
        // The slice of a dropped result that this cluster can miss on first
        d = pick_dropped(c, -1);
        if (d >= 0) d = d / 64;
        if (d >= 0 && miss_budget[d] <= 0) d = -1;
        for (int i = 0; i < CLUSTERS && d < 0; i++) begin
          int e;
          e = (hot_slice + i) % CLUSTERS;
          if (readable_slice(e) && miss_budget[e] > 0) begin
            d = e;
            break;
          end
        end
      end
      default:     d = readable_nth(int'($urandom() % n));
    endcase
    if (miss_budget_on && d >= 0) begin
      if (miss_budget[d] <= 0) return -1;
      miss_budget[d]--;
    end
    return d;
  endfunction

  // GROUP CONSTRUCTION
  function automatic void clear_group();
    for (int k = 0; k < 2; k++) b_slot[k] = 0;
    for (int q = 0; q < 4; q++) begin
      b_src[q]     = 0;
      b_tag[q]     = '0;
      b_hint[q]    = '0;
      b_miss[q]    = 0;
      b_role[q]    = ROLE_NONE;
      b_target[q]  = -1;
      b_exempt[q]  = 0;
      b_booking[q] = null;
    end
  endfunction

  function automatic void set_source(int q, int p, logic [1:0] hint);
    if (p < 0) begin
      b_src[q] = 0;
      return;
    end
    b_src[q]     = 1;
    b_tag[q]     = 9'(p);
    b_hint[q]    = hint;
    b_role[q]    = ROLE_NONE;
    b_target[q]  = -1;
    b_exempt[q]  = 0;
    b_booking[q] = null;
  endfunction

  function automatic logic [1:0] trained_hint(int p);
    return hot_index(9'(p)) ? 2'b11 : 2'b01;
  endfunction

  // Random hints of accepted groups, where 2'b10 would ask for the capture
  function automatic logic [1:0] plain_hint();
    logic [1:0] hint;
    hint = 2'($urandom());
    return (hint == 2'b10) ? 2'b00 : hint;
  endfunction

  function automatic void set_hinted(int q, rf_booking b, int role, bit exempt = 0);
    b_src[q]     = 1;
    b_tag[q]     = b.tag;
    b_hint[q]    = 2'b10;
    b_role[q]    = role;
    b_target[q]  = b.at;
    b_exempt[q]  = exempt;
    b_booking[q] = b;
  endfunction

  function automatic void set_plain(int q, logic [8:0] p, int role, longint t);
    b_src[q]       = 1;
    b_tag[q]       = p;
    b_hint[q]      = 2'b00;
    b_role[q]      = role;
    b_target[q]    = t;
    b_exempt[q]    = 0;
    b_booking[q]   = null;
    built_plain[p] = 1;
  endfunction

  // Full load: a hinted source reads the result that the fixed pattern
  // writes eight cycles on in its own slice or seven cycles on in any slice.
  // Without stalls that result is the one a one-cycle producer accepted ten
  // cycles before it would give.
  function automatic bit pick_hinted_full(int c, int q);
    longint     t;
    int         d;
    int         seq;
    logic [8:0] p;
    rf_booking  b;
    if (hints_paused) return 0;
    if (chance(50)) begin
      t = cyc + 8;
      d = c;
    end else begin
      t = cyc + 7;
      d = $urandom() % CLUSTERS;
    end
    if (!result_mask[d] || !model.cfg_on[d] || !readable_slice(d)) return 0;
    p   = 9'(d * 64 + int'(t % 64));
    seq = model.accepted_cycles + int'(t - cyc) - 10;
    b = booking_at(t, d);
    if (b == null) begin
      if (!can_book(p, seq)) return 0;
      b = book(p, t, 2 * d + int'(t % 2), seq);
    end
    if (b.tag != p || !read_hinted(b, model.accepted_cycles)) return 0;
    set_hinted(q, b, t == cyc + 8 ? ROLE_OWN8 : ROLE_ANY7);
    return 1;
  endfunction

  // A deliberate break of rule R7. Hint 2'b10 goes on a source whose value
  // CR finds in the bypass levels or the cache and whose capture finds
  // nothing, so the source keeps the value CR found.
  function automatic bit pick_hinted_outside(int c, int q);
    logic [8:0] p;
    if (!b_src[q]) return 0;
    p = b_tag[q];
    if (rc_window_on && c == rc_window_cluster && model.in_cache(c, p)) return 0;
    if (!planned_own(c, p) && !model.in_broadcast(p) && !(model.cfg_rc[c] && model.in_cache(c, p))) return 0;
    b_hint[q]   = 2'b10;
    b_exempt[q] = 1;
    if (model.accepted_cycles > hint_seq[p]) hint_seq[p] = model.accepted_cycles;
    return 1;
  endfunction

  // Random traffic: the group two ahead in the own cluster or three ahead
  // in another is the producer
  function automatic void pick_hinted_random(int c, int q);
    int        d;
    bit        own;
    rf_booking b;
    if (hints_paused || quiet_results) return;
    if (chance(outside_pct) && pick_hinted_outside(c, q)) return;
    own = chance(50);
    d = own ? c : (c + 1 + int'($urandom() % (CLUSTERS - 1))) % CLUSTERS;
    if (!readable_slice(d)) return;
    b = book_producer(stage_now(d, own ? 1 : 2, 0), 0);
    if (!read_hinted(b, model.accepted_cycles)) return;
    b_slot[q / 2] = 1;
    set_hinted(q, b, own ? ROLE_OWN8 : ROLE_ANY7);
  endfunction

  function automatic void build_full(int c);
    int members [$];
    int n;
    int i;
    int d1;
    int d2;
    int qa;
    int qb;
    int phase;
    for (int e = 0; e < CLUSTERS; e++) begin
      if (issue_mask[e]) members.push_back(e);
    end
    n = members.size();
    i = 0;
    foreach (members[k]) if (members[k] == c) i = k;
    phase = cyc % 64;
    d1 = members[(i + phase) % n];
    d2 = members[(i + phase + n / 2) % n];
    qa = $urandom() % 3;
    qb = qa + 1 + int'($urandom() % (3 - qa));
    b_slot[0] = 1;
    b_slot[1] = 1;
    for (int q = 0; q < 4; q++) begin
      int p;
      p = -1;
      if (q == qa) p = pick_miss(c, d1, 1);
      else if (q == qb) p = pick_miss(c, d2, 1);
      else if (hint_pct > 0 && chance(hint_pct) && pick_hinted_full(c, q)) continue;
      if (p < 0) p = pick_bypass(c, 25);
      set_source(q, p, p >= 0 ? trained_hint(p) : 2'b00);
    end
  endfunction

  function automatic void build_random(int c);
    int total;
    int misses;
    total = w_bypass1 + w_bypass2 + w_cache + w_miss + w_any;
    if (force_misses >= 0) begin
      int order [4];
      b_slot[0] = 1;
      b_slot[1] = 1;
      for (int q = 0; q < 4; q++) order[q] = q;
      for (int q = 3; q > 0; q--) begin
        int j;
        int t;
        j = $urandom() % (q + 1);
        t = order[q];
        order[q] = order[j];
        order[j] = t;
      end
      for (int k = 0; k < force_misses; k++) b_miss[order[k]] = 1;
      misses = 0;
      for (int q = 0; q < 4; q++) begin
        int p;
        p = -1;
        if (b_miss[q]) begin
          int d;
          d = miss_slice(c, misses);
          misses++;
          p = (miss_mode == MISS_DRAIN) ? pick_miss_drain(c, d) : pick_miss(c, d, 0);
        end
        if (p < 0) p = pick_bypass(c, 25);
        if (p < 0) p = pick_cache(c);
        set_source(q, p, plain_hint());
      end
      return;
    end
    for (int k = 0; k < 2; k++) b_slot[k] = chance(issue_pct);
    misses = 0;
    for (int q = 0; q < 4; q++) begin
      int p;
      int roll;
      if (!b_slot[q / 2] || !chance(src_pct)) continue;
      roll = $urandom() % total;
      p = -1;
      if (roll < w_bypass1) p = pick_bypass(c, 100);
      else if (roll < w_bypass1 + w_bypass2) p = pick_bypass(c, 0);
      else if (roll < w_bypass1 + w_bypass2 + w_cache) p = pick_cache(c);
      else if (roll < w_bypass1 + w_bypass2 + w_cache + w_miss) begin
        int d;
        d = miss_slice(c, misses);
        misses++;
        p = (miss_mode == MISS_DRAIN) ? pick_miss_drain(c, d) : pick_miss(c, d, 0);
      end
      if (p < 0) p = pick_any(c);
      set_source(q, p, plain_hint());
      if (hint_pct > 0 && chance(hint_pct)) pick_hinted_random(c, q);
    end
  endfunction

  // Hints are chosen so that every reading of the specification gives the
  // same use counts: sources sharing a predictor counter carry one hint, a
  // bypassed source with a stale cache entry of its tag carries no hint, and
  // a cache hit carries no 'read again' hint in a cycle that also inserts.
  // Hint 2'b10 stays, and the others sharing its counter carry no hint.
  function automatic void fix_hints(int c);
    bit cr_next;
    bit force_none [4];
    bit allow_again [4];
    int inserts;
    cr_next = !model.stall_expected();
    inserts = model.insertions_next(c);
    for (int q = 0; q < 4; q++) begin
      force_none[q]  = 0;
      allow_again[q] = cr_next;
      if (!b_src[q] || !cr_next) continue;
      if (planned_own(c, b_tag[q]) && model.in_cache(c, b_tag[q])) force_none[q] = 1;
      if (model.cfg_rc[c] && model.in_cache(c, b_tag[q]) && !model.in_broadcast(b_tag[q]) &&
          !planned_own(c, b_tag[q]) && inserts > 0) begin
        allow_again[q] = 0;
      end
    end
    for (int q = 0; q < 4; q++) begin
      logic [1:0] hint;
      bit         seen;
      int         index;
      bit         any_none;
      bit         any_block;
      bit         plan_index;
      if (!b_src[q] || b_hint[q] == 2'b10) continue;
      index = pred_index(b_tag[q]);
      seen = 0;
      for (int o = 0; o < q; o++) begin
        if (b_src[o] && b_hint[o] != 2'b10 && pred_index(b_tag[o]) == index) seen = 1;
      end
      if (seen) continue;
      hint = b_hint[q];
      any_none = 0;
      any_block = 0;
      for (int o = 0; o < 4; o++) begin
        if (b_src[o] && b_hint[o] == 2'b10 && pred_index(b_tag[o]) == index) any_none = 1;
      end
      for (int o = q; o < 4; o++) begin
        if (b_src[o] && b_hint[o] != 2'b10 && pred_index(b_tag[o]) == index) begin
          any_none  |= force_none[o];
          any_block |= !allow_again[o];
        end
      end

      // A promised result may arrive in this group's CR cycle after stalls,
      // and the cluster losing its cache mid-traffic must keep its counters
      if (strip_booked_training && booked_index(index)) any_none = 1;
      if (rc_window_on && c == rc_window_cluster) any_none = 1;
      plan_index = 0;
      for (int r = 0; r < UNITS; r++) begin
        if (plan_v[r] && pred_index(plan_t[r]) == index) plan_index = 1;
      end
      if (any_none) hint = 2'b00;
      if (hint == 2'b11 && any_block) hint = 2'b00;
      if (cr_next && plan_index && (hint == 2'b11 || hint == 2'b01) && crosses(c, index, hint)) hint = 2'b00;
      for (int o = q; o < 4; o++) begin
        if (b_src[o] && b_hint[o] != 2'b10 && pred_index(b_tag[o]) == index) b_hint[o] = hint;
      end
    end
  endfunction

  // A deliberate break of rule R6: one enabled cluster misses on registers of
  // the stopped slices, which must return zero, every fourth cycle so that
  // each request finds its lane empty
  function automatic void probe_group(int c);
    if (c != probe_cluster || cyc % 4 != 0) return;
    b_slot[0] = 1;
    for (int q = 0; q < 2; q++) begin
      for (int d = 0; d < CLUSTERS; d++) begin
        logic [8:0] p;
        if (!model.slice_dead[d] || b_src[q]) continue;
        if (q == 1 && b_src[0] && int'(b_tag[0][8:6]) == d) continue;
        p = 9'(d * 64 + int'($urandom() % 64));
        if (!model.in_cache(c, p) && !model.in_broadcast(p) && !planned(p)) set_source(q, int'(p), 2'b00);
      end
    end
  endfunction

  // A register whose cache entry of cluster c was invalidated while the
  // cache was off is read once the cache is back on. The read must miss.
  function automatic void stale_source(int c);
    if (!stale_on || c != stale_cluster) return;
    for (int n = stale_list.size(); n > 0; n--) begin
      logic [8:0] p;
      p = stale_list.take();
      if (model.reg_written_at[p] <= stale_from || model.reg_written_at[p] >= stale_to) continue;
      if (!read_ok(c, p) || !model.reg_readable[p] || model.in_broadcast(p) || planned(p)) begin
        stale_list.push(p);
        continue;
      end
      if (model.in_cache(c, p)) begin
        bench_fail("bench", $sformatf("cycle %0d: register %0d rewritten with the cache of cluster %0d off is still cached",
                                      cyc, p, c));
      end
      b_slot[0] = 1;
      set_source(0, int'(p), 2'b00);
      stale_reads++;
      return;
    end
  endfunction

  // Own results of the last few cycles, which cluster c inserts first when
  // its cache runs and its predictor marks them. With the cache off they
  // miss, and other misses make up three, so a hit among them would show as
  // a missing stall.
  function automatic void ghost_sources(int c);
    int found;
    int filled;
    if (!ghost_on || c != ghost_cluster) return;
    found = 0;

    // Training first, so that the old fields would mark own results as
    // used. Two misses at most, because a group behind an excess-miss stall
    // carries no hints.
    for (int q = 0; q < 4; q++) b_hint[q] = 2'b11;
    if (ghost_train > 0) begin
      ghost_train--;
      for (int q = 0; q < 4; q++) b_src[q] = 0;
      for (int p = c * 64; p < c * 64 + 64 && found < 2; p++) begin
        if (model.pred[c][pred_index(9'(p))] >= 2'd2) continue;
        if (!read_ok(c, 9'(p)) || !model.reg_readable[p] || model.in_broadcast(9'(p)) || planned(9'(p))) continue;
        b_slot[found / 2] = 1;
        set_source(found, p, 2'b11);
        found++;
      end
      return;
    end
    for (int p = c * 64; p < c * 64 + 64 && found < 3; p++) begin
      if (model.reg_written_at[p] < cyc - 6 || model.reg_written_at[p] > cyc - 2) continue;
      if (!read_ok(c, 9'(p)) || !model.reg_readable[p] || model.in_broadcast(9'(p)) || planned(9'(p))) continue;
      b_slot[found / 2] = 1;
      set_source(found, p, 2'b11);
      ghost_reads += int'(model.pred[c][pred_index(9'(p))] >= 2'd2);
      found++;
    end
    if (found == 0) return;
    filled = found;
    for (int q = found; q < 3; q++) begin
      int p;
      p = pick_miss(c, (c + 1 + q) % CLUSTERS, 0);
      if (p < 0) continue;
      b_slot[q / 2] = 1;
      set_source(q, p, 2'b00);
      filled++;
    end
    ghost_groups += int'(filled == 3);
  endfunction

  // CACHE DRILL
  // Directed steps on the caches of every cluster at once, with no other
  // traffic. A probe pairs two cache lookups with two certain misses, so a
  // lookup that misses where the model hits raises stall.
  function automatic bit drill_free(logic [8:0] p);
    if (!write_ok(p)) return 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (model.in_cache(c, p)) return 0;
    end
    return 1;
  endfunction

  function automatic void plan_drill();
    int base;
    if (drill_step != DRILL_RESULTS) return;
    drill_step = DRILL_IDLE;
    base = $urandom() % 64;

    // One result, inserted by every cluster
    if (drill_results == 1) begin
      int d;
      d = drill_unit / 2;
      for (int a = 0; a < 64; a++) begin
        logic [8:0] p;
        bit         used;
        p = 9'(d * 64 + (base + a) % 64);
        used = 1;
        for (int c = 0; c < CLUSTERS; c++) begin
          if (model.cfg_on[c] && !model.pred_used(c, p)) used = 0;
        end
        if (used && drill_free(p) && model.burst_ok(d, 1)) begin
          plan_one(drill_unit, p);
          return;
        end
      end
      return;
    end

    // Two own results per cluster, with different predictor counters
    for (int d = 0; d < CLUSTERS; d++) begin
      int found;
      if (!model.cfg_on[d] || !model.burst_ok(d, 2) || model.wb_size(d) + 2 > WB_HIGH - 2) continue;
      found = 0;
      for (int a = 0; a < 64 && found < 2; a++) begin
        logic [8:0] p;
        p = 9'(d * 64 + (base + a) % 64);
        if (!model.pred_used(d, p) || !drill_free(p)) continue;
        if (found == 1 && pred_index(p) == pred_index(drill_new[d][0])) continue;
        drill_new[d][found] = p;
        found++;
      end
      if (found == 2) begin
        plan_one(2 * d, drill_new[d][0]);
        plan_one(2 * d + 1, drill_new[d][1]);
      end
    end
  endfunction

  function automatic void build_drill(int c);
    if (drill_step != DRILL_LOOKUP) return;
    for (int q = 0; q < 4; q++) begin
      int p;
      p = -1;
      if (drill_miss[c][q]) begin
        p = pick_miss(c, (c + drill_phase + 3 * (q / 2)) % CLUSTERS, 0);
      end else begin
        int e;
        e = drill_entry[c][q];
        if (drill_fresh[c][q] >= 0) e = model.cache_lookup(c, drill_new[c][drill_fresh[c][q]]);
        if (e >= 0 && model.rc_valid[c][e] && read_ok(c, model.rc_tag[c][e]) &&
            !model.in_broadcast(model.rc_tag[c][e]) && !planned(model.rc_tag[c][e])) begin
          p = int'(model.rc_tag[c][e]);
          drill_probes += int'(drill_hint[c][q] == 2'b00);
          drill_fresh_hits += int'(drill_fresh[c][q] >= 0);
        end
      end
      if (p < 0) continue;
      b_slot[q / 2] = 1;
      set_source(q, p, drill_miss[c][q] ? 2'b00 : drill_hint[c][q]);
    end
  endfunction

  // DISTANCE TRAFFIC
  // Every cluster issues both slots in every cycle. Slot 0 reads hinted the
  // result of the group two ahead in its own cluster (S-T = -8) and of the
  // group three ahead in another cluster (-7), so each group is a one-cycle
  // producer of the groups behind it and chains run at their shortest
  // distance. Slot 1 reads unhinted at -1, 0 and later. Stall events and
  // probes replace some of these sources.

  // Offset from the own slice of the first slice a source looks at: the
  // own one in a third of the cycles. The same offset for every cluster
  // spreads their misses over all slices.
  function automatic int start_slice(int c);
    return (cyc % 3 == 0) ? 0 : 1 + int'((cyc / 3) % (CLUSTERS - 1));
  endfunction

  // Around a stall event the 0 and later readers of a cluster take the own
  // slice and the others in turn, every second cycle, so that every class
  // of reader meets the event's stall cycles whatever the seed
  function automatic int reader_slice(int c, bit later);
    if (!steer_on) return start_slice(c);
    return ((cyc / 2 + c + int'(later)) % 2 == 0) ? 0 : 1 + int'((cyc / 3) % (CLUSTERS - 1));
  endfunction

  function automatic bit take_own1(int q, int c, bit hinted = 0);
    for (int u = 2 * c; u <= 2 * c + 1; u++) begin
      if (!plan_v[u] || !readable_slice(c) || booked_later(plan_t[u])) continue;
      if (hinted) begin
        probe_source(q, plan_t[u], cyc + 1, ROLE_OUT_OWN1);
      end else begin
        set_plain(q, plan_t[u], ROLE_OWN1, cyc + 1);
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic bit zero_ok(int r);
    logic [8:0] p;
    p = model.bc_t[r];
    return model.bc_v[r] && readable_slice(r / 2) && !planned(p) && !booked_later(p) && model.reg_written_at[p] == cyc;
  endfunction

  function automatic bit take_zero(int q, int c, bit hinted = 0);
    int first;
    first = reader_slice(c, 0);
    for (int i = 0; i < UNITS; i++) begin
      int r;
      r = (2 * (c + first) + 5 * i) % UNITS;

      // Both own units first when the own slice is asked for
      if (steer_on && first == 0 && i < 2) r = 2 * c + i;
      if (!zero_ok(r)) continue;
      if (hinted) probe_source(q, model.bc_t[r], cyc, ROLE_OUT_ZERO);
      else set_plain(q, model.bc_t[r], ROLE_ZERO, cyc);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit take_later(int q, int c, bit hinted = 0);
    for (int i = 0; i < 16; i++) begin
      longint t;
      int     slot;
      t = cyc - 1 - (cyc + 3 * c + i) % 16;
      slot = int'(t % 64);
      if (t < 0 || past_cycle[slot] != t) continue;
      for (int n = 0; n < UNITS; n++) begin
        int         r;
        logic [8:0] p;
        r = (2 * (c + reader_slice(c, 1)) + n) % UNITS;
        p = past_t[slot][r];
        if (!past_v[slot][r] || !readable_slice(r / 2) || planned(p) || booked_later(p) || model.reg_written_at[p] != t) continue;
        if (r / 2 == steer_slice) continue;
        if (hinted) probe_source(q, p, t, ROLE_OUT_LATER);
        else set_plain(q, p, ROLE_LATER, t);
        return 1;
      end
    end
    return 0;
  endfunction

  // A hinted source on a result that has arrived or arrives next cycle,
  // outside the capture distances
  function automatic void probe_source(int q, logic [8:0] p, longint t, int role);
    rf_booking b;
    b = new(t, 2 * int'(p[8:6]), p);
    set_hinted(q, b, role, 1);
    if (model.accepted_cycles > hint_seq[p]) hint_seq[p] = model.accepted_cycles;
  endfunction

  // Hinted reads outside the capture distances, each a deliberate break of
  // rule R7 whose outcome the rule states
  function automatic bit take_outside(int q, int c);
    case (int'((cyc + c) % 5))
      0: begin
        for (int i = 1; i < CLUSTERS; i++) begin
          rf_booking b;
          b = book_producer(stage_now((c + i) % CLUSTERS, 1, 0), 0);

          // The register's previous result must not reach the broadcast at the capture
          if (!promised(b) || (promised(b.previous) && b.previous.seq >= b.seq - 2)) continue;
          if (!read_hinted(b, model.accepted_cycles)) continue;
          set_hinted(q, b, ROLE_OUT_OTHER8, 1);
          return 1;
        end
      end
      1: return take_own1(q, c, 1);
      2: return take_zero(q, c, 1);
      3: return take_later(q, c, 1);
      default: begin
        for (int i = 0; i < CLUSTERS; i++) begin
          rf_booking b;
          b = book_producer(stage_now((c + i) % CLUSTERS, 3 + int'((cyc + i) % 5), 0), 0);
          if (!read_hinted(b, model.accepted_cycles)) continue;
          set_hinted(q, b, ROLE_OUT_WINDOW, 1);
          return 1;
        end
      end
    endcase
    return 0;
  endfunction

  function automatic void take_miss(int q, int c, int d);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int p;
      p = pick_miss(c, d, 0);
      for (int o = 0; o < 4 && p >= 0; o++) begin
        if (o != q && b_src[o] && b_tag[o] == 9'(p)) p = -1;
      end
      if (p >= 0) begin
        set_plain(q, 9'(p), ROLE_NONE, -1);
        return;
      end
    end
  endfunction

  // In a cycle with stall high the group is refused. Its hinted reads name
  // the producers as they stand, which the same stall holds, so the next
  // accepted group of the cluster must find the same producer two ahead.
  function automatic void build_dist(int c, bit refused);
    bit        excess_now;
    bit        hot_now;
    int        seq;
    rf_group   producer;
    rf_booking b;
    seq = model.accepted_cycles;
    excess_now = !refused && excess_left > 0 && c == excess_cluster;
    hot_now    = !refused && hot_left > 0 && c < hot_clusters;
    if (!refused && gaps_on && !excess_now && !hot_now && (cyc * 7 + c * 3) % 11 == 0) begin
      refused_producer[c] = null;
      return;
    end
    b_slot[0] = 1;
    b_slot[1] = 1;

    // Producer reads
    producer = stage_now(c, 1, refused);
    b = book_producer(producer, tight_on && seq % 3 == c % 3);
    if (read_hinted(b, seq)) set_hinted(0, b, ROLE_OWN8);
    else void'(take_zero(0, c));
    if (refused && b_hint[0] == 2'b10) begin
      refused_producer[c] = producer;
      refused_hinted++;
    end else if (!refused && present(refused_producer[c])) begin
      if (producer == refused_producer[c]) replanned++;
      else bench_fail("distance", $sformatf("cycle %0d: cluster %0d finds another producer two ahead after a refused select", cyc, c));
      refused_producer[c] = null;
    end
    if (excess_now) begin
      take_miss(1, c, (c + 1) % CLUSTERS);
    end else begin
      for (int i = 0; i < CLUSTERS; i++) begin
        int d;
        d = (c + start_slice(c) + i) % CLUSTERS;
        if (d == c && !own7_on) continue;
        b = book_producer(stage_now(d, 2, refused), 0);
        if (read_hinted(b, seq)) begin
          set_hinted(1, b, ROLE_ANY7);
          break;
        end
      end
    end

    // Second slot
    if (excess_now) begin
      take_miss(2, c, (c + 2) % CLUSTERS);
      take_miss(3, c, (c + 3) % CLUSTERS);
    end else if (hot_now) begin
      take_miss(2, c, hot_slice);
      take_miss(3, c, hot_slice);
    end else begin
      if ((cyc + c) % 2 == 0) begin
        if (!take_own1(2, c)) void'(take_zero(2, c));
      end else begin
        void'(take_zero(2, c));
      end
      if (refused || !outside_on || !take_outside(3, c)) void'(take_later(3, c));
    end
  endfunction

  // CORE RESET WITH HINTED GROUPS IN FLIGHT
  // The cluster issues a group in every cycle, both slots with no valid
  // source. The group that takes number 0 reads its producer's result with
  // hint 2'b10 on all four sources, and the reset follows. The first group
  // after the reset takes number 0 again and stands in O5 when the dropped
  // capture would have run, while that register is written in every cycle
  // around, so a capture left in the tag pipeline would change its operands.
  function automatic void build_drop(int c);
    rf_booking b;
    if (c != drop_cluster || (drop_phase != 1 && drop_phase != 3)) return;
    if (drop_phase == 3) begin
      if (drop_release < 0) drop_release = cyc;
      if (drop_groups == 10) begin
        drop_phase = 0;
        return;
      end
      drop_groups++;
    end
    b_slot[0] = 1;
    b_slot[1] = 1;
    if (drop_phase == 3) return;
    drop_fill++;
    if (drop_fill < 4 || model.group_count[c] % 16 != 0) return;
    b = book_producer(stage_now(c, 1, 0), 0);
    if (!read_hinted(b, model.accepted_cycles)) return;
    for (int q = 0; q < 4; q++) set_hinted(q, b, ROLE_OWN8);
    drop_tag      = b.tag;
    drop_armed_at = cyc;
    drop_phase    = 2;
  endfunction

  function automatic void plan_drop();
    longint t;
    if (drop_phase != 3 || drop_release < 0) return;
    t = cyc + 1 - drop_release;
    if (t < 3 || t > 8) return;
    if (!write_ok(drop_tag)) bench_fail("bench", $sformatf("cycle %0d: register %0d cannot be written after the reset", cyc + 1, drop_tag));
    plan_one(2 * drop_cluster, drop_tag);
  endfunction

  // Cluster c has lost its cache: one register its cache still holds and
  // two certain misses make three misses, so a hit would show as a missing
  // stall
  function automatic void cold_sources(int c);
    int p;
    if (!cold_on || c != cold_cluster || cyc % 3 != 0) return;
    p = -1;
    for (int e = 0; e < RC_ENTRIES && p < 0; e++) begin
      logic [8:0] t;
      t = model.rc_tag[c][e];
      if (model.rc_valid[c][e] && read_ok(c, t) && model.reg_readable[t] && !model.in_broadcast(t) && !planned(t)) p = int'(t);
    end
    if (p < 0) return;
    clear_group();
    b_slot[0] = 1;
    b_slot[1] = 1;
    set_source(0, p, 2'b00);
    take_miss(1, c, (c + 1) % CLUSTERS);
    take_miss(2, c, (c + 2) % CLUSTERS);
    cold_groups += int'(b_src[1] && b_src[2]);
  endfunction

  // PREDICTOR TRAINED AT A CORE RESET
  // In the first cycle that accepts after a core reset, each cluster reads a
  // register with hint 2'b01, which takes its counter from 2 to 1 at the end
  // of the CR cycle. The own slice then writes another register of that
  // counter, broadcast in the fourth cycle after the reset, while the copy of
  // pred_enable still holds its reset value of 1, so the result is not
  // inserted. A later read of it misses beside two certain misses, so a
  // wrong insertion shows as a missing stall.
  function automatic void plan_train();
    if (!train_on || model.last_reset) return;
    train_step++;
    if (train_step == 1) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        int d;
        d = (c + 1) % CLUSTERS;
        train_read[c]  = '1;
        train_write[c] = '1;
        for (int k = 0; k < 64 && train_read[c] == '1; k++) begin
          logic [8:0] written;
          logic [8:0] read;
          written = 9'(c * 64 + k);
          read    = 9'(d * 64) | 9'((k ^ (c * 8) ^ (d * 8)) % 64);
          if (pred_index(read) != pred_index(written)) bench_fail("bench", "training registers of different counters");
          if (!write_ok(written)) continue;
          if (!read_ok(c, read) || planned(read) || model.in_broadcast(read)) continue;
          train_read[c]  = read;
          train_write[c] = written;
        end
        if (train_read[c] == '1) bench_fail("bench", $sformatf("no training registers for cluster %0d after the reset", c));
      end
    end else if (train_step == 2) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (train_write[c] != '1) plan_one(2 * c, train_write[c]);
      end
    end
  endfunction

  function automatic void train_sources(int c);
    if (!train_on || train_write[c] == '1) return;
    if (train_step == 1) begin
      b_slot[0] = 1;
      set_source(0, int'(train_read[c]), 2'b01);
    end else if (train_step == 7) begin
      b_slot[0] = 1;
      b_slot[1] = 1;
      set_source(0, int'(train_write[c]), 2'b00);
      take_miss(1, c, (c + 1) % CLUSTERS);
      take_miss(2, c, (c + 2) % CLUSTERS);
      if (b_src[1] && b_src[2] && model.pred[c][pred_index(train_write[c])] < 2'd2 &&
          !model.in_cache(c, train_write[c])) begin
        train_groups++;
      end
    end
  endfunction

  task automatic train_at_reset();
    int saved_mode;
    saved_mode = mode;
    drain();
    mode        = MODE_NONE;
    issue_mask  = '1;
    result_mask = '1;
    core_reset_assert();
    train_step = 0;
    train_on   = 1;
    wait_cycles(4);
    core_reset_release();
    while (train_step < 12) @(posedge clk);
    train_on = 0;
    mode     = saved_mode;
    drain();
  endtask

  // Groups of this cycle: what they read unhinted and which counters they train
  function automatic void note_built(int c);

    // Hint 2'b10 on a source that is not valid asks for nothing (RV-9)
    if ((mode == MODE_DIST || hint_pct > 0) && cyc % 2 == 0) begin
      for (int q = 0; q < 4; q++) begin
        if (b_slot[q / 2] && !b_src[q]) begin
          b_hint[q] = 2'b10;
          invalid_hinted++;
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (!b_slot[q / 2] || !b_src[q]) continue;
      if (b_hint[q] != 2'b10) built_plain[b_tag[q]] = 1;
      if (trains(b_hint[q])) built_train[pred_index(b_tag[q])] = 1;
    end
    for (int q = 0; q < 4; q++) begin
      model.next_role[c][q]   = (b_slot[q / 2] && b_src[q]) ? b_role[q] : ROLE_NONE;
      model.next_target[c][q] = b_target[q];
      model.next_exempt[c][q] = b_exempt[q];
      model.next_booking[c][q] = b_booking[q];
    end
  endfunction

  // Operations presented during a stall, which the block must ignore
  function automatic void stray_group();
    for (int k = 0; k < 2; k++) b_slot[k] = chance(70);
    for (int q = 0; q < 4; q++) begin
      b_src[q]  = chance(80);
      b_tag[q]  = 9'($urandom());
      b_hint[q] = 2'($urandom());
    end
  endfunction

  function automatic void build_sel(logic stall_seen, output logic [11:0] sv, output logic [23:0] ssv,
                                    output logic [215:0] stag, output logic [47:0] shint);
    sv    = '0;
    ssv   = '0;
    stag  = '0;
    shint = '0;
    for (int d = 0; d < CLUSTERS; d++) miss_budget[d] = 2;
    for (int p = 0; p < REGS; p++) built_plain[p] = 0;
    for (int i = 0; i < 64; i++) built_train[i] = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < 4; q++) begin
        model.next_role[c][q]   = ROLE_NONE;
        model.next_target[c][q] = -1;
        model.next_exempt[c][q] = 0;
        model.next_booking[c][q] = null;
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      bit stray;
      clear_group();
      stray = stall_seen || model.last_reset;
      if (stray && mode == MODE_DIST && !model.last_reset && issue_mask[c]) begin
        build_dist(c, 1);
      end else if (stray) begin
        if (!stray_on_stall) continue;
        stray_group();
      end else begin
        if (probe_on) begin
          probe_group(c);
        end else if (!issue_mask[c] || quiet_mask[c] || !model.cfg_on[c] ||
                     (!model.sched_on[c] && !model.race_select[c])) begin
          continue;
        end else begin
          case (mode)
            MODE_FULL:   build_full(c);
            MODE_RANDOM: build_random(c);
            MODE_BURST:  build_random(c);
            MODE_DRILL:  build_drill(c);
            MODE_DIST:   build_dist(c, 0);
            MODE_DROP:   build_drop(c);
            default: ;
          endcase
          stale_source(c);
          ghost_sources(c);
          cold_sources(c);
          train_sources(c);
        end
        fix_hints(c);

        // Around the cache's update, no unhinted source of the cluster may
        // depend on whether it still hits
        if (rc_window_on && c == rc_window_cluster) begin
          for (int q = 0; q < 4; q++) begin
            if (b_src[q] && b_hint[q] != 2'b10 && model.in_cache(c, b_tag[q])) b_src[q] = 0;
          end
        end
        note_built(c);
      end
      for (int k = 0; k < 2; k++) begin
        int s;
        s = 2 * c + k;
        sv[s] = b_slot[k];
        for (int o = 0; o < 2; o++) begin
          int j;
          int q;
          j = 2 * s + o;
          q = 2 * k + o;
          ssv[j]           = b_slot[k] && b_src[q];
          stag[9 * j +: 9] = b_tag[q];
          shint[2 * j +: 2] = b_hint[q];
        end
      end
    end
    if (drill_step == DRILL_LOOKUP && !stall_seen && !model.last_reset) drill_step = DRILL_IDLE;
    if (!stall_seen && !model.last_reset) begin
      if (excess_left > 0) excess_left--;
      hot_left = 0;
    end
  endfunction

  // CORE CYCLE
  // Runs at the falling edge: outputs of the cycle are compared, then the
  // inputs of the cycle are chosen and driven for the next rising edge.
  task automatic core_cycle();
    logic          stall_seen;
    logic [11:0]   valid_seen;
    logic [1535:0] data_seen;
    logic [11:0]   sv;
    logic [23:0]   ssv;
    logic [215:0]  stag;
    logic [47:0]   shint;

    stall_seen = stall;
    valid_seen = opnd_valid;
    data_seen  = opnd_data;
    if (checks_on) check_outputs(stall_seen, valid_seen, data_seen);
    record_counters();
    seen_valid = valid_seen;
    seen_data  = data_seen;
    for (int c = 0; c < CLUSTERS; c++) begin
      rf_group g;
      g = model.delivered(c);
      seen_group[c] = g;
    end

    rst_n = rst_level;
    for (int r = 0; r < UNITS; r++) begin
      drive_rv[r]          = plan_v[r];
      if (plan_v[r]) begin
        drive_rt[9 * r +: 9]   = plan_t[r];
        drive_rd[64 * r +: 64] = plan_d[r];
      end else if (!hold_invalid_results) begin
        drive_rt[9 * r +: 9]   = 9'($urandom());
        drive_rd[64 * r +: 64] = random_word();
      end
    end
    replay_own7(stall_seen);
    model.begin_cycle(stall_seen, rst_level, drive_rv, drive_rt, drive_rd);
    if (model.last_cycle != cyc) bench_fail("bench", $sformatf("cycle %0d: model counts cycle %0d", cyc, model.last_cycle));
    past_cycle[cyc % 64] = cyc;
    for (int r = 0; r < UNITS; r++) begin
      past_v[cyc % 64][r] = model.res_v[r];
      past_t[cyc % 64][r] = model.res_t[r];
      past_d[cyc % 64][r] = model.res_d[r];
    end
    check_full_load();
    plan_results();
    build_sel(stall_seen, sv, ssv, stag, shint);
    model.accept(stall_seen, sv, ssv, stag, shint);
    observe(stall_seen, sv);

    res_valid     = drive_rv;
    res_tag       = drive_rt;
    res_data      = drive_rd;
    sel_valid     = sv;
    sel_src_valid = ssv;
    sel_src_tag   = stag;
    sel_src_hint  = shint;
    cyc++;
    if (cyc > max_cycles) begin
      bench_fail("watchdog", $sformatf("run exceeds %0d cycles", max_cycles));
      finish_bench();
    end
  endtask

  // RING DRIVER
  // Ring bit i is the bit that leaves on cfg_out after i shifts: partition 5
  // holds bits 0 to 63, partition 0 bits 320 to 383, the top bits 384 to 405.
  function automatic int part_base(int c);
    return (5 - c) * 64;
  endfunction

  function automatic logic [RING_BITS-1:0] ring_config(bit [5:0] enables, bit [5:0] rc, bit [5:0] pr);
    logic [RING_BITS-1:0] v;
    for (int i = 0; i < RING_BITS; i++) v[i] = $urandom() % 2;
    v[384 +: 6] = enables;
    for (int c = 0; c < CLUSTERS; c++) begin
      v[part_base(c)]     = rc[c];
      v[part_base(c) + 1] = pr[c];
    end
    return v;
  endfunction

  task automatic cfg_step(bit shift_bit, bit update_bit, bit capture_bit, bit data_bit, output bit out_bit);
    @(negedge cfg_clk);
    out_bit     = cfg_out;
    cfg_shift   = shift_bit;
    cfg_update  = update_bit;
    cfg_capture = capture_bit;
    cfg_in      = data_bit;
  endtask

  task automatic ring_shift(logic [RING_BITS-1:0] data, output logic [RING_BITS-1:0] seen);
    bit b;
    for (int i = 0; i < RING_BITS; i++) begin
      cfg_step(1, 0, 0, data[i], b);
      seen[i] = b;
    end
    cfg_step(0, 0, 0, 0, b);
    ring_now   = data;
    ring_known = '1;
  endtask

  // One update, with the results of the clusters in stop_mask ending on the
  // cfg_clk edge before it
  task automatic ring_update(bit [5:0] stop_mask);
    bit b;
    @(negedge cfg_clk);
    result_mask = result_mask & ~stop_mask;
    cfg_shift   = 0;
    cfg_capture = 0;
    cfg_update  = 1;
    cfg_step(0, 0, 0, 0, b);
    cfg_step(0, 0, 0, 0, b);
  endtask

  task automatic ring_capture();
    bit b;
    @(negedge cfg_clk);
    cfg_shift   = 0;
    cfg_update  = 0;
    cfg_capture = 1;
    for (int c = 0; c < CLUSTERS; c++) cap_on[c] = status_expect[c];
    hist.delete();
    hist_ns.delete();
    request_ns = $realtime + CFG_PERIOD_NS / 2.0;
    rec_left = 80;
    repeat (4) cfg_step(0, 0, 0, 0, b);
  endtask

  // The core side takes its snapshot well within one cfg_clk period of the
  // edge that takes the request, so a snapshot of a later cycle, such as one
  // taken when the acknowledge returns, is wrong
  function automatic bit in_snapshot_window(int k);
    return hist_ns[k] > request_ns && hist_ns[k] <= request_ns + CFG_PERIOD_NS;
  endfunction

  function automatic string late_match(int late);
    if (late < 0) return "";
    return $sformatf(", which the model holds %.2f ns after the request edge, outside one cfg_clk period", hist_ns[late] - request_ns);
  endfunction

  function automatic void check_capture(logic [RING_BITS-1:0] seen, logic [RING_BITS-1:0] prior,
                                        logic [RING_BITS-1:0] known);
    logic [21:0] top;
    int          match;
    int          late;
    top = seen[384 +: 22];
    captures_checked++;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (top[c] !== cap_on[c]) begin
        bench_fail("ring", $sformatf("capture %0d: enabled status of cluster %0d reads %b, expected %b",
                                     captures_checked, c, top[c], cap_on[c]));
      end
    end
    match = -1;
    late  = -1;
    for (int k = 0; k < hist.size(); k++) begin
      if (hist[k].cont != top[21:6]) continue;
      if (in_snapshot_window(k)) match = k;
      else if (late < 0) late = k;
    end
    if (hist.size() == 0) begin
      bench_fail("ring", $sformatf("capture %0d: no counter history recorded", captures_checked));
      return;
    end
    if (match < 0) begin
      bench_fail("ring", $sformatf("capture %0d: contention counter reads %0d, model %0d to %0d over the capture window%s",
                                   captures_checked, top[21:6], hist[0].cont, hist[hist.size() - 1].cont, late_match(late)));
    end else begin
      cap_cont   = top[21:6];
      cap_cycle  = hist[match].cycle;
      cap_stalls = hist[match].stalls;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [63:0] segment;
      segment = seen[part_base(c) +: 64];
      if (cap_on[c]) begin
        match = -1;
        late  = -1;
        for (int k = 0; k < hist.size(); k++) begin
          if (hist[k].part[c] != segment) continue;
          if (in_snapshot_window(k)) match = k;
          else if (late < 0) late = k;
        end
        if (match < 0) begin
          logic [63:0] first;
          logic [63:0] last;
          first = hist[0].part[c];
          last  = hist[hist.size() - 1].part[c];
          bench_fail("ring", $sformatf("capture %0d: partition %0d reads hits %0d bypass %0d misses %0d stall_req %0d; model from %0d/%0d/%0d/%0d to %0d/%0d/%0d/%0d%s",
                                       captures_checked, c, segment[15:0], segment[31:16], segment[47:32], segment[63:48],
                                       first[15:0], first[31:16], first[47:32], first[63:48],
                                       last[15:0], last[31:16], last[47:32], last[63:48], late_match(late)));
        end else begin
          cap_part[c] = hist[match].part[c];
        end
      end else begin
        for (int i = 0; i < 64; i++) begin
          if (known[part_base(c) + i] && segment[i] !== prior[part_base(c) + i]) begin
            bench_fail("ring", $sformatf("capture %0d: disabled partition %0d changed ring bit %0d", captures_checked, c, i));
            break;
          end
        end
      end
    end
  endfunction

  task automatic readback(logic [RING_BITS-1:0] next_content);
    logic [RING_BITS-1:0] prior;
    logic [RING_BITS-1:0] known;
    logic [RING_BITS-1:0] seen;
    prior = ring_now;
    known  = ring_known;
    ring_capture();
    ring_shift(next_content, seen);
    check_capture(seen, prior, known);
  endtask

  // Ring reset alone, held for a few cfg_clk cycles. Its synchronizer
  // releases the ring two edges after cfg_rst_n rises, and the third edge
  // carries the ring's own update, so the task returns in time for an access
  // on the fourth edge, the first one free after the reset. With 'shifting'
  // set, cfg_shift and cfg_in stay high up to the second edge, which the ring
  // must ignore.
  task automatic ring_reset_pulse(bit shifting);
    @(negedge cfg_clk);
    cfg_rst_n   = 0;
    cfg_shift   = shifting;
    cfg_update  = 0;
    cfg_capture = 0;
    cfg_in      = shifting;
    for (int c = 0; c < CLUSTERS; c++) status_expect[c] = 1;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1;
    repeat (2) @(negedge cfg_clk);
    cfg_shift = 0;
    cfg_in    = 0;
    ring_known = '0;
  endtask

  // FIELD STEPS
  // A partition takes its fields at the fourth core edge after the ring
  // edge that changes its toggle, and the model switches there, so traffic
  // runs through the update. Each pair of shifts moves the next two bits of
  // every segment into its write fields, which steps through the settings of
  // a readback without shifting the whole ring again.
  localparam int FIELD_STEPS = 4;

  function automatic logic [RING_BITS-1:0] stepped_config(bit [5:0] rc [FIELD_STEPS + 1], bit [5:0] pr [FIELD_STEPS + 1]);
    logic [RING_BITS-1:0] v;
    v = ring_config('1, rc[0], pr[0]);
    for (int i = 0; i < 6 + 2 * FIELD_STEPS; i++) v[384 + i] = 1'b1;
    for (int k = 1; k <= FIELD_STEPS; k++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        v[part_base(c) + 2 * k]     = rc[k][c];
        v[part_base(c) + 2 * k + 1] = pr[k][c];
      end
    end
    return v;
  endfunction

  task automatic update_on_time();
    bit b;
    @(negedge cfg_clk);
    cfg_shift   = 0;
    cfg_capture = 0;
    cfg_update  = 1;
    @(posedge cfg_clk);
    repeat (4) @(posedge clk);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (model.cfg_on[c]) model.set_fields(c, ring_now[part_base(c)], ring_now[part_base(c) + 1]);
    end
    cfg_step(0, 0, 0, 0, b);
    cfg_step(0, 0, 0, 0, b);
  endtask

  task automatic field_step();
    bit b;
    cfg_step(1, 0, 0, 1, b);
    cfg_step(1, 0, 0, 1, b);
    cfg_step(0, 0, 0, 0, b);
    ring_now   = {2'b11, ring_now[RING_BITS-1:2]};
    ring_known = {2'b11, ring_known[RING_BITS-1:2]};
    update_on_time();
    field_steps++;
  endtask

  // CONFIGURATION EVENTS
  // The core takes a ring update a few core cycles after the cfg_clk edge, at
  // a cycle the bench cannot know exactly. Around it the affected clusters
  // select nothing and no results are broadcast, so the caches end in the same
  // state whichever cycle it was.
  task automatic settle(bit [5:0] mask);
    int calm;
    await_bookings();
    quiet_results = 1;
    quiet_mask    = quiet_mask | mask;
    calm = 0;
    while (calm < 3) begin
      bit busy;
      @(posedge clk);
      busy = !model.broadcast_empty();
      for (int c = 0; c < CLUSTERS; c++) begin
        if (mask[c] && model.sel_busy(c)) busy = 1;
      end
      calm = busy ? 0 : calm + 1;
    end
  endtask

  task automatic resume(bit [5:0] mask);
    hints_paused  = 0;
    quiet_results = 0;
    quiet_mask    = quiet_mask & ~mask;
  endtask

  task automatic update_fields(bit [5:0] mask, bit [5:0] rc, bit [5:0] pr);
    settle(mask);
    ring_update('0);
    wait_cycles(24);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (mask[c]) model.set_fields(c, rc[c], pr[c]);
    end
    resume(mask);
  endtask

  // Rule R6: stop selecting, wait for the last operands, stop reads of the
  // slice and then update, with the cluster's results running up to the edge
  // before the update
  task automatic disable_clusters(bit [5:0] mask, bit boost);
    issue_mask = issue_mask & ~mask;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      while (model.cluster_busy(c)) @(posedge clk);
    end
    if (boost) begin
      for (int c = 0; c < CLUSTERS; c++) if (mask[c]) slice_boost[c] = 6;
      wait_cycles(6);
    end
    read_mask = read_mask & ~mask;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      while (model.reads_pending_for_slice(c)) @(posedge clk);
    end
    ring_update(mask);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      status_expect[c] = 0;
      for (int k = 0; k < model.wb_size(c); k++) begin
        for (int e = 0; e < CLUSTERS; e++) prefer_read[e].push(model.wb_tag(c, k));
      end
      model.cluster_off(c);
    end
  endtask

  // Fields written while a partition is stopped take effect when its gate
  // opens, together with those of running partitions in 'fields'
  task automatic enable_clusters(bit [5:0] mask, bit [5:0] fields = '0, bit [5:0] rc = '1, bit [5:0] pr = '1);
    settle(mask | fields);
    ring_update('0);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (mask[c]) status_expect[c] = 1;
    end
    wait_cycles(24);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (mask[c]) model.cluster_on(c);
      if (mask[c] || fields[c]) model.set_fields(c, rc[c], pr[c]);
    end
    resume(mask | fields);
  endtask

  // A disable written while the scheduler still selects the cluster. The top
  // must finish every accepted operation before it stops the cluster, so
  // only the selection part of rule R6 is waived, and only in this window.
  task automatic race_disable(int c, int cycles);
    int     saved_pct;
    longint raced;
    read_mask[c] = 0;
    for (int k = 0; k < model.wb_size(c); k++) begin
      for (int e = 0; e < CLUSTERS; e++) prefer_read[e].push(model.wb_tag(c, k));
    end
    while (model.reads_pending_for_slice(c)) @(posedge clk);
    saved_pct = issue_pct;
    issue_pct = 100;
    model.race_select[c] = 1;
    model.sched_on[c]    = 0;
    ring_update('0);
    status_expect[c] = 0;
    race_open += model.open_captures(c);
    raced = model.race_accepted;
    wait_cycles(cycles);
    issue_mask[c]  = 0;
    result_mask[c] = 0;
    model.race_select[c] = 0;
    issue_pct = saved_pct;
    require(model.race_accepted - raced, cycles / 4, "groups selected after the disable");
    while (model.cluster_busy(c) || model.wb_size(c) != 0 || results_due(c)) @(posedge clk);
    model.cluster_off(c);

    // The gate closes in these cycles, while the other clusters capture
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      for (int e = 0; e < CLUSTERS; e++) begin
        if (e != c && model.open_captures(e) > 0) begin
          gate_open_cycles++;
          break;
        end
      end
    end
  endtask

  // Results of cluster c planned or promised
  function automatic bit results_due(int c);
    if (plan_v[2 * c] || plan_v[2 * c + 1]) return 1;
    foreach (bookings[k]) begin
      if (bookings[k].unit / 2 == c) return 1;
    end
    return 0;
  endfunction

  // After the ring reads a cluster back as enabled, the scheduler may use it
  function automatic void release_clusters(bit [5:0] mask);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      if (!cap_on[c]) bench_fail("bench", $sformatf("cluster %0d released before the ring reads it as enabled", c));
      model.sched_on[c]  = 1;
      model.slice_off[c] = 0;
    end
    issue_mask  = issue_mask | mask;
    read_mask   = read_mask | mask;
    result_mask = result_mask | mask;
  endfunction

  // Registers held in the caches of the given clusters become the planner's
  // first choice for rewriting and those clusters' first choice for reading
  function automatic void mark_stale(bit [5:0] mask);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      for (int e = 0; e < RC_ENTRIES; e++) begin
        if (model.rc_valid[c][e]) begin
          prefer_write.push_back(model.rc_tag[c][e]);
          prefer_read[c].push(model.rc_tag[c][e]);
        end
      end
    end
  endfunction

  // Results broadcast since a cycle, which disabled clusters may have taken
  // into their caches before their clocks stopped
  function automatic void mark_recent(bit [5:0] mask, longint since);
    for (int p = 0; p < REGS; p++) begin
      if (model.reg_written_at[p] < since || !model.reg_readable[p]) continue;
      prefer_write.push_back(9'(p));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (mask[c]) prefer_read[c].push(9'(p));
      end
    end
  endfunction

  // Core reset alone: no results in the cycle in which rst_n falls, stray
  // operations and results while it is held, traffic from the first cycle
  // that accepts again
  task automatic core_reset_assert();
    bit [5:0] saved;
    saved       = issue_mask;
    issue_mask  = '0;
    quiet_results = 1;
    wait_cycles(1);
    rst_level = 0;
    stray_in_reset = 1;
    stray_on_stall = 1;
    quiet_results = 0;
    issue_mask = saved;
  endtask

  task automatic core_reset_release();
    longint release_at;
    rst_level = 1;
    release_at = cyc;
    while (model.in_reset() || cyc < release_at + 2) @(posedge clk);
    stray_in_reset = 0;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
  endtask

  // The reset falls two cycles after the hinted group is accepted, while its
  // tags stand in the second stage of the tag pipeline
  task automatic drop_in_reset(int c);
    bit [5:0] saved_issue;
    bit [5:0] saved_result;
    int       saved_mode;
    saved_issue  = issue_mask;
    saved_result = result_mask;
    saved_mode   = mode;
    drain();
    mode          = MODE_DROP;
    drop_cluster  = c;
    drop_fill     = 0;
    drop_groups   = 0;
    drop_release  = -1;
    drop_armed_at = -1;
    issue_mask    = 6'(1 << c);
    result_mask   = 6'(1 << c);
    drop_phase    = 1;
    while (drop_phase == 1) @(posedge clk);
    core_reset_assert();
    drop_phase = 3;
    wait_cycles(4);
    core_reset_release();
    while (drop_phase != 0) @(posedge clk);
    drops_checked += int'(reset_began == drop_armed_at + 2);
    mode        = saved_mode;
    issue_mask  = saved_issue;
    result_mask = saved_result;
    drain();
  endtask

  // A capture pending at a core reset is dropped, so every segment keeps the
  // bits it held before the capture, the top's included. With lead 0 the
  // caller has asserted the core reset and the capture is issued during it.
  // With lead 1 or 2 rst_n falls on the first or second falling core edge
  // after the ring edge that takes the capture, before the core side can
  // answer it. The core reset holds until the shift has begun.
  task automatic capture_in_core_reset(int lead, logic [RING_BITS-1:0] prior, logic [RING_BITS-1:0] known,
                                       logic [RING_BITS-1:0] next_content);
    logic [RING_BITS-1:0] seen;
    logic [21:0]          top_seen;
    logic [21:0]          top_prior;
    bit [5:0]             saved;
    longint               issued_at;
    string                timing;
    bit                   b;
    if (lead == 0) timing = "issued during a core reset";
    else if (lead == 1) timing = "issued 1 core cycle before rst_n falls";
    else timing = $sformatf("issued %0d core cycles before rst_n falls", lead);
    @(negedge cfg_clk);
    cfg_shift   = 0;
    cfg_update  = 0;
    cfg_capture = 1;
    if (lead > 0) begin
      saved         = issue_mask;
      issue_mask    = '0;
      quiet_results = 1;
      @(posedge cfg_clk);
      issued_at = cyc;
      wait (cyc >= issued_at + lead - 1);
      rst_level      = 0;
      stray_in_reset = 1;
      stray_on_stall = 1;
      quiet_results  = 0;
      issue_mask     = saved;
    end
    repeat (4) cfg_step(0, 0, 0, 0, b);
    fork
      ring_shift(next_content, seen);
      begin
        wait_cycles(40);
        core_reset_release();
      end
    join
    dropped_checked++;

    top_seen  = seen[384 +: 22];
    top_prior = prior[384 +: 22];
    for (int i = 0; i < 22; i++) begin
      if (known[384 + i] && top_seen[i] !== top_prior[i]) begin
        bench_fail("ring", $sformatf("capture %0d %s: top segment reads 22'h%06h, expected 22'h%06h",
                                     dropped_checked, timing, top_seen, top_prior));
        break;
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < 64; i++) begin
        if (known[part_base(c) + i] && seen[part_base(c) + i] !== prior[part_base(c) + i]) begin
          bench_fail("ring", $sformatf("capture %0d %s: partition %0d changed ring bit %0d",
                                       dropped_checked, timing, c, i));
          break;
        end
      end
    end
  endtask

  // Ring contents with a fixed top segment. While every partition runs, top
  // bits whose enable field is not all ones never match a snapshot.
  function automatic logic [RING_BITS-1:0] with_top(logic [RING_BITS-1:0] content, logic [21:0] top);
    content[384 +: 22] = top;
    return content;
  endfunction

  // CACHE DRILL STEPS
  task automatic drill_do(int step);
    drill_step = step;
    while (drill_step != DRILL_IDLE) @(posedge clk);
    @(posedge clk);
  endtask

  function automatic void drill_clear();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < 4; q++) begin
        drill_entry[c][q] = -1;
        drill_fresh[c][q] = -1;
        drill_hint[c][q]  = 2'b00;
        drill_miss[c][q]  = 0;
      end
    end
  endfunction

  task automatic drill_insert(int results, int unit);
    drill_results = results;
    drill_unit    = unit;
    drill_do(DRILL_RESULTS);
  endtask

  function automatic bit drill_full();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int e = 0; e < RC_ENTRIES; e++) begin
        if (!model.rc_valid[c][e]) return 0;
      end
    end
    return 1;
  endfunction

  // Lookups of the chosen entries with one hint, entry e from source
  // (e + rotate) mod 4, so that successive rounds use every source
  task automatic drill_touch(bit [RC_ENTRIES-1:0] pick [CLUSTERS], logic [1:0] hint, int rotate);
    bit [RC_ENTRIES-1:0] left [CLUSTERS];
    bit                  more;
    left = pick;
    more = 1;
    while (more) begin
      more = 0;
      drill_clear();
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int e = 0; e < RC_ENTRIES; e++) begin
          int q;
          q = (e + rotate) % 4;
          if (left[c][e] && drill_entry[c][q] < 0) begin
            drill_entry[c][q] = e;
            drill_hint[c][q]  = hint;
            left[c][e]        = 0;
          end
        end
        if (left[c] != 0) more = 1;
      end
      drill_do(DRILL_LOOKUP);
    end
  endtask

  // Every valid entry of every cache, two a cycle beside two misses
  task automatic drill_probe();
    int entries [CLUSTERS][RC_ENTRIES];
    int count [CLUSTERS];
    int steps;
    steps = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      count[c] = 0;
      for (int e = 0; e < RC_ENTRIES; e++) begin
        if (model.rc_valid[c][e]) begin
          entries[c][count[c]] = e;
          count[c]++;
        end
      end
      if ((count[c] + 1) / 2 > steps) steps = (count[c] + 1) / 2;
    end
    for (int k = 0; k < steps; k++) begin
      drill_clear();
      for (int c = 0; c < CLUSTERS; c++) begin
        drill_miss[c][0] = 1;
        drill_miss[c][2] = 1;
        if (2 * k < count[c]) drill_entry[c][1] = entries[c][2 * k];
        if (2 * k + 1 < count[c]) drill_entry[c][3] = entries[c][2 * k + 1];
      end
      drill_phase++;
      drill_do(DRILL_LOOKUP);
    end
  endtask

  // Use counts of 3 everywhere except entries a and b at 2
  function automatic bit drill_pair_ready(int c, int a, int b);
    for (int e = 0; e < RC_ENTRIES; e++) begin
      if (!model.rc_valid[c][e]) return 0;
      if (model.rc_count[c][e] != ((e == a || e == b) ? 2'd2 : 2'd3)) return 0;
    end
    return 1;
  endfunction

  // One round of the drill on every cluster, with a probe of every entry after each insertion
  task automatic drill_round(int r);
    bit [RC_ENTRIES-1:0] pick [CLUSTERS];
    int                  pair_low [CLUSTERS];
    int                  pair_high [CLUSTERS];

    // Full caches
    for (int n = 0; n < 8 && !drill_full(); n++) drill_insert(2, 0);

    // All counts to 3, then a single insertion ages them to 2
    for (int c = 0; c < CLUSTERS; c++) pick[c] = '1;
    drill_touch(pick, 2'b11, r);
    drill_insert(1, (2 * r + 3) % UNITS);
    drill_probe();

    // Double insertion into the two entries left at 2
    for (int c = 0; c < CLUSTERS; c++) begin
      pair_low[c]  = DRILL_PAIRS[(2 * c + r) % 12][0];
      pair_high[c] = DRILL_PAIRS[(2 * c + r) % 12][1];
      pick[c] = '1;
      pick[c][pair_low[c]]  = 0;
      pick[c][pair_high[c]] = 0;
    end
    drill_touch(pick, 2'b11, r + 1);
    for (int c = 0; c < CLUSTERS; c++) drill_pairs_set += drill_pair_ready(c, pair_low[c], pair_high[c]);
    drill_insert(2, 0);

    // Opposite hints on the new entries in the cycle after their insertion
    drill_clear();
    for (int c = 0; c < CLUSTERS; c++) begin
      drill_fresh[c][r % 4]       = 0;
      drill_hint[c][r % 4]        = 2'b11;
      drill_fresh[c][(r + 1) % 4] = 1;
      drill_hint[c][(r + 1) % 4]  = 2'b01;
    end
    drill_do(DRILL_LOOKUP);
    drill_probe();

    // Single insertion into the entry set to 0
    drill_insert(1, (2 * r + 8) % UNITS);
    drill_probe();
  endtask

  task automatic cache_drill(int rounds);
    int saved_mode;
    saved_mode = mode;
    mode = MODE_DRILL;
    wait_idle();
    wait_cycles(2);
    for (int r = 0; r < rounds; r++) drill_round(r);
    wait_idle();
    mode = saved_mode;
    require(drill_pairs_set, 3 * rounds, "cache victim pairs set up");
    require(drill_fresh_hits, CLUSTERS * rounds, "hints on entries being filled");
    require(drill_probes, 200 * rounds, "cache entries probed");
  endtask

  // RUN FRAMEWORK
  task automatic start_up();
    rst_level = 0;
    rst_n     = 0;
    cfg_rst_n = 0;
    wait_cycles(16);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    wait_cycles(24);
    rst_level = 1;
    while (model.in_reset()) @(posedge clk);
    reset_release_cycle = cyc;
    wait_cycles(24);
  endtask

  task automatic traffic_defaults();
    issue_mask    = '1;
    result_mask   = '1;
    read_mask     = '1;
    issue_pct     = 80;
    src_pct       = 90;
    res_pct       = 45;
    w_bypass1     = 10;
    w_bypass2     = 25;
    w_cache       = 30;
    w_miss        = 20;
    w_any         = 15;
    miss_mode     = MISS_RANDOM;
    force_misses  = -1;
    pool          = 64;
    tight_reuse   = 0;
    stray_on_stall = 1;
  endtask

  // Every register of the enabled slices is written once, while the clusters
  // read the previous cycle's results with hints that train the predictors
  task automatic init_registers();
    mode = MODE_FULL;
    wait_cycles(66);
  endtask

  task automatic window_begin(bit full_load, bit [5:0] clusters);
    win_active    = 1;
    win_full_load = full_load;
    win_clusters  = clusters;
    win_start     = cyc;
    win_start_ns  = $realtime;
    win_accepted  = 0;
    win_reads     = 0;
    win_hinted    = 0;
    win_stalls    = 0;
  endtask

  task automatic window_end();
    win_active  = 0;
    win_end     = cyc;
    win_end_ns  = $realtime;
  endtask

  // Stall low in the last 'cycles' cycles and none due in the next
  task automatic wait_quiet(int cycles, int limit);
    for (int guard = 0; guard < limit; guard++) begin
      if (quiet_run >= cycles && !model.stall_expected()) return;
      @(posedge clk);
    end
    bench_fail("workload", $sformatf("cycle %0d: no run of %0d cycles without stall in %0d cycles", cyc, cycles, limit));
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (guard < 400) begin
      bit busy;
      @(posedge clk);
      busy = !model.lanes_empty();
      for (int c = 0; c < CLUSTERS; c++) busy |= model.cluster_busy(c);
      if (!busy) break;
      guard++;
    end
    if (guard >= 400) bench_fail("watchdog", "operations still in flight 400 cycles after traffic stopped");
  endtask

  // No new hinted reads, and every promised result driven
  task automatic await_bookings();
    hints_paused = 1;
    while (bookings.size() != 0) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    await_bookings();
    issue_mask  = '0;
    result_mask = '0;
    guard = 0;
    while (guard < 400) begin
      bit busy;
      @(posedge clk);
      busy = !model.lanes_empty();
      for (int c = 0; c < CLUSTERS; c++) busy |= model.cluster_busy(c);
      if (!busy) break;
      guard++;
    end
    if (guard >= 400) bench_fail("watchdog", "operations still in flight 400 cycles after traffic stopped");
    wait_cycles(4);
    hints_paused = 0;
  endtask

  function automatic void require(longint value, longint least, string what);
    $display("COVER %-26s %0d (at least %0d)", what, value, least);
    if (value < least) bench_fail("coverage", $sformatf("%s reached %0d, needs %0d", what, value, least));
  endfunction

  function automatic void report_traffic();
    $display("RUN %s: %0d cycles, %0d operations, %0d stall cycles, bypass %0d/%0d, cache hits %0d, misses %0d",
             test, cyc, model.stat_accepted, stall_cycles, model.cov_bypass1, model.cov_bypass2,
             model.cov_cache_hits, model.cov_misses);
    $display("RUN %s: lane queue peak %0d requests, high-water cycles %0d, contention cycles %0d, insertions %0d, evictions %0d",
             test, model.lane_peak, model.cov_high_water, model.cov_deadline_cycles, model.cov_insertions, model.cov_evictions);
    $display("FIGURE cycles %0d", cyc);
  endfunction

  function automatic void print_window(string prefix);
    real cycles;
    cycles = real'(win_end - win_start);
    $display("FIGURE %sissues_per_cycle %.3f", prefix, real'(win_accepted) / cycles);
    $display("FIGURE %sreads_per_cycle %.3f", prefix, real'(win_reads) / cycles);
    $display("FIGURE %swindow_start_ns %.1f", prefix, win_start_ns);
    $display("FIGURE %swindow_end_ns %.1f", prefix, win_end_ns);
  endfunction

  task automatic finish_bench();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", fail_count);
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    start_up();
    traffic_defaults();
    issue_pct = 100;
    src_pct   = 100;
    init_registers();

    // About half the sources that do not miss read at a capture distance,
    // a quarter of all sources
    hint_pct = 60;
    wait_cycles(40);
    window_begin(1, '1);
    wait_cycles(1000);
    window_end();
    drain();
    require(full_load_errors == 0, 1, "full-load cycles exact");
    require(win_end - win_start - win_stalls, 1000, "window cycles without stall");
    require(win_hinted * 5, win_reads, "hinted sources, five times");
    require(model.cov_late1, 1000, "captures at the first level");
    require(model.cov_late2, 1000, "captures at the second level");
    report_traffic();
    print_window("");
  endtask

  // Ring integrity: a pattern shifted in comes out unchanged after exactly
  // one ring length
  task automatic ring_pattern_check(logic [RING_BITS-1:0] next_content);
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] seen;
    expected = ring_now;
    ring_shift(next_content, seen);
    if (seen !== expected) begin
      for (int i = 0; i < RING_BITS; i++) begin
        if (seen[i] !== expected[i]) begin
          bench_fail("ring", $sformatf("bit %0d of the pattern reads %b after %0d shifts", i, seen[i], RING_BITS));
          break;
        end
      end
    end
    patterns_checked++;
  endtask

  task automatic run_idle();
    logic [RING_BITS-1:0] seen;
    start_up();
    traffic_defaults();
    mode       = MODE_NONE;
    issue_mask = '0;
    hold_invalid_results = 1;
    window_begin(0, '0);
    ring_shift(ring_config('1, '1, '1), seen);
    ring_pattern_check(ring_config('1, '1, '1));
    ring_update('0);
    wait_cycles(40);
    window_end();
    require(patterns_checked, 1, "ring patterns checked");
    require(win_stalls == 0, 1, "idle without stall");
    report_traffic();
    $display("FIGURE idle_window_start_ns %.1f", win_start_ns);
    $display("FIGURE idle_window_end_ns %.1f", win_end_ns);
  endtask

  // Counters read back exactly while the core is quiet, then again under
  // traffic after a configuration change, and the ring read back as written
  task automatic run_readback();
    logic [RING_BITS-1:0] config_b;
    bit [5:0]             step_rc [FIELD_STEPS + 1];
    bit [5:0]             step_pr [FIELD_STEPS + 1];
    start_up();
    traffic_defaults();
    init_registers();
    mode = MODE_RANDOM;
    wait_cycles(200);
    drain();
    step_rc = '{6'b111101, 6'b000000, 6'b000000, 6'b111111, 6'b111101};
    step_pr = '{6'b111011, 6'b111111, 6'b000000, 6'b000000, 6'b111011};
    readback(stepped_config(step_rc, step_pr));
    issue_mask  = '1;
    result_mask = '1;
    update_fields(6'b000110, 6'b111101, 6'b111011);

    // Every cache off, predictors off, caches on with every result used, and
    // back, at both values of the toggle
    for (int k = 0; k < FIELD_STEPS; k++) begin
      field_step();
      wait_cycles(40);
    end

    // Entries of cluster 1 when its cache goes off are rewritten first
    stale_cluster = 1;
    stale_from    = cyc;
    for (int e = 0; e < RC_ENTRIES; e++) begin
      if (model.rc_valid[1][e]) begin
        prefer_write.push_back(model.rc_tag[1][e]);
        stale_list.push(model.rc_tag[1][e]);
      end
    end
    wait_cycles(300);
    config_b = ring_config('1, '1, '1);
    readback(config_b);
    update_fields(6'b000110, '1, '1);
    stale_to = cyc;
    stale_on = 1;
    ring_pattern_check(ring_config('1, '1, '1));
    stale_on = 0;
    drain();
    require(captures_checked, 2, "captures checked");
    require(patterns_checked, 1, "ring patterns checked");
    require(stale_reads, 4, "reads after cache off and on");
    require(field_steps, FIELD_STEPS, "field steps in mid-traffic");
    report_traffic();
  endtask

  task automatic run_two_clusters();
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] config_two;
    start_up();
    traffic_defaults();
    issue_mask  = 6'b000011;
    result_mask = 6'b000011;
    read_mask   = 6'b000011;
    issue_pct   = 100;
    src_pct     = 100;
    mode        = MODE_FULL;
    hold_invalid_results = 1;
    config_two  = ring_config(6'b000011, '1, '1);
    ring_shift(config_two, seen);
    disable_clusters(6'b111100, 0);
    wait_cycles(100);
    window_begin(1, 6'b000011);
    readback(config_two);
    wait_cycles(100);
    window_end();
    drain();
    require(full_load_errors == 0, 1, "full-load cycles exact");
    require(win_stalls == 0, 1, "window without stall");
    require(captures_checked, 1, "captures checked");
    report_traffic();
    print_window("two_clusters_");
  endtask

  task automatic run_random();
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] config_a;
    real                  sources;
    start_up();
    traffic_defaults();
    init_registers();
    cache_drill(4);
    mode      = MODE_RANDOM;
    pool      = 16 + int'($urandom() % 48);
    w_bypass1 = 15;
    w_bypass2 = 30;
    w_cache   = 35;
    w_miss    = 10;
    w_any     = 10;
    config_a = ring_config('1, 6'b111101, 6'b101111);
    ring_shift(config_a, seen);
    update_fields(6'b010010, 6'b111101, 6'b101111);
    wait_cycles(300);
    readback(ring_config('1, '1, '1));
    update_fields(6'b010010, '1, '1);
    wait_cycles(300);
    drain();
    require(captures_checked, 1, "captures checked");
    require(model.cov_deadline_cycles, 5, "contention stall cycles");
    require(model.cov_excess_groups, 5, "groups with excess misses");
    require(model.cov_cache_hits, 200, "cache hits");
    report_traffic();
    // Rates from the counters read over the ring, over the cycles up to the
    // snapshot; a hit is a source served without a main-file read
    begin
      real hits;
      real bypassed;
      real missed;
      real cycles;
      hits     = 0;
      bypassed = 0;
      missed   = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        hits     += real'(cap_part[c][15:0]);
        bypassed += real'(cap_part[c][31:16]);
        missed   += real'(cap_part[c][47:32]);
      end
      sources = hits + bypassed + missed;
      cycles  = real'(cap_cycle - reset_release_cycle);
      $display("FIGURE hit_rate %.4f", (hits + bypassed) / sources);
      $display("FIGURE cache_hit_rate %.4f", hits / sources);
      $display("FIGURE stall_rate %.4f", real'(cap_stalls) / cycles);
      $display("FIGURE contention_stall_rate %.4f", real'(cap_cont) / cycles);
    end
  endtask

  task automatic run_excess_misses();
    start_up();
    traffic_defaults();
    init_registers();
    mode         = MODE_RANDOM;
    issue_pct    = 100;
    force_misses = 4;
    miss_mode    = MISS_SPREAD;
    wait_cycles(240);
    force_misses = 3;
    wait_cycles(120);
    force_misses = 4;
    miss_mode    = MISS_RANDOM;
    wait_cycles(200);
    force_misses = -1;
    w_miss       = 60;
    wait_cycles(200);
    drain();
    require(model.cov_excess_groups, 300, "groups with excess misses");
    require(model.cov_discarded_cr, 150, "CR evaluations discarded");
    report_traffic();
  endtask

  task automatic run_hot_slice();
    start_up();
    traffic_defaults();
    init_registers();
    mode         = MODE_RANDOM;
    issue_pct    = 100;
    force_misses = 2;
    miss_mode    = MISS_HOT;
    hot_slice    = 0;
    hot_pct      = 100;
    wait_cycles(300);
    hot_slice    = 3;
    hot_pct      = 60;
    force_misses = -1;
    w_miss       = 50;
    wait_cycles(300);
    hot_slice    = 5;
    hot_pct      = 100;
    force_misses = 4;
    wait_cycles(200);
    drain();
    require(model.cov_deadline_cycles, 100, "contention stall cycles");
    require(model.cov_slack0_grants, 50, "grants at slack 0");
    require(model.cov_two_returns, 100, "clusters with two returns");
    require(model.cov_queued_requests, 50, "requests queued in a lane");
    require(model.lane_peak, LANE_DEPTH, "lane queue peak");
    report_traffic();
  endtask

  task automatic run_reuse();
    start_up();
    traffic_defaults();
    init_registers();
    mode        = MODE_RANDOM;
    pool        = 8;
    tight_reuse = 1;
    res_pct     = 60;
    w_bypass1   = 25;
    w_bypass2   = 30;
    w_cache     = 30;
    w_miss      = 5;
    w_any       = 10;
    wait_cycles(1500);
    drain();
    require(model.cov_tight_reuse, 100, "reallocations at distance 1");
    require(model.cov_stale_guard, 100, "bypassed stale cache entries");
    report_traffic();
  endtask

  task automatic burst_phase(int d, int cycles, int first, int rest);
    for (int i = 0; i < cycles; i++) begin
      burst_want[d] = (i < first) ? 2 : rest;
      wait_cycles(1);
    end
    burst_want[d] = 0;
  endtask

  task automatic run_wb_burst();
    longint high_before;
    longint drops_before;
    start_up();
    traffic_defaults();
    init_registers();
    mode           = MODE_BURST;
    miss_mode      = MISS_DRAIN;
    miss_budget_on = 1;
    force_misses   = 2;
    issue_pct      = 100;
    rewrite_pct    = 30;
    for (int d = 0; d < CLUSTERS; d++) burst_want[d] = 0;

    // At the burst limit: the buffer peaks at nine entries and never stalls
    hot_slice   = 2;
    high_before = model.cov_high_water;
    burst_phase(2, 60, 8, 1);
    wait_cycles(20);
    require(model.cov_high_water - high_before == 0, 1, "limit burst without high water");

    // Beyond the limit: high water raises stall while reads keep draining
    model.burst_allowed[2] = 1;
    burst_phase(2, 14, 14, 0);
    wait_cycles(30);
    model.burst_allowed[2] = 0;

    hot_slice = 5;
    model.burst_allowed[5] = 1;
    burst_phase(5, 24, 10, 1);
    wait_cycles(40);
    model.burst_allowed[5] = 0;

    // The other slices beyond the limit, each alone
    for (int d = 0; d < CLUSTERS; d++) begin
      if (d == 2 || d == 5) continue;
      hot_slice   = d;
      high_before = model.cov_high_water;
      model.burst_allowed[d] = 1;
      burst_phase(d, 12, 12, 0);
      wait_cycles(24);
      model.burst_allowed[d] = 0;
      require(model.cov_high_water - high_before, 2, $sformatf("high-water cycles of slice %0d", d));
    end

    // Past the buffer's size: two results a cycle fill slice 0's buffer to 15
    // entries after 14 cycles. The entry that drains at an edge is not
    // refilled there, so in each of the next three cycles the buffer takes the
    // result of unit 0 and drops that of unit 1, whose register keeps its
    // older main-file value. Misses into slice 0 then read those registers
    // from the main file, each from a cluster whose cache does not hold it;
    // the other misses move to slice 3, so that slice 0's ports stay free for
    // them, and slices 3 and 5 write one result a cycle, whose insertions
    // evict cache entries until every dropped register has been read. Slice 0
    // is the partition that the partition's own sign-off bench observes.
    hot_slice    = 0;
    drops_before = model.cov_wb_drops;
    model.burst_allowed[0]  = 1;
    model.wb_overflow_ok[0] = 1;
    burst_phase(0, 17, 17, 0);
    hot_slice = 3;
    burst_want[3] = 1;
    burst_want[5] = 1;
    wait_cycles(40);
    for (int i = 0; i < 400 && model.drop_log.size() != 0; i++) wait_cycles(1);
    burst_want[3] = 0;
    burst_want[5] = 0;
    model.burst_allowed[0]  = 0;
    model.wb_overflow_ok[0] = 0;
    require(model.cov_wb_drops - drops_before, 3, "results dropped at a full buffer");
    require(model.cov_wb_drops - drops_before - model.drop_log.size(), 3, "dropped results' registers read");
    drain();
    require(model.cov_dropped_reads, 3, "main-file reads after a drop");
    require(model.cov_high_water, 10, "high-water cycles");
    require(model.cov_burst_breaks, 5, "cycles beyond the burst limit");
    require(model.cov_drain_edge, 10, "reads on the drain edge");
    require(model.cov_forwarded, 30, "reads forwarded from the buffer");
    require(model.cov_macro_reads, 30, "reads from the macro");
    require(model.cov_double_match, 5, "reads with two buffer matches");
    require(model.cov_double_drained, 5, "reads after two entries drained");
    report_traffic();
  endtask

  task automatic run_core_reset();
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] config_four;
    start_up();
    traffic_defaults();
    init_registers();
    mode = MODE_RANDOM;
    config_four = ring_config(6'b001111, '1, '1);
    ring_shift(config_four, seen);
    mark_stale(6'b110000);
    disable_clusters(6'b110000, 1);
    wait_cycles(50);

    // Hinted groups are in flight at the core reset and accepted after it
    hint_pct = 25;
    outside_pct = 25;
    strip_booked_training = 1;
    wait_cycles(100);
    core_reset_pulse(5);
    wait_cycles(12);
    mark_recent(6'b110000, cyc - 12);
    require(first_cycle_accesses, 1, "accesses in the first cycle after reset");
    wait_cycles(150);
    hint_pct = 0;
    outside_pct = 0;
    require(model.cov_hinted_dropped, 5, "hinted sources dropped by the reset");
    readback(ring_config('1, '1, '1));
    enable_clusters(6'b110000);
    readback(ring_config('1, '1, '1));
    release_clusters(6'b110000);
    w_miss = 40;
    wait_cycles(300);
    drain();

    // A reset drops a hinted group whose number the first group after it takes again
    drop_in_reset(2);
    train_at_reset();
    require(train_groups, CLUSTERS, "reads of results not inserted after a reset");

    // A third capture, so the count since the ring reset is odd, then a
    // capture in the first cfg_clk cycle of a core reset and one a core cycle
    // before the next core reset: both are dropped and every segment keeps
    // the bits shifted in before them (DR-19)
    readback(with_top(ring_config('1, '1, '1), 22'h0319bd));
    core_reset_assert();
    capture_in_core_reset(0, ring_now, ring_known, with_top(ring_config('1, '1, '1), 22'h3ce642));
    wait_cycles(40);
    capture_in_core_reset(1, ring_now, ring_known, ring_config('1, '1, '1));
    wait_cycles(40);
    require(captures_checked, 3, "captures checked");
    require(dropped_checked, 2, "captures dropped at a core reset");
    require(drops_checked, 1, "hinted groups dropped, number reused");
    report_traffic();
  endtask

  // The configuration window of a ring reset closes while the ring already
  // reads back, because the capture must follow the reset at once
  task automatic close_ring_reset_window(bit [5:0] fields, bit [5:0] reenable);
    wait_cycles(24);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (fields[c]) model.set_fields(c, 1, 1);
      if (reenable[c]) model.cluster_on(c);
    end
    resume(fields);
  endtask

  task automatic run_ring_reset();
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] reset_content;
    start_up();
    traffic_defaults();
    init_registers();
    mode    = MODE_RANDOM;
    w_cache = 45;

    // One update, then a ring reset in mid-traffic
    ring_shift(ring_config(6'b011111, 6'b111011, 6'b110111), reset_content);
    settle(6'b001100);
    disable_clusters(6'b100000, 0);
    wait_cycles(24);
    model.set_fields(2, 0, 1);
    model.set_fields(3, 1, 0);
    resume(6'b001100);
    wait_cycles(300);
    settle(6'b001100);
    ring_reset_pulse(0);
    fork
      close_ring_reset_window(6'b001100, 6'b100000);
    join_none
    readback(ring_config('1, 6'b101111, 6'b111101));
    release_clusters(6'b100000);
    wait_cycles(100);

    // Two updates, then a ring reset in mid-traffic
    settle(6'b010010);
    ring_update('0);
    ring_update('0);
    wait_cycles(24);
    model.set_fields(4, 0, 1);
    model.set_fields(1, 1, 0);
    resume(6'b010010);
    wait_cycles(300);
    settle(6'b010010);
    ring_reset_pulse(0);
    fork
      close_ring_reset_window(6'b010010, 6'b000000);
    join_none
    readback(ring_config('1, '1, '1));
    wait_cycles(100);

    // A ring reset that changes no field, with hinted traffic running through it
    hint_pct    = 25;
    outside_pct = 25;
    strip_booked_training = 1;
    wait_cycles(100);
    begin
      longint captures_before;
      captures_before = model.cov_late1 + model.cov_late2;

      // A shift during the reset and its release leaves the ring as the
      // reset at start-up did
      ring_reset_pulse(1);
      wait_cycles(24);
      ring_reset_captures = model.cov_late1 + model.cov_late2 - captures_before;
    end
    hint_pct    = 0;
    outside_pct = 0;
    drain();
    ring_shift(ring_config('1, '1, '1), seen);
    for (int i = 0; i < RING_BITS; i++) begin
      if (seen[i] !== reset_content[i]) begin
        bench_fail("ring", $sformatf("bit %0d reads %b after a ring reset with cfg_shift high, %b after the reset at start-up",
                                     i, seen[i], reset_content[i]));
        break;
      end
    end
    patterns_checked++;

    // A ring reset while the core is in reset, and a capture on the first
    // free edge after it: the capture is dropped and every segment keeps the
    // contents of the ring reset. Then a capture two core cycles before a
    // core reset, dropped as well.
    core_reset_assert();
    ring_reset_pulse(0);
    capture_in_core_reset(0, reset_content, '1, with_top(ring_config('1, '1, '1), 22'h0319bd));
    wait_cycles(40);
    capture_in_core_reset(2, ring_now, ring_known, ring_config('1, '1, '1));
    wait_cycles(40);
    require(captures_checked, 2, "captures checked");
    require(patterns_checked, 1, "ring contents after reset checked");
    require(dropped_checked, 2, "captures dropped at a core reset");
    require(ring_reset_captures, 20, "captures across a ring reset");
    report_traffic();
  endtask

  task automatic run_enable();
    logic [RING_BITS-1:0] seen;
    start_up();
    traffic_defaults();
    init_registers();
    mode    = MODE_RANDOM;
    res_pct = 60;
    w_cache = 40;
    ring_shift(ring_config(6'b011010, '1, '1), seen);
    mark_stale(6'b100101);
    disable_clusters(6'b100101, 1);
    w_miss = 40;
    wait_cycles(200);

    // New fields for stopped partitions 0 and 2, updated twice while stopped
    readback(ring_config(6'b011010, 6'b111110, 6'b111010));

    // With the slices certainly stopped, a read of them returns zero
    begin
      bit [5:0] saved;
      saved      = issue_mask;
      issue_mask = '0;
      quiet_results = 1;
      wait_idle();
      for (int c = CLUSTERS - 1; c >= 0; c--) begin
        model.slice_dead[c] = !status_expect[c];
        if (status_expect[c]) probe_cluster = c;
      end
      model.dead_probe = 1;
      probe_on = 1;
      wait_cycles(40);
      probe_on = 0;
      wait_idle();
      model.dead_probe = 0;
      quiet_results    = 0;
      issue_mask       = saved;
    end
    require(model.cov_dead_reads, 10, "reads of stopped slices");
    ring_update('0);
    ring_update('0);

    // Re-enable with the new fields: partition 0 neither hits nor inserts,
    // partition 2 inserts every result
    ring_shift(ring_config('1, 6'b111110, 6'b111010), seen);
    enable_clusters(6'b100101, 6'b000000, 6'b111110, 6'b111010);
    readback(ring_config(6'b111101, 6'b111110, 6'b111010));
    release_clusters(6'b100101);
    begin
      logic [15:0] hits_before;
      hits_before   = model.cnt[0].hit;
      ghost_cluster = 0;
      ghost_train   = 100;
      ghost_on      = 1;
      wait_cycles(400);
      ghost_on      = 0;
      require(ghost_reads, 40, "own results read, cache off");
      require(ghost_groups, 20, "their groups with three misses");
      require(model.cnt[0].hit == hits_before, 1, "no cache hits with the cache off");
    end

    // Disable of cluster 1 while it is still selected, with hinted groups in
    // flight at the update and in the other clusters while its gate closes,
    // read back as disabled
    hint_pct    = 25;
    outside_pct = 25;
    strip_booked_training = 1;
    race_disable(1, 60);
    hint_pct    = 0;
    outside_pct = 0;
    require(race_open, 1, "open captures at the disable");
    require(gate_open_cycles, 8, "cycles of captures as the gate closes");
    readback(ring_config('1, '1, '1));

    // Cluster 1 back, partitions 0 and 2 to their defaults. The ring then
    // holds rc_enable low for partition 3.
    enable_clusters(6'b000010, 6'b000101, '1, '1);
    readback(ring_config('1, 6'b110111, '1));
    release_clusters(6'b000010);
    wait_cycles(200);

    // Partition 3 loses its cache in mid-traffic, with a quarter of the
    // sources hinted (DR-24), and afterwards its cached registers miss
    hint_pct = 25;
    outside_pct = 25;
    strip_booked_training = 1;
    wait_cycles(100);
    cold_cluster = 3;
    cold_keep    = 1;
    clear_cache_live(3);
    begin
      logic [15:0] hits_before;
      hits_before  = model.cnt[3].hit;
      cold_on      = 1;
      wait_cycles(150);
      cold_on      = 0;
      cold_keep    = 0;
      require(cold_groups, 15, "cached reads after the cache is cleared");
      require(model.cnt[3].hit == hits_before, 1, "no cache hits in partition 3");
    end
    readback(ring_config('1, 6'b110111, '1));
    wait_cycles(100);
    drain();
    require(captures_checked, 5, "captures checked");
    require(model.cov_late1, 200, "captures at the first level");
    require(model.cov_late2, 200, "captures at the second level");
    require(model.cov_late_over_cache, 5, "captures over a cached value");
    for (int s = 6; s <= 7; s++) require(model.cov_kept_stage[s], 20, $sformatf("hinted values kept from CR in O%0d", s));
    report_traffic();
  endtask

  // rc_enable of partition c cleared by a ring update in mid-traffic. Around
  // the update no result arrives that partition c would insert, and none of
  // its unhinted sources can hit its cache, so its state is the same
  // whichever core cycle takes the update. Hinted readers go on throughout.
  task automatic clear_cache_live(int c);
    rc_window_cluster = c;
    rc_window_on      = 1;
    wait_cycles(12);
    ring_update('0);
    wait_cycles(24);
    model.set_fields(c, 0, 1);
    wait_cycles(2);
    rc_window_on = 0;
  endtask

  // Readers are steered from two cycles before each event until its stalls are over
  task automatic excess_event(int cluster, int stalls);
    steer_on       = 1;
    wait_cycles(2);
    excess_cluster = cluster;
    excess_left    = stalls;
    while (excess_left > 0) @(posedge clk);
    wait_cycles(5);
    steer_on = 0;
    wait_cycles(11);
  endtask

  // 2 (stalls + 2) requests reach slice d in one cycle; past the four that
  // its ports grant in two cycles, each pair waits one stall cycle. No later
  // reader reads slice d meanwhile, because its misses would add to the pairs.
  task automatic hot_event(int d, int stalls);
    hot_slice    = d;
    hot_clusters = stalls + 2;
    steer_on     = 1;
    steer_slice  = d;
    wait_cycles(2);
    hot_left     = 1;
    while (hot_left > 0) @(posedge clk);
    wait_cycles(5);
    steer_on    = 0;
    steer_slice = -1;
    wait_cycles(11);
  endtask

  task automatic high_event(int d, int stalls);
    high_slice = d;
    high_len   = stalls;
    high_count = 0;
    steer_on   = 1;
    high_phase = 1;
    model.burst_allowed[d] = 1;
    while (high_phase != 0) @(posedge clk);
    model.burst_allowed[d] = 0;
    steer_on = 0;
    wait_cycles(8);
  endtask

  task automatic run_bypass_distance();
    int least;
    start_up();
    traffic_defaults();
    init_registers();
    mode     = MODE_DIST;
    tight_on = 1;
    own7_on  = 1;

    // Dependent chains at the shortest distances, twelve issues a cycle. The
    // window opens only after a run of cycles without stall, because the
    // reads queued at start-up can still miss a port deadline.
    wait_cycles(20);
    wait_quiet(16, 400);
    window_begin(0, '1);
    wait_cycles(80);
    window_end();
    own7_on = 0;
    require(win_stalls == 0, 1, "chain window without stall");
    require(win_accepted, 12 * 80, "operations in the chain window");
    require(chain_links, 6 * 80, "results from operands on time");

    // One to three stall cycles of each cause. In about one cycle in eleven
    // a cluster issues nothing, so that SEL is sometimes empty at acceptance.
    gaps_on = 1;
    for (int round = 0; round < 2; round++) begin
      for (int stalls = 1; stalls <= 3; stalls++) begin
        excess_event((round + stalls) % CLUSTERS, stalls);
        hot_event((2 * round + stalls) % CLUSTERS, stalls);
        high_event((round + 2 * stalls + 1) % CLUSTERS, stalls);
      end
    end

    // Long stalls hold the group in SEL past S+8
    high_event(1, 8);
    high_event(4, 11);

    // Hinted reads outside the capture distances
    outside_on = 1;
    wait_cycles(40);
    outside_on = 0;
    drain();

    least = 1 << 30;
    for (int group = 0; group < 8; group++) begin
      for (int cause = 0; cause < 3; cause++) begin
        $display("COVER stalls %-11s %-10s %3d %3d %3d", BIN_NAME[group], CAUSE_NAME[cause],
                 dist_bins[group][cause][0], dist_bins[group][cause][1], dist_bins[group][cause][2]);
        for (int n = 0; n < 3; n++) begin
          if (group != 1 && dist_bins[group][cause][n] < least) least = dist_bins[group][cause][n];
        end
      end
    end
    require(least, 2, "readers in the least stall bin");
    least = 1 << 30;
    for (int cause = 0; cause < 3; cause++) begin
      $display("COVER stall stages %-10s %4d %4d %4d %4d %4d %4d %4d %4d", CAUSE_NAME[cause],
               model.cov_stall_stage[cause][0], model.cov_stall_stage[cause][1], model.cov_stall_stage[cause][2],
               model.cov_stall_stage[cause][3], model.cov_stall_stage[cause][4], model.cov_stall_stage[cause][5],
               model.cov_stall_stage[cause][6], model.cov_stall_stage[cause][7]);
      for (int s = 0; s < 8; s++) begin
        if (model.cov_stall_stage[cause][s] < least) least = model.cov_stall_stage[cause][s];
      end
    end
    require(least, 2, "hinted groups in the least stall stage");
    for (int role = 1; role < ROLE_OUT_OWN7; role++) require(role_seen[role], 3, $sformatf("sources %s", ROLE_NAME[role]));
    $display("COVER own -7 readers replayed after a stall in O5 %0d", replayed_own7);
    for (int s = 5; s <= 8; s++) require(model.cov_late_stage[s], 5, $sformatf("captures into O%0d", s));
    require(model.cov_late_moved, 100, "captures moved by stalls");
    require(model.cov_late_long, 6, "captures moved by 8 or more");
    require(model.cov_late_both, 10, "captures with both levels");
    require(model.cov_hinted_reuse, 10, "reuse after a capture");
    require(tight_booked, 10, "results booked for reuse");
    require(split_pairs, 2, "reuse pairs split by a stall");
    require(refused_hinted, 20, "hinted selects refused");
    require(replanned, 20, "refused reads placed again");
    require(invalid_hinted, 20, "invalid sources with hint 2'b10");
    require(model.cov_hinted_zero, 3, "hinted sources with no value");
    require(model.cov_r7_breaks, 20, "deliberate R7 breaks");
    require(intent_checked, 5000, "sources checked by distance");
    report_traffic();
  endtask

  // TOP LEVEL
  initial begin
    string text;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    void'($urandom(seed));

    clk         = 0;
    cfg_clk     = 0;
    rst_n       = 0;
    cfg_rst_n   = 0;
    cfg_shift   = 0;
    cfg_update  = 0;
    cfg_capture = 0;
    cfg_in      = 0;
    scan_en     = 0;
    scan_in     = '0;
    sel_valid     = '0;
    sel_src_valid = '0;
    sel_src_tag   = '0;
    sel_src_hint  = '0;
    res_valid     = '0;
    res_tag       = '0;
    res_data      = '0;

    model = new();
    for (int c = 0; c < CLUSTERS; c++) prefer_read[c] = new();
    cyc = 0;
    checks_on = 0;
    rst_level = 0;
    reset_release_cycle = 0;
    mode = MODE_NONE;
    issue_mask = '0;
    result_mask = '0;
    read_mask = '0;
    quiet_mask = '0;
    quiet_results = 0;
    hold_invalid_results = 0;
    stray_on_stall = 0;
    stray_in_reset = 0;
    miss_budget_on = 0;
    probe_on = 0;
    probe_cluster = 0;
    drill_step = DRILL_IDLE;
    drill_results = 0;
    drill_unit = 0;
    drill_phase = 0;
    drill_probes = 0;
    drill_pairs_set = 0;
    drill_fresh_hits = 0;
    drill_clear();
    for (int c = 0; c < CLUSTERS; c++) begin
      drill_new[c][0] = '0;
      drill_new[c][1] = '0;
    end
    hot_slice = 0;
    hot_pct = 0;
    rewrite_pct = 0;
    stale_list = new();
    stale_on = 0;
    stale_cluster = 0;
    stale_from = 0;
    stale_to = 0;
    stale_reads = 0;
    ghost_on = 0;
    ghost_cluster = 0;
    ghost_reads = 0;
    ghost_train = 0;
    ghost_groups = 0;
    for (int d = 0; d < CLUSTERS; d++) begin
      burst_want[d]  = 0;
      slice_boost[d] = 0;
    end
    for (int r = 0; r < UNITS; r++) begin
      plan_v[r] = 0;
      plan_t[r] = '0;
      plan_d[r] = '0;
    end
    win_active = 0;
    win_full_load = 0;
    stall_cycles = 0;
    stall_run = 0;
    full_load_errors = 0;
    after_reset = 0;
    first_cycle_accesses = 0;
    rec_left = 0;
    request_ns = 0.0;
    captures_checked = 0;
    for (int c = 0; c < CLUSTERS; c++) status_expect[c] = 1;
    patterns_checked = 0;
    dropped_checked = 0;
    ring_now = '0;
    ring_known = '0;
    for (int p = 0; p < REGS; p++) begin
      hint_seq[p]    = -1000;
      built_plain[p] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      built_train[i] = 0;
      past_cycle[i]  = -1;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      seen_group[c]       = null;
      refused_producer[c] = null;
      fresh_next[c]       = 0;
    end
    seen_valid = '0;
    seen_data  = '0;
    hint_pct = 0;
    outside_pct = 0;
    hints_paused = 0;
    strip_booked_training = 0;
    win_hinted = 0;
    excess_left = 0;
    excess_cluster = 0;
    hot_left = 0;
    hot_clusters = 0;
    high_phase = 0;
    high_slice = 0;
    high_len = 0;
    high_count = 0;
    tight_on = 0;
    own7_on = 0;
    replayed_own7 = 0;
    quiet_run = 0;
    gaps_on = 0;
    outside_on = 0;
    steer_on = 0;
    steer_slice = -1;
    for (int group = 0; group < 8; group++) begin
      for (int cause = 0; cause < 3; cause++) begin
        for (int n = 0; n < 3; n++) dist_bins[group][cause][n] = 0;
      end
    end
    for (int role = 0; role < ROLES; role++) role_seen[role] = 0;
    intent_checked = 0;
    chain_links = 0;
    tight_booked = 0;
    split_pairs = 0;
    refused_hinted = 0;
    replanned = 0;
    invalid_hinted = 0;
    drop_cluster = 0;
    drop_phase = 0;
    drop_fill = 0;
    drop_groups = 0;
    drop_tag = '0;
    drop_armed_at = -1;
    drop_release = -1;
    reset_began = -1;
    drops_checked = 0;
    race_open = 0;
    gate_open_cycles = 0;
    ring_reset_captures = 0;
    rc_window_on = 0;
    rc_window_cluster = 0;
    cold_on = 0;
    cold_keep = 0;
    cold_cluster = 0;
    cold_groups = 0;
    train_on = 0;
    train_step = 0;
    train_groups = 0;
    field_steps = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      train_read[c]  = '0;
      train_write[c] = '0;
    end
    traffic_defaults();
    issue_mask = '0;
    result_mask = '0;
    read_mask = '0;

    case (test)
      "workload":      max_cycles = 3000;
      "idle":          max_cycles = 9000;
      "readback":      max_cycles = 14000;
      "two_clusters":  max_cycles = 10000;
      "random":        max_cycles = 12000;
      "excess_misses": max_cycles = 3000;
      "hot_slice":     max_cycles = 3000;
      "reuse":         max_cycles = 3000;
      "wb_burst":      max_cycles = 3000;
      "core_reset":    max_cycles = 24000;
      "ring_reset":    max_cycles = 24000;
      "enable":        max_cycles = 36000;
      "bypass_distance": max_cycles = 4000;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    $display("RUN %s seed %0d, clk %.3f ns, cfg_clk %.3f ns", test, seed, period_ns, CFG_PERIOD_NS);

    fork
      begin
        #(real'(max_cycles) * period_ns * 1.5);
        bench_fail("watchdog", $sformatf("simulation time passes %0.0f ns", real'(max_cycles) * period_ns * 1.5));
        finish_bench();
      end
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(CFG_PHASE_NS);
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      end
      forever begin
        @(negedge clk);
        if (cyc == 2) checks_on = 1;
        core_cycle();
      end
    join_none

    case (test)
      "workload":      run_workload();
      "idle":          run_idle();
      "readback":      run_readback();
      "two_clusters":  run_two_clusters();
      "random":        run_random();
      "excess_misses": run_excess_misses();
      "hot_slice":     run_hot_slice();
      "reuse":         run_reuse();
      "wb_burst":      run_wb_burst();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "enable":        run_enable();
      "bypass_distance": run_bypass_distance();
      default: ;
    endcase
    finish_bench();
  end

endmodule
