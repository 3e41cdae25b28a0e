// Operand stages O1 to O8 of the cluster's two slots, with the return merge.
module cluster_operand_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic [1:0]   slot_valid,       // SEL
  input  logic [255:0] cr_data,

  input  logic [1:0]   ret_valid,
  input  logic [7:0]   ret_group,
  input  logic [3:0]   ret_src,
  input  logic [127:0] ret_data,

  input  logic [3:0]   capture_valid,
  input  logic [15:0]  capture_group,
  input  logic [255:0] capture_data,
  output logic [255:0] held_data,

  output logic [1:0]   opnd_valid,
  output logic [255:0] opnd_data,
  output logic [3:0]   next_group,
  output logic [3:0]   o1_group,
  output logic         pipe_empty_next
);

  localparam int STAGES = 8;

  // STAGE CONTROL

  logic                  control_enable;
  logic                  control_clk;
  logic [2*STAGES-1:0]   stage_valid_q;  // stage k, slot s at bit 2k+s
  logic [2*STAGES-1:0]   stage_valid_next;
  logic [4*STAGES-1:0]   stage_group_q;
  logic [4*STAGES-1:0]   stage_group_next;
  logic [3:0]            group_count_q;
  logic [3:0]            group_count_next;

  assign control_enable = !rst_n || (|slot_valid) || (|stage_valid_q);

  rf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // O8 takes an empty group on a stall
  always_comb begin
    if (!rst_n) begin
      stage_valid_next = '0;
    end else if (stall) begin
      stage_valid_next = {2'b00, stage_valid_q[2*STAGES-3:0]};
    end else begin
      stage_valid_next = {stage_valid_q[2*STAGES-3:0], slot_valid};
    end
  end

  always_comb begin
    if (stall) begin
      stage_group_next = stage_group_q;
    end else begin
      stage_group_next = {stage_group_q[4*STAGES-5:0], group_count_q};
    end
  end

  // Next group number
  always_comb begin
    if (!rst_n) begin
      group_count_next = 4'd0;
    end else if (!stall && (|slot_valid)) begin
      group_count_next = group_count_q + 4'd1;
    end else begin
      group_count_next = group_count_q;
    end
  end

  always_ff @(posedge control_clk) begin
    stage_valid_q <= stage_valid_next;
    stage_group_q <= stage_group_next;
    group_count_q <= group_count_next;
  end

  // RETURN MATCH

  // O8 needs no match of its own, because its group leaves at every edge
  logic [3:0] source_hit [2*(STAGES-1)]; // stage k, lane l at 2k+l, one bit per source

  always_comb begin
    for (int k = 0; k < STAGES-1; k++) begin
      for (int l = 0; l < 2; l++) begin
        for (int q = 0; q < 4; q++) begin
          source_hit[2*k+l][q] = ret_valid[l]
                              && (stage_group_q[4*k +: 4] == ret_group[4*l +: 4])
                              && (ret_src[2*l +: 2] == 2'(q))
                              && stage_valid_q[2*k + q/2];
        end
      end
    end
  end

  // CAPTURE MATCH

  // A capture finds its group in O5, O6 or O7, so only those stages take a capture input
  localparam int CAPTURE_FIRST = 4;

  logic [3:0] capture_stage [STAGES-1];

  always_comb begin
    for (int k = 0; k < STAGES-1; k++) begin
      for (int q = 0; q < 4; q++) begin
        capture_stage[k][q] = (k >= CAPTURE_FIRST)
                           && capture_valid[q]
                           && (stage_group_q[4*k +: 4] == capture_group[4*q +: 4])
                           && stage_valid_q[2*k + q/2];
      end
    end
  end

  // OPERAND DATA

  logic [256*STAGES-1:0] stage_data;

  // A return goes to the stage that holds its group after the edge, which is the same stage on a
  // stall. The late stall input meets one gate before each select and enable.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    for (genvar q = 0; q < 4; q++) begin : g_source
      logic        take_ret0;
      logic        take_ret1;
      logic        take_capture;
      logic        keep_prev;
      logic [63:0] merged_data;
      logic [63:0] prev_data;
      logic        data_enable;
      logic        data_clk;
      logic [63:0] data_q;

      if (k == 0) begin : g_first
        assign take_ret0    = stall && source_hit[0][q];
        assign take_ret1    = stall && source_hit[1][q];
        assign take_capture = stall && capture_stage[0][q];
        assign keep_prev    = !stall;
        assign prev_data    = cr_data[64*q +: 64];
        assign data_enable  = stall ? (source_hit[0][q] || source_hit[1][q] || capture_stage[0][q])
                                    : slot_valid[q/2];
      end else if (k == STAGES-1) begin : g_last
        assign take_ret0    = source_hit[2*k-2][q];
        assign take_ret1    = source_hit[2*k-1][q];
        assign take_capture = capture_stage[k-1][q];
        assign keep_prev    = !source_hit[2*k-2][q] && !source_hit[2*k-1][q];
        assign prev_data    = stage_data[256*(k-1) + 64*q +: 64];
        assign data_enable  = !stall && stage_valid_q[2*(k-1) + q/2];
      end else begin : g_middle
        assign take_ret0    = stall ? source_hit[2*k][q] : source_hit[2*k-2][q];
        assign take_ret1    = stall ? source_hit[2*k+1][q] : source_hit[2*k-1][q];
        assign take_capture = stall ? capture_stage[k][q] : capture_stage[k-1][q];
        assign keep_prev    = !stall && !source_hit[2*k-2][q] && !source_hit[2*k-1][q];
        assign prev_data    = stage_data[256*(k-1) + 64*q +: 64];
        assign data_enable  = stall ? (source_hit[2*k][q] || source_hit[2*k+1][q] || capture_stage[k][q])
                                    : stage_valid_q[2*(k-1) + q/2];
      end

      rf_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // Lanes never meet on one operand, and a hinted source never has a return, so the capture
      // meets neither
      assign merged_data = ({64{take_ret1}} & ret_data[127:64])
                         | ({64{take_ret0}} & ret_data[63:0])
                         | ({64{keep_prev}} & prev_data);

      always_ff @(posedge data_clk) begin
        if (take_capture) begin
          data_q <= capture_data[64*q +: 64];
        end else begin
          data_q <= merged_data;
        end
      end

      assign stage_data[256*k + 64*q +: 64] = data_q;
    end
  end

  // HELD VALUES

  // The operand values of the group whose capture runs, wherever it stands
  always_comb begin
    held_data = '0;
    for (int k = CAPTURE_FIRST; k < STAGES-1; k++) begin
      for (int q = 0; q < 4; q++) begin
        held_data[64*q +: 64] = held_data[64*q +: 64]
                              | ({64{capture_stage[k][q]}} & stage_data[256*k + 64*q +: 64]);
      end
    end
  end

  // OUTPUTS

  assign opnd_valid      = stage_valid_q[2*STAGES-1 -: 2];
  assign opnd_data       = stage_data[256*(STAGES-1) +: 256];
  assign next_group      = group_count_q;
  assign o1_group        = stage_group_q[3:0];
  assign pipe_empty_next = !(|stage_valid_next);

endmodule
