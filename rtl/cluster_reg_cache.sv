// Register cache of the cluster, filled from the result broadcast.
module cluster_reg_cache #(
  parameter int RC_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [2:0]   cluster_id,
  input  logic         rc_enable,
  input  logic         rc_flush,

  input  logic [3:0]   lookup_valid,
  input  logic [35:0]  lookup_tag,
  input  logic [7:0]   lookup_hint,

  input  logic [11:0]  bcast_valid,
  input  logic [107:0] bcast_tag,
  input  logic [767:0] bcast_data,
  input  logic [11:0]  bcast_used,       // valid and predicted to be read here

  output logic [3:0]   hit,
  output logic [255:0] hit_data
);

  logic [RC_ENTRIES-1:0]    entry_valid_q;
  logic [2*RC_ENTRIES-1:0]  entry_use_q;
  logic [RC_ENTRIES-1:0]    filling_q;     // value still in a fill
  logic [RC_ENTRIES-1:0]    fill_port_q;
  logic [9*RC_ENTRIES-1:0]  entry_tag;
  logic [64*RC_ENTRIES-1:0] entry_data;
  logic [1:0]               fill_valid_q;
  logic [17:0]              fill_tag;
  logic [127:0]             fill_data;

  // FILLS

  // Keep only the second of two fills with one tag. Such a pair breaks the single-write rule.
  logic       fill_duplicate;
  logic [1:0] fill_live;

  assign fill_duplicate = (&fill_valid_q) && (fill_tag[8:0] == fill_tag[17:9]);
  assign fill_live      = fill_valid_q & {1'b1, !fill_duplicate};

  // LOOKUP

  logic [RC_ENTRIES-1:0] lookup_match [4];
  logic [1:0]            fill_match [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < RC_ENTRIES; i++) begin
        lookup_match[q][i] = rc_enable
                          && lookup_valid[q]
                          && entry_valid_q[i]
                          && !filling_q[i]
                          && (entry_tag[9*i +: 9] == lookup_tag[9*q +: 9]);
      end
      for (int p = 0; p < 2; p++) begin
        fill_match[q][p] = rc_enable
                        && lookup_valid[q]
                        && fill_live[p]
                        && (fill_tag[9*p +: 9] == lookup_tag[9*q +: 9]);
      end
    end
  end

  // At most one valid entry holds a tag, which allows a plain AND-OR read
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      hit[q] = (|lookup_match[q]) || (|fill_match[q]);
      hit_data[64*q +: 64] = ({64{fill_match[q][0]}} & fill_data[63:0])
                           | ({64{fill_match[q][1]}} & fill_data[127:64]);
      for (int i = 0; i < RC_ENTRIES; i++) begin
        hit_data[64*q +: 64] = hit_data[64*q +: 64] | ({64{lookup_match[q][i]}} & entry_data[64*i +: 64]);
      end
    end
  end

  // Lowest hitting source gives the use hint
  logic [RC_ENTRIES-1:0]   hint_taken;
  logic [RC_ENTRIES-1:0]   hint_set;
  logic [2*RC_ENTRIES-1:0] hint_use;

  always_comb begin
    hint_taken = '0;
    hint_set   = '0;
    hint_use   = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < RC_ENTRIES; i++) begin
        if ((lookup_match[q][i] || (filling_q[i] && fill_match[q][fill_port_q[i]])) && !hint_taken[i]) begin
          hint_taken[i]     = 1'b1;
          hint_set[i]       = lookup_hint[2*q];
          hint_use[2*i +: 2] = lookup_hint[2*q+1] ? 2'd3 : 2'd0;
        end
      end
    end
  end

  // INSERTION CHOICE

  logic        insert_allowed;
  logic [11:0] own_mask;
  logic [11:0] own_used;
  logic [11:0] other_used;
  logic [11:0] own_first;
  logic [11:0] own_second;
  logic [11:0] other_first;
  logic [11:0] other_second;
  logic        own_one;
  logic        own_two;
  logic        other_one;
  logic        other_two;

  assign insert_allowed = rst_n && rc_enable && !rc_flush;

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      own_mask[r] = (3'(r / 2) == cluster_id);
    end
  end

  assign own_used   = bcast_used & own_mask;
  assign other_used = bcast_used & ~own_mask;

  // First and second used result of each group
  always_comb begin
    own_one   = 1'b0;
    own_two   = 1'b0;
    other_one = 1'b0;
    other_two = 1'b0;
    for (int r = 0; r < 12; r++) begin
      own_first[r]    = own_used[r] && !own_one;
      own_second[r]   = own_used[r] && own_one && !own_two;
      own_two         = own_two || (own_used[r] && own_one);
      own_one         = own_one || own_used[r];
      other_first[r]  = other_used[r] && !other_one;
      other_second[r] = other_used[r] && other_one && !other_two;
      other_two       = other_two || (other_used[r] && other_one);
      other_one       = other_one || other_used[r];
    end
  end

  // Own results first, then result order
  logic [23:0] insert_pick;              // port p at [12p+11:12p]

  always_comb begin
    if (own_one) begin
      insert_pick[11:0] = own_first;
    end else begin
      insert_pick[11:0] = other_first;
    end
    if (own_two) begin
      insert_pick[23:12] = own_second;
    end else if (own_one) begin
      insert_pick[23:12] = other_first;
    end else begin
      insert_pick[23:12] = other_second;
    end
  end

  logic write_port0;
  logic write_port1;

  assign write_port0 = insert_allowed && (own_one || other_one);
  assign write_port1 = insert_allowed && (own_two || (own_one && other_one) || other_two);

  // INSERTION REGISTERS

  // The predictor bits settle too late to select a value in the same cycle. The used results
  // and the choice are registered, and the value is selected from them in the next cycle.
  logic [73*12-1:0] copy_q;
  logic [23:0]      pick_q;

  for (genvar r = 0; r < 12; r++) begin : g_copy
    logic        copy_enable;
    logic        copy_clk;
    logic [72:0] payload_q;

    assign copy_enable = insert_allowed && bcast_used[r];

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      payload_q <= {bcast_tag[9*r +: 9], bcast_data[64*r +: 64]};
    end

    assign copy_q[73*r +: 73] = payload_q;
  end

  always_ff @(posedge clk) begin
    pick_q <= insert_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 2'b00;
    end else begin
      fill_valid_q <= {write_port1, write_port0};
    end
  end

  logic [145:0] fill_payload;

  always_comb begin
    fill_payload = '0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 12; r++) begin
        fill_payload[73*p +: 73] = fill_payload[73*p +: 73] | ({73{pick_q[12*p + r]}} & copy_q[73*r +: 73]);
      end
    end
  end

  assign fill_tag  = {fill_payload[145:137], fill_payload[72:64]};
  assign fill_data = {fill_payload[136:73], fill_payload[63:0]};

  // VICTIMS

  // Classes in order of preference: invalid, then use count 0 to 3
  logic [RC_ENTRIES-1:0] class_mask [5];
  logic [RC_ENTRIES-1:0] class_first [5];
  logic [RC_ENTRIES-1:0] class_second [5];
  logic [4:0]            class_one;
  logic [4:0]            class_two;
  logic [RC_ENTRIES-1:0] victim0;
  logic [RC_ENTRIES-1:0] victim1;
  logic                  found0;
  logic                  found1;

  always_comb begin
    for (int i = 0; i < RC_ENTRIES; i++) begin
      class_mask[0][i] = !entry_valid_q[i];
      for (int u = 0; u < 4; u++) begin
        class_mask[u+1][i] = entry_valid_q[i] && (entry_use_q[2*i +: 2] == 2'(u));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      class_one[c] = 1'b0;
      class_two[c] = 1'b0;
      for (int i = 0; i < RC_ENTRIES; i++) begin
        class_first[c][i]  = class_mask[c][i] && !class_one[c];
        class_second[c][i] = class_mask[c][i] && class_one[c] && !class_two[c];
        class_two[c]       = class_two[c] || (class_mask[c][i] && class_one[c]);
        class_one[c]       = class_one[c] || class_mask[c][i];
      end
    end
  end

  always_comb begin
    victim0 = '0;
    victim1 = '0;
    found0  = 1'b0;
    found1  = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (!found0) begin
        victim0 = class_first[c];
        victim1 = class_second[c];
        found0  = class_one[c];
        found1  = class_two[c];
      end else if (!found1) begin
        victim1 = class_first[c];
        found1  = class_one[c];
      end
    end
  end

  logic [RC_ENTRIES-1:0] write0;
  logic [RC_ENTRIES-1:0] write1;
  logic [RC_ENTRIES-1:0] replace;

  assign write0  = victim0 & {RC_ENTRIES{write_port0}};
  assign write1  = victim1 & {RC_ENTRIES{write_port1}};
  assign replace = write0 | write1;

  // INVALIDATION

  logic [RC_ENTRIES-1:0] stored_invalidate;
  logic [1:0]            fill_invalidate;
  logic [RC_ENTRIES-1:0] invalidate;

  always_comb begin
    stored_invalidate = '0;
    for (int i = 0; i < RC_ENTRIES; i++) begin
      for (int r = 0; r < 12; r++) begin
        stored_invalidate[i] = stored_invalidate[i]
                            || (bcast_valid[r] && (bcast_tag[9*r +: 9] == entry_tag[9*i +: 9]));
      end
    end
  end

  always_comb begin
    fill_invalidate = ~fill_live;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 12; r++) begin
        fill_invalidate[p] = fill_invalidate[p]
                          || (bcast_valid[r] && (bcast_tag[9*r +: 9] == fill_tag[9*p +: 9]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RC_ENTRIES; i++) begin
      invalidate[i] = filling_q[i] ? fill_invalidate[fill_port_q[i]] : stored_invalidate[i];
    end
  end

  // ENTRY STATE

  logic                    state_enable;
  logic                    state_clk;
  logic [RC_ENTRIES-1:0]   entry_valid_next;
  logic [2*RC_ENTRIES-1:0] entry_use_next;
  logic [RC_ENTRIES-1:0]   filling_next;
  logic [RC_ENTRIES-1:0]   fill_port_next;

  assign state_enable = !rst_n || rc_flush || (|bcast_valid) || (|lookup_valid) || (|filling_q);

  rf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // The state follows an insertion at once, and the value reaches the entry one edge later.
  // A use hint of this cycle takes precedence over the ageing of an insertion.
  always_comb begin
    entry_valid_next = entry_valid_q;
    entry_use_next   = entry_use_q;
    filling_next     = replace;
    fill_port_next   = write1;
    for (int i = 0; i < RC_ENTRIES; i++) begin
      if (!rst_n || rc_flush) begin
        entry_valid_next[i] = 1'b0;
        filling_next[i]     = 1'b0;
      end else if (replace[i]) begin
        entry_valid_next[i]      = 1'b1;
        entry_use_next[2*i +: 2] = 2'd2;
      end else if (invalidate[i]) begin
        entry_valid_next[i] = 1'b0;
      end else if (!stall && hint_set[i]) begin
        entry_use_next[2*i +: 2] = hint_use[2*i +: 2];
      end else if (write_port0 && entry_use_q[2*i +: 2] != 2'd0) begin
        entry_use_next[2*i +: 2] = entry_use_q[2*i +: 2] - 2'd1;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    entry_valid_q <= entry_valid_next;
    entry_use_q   <= entry_use_next;
    filling_q     <= filling_next;
    fill_port_q   <= fill_port_next;
  end

  // ENTRY VALUES

  for (genvar i = 0; i < RC_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  tag_q;
    logic [63:0] data_q;

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (filling_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_port_q[i]) begin
        tag_q  <= fill_tag[17:9];
        data_q <= fill_data[127:64];
      end else begin
        tag_q  <= fill_tag[8:0];
        data_q <= fill_data[63:0];
      end
    end

    assign entry_tag[9*i +: 9]   = tag_q;
    assign entry_data[64*i +: 64] = data_q;
  end

endmodule
