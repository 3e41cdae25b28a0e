// Cycle model of pompeii_rf at its ports, used by the testbench as its scoreboard.
package rf_ref_pkg;

  localparam int CLUSTERS   = 6;
  localparam int UNITS      = 12;
  localparam int LANES      = 12;
  localparam int REGS       = 384;
  localparam int RC_ENTRIES = 12;
  localparam int WB_DEPTH   = 16;
  localparam int WB_HIGH    = 10;
  localparam int BURST      = 8;
  localparam int LANE_DEPTH = 6;
  localparam int RING_BITS  = 22 + 6 * 64;

  typedef enum int {
    SRC_NONE,
    SRC_BYPASS1,
    SRC_BYPASS2,
    SRC_CACHE,
    SRC_MISS,
    SRC_ZERO,
    SRC_LATE1,
    SRC_LATE2
  } src_kind_e;

  typedef struct packed {
    logic [8:0]  tag;
    logic [63:0] data;
  } wb_entry_t;

  typedef struct packed {
    logic [15:0] hit;
    logic [15:0] bypass;
    logic [15:0] miss;
    logic [15:0] stall_req;
  } part_counters_t;

  // ERROR REPORTING
  int unsigned fail_count = 0;

  function automatic void bench_fail(string kind, string text);
    fail_count++;
    if (fail_count <= 30) begin
      $display("BENCH FAIL [%s] %s", kind, text);
    end else if (fail_count == 31) begin
      $display("BENCH FAIL further failures are counted but not printed");
    end
  endfunction

  function automatic int pred_index(logic [8:0] tag);
    return int'(tag[5:0] ^ {tag[8:6], 3'b000});
  endfunction

  function automatic logic [1:0] sat_dec(logic [1:0] value);
    return (value == 2'd0) ? 2'd0 : value - 2'd1;
  endfunction

  typedef class rf_booking;

  // OPERATION GROUP
  // Both slots of one cluster accepted in one cycle, with the operand values
  // fixed by the visibility rule at the CR evaluation that counts, or for a
  // hinted source by its capture.
  class rf_group;
    int          cluster;
    bit          slot_valid [2];
    int unsigned op_id      [2];
    bit          src_valid  [4];
    logic [8:0]  tag        [4];
    logic [1:0]  hint       [4];
    logic [63:0] value      [4];
    bit          known      [4];
    src_kind_e   kind       [4];
    longint      accept_cycle;
    longint      cr_cycle;
    int          open_requests;
    longint      last_merge;

    // Hinted sources: captured yet, their R7 waiver, and the distance class,
    // result and promised result the bench placed them to read
    bit          hinted     [4];
    bit          captured   [4];
    src_kind_e   cr_kind    [4];
    bit          exempt     [4];
    int          role       [4];
    longint      target     [4];
    rf_booking   booking    [4];
    int          seq;              // number of accepting cycles before this one

    // Stall cycles in SEL to O5 and in SEL to O4, which move the capture of a
    // source of the own slice and of another slice
    int          held_own;
    int          held_other;

    // Stall cycles from acceptance to the capture, by cause
    int          stall_excess;
    int          stall_contention;
    int          stall_high;
    int          stall_total;

    function new(int c);
      cluster = c;
      foreach (slot_valid[k]) begin
        slot_valid[k] = 0;
        op_id[k]      = 0;
      end
      foreach (src_valid[q]) begin
        src_valid[q] = 0;
        tag[q]       = '0;
        hint[q]      = '0;
        value[q]     = '0;
        known[q]     = 1;
        kind[q]      = SRC_NONE;
        hinted[q]    = 0;
        captured[q]  = 0;
        cr_kind[q]   = SRC_NONE;
        exempt[q]    = 0;
        role[q]      = 0;
        target[q]    = -1;
        booking[q]   = null;
      end
      seq              = 0;
      held_own         = 0;
      held_other       = 0;
      stall_excess     = 0;
      stall_contention = 0;
      stall_high       = 0;
      stall_total      = 0;
      accept_cycle  = -1;
      cr_cycle      = -1;
      open_requests = 0;
      last_merge    = -1;
    endfunction
  endclass

  // A result the bench has promised, because hinted readers wait for it.
  // It arrives one cycle after its producer's operands leave, or at a fixed
  // cycle where there is no producer.
  class rf_booking;
    longint     at;            // arrival cycle, -1 until known
    int         unit;
    logic [8:0] tag;
    rf_group    producer;
    int         slot;
    int         seq;           // producer's acceptance, counted in accepting cycles
    rf_booking  previous;      // earlier booking of the same register

    function new(longint t, int u, logic [8:0] p);
      at         = t;
      unit       = u;
      tag        = p;
      producer   = null;
      slot       = 0;
      seq        = 0;
      previous   = null;
    endfunction
  endclass

  // MAIN-FILE READ REQUEST
  class rf_request;
    int         lane;
    int         slice;
    logic [8:0] tag;
    int         source;
    int         slack;
    longint     sent;
    rf_group    group;

    function new(int l, logic [8:0] p, int q, longint now, rf_group g);
      lane   = l;
      tag    = p;
      slice  = int'(p[8:6]);
      source = q;
      slack  = 2;
      sent   = now;
      group  = g;
    endfunction
  endclass

  // Queues are wrapped in classes and changed only through their methods,
  // because Verilator 5.046 loses updates made through an indexed array of queues
  class rf_queue;
    rf_request q [$];
    function int size();
      return q.size();
    endfunction
    function rf_request at(int k);
      return q[k];
    endfunction
    function void push(rf_request r);
      q.push_back(r);
    endfunction
    function void drop();
      q.delete(0);
    endfunction
    function void clear();
      q.delete();
    endfunction
  endclass

  class rf_buffer;
    wb_entry_t q [$];
    function int size();
      return q.size();
    endfunction
    function wb_entry_t at(int k);
      return q[k];
    endfunction
    function void push(wb_entry_t e);
      q.push_back(e);
    endfunction
    function void drop();
      q.delete(0);
    endfunction
    function void clear();
      q.delete();
    endfunction
  endclass

  class rf_tag_list;
    logic [8:0] q [$];
    function int size();
      return q.size();
    endfunction
    function logic [8:0] take();
      logic [8:0] p;
      p = q[0];
      q.delete(0);
      return p;
    endfunction
    function void push(logic [8:0] p);
      q.push_back(p);
    endfunction
  endclass

  // Null tests of class handles, made here because Verilator 5.046 was seen
  // to misjudge one joined by && to another test
  function automatic bit promised(rf_booking b);
    return b != null;
  endfunction

  function automatic bit present(rf_group g);
    return g != null;
  endfunction

  // REFERENCE MODEL
  class rf_ref;
    longint      cycle;

    // Register state: the newest accepted result of each register, and the
    // value that a main-file read returns, which is the newest result that
    // entered the write buffer (they differ after a result was dropped at a
    // full buffer, rule R4)
    logic [63:0] reg_value         [REGS];
    logic [63:0] mf_value          [REGS];
    bit          reg_dropped       [REGS];
    bit          reg_readable      [REGS];
    longint      reg_written_at    [REGS];
    int          reg_readers       [REGS];
    longint      reg_last_delivery [REGS];
    bit          reg_inserted      [CLUSTERS][REGS];
    int          reg_hint_pending  [REGS];
    int          hint_open;                  // hinted sources in flight before their capture
    longint      reg_last_capture  [REGS];

    // Results of this cycle and the broadcast register (previous cycle)
    bit          res_v [UNITS];
    logic [8:0]  res_t [UNITS];
    logic [63:0] res_d [UNITS];
    bit          bc_v  [UNITS];
    logic [8:0]  bc_t  [UNITS];
    logic [63:0] bc_d  [UNITS];

    // Pipeline: index 0 is SEL, 1 to 8 are O1 to O8
    rf_group     pipe [CLUSTERS][9];

    // Register caches and use predictors
    bit          rc_valid [CLUSTERS][RC_ENTRIES];
    logic [8:0]  rc_tag   [CLUSTERS][RC_ENTRIES];
    logic [1:0]  rc_count [CLUSTERS][RC_ENTRIES];
    logic [1:0]  pred     [CLUSTERS][64];

    // Core copies of the configuration, as the bench has made them certain
    bit          cfg_rc   [CLUSTERS];
    bit          cfg_pred [CLUSTERS];
    bit          cfg_on   [CLUSTERS];

    // Scheduler view for rule R6, and slices whose clock has certainly
    // stopped, which a deliberate probe may read
    bit          sched_on   [CLUSTERS];
    bit          slice_off  [CLUSTERS];
    bit          slice_dead [CLUSTERS];
    bit          dead_probe;

    // Selection that races a disable already written, which the top must
    // still complete before it stops the cluster
    bit          race_select [CLUSTERS];
    longint      race_accepted;

    // Write buffers, miss lanes and flops
    rf_buffer    wb       [CLUSTERS];
    rf_queue     lane     [LANES];
    rf_queue     excess   [CLUSTERS];
    rf_request   captured [$];
    bit          sreq_excess [CLUSTERS];
    bit          sreq_high   [CLUSTERS];
    bit          deadline;
    bit          sync1;
    bit          sync2;
    bit          stall_pred;
    bit          last_reset;
    longint      last_cycle;

    // Event counters read over the ring
    part_counters_t cnt [CLUSTERS];
    logic [15:0]    cnt_contention;

    // Distance class, target and R7 waiver of the sources the bench selects
    // next, taken over by accept()
    int          next_role    [CLUSTERS][4];
    longint      next_target  [CLUSTERS][4];
    bit          next_exempt  [CLUSTERS][4];
    rf_booking   next_booking [CLUSTERS][4];
    int          accepted_cycles;
    int          group_count [CLUSTERS];   // groups accepted since the last core reset, numbered in this order at O1

    // Rule R4 tracking: largest excess of results over cycles ending now
    int          burst_level   [CLUSTERS];
    bit          burst_allowed [CLUSTERS];

    // Slices whose write buffer the bench fills on purpose, so that a result
    // may find it full
    bit          wb_overflow_ok [CLUSTERS];
    logic [8:0]  drop_log [$];

    // Registers with two entries in their write buffer at once, and the older value
    bit          reg_double    [REGS];

    // Figures and coverage
    longint      stat_accepted;
    longint      cov_excess_groups;
    longint      cov_discarded_cr;
    longint      cov_deadline_cycles;
    longint      cov_slack0_grants;
    longint      cov_queued_requests;
    longint      cov_two_returns;
    longint      cov_forwarded;
    longint      cov_drain_edge;
    longint      cov_macro_reads;
    longint      cov_high_water;
    longint      cov_burst_breaks;
    longint      cov_wb_drops;
    longint      cov_dropped_reads;
    longint      cov_bypass1;
    longint      cov_bypass2;
    longint      cov_cache_hits;
    longint      cov_misses;
    longint      cov_stale_guard;
    longint      cov_tight_reuse;
    longint      cov_insertions;
    longint      cov_evictions;
    longint      cov_dead_reads;
    longint      cov_double_match;
    longint      cov_double_drained;
    longint      cov_late1;
    longint      cov_late2;
    longint      cov_late_both;
    longint      cov_late_over_cache;
    longint      cov_late_stage [9];
    longint      cov_late_moved;
    longint      cov_stall_stage [3][9];   // hinted groups held, by single cause and stage
    longint      cov_late_long;
    longint      cov_hinted_zero;
    longint      cov_kept_stage [9];       // hinted sources keeping a value found in CR, by stage at the capture
    longint      cov_hinted_reuse;
    longint      cov_r7_breaks;
    longint      cov_hinted_dropped;
    int          grants_per_slice [CLUSTERS];
    int          misses_per_cluster [CLUSTERS];
    int          drained_per_slice [CLUSTERS];
    bit          cr_done [CLUSTERS];

    int unsigned next_op;
    int          lane_peak;

    // Working state of one cycle step
    rf_request   fresh [$];
    rf_request   grants [$];
    bit          excess_next [CLUSTERS];
    bit          high_next [CLUSTERS];
    bit          deadline_next;
    int          hit_hint [CLUSTERS][RC_ENTRIES];
    int          pred_next [CLUSTERS][64];

    function new();
      for (int l = 0; l < LANES; l++) lane[l] = new();
      for (int c = 0; c < CLUSTERS; c++) begin
        wb[c]     = new();
        excess[c] = new();
      end
      power_on();
    endfunction

    function void power_on();
      drop_log.delete();
      cycle = 0;
      for (int p = 0; p < REGS; p++) begin
        reg_value[p]         = '0;
        mf_value[p]          = '0;
        reg_dropped[p]       = 0;
        reg_readable[p]      = 0;
        reg_written_at[p]    = -1000;
        reg_readers[p]       = 0;
        reg_last_delivery[p] = -1000;
        reg_hint_pending[p]  = 0;
        reg_last_capture[p]  = -1000;
        for (int c = 0; c < CLUSTERS; c++) reg_inserted[c][p] = 0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        cfg_rc[c]        = 1;
        cfg_pred[c]      = 1;
        cfg_on[c]        = 1;
        sched_on[c]      = 1;
        slice_off[c]     = 0;
        slice_dead[c]    = 0;
        burst_level[c]   = 0;
        burst_allowed[c] = 0;
        wb_overflow_ok[c] = 0;
        race_select[c]   = 0;
        for (int q = 0; q < 4; q++) begin
          next_role[c][q]   = 0;
          next_target[c][q] = -1;
          next_exempt[c][q] = 0;
          next_booking[c][q] = null;
        end
      end
      accepted_cycles = 0;
      hint_open       = 0;
      for (int p = 0; p < REGS; p++) begin
        reg_double[p] = 0;
      end
      race_accepted = 0;
      next_op = 1;
      dead_probe = 0;
      clear_stats();
      clear_core();
      sync1 = 0;
      sync2 = 0;
      stall_pred = 1;
      last_reset = 1;
      last_cycle = 0;
    endfunction

    function void clear_stats();
      stat_accepted       = 0;
      cov_excess_groups   = 0;
      cov_discarded_cr    = 0;
      cov_deadline_cycles = 0;
      cov_slack0_grants   = 0;
      cov_queued_requests = 0;
      cov_two_returns     = 0;
      cov_forwarded       = 0;
      cov_drain_edge      = 0;
      cov_macro_reads     = 0;
      cov_high_water      = 0;
      cov_burst_breaks    = 0;
      cov_wb_drops        = 0;
      cov_dropped_reads   = 0;
      cov_bypass1         = 0;
      cov_bypass2         = 0;
      cov_cache_hits      = 0;
      cov_misses          = 0;
      cov_stale_guard     = 0;
      cov_tight_reuse     = 0;
      cov_insertions      = 0;
      cov_evictions       = 0;
      cov_dead_reads      = 0;
      cov_double_match    = 0;
      cov_double_drained  = 0;
      cov_late1           = 0;
      cov_late2           = 0;
      cov_late_both       = 0;
      cov_late_over_cache = 0;
      for (int s = 0; s < 9; s++) cov_late_stage[s] = 0;
      cov_late_moved      = 0;
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 9; s++) cov_stall_stage[k][s] = 0;
      end
      cov_late_long       = 0;
      cov_hinted_zero     = 0;
      for (int s = 0; s < 9; s++) cov_kept_stage[s] = 0;
      cov_hinted_reuse    = 0;
      cov_r7_breaks       = 0;
      cov_hinted_dropped  = 0;
      lane_peak           = 0;
    endfunction

    // Everything a core reset clears. Registers whose newest result is still
    // in a write buffer lose it, so rule R5 forbids reading them.
    function void clear_core();
      cov_hinted_dropped += hint_open;
      for (int d = 0; d < CLUSTERS; d++) begin
        for (int k = 0; k < wb[d].size(); k++) reg_readable[wb[d].at(k).tag] = 0;
        wb[d].clear();
        excess[d].clear();
        for (int s = 0; s < 9; s++) pipe[d][s] = null;
        for (int e = 0; e < RC_ENTRIES; e++) begin
          rc_valid[d][e] = 0;
          rc_tag[d][e]   = '0;
          rc_count[d][e] = '0;
        end
        for (int i = 0; i < 64; i++) pred[d][i] = 2'd2;
        for (int p = 0; p < REGS; p++) reg_inserted[d][p] = 0;
        sreq_excess[d] = 0;
        sreq_high[d]   = 0;
        group_count[d] = 0;
        cnt[d]         = '0;
        cfg_rc[d]      = 1;
        cfg_pred[d]    = 1;
      end
      for (int l = 0; l < LANES; l++) lane[l].clear();
      captured.delete();
      for (int r = 0; r < UNITS; r++) begin
        bc_v[r]  = 0;
        bc_t[r]  = '0;
        bc_d[r]  = '0;
        res_v[r] = 0;
        res_t[r] = '0;
        res_d[r] = '0;
      end
      for (int p = 0; p < REGS; p++) begin
        reg_readers[p]      = 0;
        reg_hint_pending[p] = 0;
      end
      hint_open = 0;
      deadline       = 0;
      cnt_contention = '0;
    endfunction

    // A dropped result leaves the list once a main-file read has fetched its
    // register's older value, or once the register is written again
    function void forget_drop(logic [8:0] p);
      for (int k = drop_log.size() - 1; k >= 0; k--) begin
        if (drop_log[k] == p) drop_log.delete(k);
      end
    endfunction

    function bit drop_waiting(logic [8:0] p);
      foreach (drop_log[k]) begin
        if (drop_log[k] == p) return 1;
      end
      return 0;
    endfunction

    // QUERIES
    function bit stall_expected();
      return stall_pred;
    endfunction

    function bit in_reset();
      return !sync2;
    endfunction

    function rf_group delivered(int c);
      return pipe[c][8];
    endfunction

    function int cache_lookup(int c, logic [8:0] p);
      for (int e = 0; e < RC_ENTRIES; e++) begin
        if (rc_valid[c][e] && rc_tag[c][e] == p) return e;
      end
      return -1;
    endfunction

    function bit in_cache(int c, logic [8:0] p);
      return cache_lookup(c, p) >= 0;
    endfunction

    function bit in_broadcast(logic [8:0] p);
      for (int r = 0; r < UNITS; r++) begin
        if (bc_v[r] && bc_t[r] == p) return 1;
      end
      return 0;
    endfunction

    function bit broadcast_empty();
      for (int r = 0; r < UNITS; r++) begin
        if (bc_v[r]) return 0;
      end
      return 1;
    endfunction

    function bit sel_busy(int c);
      return pipe[c][0] != null;
    endfunction

    // Hinted sources of cluster c still waiting for their capture
    function int open_captures(int c);
      int n;
      n = 0;
      for (int s = 0; s < 9; s++) begin
        if (pipe[c][s] == null) continue;
        for (int q = 0; q < 4; q++) n += int'(pipe[c][s].src_valid[q] && pipe[c][s].hinted[q] && !pipe[c][s].captured[q]);
      end
      return n;
    endfunction

    function bit cluster_busy(int c);
      for (int s = 0; s < 9; s++) begin
        if (pipe[c][s] != null) return 1;
      end
      return excess[c].size() != 0;
    endfunction

    function bit reads_pending_for_slice(int d);
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int q = 0; q < 4; q++) begin
          if (pipe[c][0] != null && pipe[c][0].src_valid[q] && pipe[c][0].tag[q][8:6] == d) return 1;
        end
      end
      return 0;
    endfunction

    function bit lanes_empty();
      for (int l = 0; l < LANES; l++) begin
        if (lane[l].size() != 0) return 0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (excess[c].size() != 0) return 0;
      end
      return 1;
    endfunction

    function int wb_size(int d);
      return wb[d].size();
    endfunction

    function logic [8:0] wb_tag(int d, int k);
      return wb[d].at(k).tag;
    endfunction

    // Newest write-buffer position of a register, or -1
    function int wb_newest(logic [8:0] p);
      int d;
      int found;
      d = int'(p[8:6]);
      found = -1;
      for (int k = 0; k < wb[d].size(); k++) begin
        if (wb[d].at(k).tag[5:0] == p[5:0]) found = k;
      end
      return found;
    endfunction

    function bit pred_used(int c, logic [8:0] p);
      return !cfg_pred[c] || pred[c][pred_index(p)] >= 2'd2;
    endfunction

    // Results of the broadcast register that cluster c inserts in the coming cycle
    function int insert_list(int c, output int first, output int second);
      int order [UNITS];
      int n;
      int k;
      first  = -1;
      second = -1;
      if (!cfg_rc[c] || !cfg_on[c]) return 0;
      order[0] = 2 * c;
      order[1] = 2 * c + 1;
      k = 2;
      for (int r = 0; r < UNITS; r++) begin
        if (r / 2 != c) begin
          order[k] = r;
          k++;
        end
      end
      n = 0;
      for (int i = 0; i < UNITS; i++) begin
        int r;
        r = order[i];
        if (n < 2 && bc_v[r] && pred_used(c, bc_t[r])) begin
          if (n == 0) first = r;
          else second = r;
          n++;
        end
      end
      return n;
    endfunction

    function int insertions_next(int c);
      int first;
      int second;
      return insert_list(c, first, second);
    endfunction

    // CONFIGURATION CHANGES
    // The bench calls these once the core has certainly taken a change, at a
    // time when the affected caches have had no lookups or broadcasts.
    function void set_fields(int c, bit rc, bit pr);
      cfg_rc[c]   = rc;
      cfg_pred[c] = pr;
    endfunction

    function void cluster_off(int c);
      if (cluster_busy(c)) begin
        bench_fail("rule R6", $sformatf("cycle %0d: cluster %0d disabled with operations in flight", cycle, c));
      end
      cfg_on[c]    = 0;
      sched_on[c]  = 0;
      slice_off[c] = 1;
    endfunction

    // Re-enable: the first clocked cycle flushes the cache
    function void cluster_on(int c);
      cfg_on[c]     = 1;
      slice_dead[c] = 0;
      for (int e = 0; e < RC_ENTRIES; e++) rc_valid[c][e] = 0;
      for (int p = 0; p < REGS; p++) reg_inserted[c][p] = 0;
    endfunction

    // RULE CHECKS ON RESULTS
    function void check_results();
      for (int r = 0; r < UNITS; r++) begin
        if (!res_v[r]) continue;
        if (res_t[r] >= REGS || int'(res_t[r][8:6]) != r / 2) begin
          bench_fail("rule R1", $sformatf("cycle %0d: unit %0d writes register %0d", cycle, r, res_t[r]));
        end
        if (!cfg_on[r / 2]) begin
          bench_fail("rule R6", $sformatf("cycle %0d: result of unit %0d while cluster %0d is disabled", cycle, r, r / 2));
        end
        if (reg_readable[res_t[r]] && reg_last_delivery[res_t[r]] == cycle - 1 &&
            reg_written_at[res_t[r]] < reg_last_delivery[res_t[r]]) begin
          cov_tight_reuse++;
        end
        for (int u = r + 1; u < UNITS; u++) begin
          if (res_v[u] && res_t[u] == res_t[r]) begin
            bench_fail("rule R2", $sformatf("cycle %0d: register %0d written twice", cycle, res_t[r]));
          end
        end
        if (reg_last_capture[res_t[r]] == cycle - 1) cov_hinted_reuse++;
        check_readers(r);
      end
      for (int d = 0; d < CLUSTERS; d++) begin
        int n;
        n = int'(res_v[2 * d]) + int'(res_v[2 * d + 1]);
        burst_level[d] = (burst_level[d] > 0 ? burst_level[d] : 0) + n - 1;
        if (burst_level[d] > BURST) begin
          if (burst_allowed[d]) cov_burst_breaks++;
          else bench_fail("rule R4", $sformatf("cycle %0d: slice %0d exceeds the burst limit", cycle, d));
        end
      end
    endfunction

    // Readers in flight of the register that result r writes. A hinted
    // reader has received its operand at the end of its capture cycle, and
    // its own result is checked at the capture. An unhinted reader is never
    // accepted in the window (rule R7), and one whose CR has passed still
    // waits for the old value (rule R2). Where the bench names the result a
    // source is placed to read, other results of the register are skipped.
    function void check_readers(int r);
      logic [8:0] p;
      int         d;
      p = res_t[r];
      d = r / 2;
      if (reg_readers[p] == 0 && reg_hint_pending[p] == 0) return;
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int s = 0; s < 9; s++) begin
          rf_group g;
          bit      flagged;
          g = pipe[c][s];
          if (g == null) continue;
          flagged = 0;
          for (int q = 0; q < 4; q++) begin
            longint s_cycle;
            longint last;
            longint aim;
            if (!g.src_valid[q] || g.tag[q] != p || flagged) continue;
            s_cycle = g.accept_cycle;
            aim = g.target[q];
            if (promised(g.booking[q])) aim = g.booking[q].at;
            if (g.hinted[q]) begin
              if (g.captured[q]) continue;
              if (g.exempt[q]) begin
                cov_r7_breaks++;
                continue;
              end
              if (g.role[q] != 0 && (aim < 0 || aim >= cycle)) continue;
              bench_fail("rule R2", $sformatf("cycle %0d: register %0d written again before the capture of its hinted reader in cluster %0d accepted in cycle %0d",
                                              cycle, p, c, s_cycle));
              flagged = 1;
              continue;
            end
            if (g.role[q] != 0 && aim > cycle) continue;
            last = (c == d) ? cycle - 2 : cycle - 1;
            if (s_cycle >= cycle - 6 && s_cycle <= last && (g.role[q] == 0 || aim == cycle)) begin
              if (g.exempt[q]) begin
                cov_r7_breaks++;
                continue;
              end
              bench_fail("rule R7", $sformatf("cycle %0d: source %0d of cluster %0d accepted in cycle %0d reads register %0d, whose result from cluster %0d arrives at S-T = %0d",
                                              cycle, q, c, s_cycle, p, d, s_cycle - cycle));
              flagged = 1;
            end else if (s >= 1) begin
              bench_fail("rule R2", $sformatf("cycle %0d: register %0d reallocated before its reader in cluster %0d (O%0d) has its operand",
                                              cycle, p, c, s));
              flagged = 1;
            end
          end
        end
      end
    endfunction

    // R4 headroom for planning: can slice d take n results in the coming cycle
    function bit burst_ok(int d, int n);
      return (burst_level[d] > 0 ? burst_level[d] : 0) + n - 1 <= BURST;
    endfunction

    // CYCLE STEP
    // Processes cycle 'cycle' up to its closing edge, except that SEL is
    // loaded afterwards by accept(). stall_now is the stall seen at the pins.
    function void begin_cycle(bit stall_now, bit rst_n_now,
                              logic [11:0] rv, logic [107:0] rt, logic [767:0] rd);
      bit          reset_now;
      rf_request   remainder [$];

      if (!rst_n_now) begin
        sync1 = 0;
        sync2 = 0;
      end
      reset_now  = !sync2;
      last_reset = reset_now;
      last_cycle = cycle;

      for (int r = 0; r < UNITS; r++) begin
        res_v[r] = rv[r] && !reset_now;
        res_t[r] = rt[9 * r +: 9];
        res_d[r] = rd[64 * r +: 64];
      end

      for (int c = 0; c < CLUSTERS; c++) begin
        excess_next[c]        = 0;
        high_next[c]          = 0;
        misses_per_cluster[c] = 0;
        grants_per_slice[c]   = 0;
        drained_per_slice[c]  = 0;
        cr_done[c]            = 0;
        for (int e = 0; e < RC_ENTRIES; e++) hit_hint[c][e] = -1;
        for (int i = 0; i < 64; i++) pred_next[c][i] = -1;
      end
      deadline_next = 0;
      fresh.delete();
      grants.delete();

      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < excess[c].size(); k++) remainder.push_back(excess[c].at(k));
        excess[c].clear();
      end

      if (!reset_now) begin
        count_stalls(stall_now);
        check_results();
        count_flops();
        arbitrate(stall_now);
        evaluate_cr(stall_now);
        late_capture(stall_now);
        update_caches();
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int i = 0; i < 64; i++) begin
            if (pred_next[c][i] >= 0) pred[c][i] = pred_next[c][i][1:0];
          end
        end
        write_buffers();
      end

      deliver_and_shift(stall_now, reset_now);

      if (!reset_now) begin
        // Misses beyond two leave from O1 at the end of the stall cycle
        foreach (remainder[k]) begin
          rf_request req;
          req = remainder[k];
          req.sent = cycle;
          push_request(req);
        end
        foreach (fresh[k]) push_request(fresh[k]);
        for (int c = 0; c < CLUSTERS; c++) begin
          sreq_excess[c] = excess_next[c];
          sreq_high[c]   = high_next[c];
        end
        deadline = deadline_next;
        captured = grants;
        for (int r = 0; r < UNITS; r++) begin
          bc_v[r] = res_v[r];
          bc_t[r] = res_t[r];
          bc_d[r] = res_d[r];
        end
        for (int r = 0; r < UNITS; r++) begin
          if (res_v[r]) begin
            reg_value[res_t[r]]      = res_d[r];
            reg_readable[res_t[r]]   = 1;
            reg_written_at[res_t[r]] = cycle;
          end
        end
      end else begin
        clear_core();
      end

      sync2 = sync1;
      sync1 = rst_n_now;
      stall_pred = !sync2 || deadline;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (sreq_excess[c] || sreq_high[c]) stall_pred = 1;
      end
      if (deadline) cov_deadline_cycles++;
      cycle++;
    endfunction

    // Stall cycles that hold a group in its capture window, and those that
    // fall between its acceptance and its capture
    function void count_stalls(bit stall_now);
      bit excess_any;
      bit high_any;
      if (!stall_now) return;
      excess_any = 0;
      high_any   = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        excess_any |= sreq_excess[c];
        high_any   |= sreq_high[c];
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int s = 0; s < 9; s++) begin
          rf_group g;
          g = pipe[c][s];
          if (g == null) continue;
          if (s <= 5) g.held_own++;
          if (s <= 4) g.held_other++;
          for (int q = 0; q < 4 && hint_open > 0; q++) begin
            if (g.src_valid[q] && g.hinted[q] && !g.captured[q]) begin
              if (excess_any && !deadline && !high_any) cov_stall_stage[0][s]++;
              if (!excess_any && deadline && !high_any) cov_stall_stage[1][s]++;
              if (!excess_any && !deadline && high_any) cov_stall_stage[2][s]++;
              break;
            end
          end
          if (cycle > g.accept_cycle + 8 + g.held_own) continue;
          g.stall_total++;
          g.stall_excess     += int'(excess_any);
          g.stall_contention += int'(deadline);
          g.stall_high       += int'(high_any);
        end
      end
    endfunction

    // Counters of flop states during this cycle
    function void count_flops();
      for (int c = 0; c < CLUSTERS; c++) begin
        if (cfg_on[c] && (sreq_excess[c] || sreq_high[c])) cnt[c].stall_req++;
        if (sreq_high[c]) cov_high_water++;
      end
      if (deadline) cnt_contention++;
    endfunction

    function void push_request(rf_request req);
      lane[req.lane].push(req);
      if (lane[req.lane].size() > lane_peak) lane_peak = lane[req.lane].size();
      if (lane[req.lane].size() > LANE_DEPTH) begin
        bench_fail("model", $sformatf("cycle %0d: lane %0d holds %0d requests, more than its queue of %0d",
                                      cycle, req.lane, lane[req.lane].size(), LANE_DEPTH));
      end
      if (lane[req.lane].size() > 1) cov_queued_requests++;
    endfunction

    // ARBITRATION
    function void arbitrate(bit stall_now);
      int returns [CLUSTERS];
      bit head [LANES];
      for (int c = 0; c < CLUSTERS; c++) returns[c] = 0;
      for (int l = 0; l < LANES; l++) head[l] = lane[l].size() != 0;
      for (int l = 0; l < LANES; l++) begin
        if (head[l] && slice_dead[lane[l].at(0).slice]) begin
          rf_request req;
          rf_group   g;
          req = lane[l].at(0);
          lane[l].drop();
          head[l] = 0;
          g = req.group;
          g.open_requests = g.open_requests - 1;
          if (cycle + 4 > g.last_merge) g.last_merge = cycle + 4;
          returns[l / 2]++;
        end
      end
      for (int d = 0; d < CLUSTERS; d++) begin
        int taken;
        taken = 0;
        for (int port = 0; port < 2; port++) begin
          int best;
          best = -1;
          for (int l = 0; l < LANES; l++) begin
            if (head[l] && lane[l].at(0).slice == d) begin
              if (best < 0 || lane[l].at(0).slack < lane[best].at(0).slack) best = l;
            end
          end
          if (best >= 0) begin
            rf_request req;
            req = lane[best].at(0);
            lane[best].drop();
            head[best] = 0;
            if (req.slack == 0) cov_slack0_grants++;
            begin
              rf_group g;
              g = req.group;
              g.open_requests = g.open_requests - 1;
              if (cycle + 4 > g.last_merge) g.last_merge = cycle + 4;
            end
            returns[best / 2]++;
            grants.push_back(req);
            taken++;
          end
        end
        grants_per_slice[d] = taken;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (returns[c] > 2) begin
          bench_fail("model", $sformatf("cycle %0d: cluster %0d granted %0d returns", cycle, c, returns[c]));
        end
        if (returns[c] == 2) cov_two_returns++;
      end
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < lane[l].size(); k++) begin
          rf_request req;
          req = lane[l].at(k);
          if (!stall_now) begin
            if (req.slack == 0) begin
              bench_fail("model", $sformatf("cycle %0d: request of lane %0d waits with slack 0 in a cycle without stall", cycle, l));
            end else begin
              req.slack = req.slack - 1;
            end
          end
          if (req.slack == 0) deadline_next = 1;
        end
      end
    endfunction

    // CR EVALUATION
    function void evaluate_cr(bit stall_now);
      for (int c = 0; c < CLUSTERS; c++) begin
        rf_group g;
        int      misses [$];
        bit      trained [64];
        g = pipe[c][0];
        if (g == null) continue;
        if (stall_now) begin
          cov_discarded_cr++;
          continue;
        end
        for (int i = 0; i < 64; i++) trained[i] = 0;
        cr_done[c] = 1;
        for (int q = 0; q < 4; q++) begin
          logic [8:0] p;
          int         own;
          int         entry;
          if (!g.src_valid[q]) begin
            g.kind[q]  = SRC_NONE;
            g.value[q] = '0;
            continue;
          end
          p = g.tag[q];
          if (slice_off[int'(p[8:6])] && !dead_probe) begin
            bench_fail("rule R6", $sformatf("cycle %0d: cluster %0d reads register %0d of disabled slice %0d", cycle, c, p, p[8:6]));
          end
          if (g.hinted[q]) begin
            trained[pred_index(p)] = 1;
            hinted_cr(g, q);
            continue;
          end
          own = -1;
          for (int u = 2 * c; u <= 2 * c + 1; u++) begin
            if (res_v[u] && res_t[u] == p) own = u;
          end
          if (own >= 0 || in_broadcast(p)) begin
            if (cache_lookup(c, p) >= 0) cov_stale_guard++;
          end
          if (own >= 0) begin
            g.kind[q]  = SRC_BYPASS1;
            g.value[q] = res_d[own];
            cnt[c].bypass++;
            cov_bypass1++;
          end else begin
            for (int r = 0; r < UNITS; r++) begin
              if (r / 2 != c && res_v[r] && res_t[r] == p) begin
                bench_fail("rule R3", $sformatf("cycle %0d: cluster %0d reads register %0d in the arrival cycle of its result from cluster %0d",
                                                cycle, c, p, r / 2));
              end
            end
            g.value[q] = reg_value[p];
            g.known[q] = reg_readable[p];
            if (!reg_readable[p]) begin
              bench_fail("rule R5", $sformatf("cycle %0d: cluster %0d reads register %0d, which has no value", cycle, c, p));
            end
            entry = cfg_rc[c] ? cache_lookup(c, p) : -1;
            if (in_broadcast(p)) begin
              g.kind[q] = SRC_BYPASS2;
              cnt[c].bypass++;
              cov_bypass2++;
            end else if (entry >= 0) begin
              g.kind[q] = SRC_CACHE;
              cnt[c].hit++;
              cov_cache_hits++;
              if (hit_hint[c][entry] < 0) hit_hint[c][entry] = int'(g.hint[q]);
            end else begin
              g.kind[q]  = SRC_MISS;
              g.value[q] = mf_value[p];
              cnt[c].miss++;
              cov_misses++;
              if (reg_dropped[p]) begin
                cov_dropped_reads++;
                forget_drop(p);
              end
              misses.push_back(q);
              if (slice_dead[int'(p[8:6])]) begin
                g.value[q] = '0;
                g.known[q] = 1;
                cov_dead_reads++;
              end
            end
          end
          begin
            int i;
            i = pred_index(p);
            if (!trained[i]) begin
              trained[i] = 1;
              if (g.hint[q] == 2'b11) pred_next[c][i] = (pred[c][i] == 2'd3) ? 3 : int'(pred[c][i]) + 1;
              else if (g.hint[q] == 2'b01) pred_next[c][i] = int'(sat_dec(pred[c][i]));
            end
          end
        end
        for (int q = 0; q < 4; q++) g.cr_kind[q] = g.kind[q];
        misses_per_cluster[c] = misses.size();
        g.cr_cycle      = cycle;
        g.open_requests = misses.size();
        foreach (misses[k]) begin
          rf_request req;
          req = new(2 * c + (k % 2), g.tag[misses[k]], misses[k], cycle, g);
          if (k < 2) fresh.push_back(req);
          else excess[c].push(req);
        end
        if (misses.size() > 2) begin
          excess_next[c] = 1;
          cov_excess_groups++;
        end
      end
    endfunction

    // A hinted source in CR: both bypass levels and the cache, else zero,
    // never a miss, and always a bypass hit in the counters. Its hint counts
    // as none for the predictor and the use counts.
    function void hinted_cr(rf_group g, int q);
      logic [8:0] p;
      int         c;
      int         own;
      int         entry;
      p = g.tag[q];
      c = g.cluster;
      own = -1;
      for (int u = 2 * c; u <= 2 * c + 1; u++) begin
        if (res_v[u] && res_t[u] == p) own = u;
      end
      entry = cfg_rc[c] ? cache_lookup(c, p) : -1;
      g.known[q] = 1;
      if (own >= 0) begin
        g.kind[q]  = SRC_BYPASS1;
        g.value[q] = res_d[own];
      end else if (in_broadcast(p)) begin
        g.kind[q]  = SRC_BYPASS2;
        g.value[q] = reg_value[p];
      end else if (entry >= 0) begin
        g.kind[q]  = SRC_CACHE;
        g.value[q] = reg_value[p];
        if (hit_hint[c][entry] < 0) hit_hint[c][entry] = 0;
      end else begin
        g.kind[q]  = SRC_ZERO;
        g.value[q] = '0;
      end
      cnt[c].bypass++;
    endfunction

    // LATE BYPASS CAPTURE
    // The capture of a hinted source of a group accepted in S runs in
    // S + 8 + H, with H the stall cycles while the group was in SEL to O5 (a
    // register of the own slice) or SEL to O4 (another slice), and writes
    // into whichever stage holds the group after the edge.
    function void late_capture(bit stall_now);
      if (hint_open == 0) return;
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int s = 0; s < 9; s++) begin
          rf_group g;
          g = pipe[c][s];
          if (g == null) continue;
          for (int q = 0; q < 4; q++) begin
            logic [8:0]  p;
            int          held;
            int          own;
            int          wide;
            longint      arrived;
            logic [63:0] value;
            if (!g.src_valid[q] || !g.hinted[q] || g.captured[q]) continue;
            p = g.tag[q];
            held = (int'(p[8:6]) == c) ? g.held_own : g.held_other;
            if (cycle != g.accept_cycle + 8 + held) continue;
            g.captured[q] = 1;
            reg_hint_pending[p]--;
            hint_open--;
            if (s < 5 || s > 7) begin
              bench_fail("model", $sformatf("cycle %0d: capture of cluster %0d finds its group in stage %0d", cycle, c, s));
            end
            own = -1;
            if (res_v[2 * c + 1] && res_t[2 * c + 1] == p) own = 2 * c + 1;
            else if (res_v[2 * c] && res_t[2 * c] == p) own = 2 * c;
            wide = -1;
            for (int r = UNITS - 1; r >= 0; r--) begin
              if (bc_v[r] && bc_t[r] == p) begin
                wide = r;
                break;
              end
            end
            if (own < 0 && wide < 0) begin
              if (g.exempt[q]) cov_r7_breaks++;
              else bench_fail("rule R7", $sformatf("cycle %0d: hinted source %0d of cluster %0d accepted in cycle %0d finds no result of register %0d at its capture",
                                                   cycle, q, c, g.accept_cycle, p));
              if (g.kind[q] == SRC_ZERO) cov_hinted_zero++;
              else cov_kept_stage[s]++;
              continue;
            end
            if (own >= 0) begin
              value     = res_d[own];
              arrived   = cycle;
              g.kind[q] = SRC_LATE1;
              cov_late1++;
            end else begin
              value     = bc_d[wide];
              arrived   = cycle - 1;
              g.kind[q] = SRC_LATE2;
              cov_late2++;
            end
            if (promised(g.booking[q]) && g.booking[q].at != arrived && !g.exempt[q]) begin
              bench_fail("rule R7", $sformatf("cycle %0d: hinted source %0d of cluster %0d accepted in cycle %0d captures the result of register %0d of cycle %0d, placed for cycle %0d",
                                              cycle, q, c, g.accept_cycle, p, arrived, g.booking[q].at));
            end
            if (own >= 0 && wide >= 0) cov_late_both++;
            if (held > 0) cov_late_moved++;
            if (held >= 8) cov_late_long++;
            cov_late_stage[stall_now ? s : s + 1]++;
            if (g.cr_kind[q] == SRC_CACHE && g.value[q] != value) cov_late_over_cache++;
            g.value[q] = value;
            g.known[q] = 1;
            reg_last_capture[p] = cycle;
          end
        end
      end
    endfunction

    // CACHE INSERTION, USE COUNTS AND INVALIDATION
    function void update_caches();
      for (int c = 0; c < CLUSTERS; c++) begin
        int  first;
        int  second;
        int  n;
        int  victim [2];
        int  source [2];
        bit  taken [RC_ENTRIES];
        if (!cfg_on[c]) begin
          for (int r = 0; r < UNITS; r++) begin
            if (bc_v[r]) reg_inserted[c][bc_t[r]] = 1;
          end
          continue;
        end
        n = insert_list(c, first, second);
        source[0] = first;
        source[1] = second;
        for (int e = 0; e < RC_ENTRIES; e++) taken[e] = 0;
        for (int k = 0; k < n; k++) begin
          int best;
          best = -1;
          for (int e = 0; e < RC_ENTRIES; e++) begin
            if (!taken[e] && !rc_valid[c][e]) begin
              best = e;
              break;
            end
          end
          if (best < 0) begin
            for (int e = 0; e < RC_ENTRIES; e++) begin
              if (!taken[e] && (best < 0 || rc_count[c][e] < rc_count[c][best])) best = e;
            end
            cov_evictions++;
          end
          taken[best] = 1;
          victim[k]   = best;
        end
        for (int e = 0; e < RC_ENTRIES; e++) begin
          if (taken[e] || !rc_valid[c][e]) continue;
          if (hit_hint[c][e] == 3) rc_count[c][e] = 2'd3;
          else if (hit_hint[c][e] == 1) rc_count[c][e] = 2'd0;
          else if (n > 0) rc_count[c][e] = sat_dec(rc_count[c][e]);
          for (int r = 0; r < UNITS; r++) begin
            if (bc_v[r] && bc_t[r] == rc_tag[c][e]) rc_valid[c][e] = 0;
          end
        end
        for (int k = 0; k < n; k++) begin
          rc_valid[c][victim[k]] = 1;
          rc_tag[c][victim[k]]   = bc_t[source[k]];
          rc_count[c][victim[k]] = 2'd2;
          cov_insertions++;
        end
        for (int r = 0; r < UNITS; r++) begin
          if (bc_v[r]) reg_inserted[c][bc_t[r]] = (r == first || r == second);
        end
      end
    endfunction

    // WRITE BUFFERS AND THE READ CAPTURE EDGE
    function void write_buffers();
      foreach (captured[k]) begin
        int d;
        int found;
        int found_count;
        d = captured[k].slice;
        found = -1;
        found_count = 0;
        for (int i = 0; i < wb[d].size(); i++) begin
          if (wb[d].at(i).tag[5:0] == captured[k].tag[5:0]) begin
            found = i;
            found_count++;
          end
        end
        if (found < 0) cov_macro_reads++;
        else cov_forwarded++;
        if (found == 0) cov_drain_edge++;
        if (found_count > 1) cov_double_match++;
        if (found < 0 && reg_double[captured[k].tag]) cov_double_drained++;
      end
      for (int d = 0; d < CLUSTERS; d++) begin
        int room;

        // The entry that drains at this edge keeps its place until the edge,
        // so the results of the edge fill only what the entries held before
        // it leave free, unit 2c first
        room = WB_DEPTH - wb[d].size();
        if (wb[d].size() != 0) begin
          wb[d].drop();
          drained_per_slice[d] = 1;
        end
        for (int u = 2 * d; u <= 2 * d + 1; u++) begin
          if (res_v[u]) begin
            int older;
            older = -1;
            for (int i = 0; i < wb[d].size(); i++) begin
              if (wb[d].at(i).tag == res_t[u]) older = i;
            end
            if (room > 0) begin
              reg_double[res_t[u]] = older >= 0;
              wb[d].push(wb_entry_t'{tag: res_t[u], data: res_d[u]});
              mf_value[res_t[u]]    = res_d[u];
              reg_dropped[res_t[u]] = 0;
              forget_drop(res_t[u]);
              room--;
            end else begin
              reg_dropped[res_t[u]] = 1;
              drop_log.push_back(res_t[u]);
              cov_wb_drops++;
              if (!wb_overflow_ok[d]) begin
                bench_fail("stimulus", $sformatf("cycle %0d: result for register %0d finds the write buffer of slice %0d full",
                                                 cycle, res_t[u], d));
              end
            end
          end
        end
        high_next[d] = wb[d].size() >= WB_HIGH;
      end
    endfunction

    // DELIVERY AND PIPELINE ADVANCE
    function void deliver_and_shift(bit stall_now, bit reset_now);
      for (int c = 0; c < CLUSTERS; c++) begin
        rf_group g;
        g = pipe[c][8];
        if (g != null) begin
          if (g.open_requests != 0 || g.last_merge > cycle - 1) begin
            bench_fail("model", $sformatf("cycle %0d: cluster %0d delivers a group whose main-file read returns at edge %0d",
                                          cycle, c, g.last_merge));
          end
          for (int q = 0; q < 4; q++) begin
            if (g.src_valid[q] && !g.hinted[q]) begin
              reg_readers[g.tag[q]]--;
              reg_last_delivery[g.tag[q]] = cycle;
            end
          end
        end
        if (reset_now) begin
          for (int s = 0; s < 9; s++) pipe[c][s] = null;
        end else if (!stall_now) begin
          for (int s = 8; s > 0; s--) pipe[c][s] = pipe[c][s - 1];
          pipe[c][0] = null;
        end else begin
          pipe[c][8] = null;
        end
      end
    endfunction

    // SEL LOADING
    function void accept(bit stall_now, logic [11:0] sv, logic [23:0] ssv, logic [215:0] stag, logic [47:0] shint);
      if (stall_now || last_reset) return;
      for (int c = 0; c < CLUSTERS; c++) begin
        rf_group g;
        if (!sv[2 * c] && !sv[2 * c + 1]) continue;
        if (!cfg_on[c] || (!sched_on[c] && !race_select[c])) begin
          bench_fail("rule R6", $sformatf("cycle %0d: cluster %0d selected while disabled", last_cycle, c));
        end
        if (!sched_on[c] && race_select[c]) race_accepted++;
        g = new(c);
        g.accept_cycle = last_cycle;
        g.seq          = accepted_cycles;
        for (int k = 0; k < 2; k++) begin
          int s;
          s = 2 * c + k;
          g.slot_valid[k] = sv[s];
          if (!sv[s]) continue;
          g.op_id[k] = next_op;
          next_op++;
          stat_accepted++;
          for (int o = 0; o < 2; o++) begin
            int j;
            int q;
            j = 2 * s + o;
            q = 2 * k + o;
            g.src_valid[q] = ssv[j];
            g.tag[q]       = stag[9 * j +: 9];
            g.hint[q]      = shint[2 * j +: 2];
            g.role[q]      = next_role[c][q];
            g.target[q]    = next_target[c][q];
            g.exempt[q]    = next_exempt[c][q];
            g.booking[q]   = next_booking[c][q];
            if (ssv[j]) begin
              if (g.tag[q] >= REGS) begin
                bench_fail("rule R5", $sformatf("cycle %0d: source %0d names register %0d, which does not exist", last_cycle, j, g.tag[q]));
                g.tag[q] = '0;
              end
              if (g.hint[q] == 2'b10) begin
                g.hinted[q] = 1;
                reg_hint_pending[g.tag[q]]++;
                hint_open++;
              end else begin
                reg_readers[g.tag[q]]++;
              end
            end
          end
        end
        pipe[c][0] = g;
        group_count[c]++;
      end
      accepted_cycles++;
    endfunction

    // Snapshot of the counters as they stand in the current cycle
    function part_counters_t counters(int c);
      return cnt[c];
    endfunction

  endclass

endpackage
