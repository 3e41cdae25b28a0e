  // MUTANT 12 CHECKS

  // Copy 9 feeds a fill only after an edge at which its own gate was open
  logic copy9_loaded_q = 1'b0;

  always_ff @(posedge clk) copy9_loaded_q <= insert_allowed && bcast_used[9];

  always_comb begin
    if ((pick_q[9] && fill_valid_q[0]) || (pick_q[21] && fill_valid_q[1])) assert (copy9_loaded_q);
    cover (pick_q[21] && fill_valid_q[1]);
  end

  // An entry takes a fill only while that fill is valid
  for (genvar i = 0; i < RC_ENTRIES; i++) begin : g_fill_check
    always_comb if (g_entry[i].entry_clk_en) assert (fill_valid_q[fill_port_q[i]]);
  end

  always_comb cover (|(filling_q & fill_port_q));
