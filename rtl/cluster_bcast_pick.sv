// Second-level bypass: four source tags against the twelve registered broadcast results.
module cluster_bcast_pick (
  input  logic [3:0]   src_live,
  input  logic [35:0]  src_tag,

  input  logic [11:0]  bcast_valid,
  input  logic [107:0] bcast_tag,
  input  logic [767:0] bcast_data,

  output logic [3:0]   hit,
  output logic [255:0] data             // zero without a hit
);

  // TAG COMPARE

  logic [11:0] match [4];
  logic [11:0] pick [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 12; r++) begin
        match[q][r] = src_live[q] && bcast_valid[r] && (bcast_tag[9*r +: 9] == src_tag[9*q +: 9]);
      end
    end
  end

  // Highest result number wins
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      hit[q] = 1'b0;
      for (int r = 11; r >= 0; r--) begin
        pick[q][r] = match[q][r] && !hit[q];
        hit[q]     = hit[q] || match[q][r];
      end
    end
  end

  // VALUE

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      data[64*q +: 64] = '0;
      for (int r = 0; r < 12; r++) begin
        data[64*q +: 64] = data[64*q +: 64] | ({64{pick[q][r]}} & bcast_data[64*r +: 64]);
      end
    end
  end

endmodule
