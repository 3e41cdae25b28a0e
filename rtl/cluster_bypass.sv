// First-level bypass of the cluster's own results, the last mux level into O1.
module cluster_bypass (
  input  logic [3:0]   src_live,
  input  logic [35:0]  src_tag,

  input  logic [1:0]   res_valid,
  input  logic [17:0]  res_tag,
  input  logic [127:0] res_data,

  input  logic [255:0] early_data,       // second-level bypass or cache
  input  logic [3:0]   early_miss,

  output logic [255:0] cr_data,
  output logic [3:0]   res_hit,
  output logic [3:0]   miss
);

  // TAG COMPARE

  logic [3:0] match_older;               // unit 2c
  logic [3:0] match_newer;               // unit 2c+1

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      match_older[q] = src_live[q] && res_valid[0] && (res_tag[8:0] == src_tag[9*q +: 9]);
      match_newer[q] = src_live[q] && res_valid[1] && (res_tag[17:9] == src_tag[9*q +: 9]);
      res_hit[q]     = match_older[q] || match_newer[q];
      miss[q]        = early_miss[q] && !res_hit[q];
    end
  end

  // LAST MUX LEVEL

  // Unit 2c+1 wins a tie
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (match_newer[q]) begin
        cr_data[64*q +: 64] = res_data[127:64];
      end else if (match_older[q]) begin
        cr_data[64*q +: 64] = res_data[63:0];
      end else begin
        cr_data[64*q +: 64] = early_data[64*q +: 64];
      end
    end
  end

endmodule
