// Write buffer that queues the cluster's own results for the main-file slice.
module cluster_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   res_valid,
  input  logic [11:0]  res_addr,         // tag[5:0] of each result
  input  logic [127:0] res_data,

  input  logic [1:0]   grant_valid,
  input  logic [11:0]  grant_addr,

  output logic         write_enable,
  output logic [5:0]   write_addr,
  output logic [63:0]  write_data,

  output logic [1:0]   forward_hit,      // MFO cycle
  output logic [127:0] forward_data,

  output logic         high_water_next,
  output logic         empty_next
);

  localparam int DEPTH = 16;
  localparam int HIGH_WATER = 10;

  logic [DEPTH-1:0]    valid_q;
  logic [DEPTH-1:0]    superseded_q;     // a newer entry holds the same address
  logic [3:0]          head_q;
  logic [3:0]          tail_q;
  logic [4:0]          count_q;
  logic [6*DEPTH-1:0]  entry_addr;
  logic [64*DEPTH-1:0] entry_data;

  // ENQUEUE

  logic       accept_first;
  logic       accept_second;
  logic [5:0] first_addr;
  logic [5:0] second_addr;
  logic [3:0] tail_plus_one;

  // An entry that drains at an edge is not refilled at that edge, because a forwarding read may
  // still select it
  assign accept_first  = rst_n && (|res_valid) && (count_q < 5'(DEPTH));
  assign accept_second = rst_n && (&res_valid) && (count_q < 5'(DEPTH - 1));
  assign first_addr    = res_valid[0] ? res_addr[5:0] : res_addr[11:6];
  assign second_addr   = res_addr[11:6];
  assign tail_plus_one = tail_q + 4'd1;

  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] newer_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_first[i]  = accept_first && (tail_q == 4'(i));
      write_second[i] = accept_second && (tail_plus_one == 4'(i));
      newer_match[i]  = (accept_first && (first_addr == entry_addr[6*i +: 6]))
                     || (accept_second && (second_addr == entry_addr[6*i +: 6]));
    end
  end

  // DRAIN

  logic drain;

  assign drain        = (count_q != 5'd0);
  assign write_enable = drain && !superseded_q[head_q];
  assign write_addr   = entry_addr[6*head_q +: 6];
  assign write_data   = entry_data[64*head_q +: 64];

  // CONTROL

  logic             control_enable;
  logic             control_clk;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] superseded_next;
  logic [3:0]       head_next;
  logic [3:0]       tail_next;
  logic [4:0]       count_next;

  assign control_enable = !rst_n || (|res_valid) || drain;

  rf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = (valid_q[i] && !(drain && head_q == 4'(i))) || write_first[i] || write_second[i];
      if (write_first[i]) begin
        superseded_next[i] = accept_second && (second_addr == first_addr);
      end else if (write_second[i]) begin
        superseded_next[i] = 1'b0;
      end else begin
        superseded_next[i] = superseded_q[i] || (valid_q[i] && newer_match[i]);
      end
    end
    if (!rst_n) begin
      valid_next = '0;
      head_next  = 4'd0;
      tail_next  = 4'd0;
      count_next = 5'd0;
    end else begin
      head_next  = head_q + {3'd0, drain};
      tail_next  = tail_q + {3'd0, accept_first} + {3'd0, accept_second};
      count_next = count_q + {4'd0, accept_first} + {4'd0, accept_second} - {4'd0, drain};
    end
  end

  always_ff @(posedge control_clk) begin
    valid_q      <= valid_next;
    superseded_q <= superseded_next;
    head_q       <= head_next;
    tail_q       <= tail_next;
    count_q      <= count_next;
  end

  // The count after the drain is known early, and the late result valids only select among
  // its thresholds
  logic [4:0] count_drained;

  assign count_drained   = count_q - {4'd0, drain};
  assign high_water_next = rst_n && ((count_drained >= 5'(HIGH_WATER))
                                  || (accept_first && count_drained >= 5'(HIGH_WATER - 1))
                                  || (accept_second && count_drained >= 5'(HIGH_WATER - 2)));
  assign empty_next      = !rst_n || (count_drained == 5'd0 && !accept_first);

  // ENTRIES

  // The two results of a cycle land on adjacent entries, which lets each parity share one bus
  logic [1:0]   bank_take_res0;
  logic [11:0]  bank_addr;
  logic [127:0] bank_data;

  assign bank_take_res0[0] = res_valid[0] && !tail_q[0];
  assign bank_take_res0[1] = res_valid[0] && tail_q[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bank_take_res0[b]) begin
        bank_addr[6*b +: 6]   = res_addr[5:0];
        bank_data[64*b +: 64] = res_data[63:0];
      end else begin
        bank_addr[6*b +: 6]   = res_addr[11:6];
        bank_data[64*b +: 64] = res_data[127:64];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [5:0]  addr_q;
    logic [63:0] data_q;

    assign entry_enable = write_first[i] || write_second[i];

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= bank_addr[6*(i%2) +: 6];
      data_q <= bank_data[64*(i%2) +: 64];
    end

    assign entry_addr[6*i +: 6]   = addr_q;
    assign entry_data[64*i +: 64] = data_q;
  end

  // FORWARDING

  // The newest entry of an address is the one not superseded, and the entry draining at this
  // edge takes part
  for (genvar p = 0; p < 2; p++) begin : g_forward
    logic             match_clk;
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] match_q;
    logic [63:0]      data;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = valid_q[i] && !superseded_q[i] && (entry_addr[6*i +: 6] == grant_addr[6*p +: 6]);
      end
    end

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
      match_q <= match;
    end

    always_comb begin
      data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        data = data | ({64{match_q[i]}} & entry_data[64*i +: 64]);
      end
    end

    assign forward_hit[p]           = |match_q;
    assign forward_data[64*p +: 64] = data;
  end

endmodule
